#!/usr/bin/env python3
"""Run-time copy of a Liberty view with its capacitance limits in the library's unit.

Some SRAM views give max_capacitance as a quoted figure in farads
("6.4e-14") while the library's capacitive_load_unit is the picofarad, so
that the layout flow reads a limit of 6.4e-14 pF on every data output and
buffers each of them. The sign-off command reads such a value as 0.064 pF.
This writes a copy in which each quoted max_capacitance is converted into
the library's unit; every other line is kept as it is. A quoted value that is
not a number, or one that would not be below a nanofarad as farads, stops
the script, and so does a view without capacitive_load_unit.
"""

import re
import sys

UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_units.py IN.lib OUT.lib")
    source, target = sys.argv[1:]
    text = open(source).read()
    match = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not match:
        sys.exit(f"{source}: no capacitive_load_unit")
    unit = float(match.group(1)) * UNITS[match.group(2).lower()]
    converted = 0

    def convert(found):
        nonlocal converted
        try:
            farads = float(found.group(2))
        except ValueError:
            sys.exit(f"{source}: max_capacitance {found.group(2)!r} is not a number")
        if not 0 < farads < 1e-9:
            sys.exit(f"{source}: max_capacitance {found.group(2)!r} is not a capacitance in farads")
        converted += 1
        return f"{found.group(1)}{farads / unit:.6g}{found.group(3)}"

    text = re.sub(r'(max_capacitance\s*:\s*)"([^"]*)"(\s*;)', convert, text)
    with open(target, "w") as stream:
        stream.write(text)
    print(f"{target}: {converted} max_capacitance value(s) converted to the library's unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
