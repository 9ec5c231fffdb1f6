#!/usr/bin/env python3
"""Write or check the swept cells in the ECO's frozen exceptions."""

import argparse
import sys
from pathlib import Path

BEGIN = "# Swept cells, written by eco/queries_done/frozen_except.py from the ECO's removed list"
END = "# End of swept cells"


def block(names):
    lines = [BEGIN, "except = ["]
    lines.append('  "u_ring_regs.queries_done_q*",')
    for start in range(0, len(names), 8):
        lines.append("  " + " ".join(f'"{name}",' for name in names[start:start + 8]))
    lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="one removed cell a line, from the ECO stage")
    parser.add_argument("--toml", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the block in place")
    args = parser.parse_args()

    removed = Path(args.removed)
    if not removed.is_file():
        print(f"frozen_except: FAIL no removed list {removed}")
        return 1
    names = sorted(line.strip() for line in removed.read_text().splitlines() if line.strip() and not line.startswith("#"))
    if not names:
        print(f"frozen_except: FAIL {removed} names no cell")
        return 1
    text = Path(args.toml).read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        print(f"frozen_except: FAIL {args.toml} has no single block of swept cells")
        return 1
    start = text.index(BEGIN)
    end = text.index(END) + len(END)
    wanted = block(names)
    if text[start:end] == wanted:
        print(f"frozen_except: the {len(names)} swept cells match {args.toml}")
        return 0
    if args.write:
        Path(args.toml).write_text(text[:start] + wanted + text[end:])
        print(f"frozen_except: wrote {len(names)} swept cells into {args.toml}")
        return 0
    listed = set()
    for line in text[start:end].splitlines():
        listed |= {word.strip('",') for word in line.split() if word.startswith('"')}
    listed.discard("u_ring_regs.queries_done_q*")
    missing = sorted(set(names) - listed)
    extra = sorted(listed - set(names))
    print(f"frozen_except: FAIL {args.toml} lists {len(listed)} swept cells, the ECO removed {len(names)}; "
          f"{len(missing)} not listed (first {missing[:3]}), {len(extra)} not removed (first {extra[:3]})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
