#!/usr/bin/env python3
"""Frame done: put the new wiring of the changed nets into the edited layout."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Split a DEF's NETS section into entries, keyed by net name, and give the lines around it."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if current is None:
            if not match:
                raise ValueError(f"unparsed line in NETS: {line.rstrip()}")
            current = match.group(1)
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise ValueError(f"net {current} does not end")
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="DEF of the edited layout, every wire as it was")
    parser.add_argument("routed", help="DEF of the routing session, the changed nets routed anew")
    parser.add_argument("nets", help="list of the changed nets")
    parser.add_argument("output")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    edited = open(args.edited).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    start, end, entries, order = net_entries(edited)
    _, _, new_entries, _ = net_entries(routed)

    # Replace each changed net's entry
    for name in names:
        if name not in entries:
            sys.exit(f"splice: FAIL net {name} is not in {args.edited}")
        if name not in new_entries:
            sys.exit(f"splice: FAIL net {name} is not in {args.routed}")
        entries[name] = new_entries[name]
    print(f"splice: {len(names)} nets take their new wiring, {len(order) - len(names)} keep theirs")

    with open(args.output, "w") as output:
        output.writelines(edited[:start + 1])
        for name in order:
            output.writelines(entries[name])
        output.writelines(edited[end:])


if __name__ == "__main__":
    main()
