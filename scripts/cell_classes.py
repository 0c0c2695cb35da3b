#!/usr/bin/env python3
"""Standard cells of a placed or routed DEF by the step that added them.

Counts the COMPONENTS of a DEF by class, from the instance name that each
step gives its cells and from the master: spare cells (spare_*, their tie
cells included), hold cells (repair's hold*),
setup and design repair (rebuffer*, fanout*, load_slew*, split* and clone*),
clock tree (clkbuf*, clkload*), port buffers (*_port, *_portN), scan-enable
buffers, tie cells, antenna diodes, filler, and the synthesized logic. Hold
cells are also counted by master. Filler and macros are not standard cells
placed. A component line that cannot be read stops the script.
"""

import argparse
import collections
import re
import sys

CLASSES = [
    ("spare", lambda name, master: name.startswith("spare_")),
    ("hold", lambda name, master: name.startswith("hold")),
    ("filler", lambda name, master: master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")),
    ("tie", lambda name, master: re.match(r"sg13g2_tie(hi|lo)$", master) is not None),
    ("antenna", lambda name, master: "antenna" in master),
    ("rebuffer", lambda name, master: name.startswith("rebuffer")),
    ("fanout", lambda name, master: name.startswith("fanout")),
    ("load_slew", lambda name, master: name.startswith("load_slew")),
    ("split/clone", lambda name, master: name.startswith("split") or name.startswith("clone")),
    ("clock tree", lambda name, master: name.startswith("clkbuf") or name.startswith("clkload")),
    ("scan enable", lambda name, master: name.startswith("scan_en_buf")),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = open(args.def_file).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{args.def_file}: no COMPONENTS section")
    counts = collections.Counter()
    hold_masters = collections.Counter()
    total = 0
    for line in section.group(2).splitlines():
        if not line.strip().startswith("- "):
            continue
        words = line.split()
        if len(words) < 3:
            sys.exit(f"{args.def_file}: unreadable component line {line!r}")
        name, master = words[1].replace("\\", ""), words[2]
        total += 1
        if master.startswith("RM_IHPSG13"):
            counts["macro"] += 1
            continue
        for label, test in CLASSES:
            if test(name, master):
                counts[label] += 1
                if label == "hold":
                    hold_masters[master] += 1
                break
        else:
            if re.search(r"_port\d*$", name):
                counts["port buffer"] += 1
            else:
                counts["logic"] += 1
    if total != int(section.group(1)):
        sys.exit(f"{args.def_file}: {total} components read, {section.group(1)} declared")
    placed = total - counts["filler"] - counts["macro"]
    for label in [c[0] for c in CLASSES] + ["port buffer", "logic", "macro"]:
        print(f"{label:<14} {counts[label]:7d}")
    print(f"{'placed':<14} {placed:7d}   standard cells, filler left out")
    print("hold by master " + ", ".join(f"{m} {n}" for m, n in sorted(hold_masters.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
