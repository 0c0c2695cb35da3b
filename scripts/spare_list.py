#!/usr/bin/env python3
"""List of the spare cells of a routed DEF, for the hand-off.

Reads the COMPONENTS and NETS sections of the DEF and lists every cell
whose name begins with spare_: its group, master, origin in um, orientation
and state. A spare is free while each of its inputs is on a net that a
spare tie cell drives and its outputs are open, and in use once an output
is on a net. Tie cells are listed as such. The script stops on a component
line or net that it cannot read, on a spare that is not FIXED, on a free
spare with an input off its tie net, and on a DEF with no spare at all.
"""

import argparse
import collections
import re
import sys

TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Output pins of the masters that spares use; the rest are inputs
OUTPUT_PINS = {"X", "Y", "Q", "Z", "L_LO", "L_HI"}


def fail(message):
    sys.exit(f"spare_list: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--revision", default="base")
    parser.add_argument("--functions", help="list of disturbed instances whose 'reconnected' lines "
                        "name each spare in use and the function it serves")
    parser.add_argument("--start-repeaters", help="list of disturbed instances of the revision that the "
                        "change starts from, whose reconnected spares are its late change's repeaters")
    args = parser.parse_args()

    functions = {}
    if args.functions:
        for line in open(args.functions):
            if line.startswith("reconnected "):
                fields = line.split(None, 3)
                if len(fields) < 4:
                    fail(f"{args.functions}: a reconnected spare without its function: {line.strip()}")
                functions[fields[1]] = fields[3].strip()
        if not functions:
            fail(f"{args.functions}: no reconnected spare")
    if args.start_repeaters:
        for line in open(args.start_repeaters):
            if line.startswith("reconnected "):
                name = line.split()[1]
                if name in functions:
                    fail(f"{args.start_repeaters}: {name} is reconnected again by the change")
                functions[name] = "repeater of the late pin change"

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{args.def_file}: no UNITS line")
    dbu = int(units.group(1))
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        fail(f"{args.def_file}: no COMPONENTS or NETS section")

    spares = {}
    read = 0
    for match in COMPONENT.finditer(components.group(2)):
        read += 1
        name = match.group(1).replace("\\", "")
        if not name.startswith("spare_"):
            continue
        place = PLACEMENT.search(match.group(3))
        if not place:
            fail(f"spare {name} has no placement")
        if place.group(1) != "FIXED":
            fail(f"spare {name} is {place.group(1)}, not FIXED")
        group = name.split("_")[1]
        spares[name] = {"master": match.group(2), "group": group,
                        "x": int(place.group(2)) / dbu, "y": int(place.group(3)) / dbu,
                        "orient": place.group(4), "pins": {}}
    if read != int(components.group(1)):
        fail(f"{read} components read, {components.group(1)} declared")
    if not spares:
        fail(f"{args.def_file}: no spare cell")

    # Net of each spare pin
    for entry in re.split(r"\n\s*(?=-\s)", nets.group(2)):
        start = NET_START.match(entry)
        if not start:
            continue
        net = start.group(1).replace("\\", "")
        head = entry.split("+", 1)[0]
        for inst, pin in NET_PIN.findall(head):
            inst = inst.replace("\\", "")
            if inst in spares:
                spares[inst]["pins"][pin] = net

    # Tie nets: those driven by a spare tie cell
    tie_nets = set()
    for name, spare in spares.items():
        if TIE_MASTER.match(spare["master"]):
            tie_nets.update(net for pin, net in spare["pins"].items() if pin in OUTPUT_PINS)

    counts = collections.Counter()
    rows = []
    for name in sorted(spares):
        spare = spares[name]
        if TIE_MASTER.match(spare["master"]):
            state = "tie"
        elif any(pin in OUTPUT_PINS for pin in spare["pins"]):
            state = "in use"
            if args.functions:
                if name not in functions:
                    fail(f"spare {name} is in use but {args.functions} gives no function for it")
                state = f"in use: {functions[name]}"
        else:
            inputs = [pin for pin in spare["pins"] if pin not in OUTPUT_PINS]
            if not inputs or any(spare["pins"][pin] not in tie_nets for pin in inputs):
                fail(f"free spare {name} has an input off its tie net")
            state = "free"
        counts[(spare["master"], state)] += 1
        rows.append((spare["group"], name, spare["master"], spare["x"], spare["y"], spare["orient"], state))

    with open(args.output, "w") as stream:
        stream.write(f"# Spare cells of the {args.revision} revision, written by scripts/spare_list.py\n")
        stream.write(f"# from {args.def_file}. Origin in um, lower left; every spare is FIXED.\n")
        stream.write("# free: inputs on the group's tie net, outputs open; in use: reconnected in metal,\n")
        stream.write("# with the function it serves where the ECO stage names it.\n")
        stream.write(f"# {'group':<5} {'instance':<34} {'master':<22} {'x':>10} {'y':>10} orient state\n")
        for group, name, master, x, y, orient, state in rows:
            stream.write(f"  {group:<5} {name:<34} {master:<22} {x:10.2f} {y:10.2f} {orient:<6} {state}\n")
    unused = sorted(set(functions) - {row[1] for row in rows if row[6].startswith("in use")})
    if unused:
        fail(f"{', '.join(unused)} listed as reconnected but not in use")
    groups = len({row[0] for row in rows})
    free = sum(n for (master, state), n in counts.items() if state == "free")
    used = sum(n for (master, state), n in counts.items() if state.startswith("in use"))
    ties = sum(n for (master, state), n in counts.items() if state == "tie")
    print(f"spare_list: {len(rows)} spare cells in {groups} groups: {free} free, {used} in use, {ties} tie cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
