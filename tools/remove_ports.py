# Ports off a netlist copy

import re
import sys

netlist, copy, *ports = sys.argv[1:]
text = open(netlist).read()

# Find the top module's port list
header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
if header is None:
    sys.exit(f"{netlist}: no module header")
names = [name.strip() for name in header.group(1).split(",")]

for port in ports:
    # Take the port out of the list
    if port not in names:
        sys.exit(f"{netlist}: no port {port}")
    names.remove(port)

    # Keep its net as a wire, so that the cells that drove it stay
    declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?)" + re.escape(port) + r";", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"{netlist}: {count} output declarations of {port}")
    print(f"{port}: port removed")

text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
open(copy, "w").write(text)
