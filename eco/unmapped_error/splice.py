#!/usr/bin/env python3
"""Splice the changed nets' new wiring into the patched DEF"""

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\s*- (\S+)")


def say(message):
    print(f"splice: {message}", flush=True)


def fail(message):
    print(f"splice: FAIL {message}", flush=True)
    sys.exit(1)


def read_def(path):
    """Text before NETS, the NETS entries by name in order, and the text after"""
    path = Path(path)
    if not path.is_file():
        fail(f"no DEF {path}")
    lines = path.read_text().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if current is None:
            if not match:
                fail(f"{path}: unparsed line in NETS: {line.strip()}")
            current = match.group(1)
            if current in entries:
                fail(f"{path}: net {current} twice")
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail(f"{path}: net {current} has no end")
    return lines[:start], lines[start], {name: "".join(text) for name, text in entries.items()}, order, lines[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the released top")
    parser.add_argument("--patched", required=True, help="DEF with the patch and without the changed nets' wiring")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--changed", required=True, help="list of changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in Path(args.changed).read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    if not changed:
        fail(f"{args.changed} lists no net")
    say(f"{len(changed)} changed nets from {args.changed}")
    start_head, _, start_nets, _, start_tail = read_def(args.start)
    head, count_line, patched_nets, order, tail = read_def(args.patched)
    _, _, routed_nets, _, _ = read_def(args.routed)

    # Everything outside NETS must be the start's
    if head != start_head or tail != start_tail:
        differing = [index for index, (a, b) in enumerate(zip(head + tail, start_head + start_tail)) if a != b]
        fail(f"the patched DEF differs from the start outside NETS ({len(differing)} lines, "
             f"first {differing[:1]}; lengths {len(head) + len(tail)} and {len(start_head) + len(start_tail)})")

    # Every net that did not change must be the start's, byte for byte
    kept = 0
    for name in order:
        if name in changed:
            continue
        if start_nets.get(name) != patched_nets[name]:
            fail(f"net {name} is not changed but differs from the start")
        kept += 1
    gone = sorted(set(start_nets) - set(patched_nets))
    if gone:
        fail(f"{len(gone)} nets of the start are gone, first {gone[0]}")
    say(f"{kept} nets equal the start's")

    # The changed nets take the routed session's entries, with the same pins
    body = []
    for name in order:
        if name not in changed:
            body.append(patched_nets[name])
            continue
        if name not in routed_nets:
            fail(f"changed net {name} is missing from {args.routed}")
        entry = routed_nets[name]
        pins = lambda text: sorted(re.findall(r"\( (\S+ \S+) \)", text.split("+")[0]))
        if pins(entry) != pins(patched_nets[name]):
            fail(f"changed net {name} has other pins in {args.routed}")
        if "ROUTED" not in entry and len(pins(entry)) > 1:
            fail(f"changed net {name} is not routed")
        body.append(entry)
    missing = sorted(set(changed) - set(order))
    if missing:
        fail(f"changed nets not in the patched DEF: {missing}")

    Path(args.out).write_text("".join(head) + count_line + "".join(body) + "".join(tail))
    say(f"wrote {args.out} with {len(changed)} nets laid anew")
    return 0


if __name__ == "__main__":
    sys.exit(main())
