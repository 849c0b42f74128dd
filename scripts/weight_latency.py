#!/usr/bin/env python3
"""Weight path latency"""

import argparse
import glob
import heapq
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")


def fail(message, figure="-", limit="-"):
    print(f"weight_latency: {message}")
    print(f"CHECK weight_latency FAIL {figure} {limit}")
    sys.exit(1)


def pin_bits(modules, cell, pin, bits):
    """Name each bit of a pin connection by the cell's own bit names"""
    if cell in modules:
        names = modules[cell].bits(pin)
    elif len(bits) == 1:
        names = [pin]
    else:
        names = [f"{pin}[{i}]" for i in reversed(range(len(bits)))]
    return list(zip(names, bits))


def direction(modules, lef_pins, cell, pin):
    if cell in modules:
        return modules[cell].directions.get(pin)
    pins = lef_pins.get(cell, {})
    return pins.get(pin, pins.get(f"{pin}[0]"))


def build_graph(flat, modules, lef_pins, boundary):
    """Edges between nets: (source net) -> [(target net, stages)]; boundary pins and drivers"""
    fanout = {}
    drivers = {}
    boundary_pins = []
    for index, (cell, name, pins) in enumerate(flat.cells):
        inputs = []
        outputs = []
        for pin, bits in pins.items():
            pin_direction = direction(modules, lef_pins, cell, pin)
            if pin_direction is None:
                fail(f"no direction known for pin {pin} of {cell} ({name})")
            for bit_name, net in pin_bits(modules, cell, pin, bits):
                if net.startswith("'"):
                    continue
                if pin_direction == "input":
                    inputs.append((pin, bit_name, net))
                else:
                    outputs.append((pin, bit_name, net))
        if cell == boundary:
            for pin, bit_name, net in inputs:
                boundary_pins.append((name, bit_name, net))
            continue
        if CLOCK_GATE.match(cell):
            continue
        if FLOP.match(cell) or LATCH.match(cell):
            sources = [net for pin, _, net in inputs if pin == "D"]
            stages = 1
        elif MACRO.match(cell):
            sources = [net for pin, _, net in inputs if pin != "clk"]
            stages = 1
        else:
            sources = [net for _, _, net in inputs]
            stages = 0
        for _, _, target in outputs:
            drivers.setdefault(target, []).append((index, sources, stages))
            for source in sources:
                fanout.setdefault(source, []).append((target, stages, index))
    return fanout, drivers, boundary_pins


def shortest_stages(fanout, starts):
    """Fewest register stages from the start nets to every net"""
    distance = dict(starts)
    queue = [(value, net) for net, value in starts.items()]
    heapq.heapify(queue)
    while queue:
        value, net = heapq.heappop(queue)
        if value > distance.get(net, value):
            continue
        for target, stages, _ in fanout.get(net, ()):
            candidate = value + stages
            if candidate < distance.get(target, candidate + 1):
                distance[target] = candidate
                heapq.heappush(queue, (candidate, target))
    return distance


def address_registers(flat, drivers, address_nets):
    """Registers whose outputs reach the address pins through logic alone"""
    port_nets = {net for bits in flat.ports.values() for net in bits}
    registers = set()
    constant = 0
    seen = set()
    pending = list(address_nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("'"):
            constant += 1
            continue
        if net in port_nets:
            fail(f"the weight store address comes from port net {net} without a register")
        if net not in drivers:
            fail(f"the weight store address net {net} has no driver")
        for index, sources, stages in drivers[net]:
            cell, name, _ = flat.cells[index]
            if stages:
                registers.add(name)
            elif not sources:
                constant += 1
            else:
                pending.extend(sources)
    return registers, constant


def main():
    parser = argparse.ArgumentParser(description="Count register stages from the weight store address to the lane operands")
    parser.add_argument("top_netlist")
    parser.add_argument("tile_netlist")
    parser.add_argument("--top", default="rms_top")
    parser.add_argument("--tile", default="rms_tile")
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--port", default="wgt_data")
    parser.add_argument("--operand", required=True, help="regular expression of the lane weight operand flops")
    parser.add_argument("--limit", type=int, default=5)
    parser.add_argument("--lef", nargs="*", default=[])
    arguments = parser.parse_args()

    # Read cell pins
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
    try:
        lef_pins = netlist.read_lef_pins(lefs + arguments.lef)
        print(f"weight_latency: reading {arguments.tile_netlist}")
        tile_modules = netlist.read_verilog([arguments.tile_netlist])
        print(f"weight_latency: reading {arguments.top_netlist}")
        top_modules = netlist.read_verilog([arguments.top_netlist])
    except netlist.NetlistError as error:
        fail(str(error))
    if arguments.tile not in tile_modules:
        fail(f"{arguments.tile_netlist} has no module {arguments.tile}")

    # Flatten the top with the tile as a leaf
    top_modules[arguments.tile] = tile_modules[arguments.tile]
    try:
        top = netlist.Flat(top_modules, arguments.top, leaf_modules=[arguments.tile])
        tile = netlist.Flat(tile_modules, arguments.tile)
    except netlist.NetlistError as error:
        fail(str(error))
    print(f"weight_latency: top {len(top.cells)} leaf cells, tile {len(tile.cells)} leaf cells")
    top_fanout, top_drivers, boundary_pins = build_graph(top, top_modules, lef_pins, arguments.tile)

    # Find the weight store
    stores = [(name, pins) for cell, name, pins in top.cells if cell == arguments.sram]
    if len(stores) != 1:
        fail(f"expected one {arguments.sram} in {arguments.top}, found {len(stores)}")
    store_name, store_pins = stores[0]
    if "addr_in" not in store_pins or "rd_out" not in store_pins:
        fail(f"{store_name} lacks addr_in or rd_out")
    print(f"weight_latency: weight store {store_name}")

    # Trace the address back to its register
    registers, constant = address_registers(top, top_drivers, store_pins["addr_in"])
    if not registers:
        fail(f"no register drives {store_name}/addr_in")
    print(f"weight_latency: address register of {len(registers)} flops (stage 0), e.g. {sorted(registers)[0]}"
          + (", some address bits constant" if constant else ""))

    # Follow the read data to the tile ports
    starts = {net: 1 for net in store_pins["rd_out"] if not net.startswith("'")}
    if not starts:
        fail(f"{store_name}/rd_out is not connected")
    top_stages = shortest_stages(top_fanout, starts)
    port_bit = re.compile(re.escape(arguments.port) + r"(\[\d+\])?$")
    arrivals = {}
    for instance, bit_name, net in boundary_pins:
        if port_bit.match(bit_name):
            arrivals.setdefault(instance, {})[bit_name] = top_stages.get(net)
    if not arrivals:
        fail(f"no instance of {arguments.tile} in {arguments.top}")
    for instance in sorted(arrivals):
        missing = [bit for bit, value in arrivals[instance].items() if value is None]
        if missing:
            fail(f"{instance}/{missing[0]} and {len(missing) - 1} more bits are not reached from the weight store")
        values = sorted(set(arrivals[instance].values()))
        print(f"weight_latency: {instance}/{arguments.port} reached at stage {'-'.join(map(str, values))}"
              f" over {len(arrivals[instance])} bits")

    # Find the lane operand registers in the tile
    tile_fanout, _, _ = build_graph(tile, tile_modules, lef_pins, None)
    operand = re.compile(arguments.operand)
    operands = [(name, pins) for cell, name, pins in tile.cells if FLOP.match(cell) and operand.search(name)]
    if not operands:
        fail(f"no flop of {arguments.tile} matches {arguments.operand}")
    print(f"weight_latency: {len(operands)} operand flops match {arguments.operand}")

    # Follow each tile copy's arrivals to the operand registers
    worst = 0
    worst_text = ""
    results = {}
    for instance in sorted(arrivals):
        key = tuple(sorted(arrivals[instance].items()))
        if key not in results:
            starts = {}
            for bit_name, value in key:
                name = bit_name.split("[")[0]
                bits = tile_modules[arguments.tile].bits(name)
                net = tile.ports[name][bits.index(bit_name)]
                if not net.startswith("'"):
                    starts[net] = min(value, starts.get(net, value))
            stages = shortest_stages(tile_fanout, starts)
            latencies = {}
            for name, pins in operands:
                data = [net for net in pins.get("D", []) if not net.startswith("'")]
                if not data or data[0] not in stages:
                    latencies[name] = None
                else:
                    latencies[name] = stages[data[0]] + 1
            results[key] = latencies
        latencies = results[key]
        unreached = [name for name, value in latencies.items() if value is None]
        if unreached:
            fail(f"{instance}: operand flop {unreached[0]} and {len(unreached) - 1} more are not reached from {arguments.port}")
        low = min(latencies.values())
        high = max(latencies.values())
        slowest = max(latencies, key=latencies.get)
        print(f"weight_latency: {instance} operands reached at stage {low} to {high}, slowest {slowest}")
        if high > worst:
            worst = high
            worst_text = f"{instance}/{slowest}"

    print(f"weight_latency: worst {worst} stages at {worst_text}")
    verdict = "PASS" if worst <= arguments.limit else "FAIL"
    print(f"CHECK weight_latency {verdict} {worst} {arguments.limit}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
