#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDFH[x0-9]+_ASAP7_75t_(L|SL|R)$")
LOCKUP_LATCH = re.compile(r"DLLx[0-9]+_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"(BUF|HB[0-9])x[0-9a-z]+_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"(INV|CKINVDC)x[0-9a-z]+_ASAP7_75t_(L|SL|R)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# Data input and output of each cell that a chain may pass
LINK_PINS = {"flop": ("SI", "QN"), "latch": ("D", "Q"), "buffer": ("A", "Y"), "inverter": ("A", "Y")}


def kind_of(master):
    for kind, pattern in (("flop", SCAN_FLOP), ("latch", LOCKUP_LATCH), ("buffer", BUFFER), ("inverter", INVERTER)):
        if pattern.match(master):
            return kind
    return None


def read_netlist(path):
    """Returns {net: (instance, master, pin)} for the output pins of the cells that chains pass."""
    drivers = {}
    statement = []
    with open(path) as netlist:
        for line in netlist:
            if not statement:
                words = line.split()
                if len(words) < 2 or words[0] in KEYWORDS or words[0].startswith("//"):
                    continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            head = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", text)
            if not head:
                continue
            master, instance = head.group(1), head.group(2)
            kind = kind_of(master)
            if kind is None:
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", text)}
            data_in, data_out = LINK_PINS[kind]
            if data_out in pins and data_in in pins:
                drivers[pins[data_out]] = (instance, kind, pins[data_in])
    return drivers


def trace(drivers, chain):
    """Returns (flops, latches, inversions, first flop, last flop) of one chain."""
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = latches = inversions = 0
    first = last = ""
    seen = set()
    while net != start:
        if net not in drivers:
            raise ValueError(f"chain {chain}: {net} is driven by no flop, latch, buffer or inverter")
        if net in seen:
            raise ValueError(f"chain {chain}: loop through {net}")
        seen.add(net)
        instance, kind, net = drivers[net]
        if kind == "flop":
            flops += 1
            inversions += 1
            first = instance
            if not last:
                last = instance
        elif kind == "latch":
            latches += 1
        elif kind == "inverter":
            inversions += 1
    return flops, latches, inversions, first, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    drivers = read_netlist(args.netlist)
    rows = []
    for chain in range(args.chains):
        try:
            flops, latches, inversions, first, last = trace(drivers, chain)
        except ValueError as fault:
            print(f"CHAINS {fault}", file=sys.stderr)
            return 1
        rows.append((chain, flops, inversions % 2, latches))
        print(f"CHAIN {chain} {flops} flops, {latches} lockup latches, {'inverting' if inversions % 2 else 'not inverting'}")

    # One line a chain for the testbench: chain, length, inversion, latches
    with open(args.output, "w") as table:
        for row in rows:
            table.write(" ".join(str(value) for value in row) + "\n")
    print(f"CHAINS {len(rows)} chains, {sum(row[1] for row in rows)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
