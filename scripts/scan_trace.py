#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_trace.py
# Scan chain order traced through a netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 16

# Cells that may stand between two scan flops
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTERS = re.compile(r"^(INV|CKINV)\w*_ASAP7")
LATCHES = re.compile(r"^DLLx\w*_ASAP7")
SCAN_FLOPS = re.compile(r"^SDF\w*_ASAP7")

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def fail(message):
    print(f"scan_trace: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells = {}
    drivers = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, pins = match.group(1), unescape(match.group(2)), {}
        for pin, net in PIN.findall(match.group(3)):
            pins[pin] = unescape(net)
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    if re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} holds assign statements, which this tracer does not follow")
    return cells, drivers


# ==============================================================================
# Tracing
# ==============================================================================

def walk_back(net, cells, drivers):
    """From a net back to the scan flop or scan input behind it.

    Returns the flop (or None at a port), the port, the inversions on the way
    and the lockup latches passed. Any other cell raises LookupError."""
    inversions = 0
    latches = []
    for _ in range(1000):
        if net.startswith("scan_in["):
            return None, net, inversions, latches
        if net not in drivers:
            raise LookupError(f"net {net} has no driver")
        name, pin = drivers[net]
        cell = cells[name][0]
        if SCAN_FLOPS.match(cell):
            return name, None, inversions + (pin == "QN"), latches
        if BUFFERS.match(cell) or INVERTERS.match(cell):
            inversions += 1 if INVERTERS.match(cell) else 0
            net = cells[name][1]["A"]
        elif LATCHES.match(cell):
            latches.append(name)
            net = cells[name][1]["D"]
        else:
            raise LookupError(f"cell {name} ({cell}) drives net {net}")
    raise LookupError(f"path through {net} does not end")


def trace_chain(chain, cells, drivers):
    port = f"scan_out[{chain}]"
    if port not in drivers:
        fail(f"{port} has no driver")
    gate, _ = drivers[port]
    cell, pins = cells[gate]
    inversions = 0

    # Buffers from the output gate to the port
    while BUFFERS.match(cell) or INVERTERS.match(cell):
        inversions += 1 if INVERTERS.match(cell) else 0
        gate, _ = drivers[pins["A"]]
        cell, pins = cells[gate]
    if not cell.startswith("AND2"):
        fail(f"{port} is driven by {gate} ({cell}), not by an AND gate")

    # One AND input comes from the chain, the other from the scan mode net
    tails = []
    for pin in ("A", "B"):
        try:
            flop, source, path_inversions, _ = walk_back(pins[pin], cells, drivers)
        except LookupError:
            continue
        tails.append((flop, source, path_inversions))
    if len(tails) != 1:
        fail(f"{port}: the output gate {gate} does not sit on exactly one chain")
    flop, source, path_inversions = tails[0]
    inversions += path_inversions

    # Back to scan_in, each flop seen from its SI pin
    order = []
    out_parity = inversions
    lockups = 0
    while flop is not None:
        order.append([flop, cells[flop][0], 0, out_parity & 1])
        try:
            flop, source, path_inversions, latches = walk_back(cells[flop][1]["SI"], cells, drivers)
        except LookupError as error:
            fail(f"chain {chain} before {order[-1][0]}: {error}")
        lockups += len(latches)
        out_parity += path_inversions
        if len(order) > len(cells):
            fail(f"chain {chain} loops")
    if source != f"scan_in[{chain}]":
        fail(f"chain {chain} starts at {source}, not at scan_in[{chain}]")
    total = out_parity & 1

    order.reverse()
    for entry in order:
        entry[2] = total ^ entry[3]
    return order, lockups, total


# ==============================================================================
# Chain file comparison
# ==============================================================================

def compare_chain_file(path, chains):
    listed = {chain: [] for chain in range(CHAINS)}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#") or len(fields) < 3:
                continue
            if fields[2].startswith("scan_lockup_"):
                continue
            listed[int(fields[0])].append(fields[2])
    differences = 0
    for chain in range(CHAINS):
        traced = [entry[0] for entry in chains[chain]]
        if traced != listed[chain]:
            differences += 1
            first = next((index for index, (a, b) in enumerate(zip(traced, listed[chain])) if a != b),
                         min(len(traced), len(listed[chain])))
            print(f"scan_trace: chain {chain} differs from {path} at position {first} "
                  f"({len(traced)} flops traced, {len(listed[chain])} listed)")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain-file", help="chain file to compare with the traced order")
    arguments = parser.parse_args()

    cells, drivers = read_netlist(arguments.netlist)
    chains = {}
    inverting = 0
    lockups = 0
    for chain in range(CHAINS):
        chains[chain], latches, total = trace_chain(chain, cells, drivers)
        inverting += total
        lockups += latches

    flops = sum(1 for cell, _ in cells.values() if SCAN_FLOPS.match(cell))
    traced = sum(len(order) for order in chains.values())
    if traced != flops:
        fail(f"{traced} flops on the chains, {flops} scan flops in the netlist")

    with open(arguments.output, "w") as handle:
        handle.write("# chain position in_parity out_parity cell instance\n")
        for chain in range(CHAINS):
            for position, (name, cell, in_parity, out_parity) in enumerate(chains[chain]):
                handle.write(f"{chain} {position} {in_parity} {out_parity} {cell} {name}\n")

    lengths = " ".join(str(len(chains[chain])) for chain in range(CHAINS))
    print(f"scan_trace: {traced} flops on {CHAINS} chains of {lengths}, "
          f"{inverting} chains inverting, {lockups} lockup latches")
    if arguments.chain_file:
        differences = compare_chain_file(arguments.chain_file, chains)
        print(f"scan_trace: {differences} of {CHAINS} chains differ from {arguments.chain_file}")


if __name__ == "__main__":
    main()
