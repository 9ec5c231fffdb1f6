#!/usr/bin/env python3
"""Turn one output port of a flat netlist into a wire, for an equivalence check without it."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("drop_output: no module header")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_output: no port {port}")
kept = ", ".join(name for name in ports if name != port)
text = text[: header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text)
if count != 1:
    sys.exit(f"drop_output: {count} declarations of {port}")
sys.stdout.write(text)
