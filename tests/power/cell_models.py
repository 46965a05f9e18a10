#!/usr/bin/env python3
"""Zero-delay Verilog models, from a Liberty file, of the standard cells that netlists use."""

import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){};:,])|([^\s(){};:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty text at offset {position}")
            return
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            yield ("string", match.group(2)[1:-1])
        elif match.group(3):
            yield ("symbol", match.group(3))
        elif match.group(4):
            yield ("word", match.group(4))


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        token = stream[index]
        index += 1
        return token

    def group_body(group):
        nonlocal index
        while True:
            kind, value = take()
            if kind == "symbol" and value == "}":
                return group
            name = value
            kind, value = take()
            if value == ":":
                parts = []
                while True:
                    kind, value = take()
                    if kind == "symbol" and value == ";":
                        break
                    if kind == "symbol" and value == "}":
                        index -= 1
                        break
                    parts.append(value)
                group.attributes[name] = " ".join(parts)
            elif value == "(":
                arguments = []
                while True:
                    kind, value = take()
                    if kind == "symbol" and value == ")":
                        break
                    if not (kind == "symbol" and value == ","):
                        arguments.append(value)
                kind, value = take()
                if value == "{":
                    group.groups.append(group_body(Group(name, arguments)))
                elif value != ";":
                    index -= 1
            else:
                raise ValueError(f"unexpected '{value}' after '{name}'")

    kind, name = take()
    take()
    arguments = []
    while True:
        kind, value = take()
        if value == ")":
            break
        arguments.append(value)
    take()
    return group_body(Group(name, arguments))


def expression(function, names):
    text = function.replace("'", "")
    if re.search(r"[^A-Za-z0-9_!*&|+^() ]", text):
        raise ValueError(f"unsupported function '{function}'")
    text = re.sub(r"\s*\*\s*|\s*&\s*", " & ", text)
    text = re.sub(r"\s*\+\s*|\s*\|\s*", " | ", text)
    text = re.sub(r"\)\s+\(", ") & (", text)
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z_!(])", r"\1 & ", text)
    text = text.replace("!", "~")
    for word in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text):
        if word not in names:
            raise ValueError(f"function '{function}' names '{word}', which is no pin or state")
    return text.strip() or "1'b0"


def edge(condition, pins):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", condition)
    if not match or match.group(2) not in pins:
        raise ValueError(f"unsupported asynchronous condition '{condition}'")
    return ("negedge" if match.group(1) else "posedge", match.group(2), condition.strip().replace("!", "~"))


def model(cell):
    name = cell.arguments[0]
    pins = {}
    for pin in cell.children("pin"):
        direction = pin.attributes.get("direction", "").strip('"')
        if direction in ("input", "output", "inout"):
            pins[pin.arguments[0]] = (direction, pin.attributes.get("function", "").strip('"'),
                                      pin.attributes.get("state_function", "").strip('"'))
    if not pins:
        raise ValueError(f"cell {name} has no pins")
    inputs = [pin for pin, (direction, _, _) in pins.items() if direction == "input"]
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, (direction, _, _) in pins.items():
        lines.append(f"  {direction} {pin};")
    names = set(inputs)
    body = []

    flops = cell.children("ff")
    latches = cell.children("latch")
    gating = cell.attributes.get("clock_gating_integrated_cell", "").strip('"')
    if len(flops) + len(latches) > 1:
        raise ValueError(f"cell {name} has more than one state group")
    if flops:
        flop = flops[0]
        state, inverse = flop.arguments
        clock = flop.attributes["clocked_on"].strip('"')
        if clock not in pins:
            raise ValueError(f"cell {name} is clocked on '{clock}'")
        next_state = expression(flop.attributes["next_state"].strip('"'), names)
        events = [f"posedge {clock}"]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in flop.attributes:
                polarity, pin, condition = edge(flop.attributes[key].strip('"'), pins)
                events.append(f"{polarity} {pin}")
                branches.append((condition, value))
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        for condition, value in branches:
            body.append(f"    {keyword} ({condition}) {state} <= {value};")
            keyword = "else if"
        body.append(f"    {'else ' if branches else ''}{state} <= {next_state};")
        names |= {state, inverse}
    elif latches:
        latch = latches[0]
        state, inverse = latch.arguments
        enable = expression(latch.attributes["enable"].strip('"'), names)
        data = expression(latch.attributes["data_in"].strip('"'), names)
        if "clear" in latch.attributes or "preset" in latch.attributes:
            raise ValueError(f"latch cell {name} with clear or preset")
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append("  always @*")
        body.append(f"    if ({enable}) {state} = {data};")
        names |= {state, inverse}
    elif gating == "latch_posedge_precontrol":
        # the enable is held by a latch that is open while the clock is low
        enables = [pin for pin in inputs if pin != "CLK"]
        body.append("  reg int_GATE;")
        body.append("  always @*")
        body.append(f"    if (!CLK) int_GATE = {' | '.join(enables)};")
        names |= {"int_GATE"}
    elif gating:
        raise ValueError(f"clock gate {name} of kind '{gating}'")

    for pin, (direction, function, state_function) in pins.items():
        if direction == "input":
            continue
        text = function or state_function
        if not text:
            raise ValueError(f"output {pin} of cell {name} has no function")
        if text in ("0", "1"):
            body.append(f"  assign {pin} = 1'b{text};")
        else:
            body.append(f"  assign {pin} = {expression(text, names)};")
    return "\n".join(lines + body + ["endmodule", ""])


def used_cells(netlists, prefix):
    cells = set()
    pattern = re.compile(r"^\s*(" + re.escape(prefix) + r"\w+)\s+\S", re.M)
    for path in netlists:
        with open(path) as file:
            cells |= set(pattern.findall(file.read()))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--prefix", default="sg13g2_")
    parser.add_argument("--skip", default="sg13g2_IOPad,sg13g2_Corner,sg13g2_Filler",
                        help="cells modelled elsewhere, by name prefix")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    skip = tuple(prefix for prefix in arguments.skip.split(",") if prefix)
    wanted = {cell for cell in used_cells(arguments.netlists, arguments.prefix) if not cell.startswith(skip)}
    if not wanted:
        sys.exit(f"no cells named {arguments.prefix}* in {' '.join(arguments.netlists)}")
    with open(arguments.liberty) as file:
        library = parse(file.read())
    found = {cell.arguments[0]: cell for cell in library.children("cell")}
    missing = sorted(wanted - set(found))
    if missing:
        sys.exit(f"cells not in {arguments.liberty}: {' '.join(missing)}")
    try:
        text = "".join(model(found[name]) for name in sorted(wanted))
    except (KeyError, ValueError) as error:
        sys.exit(f"{arguments.liberty}: {error}")
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"{len(wanted)} cell models in {arguments.output}")


if __name__ == "__main__":
    main()
