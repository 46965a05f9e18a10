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


# flip-flops without a scan input, which shift only inside a segment, through their D
def is_plain_flop(master):
    return re.match(r"sg13g2_df", master) is not None


def read_description(path):
    """Chains as the stitcher wrote them: a line 'chain N CLOCK LENGTH', then one element a line, head first."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 4 or not words[1].isdigit() or not words[3].isdigit():
                    raise ValueError(f"{path}:{number}: unreadable chain line")
                current = {"clock": words[2], "length": int(words[3]), "elements": []}
                chains[int(words[1])] = current
            elif current is None:
                raise ValueError(f"{path}:{number}: element before the first chain line")
            else:
                current["elements"].append(words)
    for chain, entry in chains.items():
        counted = sum(len(element) for element in entry["elements"])
        if counted != entry["length"]:
            raise ValueError(f"{path}: chain {chain} lists {counted} flip-flops, its header {entry['length']}")
    return chains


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
    """Flip-flops of a chain in shift order, each with the pin it shifts in on, and the chain's polarity."""
    start = pad_net(cells, f"scan_in[{chain}]", "p2c")
    end = pad_net(cells, f"scan_out[{chain}]", "c2p")
    if start is None or end is None:
        raise ValueError(f"chain {chain}: no scan_in or scan_out pad")
    net = start
    inverted = False
    order = []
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
                found.append((None, None, parity))
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if (is_scan_flop(master) and pin == "SCD") or (is_plain_flop(master) and pin == "D"):
                    found.append((name, pin, parity))
                    continue
                route = pass_through(master)
                if route and pin == route[0] and route[1] in pins:
                    pending.append((pins[route[1]], parity ^ route[2]))
        if len(found) != 1:
            where = f"after {len(order)} flip-flops" if order else "at scan_in"
            what = "no" if not found else f"{len(found)}"
            raise ValueError(f"chain {chain}: {what} scan successors {where} (net {net})")
        successor, pin, inverted = found[0]
        if successor is None:
            return order, inverted
        if successor in seen:
            raise ValueError(f"chain {chain}: loops back to {successor}")
        seen.add(successor)
        order.append((successor, pin))
        master, pins = cells[successor]
        if "Q" not in pins:
            raise ValueError(f"chain {chain}: {successor} has no Q connection")
        net = pins["Q"]


def compare(chain, order, entry):
    """Faults between a traced chain and its description: order, and heads on SCD, segment flip-flops on D."""
    expected = [(name, "SCD" if index == 0 else "D") for element in entry["elements"] for index, name in enumerate(element)]
    if len(order) != len(expected):
        return [f"chain {chain}: {len(order)} flip-flops in the netlist, {len(expected)} in the description"]
    for position, (found, wanted) in enumerate(zip(order, expected)):
        if found != wanted:
            return [f"chain {chain}: flip-flop {position} is {found[0]} on {found[1]}, the description has {wanted[0]} on {wanted[1]}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="length and polarity of every scan chain of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain description written by the stitcher")
    parser.add_argument("--plusargs", required=True, help="plusargs for the shift simulation")
    args = parser.parse_args()

    try:
        described = read_description(args.chains)
    except (OSError, ValueError) as error:
        print(error)
        return 1
    cells, loads = read_netlist(args.netlist)
    flops = sum(1 for master, _ in cells.values() if is_scan_flop(master) or is_plain_flop(master))
    lines = []
    status = 0
    total = 0
    for chain in range(CHAINS):
        if chain not in described:
            print(f"chain {chain}: not in {args.chains}")
            status = 1
            continue
        try:
            order, inverted = trace(cells, loads, chain)
        except ValueError as error:
            print(error)
            status = 1
            continue
        faults = compare(chain, order, described[chain])
        for fault in faults:
            print(fault)
            status = 1
        total += len(order)
        segments = sum(1 for element in described[chain]["elements"] if len(element) > 1)
        print(f"chain {chain}: {len(order)} flip-flops, {segments} segments{', inverted' if inverted else ''}")
        lines.append(f"+length{chain}={len(order)}")
        lines.append(f"+inverted{chain}={int(inverted)}")
    print(f"{total} of {flops} flip-flops on the chains")
    if total != flops:
        status = 1
    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
