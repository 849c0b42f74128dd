#!/usr/bin/env python3
"""Compare two LEF abstracts of one block pin by pin, whatever the order of their PIN blocks."""
import re
import sys

if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--list"):
    sys.exit("usage: compare_lef.py FIRST.lef SECOND.lef [--list]")
listing = len(sys.argv) == 4


def shapes(block):
    """The first RECT of each layer, as a short text"""
    found = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            found.append(f"{layer} {' '.join(words[1:5])}")
            layer = None
    return ", ".join(found) if found else "no shape"


def blocks(path):
    text = open(path).read()
    text = "".join(line for line in text.splitlines(keepends=True) if not line.startswith("#"))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S):
        if match.group(1) in pins:
            sys.exit(f"compare_lef: FAIL pin {match.group(1)} twice in {path}")
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    if not pins:
        sys.exit(f"compare_lef: FAIL no pins in {path}")
    return pins, rest


first_pins, first_rest = blocks(sys.argv[1])
second_pins, second_rest = blocks(sys.argv[2])
faults = []
if first_rest != second_rest:
    faults.append("the macro's header, obstructions or end differ")
    if listing:
        for word in ("SIZE", "ORIGIN"):
            old = re.search(rf"^\s*{word} .*$", first_rest, re.M)
            new = re.search(rf"^\s*{word} .*$", second_rest, re.M)
            if (old and old.group(0)) != (new and new.group(0)):
                print(f"compare_lef: {word.lower()}: {old and old.group(0).strip()} -> {new and new.group(0).strip()}")
for name in sorted(set(first_pins) | set(second_pins)):
    if first_pins.get(name) != second_pins.get(name):
        faults.append(f"pin {name} differs")
        if listing:
            old = shapes(first_pins[name]) if name in first_pins else "absent"
            new = shapes(second_pins[name]) if name in second_pins else "absent"
            print(f"compare_lef: pin {name}: {old} -> {new}")
order = "same" if list(first_pins) == list(second_pins) else "another"
if faults:
    print(f"compare_lef: FAIL {len(faults)} differences: {'; '.join(faults[:5])}")
    sys.exit(1)
print(f"compare_lef: PASS {len(first_pins)} pins equal, in {order} order, and the rest of the macro equal")
