#!/usr/bin/env python3
import re
import sys

source, target, scan = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
text = open(source).read()

if scan:
    header = re.search(r"module\s+wte\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module wte")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"{source}: wte has no port scan_out")
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[15:0\]\s*)scan_out\s*;", r"wire \1scan_out;", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no declaration 'output [15:0] scan_out;'")

open(target, "w").write(text)
