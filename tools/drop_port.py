#!/usr/bin/env python3
"""Copy a flat gate netlist, turning the named output ports of its top into plain wires."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("ports", nargs="*")
args = parser.parse_args()

text = open(args.source).read()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"drop_port: module {args.top} not found in {args.source}")
end = text.find("endmodule", header.end())
names = [name.strip() for name in header.group(1).split(",")]
body = text[header.end():end]

for port in args.ports:
    if names.count(port) != 1:
        sys.exit(f"drop_port: {port} is not a port of {args.top}")
    names.remove(port)
    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    body, found = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body)
    if found != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {args.top}")

module = f"module {args.top}(" + ",\n    ".join(names) + ");" if args.ports else header.group(0)
open(args.target, "w").write(text[:header.start()] + module + body + text[end:])
