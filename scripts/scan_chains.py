#!/usr/bin/env python3
# Scan chain tracer

import re
import sys

FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"^BUF")
INVERTER = re.compile(r"^INV")
GATE = "u_scan_port.u_and"


def read_netlist(path):
    # Collect every instance with its pin connections
    text = open(path).read()
    body = re.search(r"\bmodule\s+natron_tl\b(.*?)\bendmodule\b", text, re.S)
    if body is None:
        sys.exit(f"FAIL: no module natron_tl in {path}")
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body.group(1)):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = net
        cells.append((master, name.lstrip("\\"), connections))
    return cells


def trace(cells, count):
    # Index each net by the scan inputs, scan gates and buffers it reaches
    scan_loads = {}
    buffer_loads = {}
    for master, name, pins in cells:
        if FLOP.match(master):
            scan_loads.setdefault(pins.get("SI"), []).append((master, name, pins))
        elif name.endswith(GATE):
            scan_loads.setdefault(pins.get("A"), []).append((master, name, pins))
        elif BUFFER.match(master) or INVERTER.match(master):
            buffer_loads.setdefault(pins.get("A"), []).append((master, name, pins))

    # Find the next scan load, through the buffers and inverters that repair may have added
    # Hold repair on the routed netlist puts runs of a dozen or more buffers on the scan inputs.
    def next_load(net, depth=0):
        found = [(entry, 0) for entry in scan_loads.get(net, [])]
        if depth < 64:
            for master, name, pins in buffer_loads.get(net, []):
                parity = 1 if INVERTER.match(master) else 0
                for entry, inverted in next_load(pins.get("Y"), depth + 1):
                    found.append((entry, inverted ^ parity))
        return found

    # Walk one chain from its scan input to its scan output gate
    def walk(chain):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            reached = next_load(net)
            if len(reached) != 1:
                names = ", ".join(entry[1] for entry, _ in reached) or "nothing"
                return None, f"chain {chain} after {len(flops)} flops: net {net} reaches {names}"
            (master, name, pins), inverted = reached[0]
            inversions += inverted
            if name.endswith(GATE):
                end = pins.get("Y")
                while end in buffer_loads and len(buffer_loads[end]) == 1 and BUFFER.match(buffer_loads[end][0][0]):
                    end = buffer_loads[end][0][2].get("Y")
                if end != f"scan_out[{chain}]":
                    return None, f"chain {chain} ends on {end}, not scan_out[{chain}]"
                return (len(flops), inversions % 2, flops[-1] if flops else "its input"), None
            if name in flops:
                return None, f"chain {chain} loops at {name}"
            flops.append(name)
            inversions += 1
            net = pins.get("QN")
            if net is None:
                return None, f"chain {chain}: {name} has no QN net"

    chains = []
    errors = []
    for chain in range(count):
        result, error = walk(chain)
        chains.append(result)
        if error:
            errors.append(error)
    return chains, errors


def read_stitch_log(path):
    # Take each chain's length from the stitch step's report
    lengths = {}
    for match in re.finditer(r"FLW-0951\] Scan chain (\d+): (\d+) flops", open(path).read()):
        lengths[int(match.group(1))] = int(match.group(2))
    return [lengths.get(chain) for chain in range(8)]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST STITCH_LOG OUTPUT.svh")
    netlist, stitch_log, output = sys.argv[1:]
    failures = []

    print(f"== chain lengths from {stitch_log}", flush=True)
    expected = read_stitch_log(stitch_log)
    if None in expected:
        print(f"FAIL lengths: the stitch log reports {8 - expected.count(None)} of 8 chains")
        sys.exit(1)
    print("lengths " + " ".join(str(length) for length in expected))

    print(f"== tracing the scan chains of {netlist}", flush=True)
    cells = read_netlist(netlist)
    flops = sum(1 for master, _, _ in cells if FLOP.match(master))
    print(f"{len(cells)} cells, {flops} scan flops", flush=True)
    chains, errors = trace(cells, 8)
    failures.extend(errors)
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        length, inverted, last = chain
        print(f"chain {index}: {length} flops, {'inverting' if inverted else 'non-inverting'}, ends on {last}")
        if length != expected[index]:
            failures.append(f"chain {index} holds {length} flops, the stitch log {expected[index]}")
    if sum(expected) != flops:
        failures.append(f"the stitch log places {sum(expected)} of {flops} scan flops")

    # Write the lengths and inversions for the testbench
    # Every scan flop inverts, so a chain that did not trace takes the parity of its logged length.
    inverted = [chain[1] if chain else length % 2 for chain, length in zip(chains, expected)]
    with open(output, "w") as handle:
        handle.write(f"localparam int CHAIN_LENGTH [8] = '{{{', '.join(str(length) for length in expected)}}};\n")
        handle.write(f"localparam bit [7:0] CHAIN_INVERTED = 8'b{''.join(str(bit) for bit in reversed(inverted))};\n")

    for failure in failures:
        print(f"FAIL trace: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS trace: 8 chains hold all {flops} scan flops, as the stitch log gives")


main()
