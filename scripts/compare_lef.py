#!/usr/bin/env python3
"""Compare two LEF abstracts of one block pin by pin, whatever the order of their PIN blocks."""
import re
import sys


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
for name in sorted(set(first_pins) | set(second_pins)):
    if first_pins.get(name) != second_pins.get(name):
        faults.append(f"pin {name} differs")
order = "same" if list(first_pins) == list(second_pins) else "another"
if faults:
    print(f"compare_lef: FAIL {len(faults)} differences: {'; '.join(faults[:5])}")
    sys.exit(1)
print(f"compare_lef: PASS {len(first_pins)} pins equal, in {order} order, and the rest of the macro equal")
