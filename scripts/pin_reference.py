#!/usr/bin/env python3
"""PINS section of a reference floorplan with pins added, in the order that the DEF writer gives."""

import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+) .*?;\n", re.M | re.S)


def entries(text, where):
    found = {}
    for match in ENTRY.finditer(text):
        name = match.group(1)
        if name in found:
            raise ValueError(f"pin {name} twice in {where}")
        found[name] = match.group(0)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="reference", required=True, help="DEF whose PINS section is kept")
    parser.add_argument("--add", required=True, help="pin entries to add, in DEF syntax")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.reference).read()
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        print(f"pin_reference: FAIL no PINS section in {args.reference}")
        return 1
    try:
        pins = entries(section.group(2), args.reference)
        added = entries(open(args.add).read(), args.add)
    except ValueError as error:
        print(f"pin_reference: FAIL {error}")
        return 1
    if int(section.group(1)) != len(pins):
        print(f"pin_reference: FAIL {args.reference} counts {section.group(1)} pins and holds {len(pins)}")
        return 1
    clash = sorted(set(pins) & set(added))
    if clash:
        print(f"pin_reference: FAIL {len(clash)} added pins are on the reference already, first {clash[0]}")
        return 1
    pins.update(added)
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/pin_reference.py from {args.reference} and {args.add}\n")
        out.write(f"PINS {len(pins)} ;\n")
        for name in sorted(pins):
            out.write(pins[name])
        out.write("END PINS\n")
    print(f"pin_reference: {len(pins) - len(added)} reference pins and {len(added)} added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
