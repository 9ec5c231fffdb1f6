#!/usr/bin/env python3
"""Write or check the swept, renamed and added clock-sink cells in the ECO's frozen exceptions."""

import argparse
import sys
from pathlib import Path

BEGIN = """# Begin of the swept cells
# Written by eco/stray_fill/frozen_except.py from the ECO's removed, renamed and clock lists; do not edit by hand."""
END = "# End of the swept cells"


def block(names):
    lines = [BEGIN, "except = ["]
    for start in range(0, len(names), 8):
        lines.append("  " + " ".join(f'"{name}",' for name in names[start:start + 8]))
    lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="one removed cell a line, from the ECO stage")
    parser.add_argument("--toml", required=True)
    parser.add_argument("--renamed", required=True, help="old and new name of each renamed register, a line each")
    parser.add_argument("--clock", required=True,
                        help="the ECO's clock hook-up report: each line names a new register, a new sink of the clock tree")
    parser.add_argument("--write", action="store_true", help="rewrite the block in place")
    args = parser.parse_args()

    removed = Path(args.removed)
    if not removed.is_file():
        print(f"frozen_except: FAIL no removed list {removed}")
        return 1
    names = {line.strip() for line in removed.read_text().splitlines() if line.strip() and not line.startswith("#")}
    renamed = Path(args.renamed)
    if not renamed.is_file():
        print(f"frozen_except: FAIL no renamed list {renamed}")
        return 1
    for line in renamed.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            print(f"frozen_except: FAIL unparsed line in {renamed}: {line}")
            return 1
        names |= set(words)
    clock = Path(args.clock)
    if not clock.is_file():
        print(f"frozen_except: FAIL no clock report {clock}")
        return 1
    for line in clock.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 2 or words[-1] == "" or "fanout" not in words:
            print(f"frozen_except: FAIL unparsed line in {clock}: {line}")
            return 1
        # The layout tool escapes the bus brackets; sign-off prints the names without the escapes
        names.add(words[0].replace("\\[", "[").replace("\\]", "]"))
    names = sorted(names)
    text = Path(args.toml).read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        print(f"frozen_except: FAIL {args.toml} has no single block of swept cells")
        return 1
    start = text.index(BEGIN)
    end = text.index(END) + len(END)
    wanted = block(names)
    if text[start:end] == wanted:
        print(f"frozen_except: the {len(names)} swept, renamed and added cells match {args.toml}")
        return 0
    if args.write:
        Path(args.toml).write_text(text[:start] + wanted + text[end:])
        print(f"frozen_except: wrote {len(names)} swept cells into {args.toml}")
        return 0
    listed = set()
    for line in text[start:end].splitlines():
        listed |= {word.strip('",') for word in line.split() if word.startswith('"')}
    missing = sorted(set(names) - listed)
    extra = sorted(listed - set(names))
    print(f"frozen_except: FAIL {args.toml} lists {len(listed)} swept cells, the ECO's lists name {len(names)}; "
          f"{len(missing)} not listed (first {missing[:3]}), {len(extra)} not in the ECO's lists (first {extra[:3]})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
