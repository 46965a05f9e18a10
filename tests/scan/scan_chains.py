#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    loads = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        name = net_name(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return cells, loads


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


# cells that pass a scan bit on unchanged or inverted, with their input and output pins
def pass_through(master):
    if re.match(r"sg13g2_(buf|dlygate|clkbuf)", master):
        return "A", "X", False
    if re.match(r"sg13g2_(inv|clkinv)", master):
        return "A", "Y", True
    return None


def pad_net(cells, port, pin):
    for master, pins in cells.values():
        if master.startswith("sg13g2_IOPad") and pins.get("pad") == port:
            return pins.get(pin)
    return None


def trace(cells, loads, chain):
    start = pad_net(cells, f"scan_in[{chain}]", "p2c")
    end = pad_net(cells, f"scan_out[{chain}]", "c2p")
    if start is None or end is None:
        raise ValueError(f"chain {chain}: no scan_in or scan_out pad")
    net = start
    inverted = False
    length = 0
    seen = set()
    while True:
        # the next scan input or the scan_out pad reached from this net through buffers and inverters
        found = []
        pending = [(net, inverted)]
        visited = set()
        while pending:
            current, parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                found.append((None, parity))
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if is_scan_flop(master) and pin == "SCD":
                    found.append((name, parity))
                    continue
                route = pass_through(master)
                if route and pin == route[0] and route[1] in pins:
                    pending.append((pins[route[1]], parity ^ route[2]))
        if len(found) != 1:
            where = f"after {length} flip-flops" if length else "at scan_in"
            what = "no" if not found else f"{len(found)}"
            raise ValueError(f"chain {chain}: {what} scan successors {where} (net {net})")
        successor, inverted = found[0]
        if successor is None:
            return length, inverted
        if successor in seen:
            raise ValueError(f"chain {chain}: loops back to {successor}")
        seen.add(successor)
        length += 1
        master, pins = cells[successor]
        if "Q" not in pins:
            raise ValueError(f"chain {chain}: {successor} has no Q connection")
        net = pins["Q"]


def main():
    parser = argparse.ArgumentParser(description="length and polarity of every scan chain of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="plusargs for the shift simulation")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    flops = sum(1 for master, _ in cells.values() if is_scan_flop(master))
    lines = []
    status = 0
    total = 0
    for chain in range(CHAINS):
        try:
            length, inverted = trace(cells, loads, chain)
        except ValueError as error:
            print(error)
            status = 1
            continue
        total += length
        print(f"chain {chain}: {length} flip-flops{', inverted' if inverted else ''}")
        lines.append(f"+length{chain}={length}")
        lines.append(f"+inverted{chain}={int(inverted)}")
    print(f"{total} of {flops} scan flip-flops on the chains")
    if total != flops:
        status = 1
    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
