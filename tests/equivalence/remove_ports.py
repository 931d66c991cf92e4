#!/usr/bin/env python3
# =============================================================================
# remove_ports.py : netlist copy with named ports made internal
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# Header of the top module
header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S | re.M)
if not header:
    sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.port if port not in ports]
if missing:
    sys.exit(f"remove_ports: {args.top} has no port {' '.join(missing)}")
kept = [port for port in ports if port not in args.port]
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

# Direction lines become wires
for port in args.port:
    pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
    body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
    if count != 1:
        sys.exit(f"remove_ports: no single output declaration of {port}")

new_header = "module %s (%s);" % (args.top, ",\n    ".join(kept))
text = text[:header.start()] + new_header + body + text[body_end:]
open(args.output, "w").write(text)
print(f"remove_ports: {args.top} without {' '.join(args.port)}, {len(kept)} ports left")
