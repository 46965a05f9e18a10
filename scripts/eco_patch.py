#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


# liberty: combinational functions, sequential cells and clock pins
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = {"inputs": [], "outputs": {}, "clocks": [], "sequential": False}
            cell["sequential"] = re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body, re.M) is not None \
                or "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                block = body[pin.end():pin.end() + 400]
                block = block[:block.find("\n    pin") if "\n    pin" in block else len(block)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                    if re.search(r"clock\s*:\s*\"?true", block):
                        cell["clocks"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", block)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def compile_function(text):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = re.sub(r"[A-Za-z_]\w*", lambda match: f"v['{match.group(0)}']", expression)
    code = code.strip()
    if code in ("0", "1"):
        code = "0" if code == "0" else "MASK"
    return names, eval("lambda v: (" + code + ") & MASK", {"MASK": MASK})


# netlist
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(unescape(match.group(1)))
        module.ports = [unescape(port.strip()) for port in match.group(2).split(",") if port.strip()]
        body = match.group(3)
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                rest = words[1] if len(words) > 1 else ""
                bus = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
                if bus:
                    msb, lsb, rest = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                else:
                    msb = lsb = None
                for name in rest.split(","):
                    name = unescape(name.strip())
                    if name:
                        module.widths[name] = (msb, lsb)
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                module.assigns.append((left.strip(), right.strip()))
            else:
                instance = re.match(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
                if instance is None:
                    raise ValueError(f"{path}: unread statement in {module.name}: {statement[:80]}")
                connections = {}
                for pin, expression in split_connections(instance.group(3)):
                    connections[pin] = expression
                module.instances.append((unescape(instance.group(1)), unescape(instance.group(2)), connections))
        modules[module.name] = module
    return modules


def split_statements(body):
    statements = []
    current = []
    for token in TOKEN.findall(body):
        if token == ";":
            statements.append(" ".join(current))
            current = []
        else:
            current.append(token + (" " if token.startswith("\\") else ""))
    return [statement.strip() for statement in statements]


def split_connections(text):
    result = []
    for match in re.finditer(r"\.\s*(" + IDENTIFIER + r")\s*\(", text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
            position += 1
        result.append((unescape(match.group(1).strip()), text[start:position - 1].strip()))
    return result


def expression_bits(expression, widths):
    """Bits of a connection, most significant first: (name, index), (name, None) or a constant."""
    tokens = TOKEN.findall(expression)
    bits = []
    position = 0

    def term():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            inner = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                inner.extend(term())
            position += 1
            return inner
        constant = re.fullmatch(r"(\d+)'([bhdBHD])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            size = int(constant.group(1))
            base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
            value = int(constant.group(3).replace("_", "").replace("x", "0").replace("z", "0"), base)
            return [("const", (value >> bit) & 1) for bit in range(size - 1, -1, -1)]
        name = unescape(token.strip())
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        msb, lsb = widths.get(name, (None, None))
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        bits.extend(term())
    return bits


class Flat:
    """The netlist flattened: cells by instance path, each pin on a net number."""

    def __init__(self, modules, top, library):
        self.parent = {}
        self.cells = {}
        self.library = library
        self.constant = {0: self.find(("const", 0)), 1: self.find(("const", 1))}
        self.expand(modules, modules[top], "", {})
        self.nets = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, key in pins.items():
                self.nets[self.find(key)].append((name, pin))
        self.driver = {}
        for net, pins in self.nets.items():
            for name, pin in pins:
                if self.is_output(name, pin):
                    self.driver[net] = (name, pin)

    def find(self, key):
        self.parent.setdefault(key, key)
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[0] == "const":
                self.parent[second] = first
            else:
                self.parent[first] = second

    def key(self, prefix, bit):
        if bit[0] == "const":
            return ("const", bit[1])
        return ("net", prefix + bit[0] + ("" if bit[1] is None else f"[{bit[1]}]"))

    def expand(self, modules, module, prefix, bindings):
        for left, right in module.assigns:
            for a, b in zip(expression_bits(left, module.widths), expression_bits(right, module.widths)):
                self.union(self.key(prefix, a), self.key(prefix, b))
        for master, name, connections in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                for pin, expression in connections.items():
                    outer = expression_bits(expression, module.widths)
                    msb, lsb = child.widths.get(pin, (None, None))
                    if msb is None:
                        inner = [(pin, None)]
                    else:
                        step = -1 if msb >= lsb else 1
                        inner = [(pin, index) for index in range(msb, lsb + step, step)]
                    for a, b in zip(inner, outer):
                        self.union(self.key(path + "/", a), self.key(prefix, b))
                self.expand(modules, child, path + "/", {})
            else:
                pins = {}
                for pin, expression in connections.items():
                    bits = expression_bits(expression, module.widths)
                    if len(bits) == 1:
                        pins[pin] = self.key(prefix, bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = self.key(prefix, bit)
                self.cells[path] = (master, pins)

    def is_output(self, name, pin):
        cell = self.library.get(self.cells[name][0])
        if cell is None:
            return pin in BOX_OUTPUTS.get(self.cells[name][0], ()) or re.sub(r"\[\d+\]$", "", pin) in BOX_OUTPUTS.get(self.cells[name][0], ())
        return pin in cell["outputs"]

    def is_leaf_cell(self, name):
        cell = self.library.get(self.cells[name][0])
        return cell is None or cell["sequential"]


# outputs of cells that the standard-cell library does not describe
BOX_OUTPUTS = {}


def read_box_outputs(paths):
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M):
            start = cell.end()
            following = re.search(r"^\s*cell\s*\(", text[start:], re.M)
            body = text[start:start + following.start()] if following else text[start:]
            outputs = set()
            for group in re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                block = body[group.end():group.end() + 600]
                if re.search(r"direction\s*:\s*\"?output", block.split("pin (")[0]):
                    outputs.add(group.group(1))
            BOX_OUTPUTS[cell.group(1)] = outputs


class Simulator:
    def __init__(self, flat, functions, base=None, cone=None):
        self.flat = flat
        self.functions = functions
        self.values = {}
        self.base = base
        self.cone = cone

    def leaf_value(self, driver):
        digest = hashlib.sha256(f"{driver[0]}/{driver[1]}".encode()).digest()
        return random.Random(digest).getrandbits(PATTERNS)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.base is not None and current not in self.cone:
                self.values[current] = self.base.value(current)
                stack.pop()
                continue
            if current[0] == "const":
                self.values[current] = MASK if current[1] else 0
                stack.pop()
                continue
            driver = self.flat.driver.get(current)
            if driver is None:
                self.values[current] = self.leaf_value(("undriven", current[1]))
                stack.pop()
                continue
            name, pin = driver
            if self.flat.is_leaf_cell(name):
                self.values[current] = self.leaf_value(driver)
                stack.pop()
                continue
            master, pins = self.flat.cells[name]
            names, function = self.functions[(master, pin)]
            missing = [self.flat.find(pins[input_pin]) for input_pin in names if self.flat.find(pins[input_pin]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function({input_pin: self.values[self.flat.find(pins[input_pin])] for input_pin in names})
            stack.pop()
        return self.values[net]


def endpoints(flat):
    result = {}
    for name, (master, pins) in flat.cells.items():
        if not flat.is_leaf_cell(name):
            continue
        for pin, key in pins.items():
            if not flat.is_output(name, pin):
                result[(name, pin)] = flat.find(key)
    return result


def fan_in(flat, net, stop=lambda net: False):
    """Nets of a net's combinational cone, its leaves included, and the gates that drive them. A net that
    stop accepts is kept, but its driver is not walked through."""
    nets = set()
    cells = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets or current[0] == "const":
            continue
        nets.add(current)
        driver = flat.driver.get(current)
        if driver is None or flat.is_leaf_cell(driver[0]) or stop(current):
            continue
        cells.add(driver[0])
        for pin, key in flat.cells[driver[0]][1].items():
            if not flat.is_output(driver[0], pin):
                stack.append(flat.find(key))
    return nets, cells


def fan_out(flat, net, limit):
    """Nets that a net reaches through combinational cells, and the register and macro inputs at their ends."""
    nets = [net]
    seen = {net}
    reached = set()
    index = 0
    while index < len(nets):
        for name, pin in flat.nets[nets[index]]:
            if flat.is_output(name, pin):
                continue
            if flat.is_leaf_cell(name):
                reached.add((name, pin))
                continue
            for out_pin, key in flat.cells[name][1].items():
                if flat.is_output(name, out_pin):
                    out = flat.find(key)
                    if out not in seen:
                        seen.add(out)
                        nets.append(out)
        index += 1
        if len(nets) > limit:
            return None, None
    return seen, reached


def is_buffer(flat, name):
    return flat.cells[name][0].startswith("sg13g2_buf_")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--box-lib", action="append", default=[])
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    read_box_outputs(arguments.box_lib)
    functions = {}
    for master, cell in library.items():
        if cell["sequential"]:
            continue
        for pin, text in cell["outputs"].items():
            if text is not None:
                functions[(master, pin)] = compile_function(text)

    released = Flat(parse_netlist(arguments.released), arguments.top, library)
    patched = Flat(parse_netlist(arguments.patched), arguments.top, library)
    layout = Flat(parse_netlist(arguments.layout), arguments.top, library)
    layout_cells = set(layout.cells)
    old_simulator = Simulator(released, functions)
    new_simulator = Simulator(patched, functions)
    layout_simulator = Simulator(layout, functions)

    old_endpoints = endpoints(released)
    new_endpoints = endpoints(patched)
    removed_endpoints = sorted(set(old_endpoints) - set(new_endpoints))
    old_leaf_cells = {name for name in released.cells if released.is_leaf_cell(name)}
    new_leaf_cells = {name for name in patched.cells if patched.is_leaf_cell(name)}
    removed_cells = sorted(old_leaf_cells - new_leaf_cells)
    added_cells = sorted(new_leaf_cells - old_leaf_cells)
    for name in added_cells:
        if patched.cells[name][0] not in library:
            sys.exit(f"the patch adds a cell that is no standard cell: {name}")
    if removed_cells:
        sys.exit(f"the patch removes registers or macros: {' '.join(removed_cells[:10])}")

    # An endpoint (an input of a flip-flop, clock gate, macro or pad) has changed when its cone, simulated on
    # random values of its leaves (outputs of those cells and constants, paired by instance and pin), gives
    # other values in the patched netlist than in the released one.
    changed = []
    for endpoint, net in sorted(new_endpoints.items()):
        if endpoint[0] in added_cells:
            continue
        if endpoint not in old_endpoints:
            sys.exit(f"endpoint {endpoint[0]}/{endpoint[1]} has no counterpart in the released netlist")
        if new_simulator.value(net) != old_simulator.value(old_endpoints[endpoint]):
            changed.append(endpoint)

    # Rectification: where the loads of a net of the released layout can move to a net of the patched netlist
    # so that changed endpoints become right and every other endpoint stays as it was, the loads move, and a
    # changed select net does not copy every gate that it drives. The moves are found in two passes: first
    # single nets that mend most endpoints, tried on random values, then the cones of the endpoints left,
    # walked together in both netlists down to where their structure parts.
    layout_endpoints = endpoints(layout)
    changed_set = {endpoint for endpoint in changed if endpoint in layout_endpoints}
    layout_values = {layout_simulator.value(net) for net in layout.driver}
    spread = {}

    def reach_of(net):
        if net not in spread:
            spread[net] = fan_out(layout, net, 20000)
        return spread[net]

    def copied_gates(net):
        return len(fan_in(patched, net, lambda current: new_simulator.value(current) in layout_values)[1])

    def try_moves(moves):
        cone_nets = set()
        reach = {}
        for old in moves:
            nets, ends = reach_of(old)
            if nets is None:
                nets, ends = set(), {("too wide", old[1])}
            reach[old] = ends
            cone_nets |= nets
        after = Simulator(layout, functions, layout_simulator, cone_nets)
        for old, new in moves.items():
            after.values[old] = new_simulator.value(new)
        wrong = set()
        mended = set()
        for endpoint in sorted(set().union(*reach.values())):
            if endpoint not in layout_endpoints:
                wrong.add(endpoint)
                continue
            value = after.value(layout_endpoints[endpoint])
            if endpoint in changed_set:
                if value == new_simulator.value(new_endpoints[endpoint]):
                    mended.add(endpoint)
            elif value != layout_simulator.value(layout_endpoints[endpoint]):
                wrong.add(endpoint)
        return after, reach, wrong, mended

    moves = {}
    after, reach, wrong, mended_endpoints = try_moves(moves)
    while True:
        remaining = changed_set - mended_endpoints
        counts = defaultdict(int)
        for endpoint in remaining:
            for net in fan_in(layout, layout_endpoints[endpoint])[0]:
                counts[net] += 1
        options = set()
        for endpoint in remaining:
            options |= fan_in(patched, new_endpoints[endpoint])[0]
        options = sorted(options, key=lambda net: (copied_gates(net), net[1]))
        best = None
        for net, count in sorted(counts.items(), key=lambda item: (-item[1], item[0][1])):
            if count < 2 or (best is not None and count <= best[0]):
                break
            if net in moves or net not in layout.driver:
                continue
            nets, ends = reach_of(net)
            if nets is None or not ends & remaining:
                continue
            probe = sorted(ends & remaining)[0]
            old_value = after.value(net)
            for option in options:
                value = new_simulator.value(option)
                if value == old_value:
                    continue
                quick = Simulator(layout, functions, after, nets)
                for old, new in moves.items():
                    if old in nets:
                        quick.values[old] = new_simulator.value(new)
                quick.values[net] = value
                if quick.value(layout_endpoints[probe]) != new_simulator.value(new_endpoints[probe]):
                    continue
                trial = try_moves({**moves, net: option})
                if trial[2]:
                    continue
                gain = len(trial[3] - mended_endpoints)
                if gain >= 2 and (best is None or gain > best[0]):
                    best = (gain, net, option, trial)
                break
        if best is None:
            break
        moves[best[1]] = best[2]
        after, reach, wrong, mended_endpoints = best[3]

    def through_buffers(flat, net):
        while True:
            driver = flat.driver.get(net)
            if driver is None or flat.is_leaf_cell(driver[0]) or not is_buffer(flat, driver[0]):
                return net
            net = flat.find(flat.cells[driver[0]][1]["A"])

    def function_of(flat, driver):
        return re.sub(r"_\d+$", "", flat.cells[driver[0]][0]), driver[1]

    walked_moves = {}
    clashes = set()
    for endpoint in sorted(changed_set - mended_endpoints):
        stack = [(layout_endpoints[endpoint], new_endpoints[endpoint])]
        walked = set()
        while stack:
            pair = stack.pop()
            if pair in walked:
                continue
            walked.add(pair)
            old, new = pair
            if after.value(old) == new_simulator.value(new):
                continue
            old, new = through_buffers(layout, old), through_buffers(patched, new)
            old_driver, new_driver = layout.driver.get(old), patched.driver.get(new)
            if old_driver and new_driver and not layout.is_leaf_cell(old_driver[0]) \
                    and not patched.is_leaf_cell(new_driver[0]) \
                    and function_of(layout, old_driver) == function_of(patched, new_driver):
                old_pins, new_pins = layout.cells[old_driver[0]][1], patched.cells[new_driver[0]][1]
                for pin in sorted(new_pins):
                    if not patched.is_output(new_driver[0], pin):
                        stack.append((layout.find(old_pins[pin]), patched.find(new_pins[pin])))
            elif old_driver is not None and old not in moves:
                if walked_moves.get(old, new) != new:
                    clashes.add(old)
                walked_moves[old] = new
    moves.update({old: new for old, new in walked_moves.items() if old not in clashes})

    # The moves are tried together. A move whose loads reach an endpoint that should not change is dropped,
    # and the rest are tried again. Then a move that the others make needless is dropped, fewest loads first.
    while True:
        after, reach, wrong, mended_endpoints = try_moves(moves)
        if not wrong:
            break
        moves = {old: new for old, new in moves.items() if not reach[old] & wrong}
    for old in sorted(moves, key=lambda net: (len(layout.nets[net]), net[1])):
        fewer = {other: new for other, new in moves.items() if other != old}
        trial = try_moves(fewer)
        if not trial[2] and trial[3] >= mended_endpoints:
            moves = fewer
            after, reach, wrong, mended_endpoints = trial
    moved_nets = set(moves)

    # A net of a new cone whose values equal those of a net of the layout is taken from the layout instead of
    # being copied. The layout's own netlist is read for it, since the release's repairs rewired some buffers
    # of the synthesized netlist under their old names. Of equal nets the one nearest the source, not behind a
    # buffer, is taken. Nets behind a moved net are never taken, since a new cone fed from behind the loads
    # that it drives closes a loop (base, first try: a loop of three released gates in the sample writer).
    behind = set()
    for old in moves:
        behind |= reach_of(old)[0] - {old}
    known = {}
    for net, driver in layout.driver.items():
        if net in behind:
            continue
        value = layout_simulator.value(net) if net in moves else after.value(net)
        if value in (0, MASK):
            continue
        if value not in known or (is_buffer(layout, known[value][0]) and not is_buffer(layout, driver[0])):
            known[value] = driver

    # the patch: cones of changed endpoints and of new cells' inputs
    roots = [(endpoint, new_endpoints[endpoint]) for endpoint in changed if endpoint not in mended_endpoints]
    for old, new in sorted(moves.items()):
        roots.append((("moved", old[1]), new))
    for name in added_cells:
        master, pins = patched.cells[name]
        for pin, key in pins.items():
            if not patched.is_output(name, pin):
                roots.append(((name, pin), patched.find(key)))
    clock_pins = {(name, pin) for name in added_cells for pin in library[patched.cells[name][0]]["clocks"]}

    reused = {}
    stop = set()

    def reusable(net):
        if net in reused:
            return True
        if net[0] == "const":
            return False
        driver = patched.driver.get(net)
        if driver is None:
            return False
        if patched.is_leaf_cell(driver[0]) and driver[0] not in added_cells:
            reused[net] = driver
            return True
        value = new_simulator.value(net)
        if value in known:
            reused[net] = known[value]
            return True
        return False

    cone_cells = []
    for endpoint, net in roots:
        if endpoint in clock_pins:
            continue
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited or current[0] == "const":
                continue
            visited.add(current)
            if reusable(current):
                stop.add(current)
                continue
            driver = patched.driver.get(current)
            if driver is None:
                sys.exit(f"net {current[1]} of the patch has no driver")
            if patched.is_leaf_cell(driver[0]):
                continue
            if driver[0] not in cone_cells:
                cone_cells.append(driver[0])
            master, pins = patched.cells[driver[0]]
            for pin, key in pins.items():
                if not patched.is_output(driver[0], pin):
                    frontier.append(patched.find(key))

    # names: a new register keeps its name, a new gate and net take an eco_ name beside their unit
    new_names = {}
    for name in cone_cells:
        unit, _, local = name.rpartition("/")
        new_names[name] = (unit + "/" if unit else "") + "eco_" + local.strip("_")
    for name in added_cells:
        new_names[name] = name
    new_nets = {}

    def net_word(net, for_pin=None):
        if net[0] == "const":
            return f"const {net[1]}"
        if net in reused:
            name, pin = reused[net]
            if layout.find(layout.cells[name][1][pin]) in moved_nets:
                return f"source {tcl_word(name)} {pin}"
            return f"old {tcl_word(name)} {pin}"
        driver = patched.driver.get(net)
        if driver and driver[0] in new_names:
            if net not in new_nets:
                unit = driver[0].rpartition("/")[0]
                new_nets[net] = (unit + "/" if unit else "") + f"eco_net_{len(new_nets)}"
            return f"new {tcl_word(new_nets[net])}"
        sys.exit(f"net {net[1]} of the patch is neither new nor taken from the layout")

    # a new register is clocked like a register of its own unit on the same clock net
    def clock_neighbour(name, net):
        unit = name.rpartition("/")[0]
        candidates = sorted(cell for cell, pin in patched.nets[net]
                            if cell not in added_cells and patched.is_leaf_cell(cell) and cell in layout_cells
                            and (cell, pin) not in clock_pins and pin in library.get(patched.cells[cell][0], {}).get("clocks", []))
        if not candidates:
            sys.exit(f"no register in the layout shares the clock of {name}")
        same_unit = [cell for cell in candidates if cell.rpartition("/")[0] == unit]
        return (same_unit or candidates)[0]

    lines = ["# written by scripts/eco_patch.py from the released and the patched netlist"]
    lines.append("set eco_cells {")
    for name in cone_cells + added_cells:
        master, pins = patched.cells[name]
        words = []
        for pin, key in sorted(pins.items()):
            net = patched.find(key)
            if (name, pin) in clock_pins:
                words.append(f"{pin} {{clock {tcl_word(clock_neighbour(name, net))}}}")
            else:
                words.append(f"{pin} {{{net_word(net)}}}")
        lines.append(f"  {{{tcl_word(new_names[name])} {master} {{{' '.join(words)}}}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for endpoint in changed:
        if endpoint not in mended_endpoints:
            lines.append(f"  {{{tcl_word(endpoint[0])} {endpoint[1]} {{{net_word(new_endpoints[endpoint])}}}}}")
    for old, new in sorted(moves.items()):
        for name, pin in sorted(layout.nets[old]):
            if not layout.is_output(name, pin):
                lines.append(f"  {{{tcl_word(name)} {pin} {{{net_word(new)}}}}}")
    lines.append("}")
    lines.append("set eco_registers {" + " ".join(tcl_word(name) for name in added_cells) + "}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in cone_cells + added_cells:
        masters[patched.cells[name][0]] += 1
    with open(arguments.report, "w") as report:
        report.write(f"endpoints compared: {len(new_endpoints) - sum(1 for e in new_endpoints if e[0] in added_cells)}\n")
        report.write(f"endpoints changed: {len(changed)}\n")
        for endpoint in changed:
            report.write(f"  {endpoint[0]}/{endpoint[1]}\n")
        report.write(f"endpoints mended by moving loads: {len(mended_endpoints)}\n")
        report.write(f"nets whose loads move: {len(moves)}\n")
        for old, new in sorted(moves.items()):
            driver = layout.driver[old]
            loads = sum(1 for name, pin in layout.nets[old] if not layout.is_output(name, pin))
            report.write(f"  {driver[0]}/{driver[1]}, {loads} loads, to {new[1]}\n")
        report.write(f"registers added: {len(added_cells)}\n")
        for name in added_cells:
            report.write(f"  {name} {patched.cells[name][0]}\n")
        report.write(f"gates copied from the patched netlist: {len(cone_cells)}\n")
        report.write(f"nets taken from the layout: {len(reused)}\n")
        for net, driver in sorted(reused.items(), key=lambda item: item[1]):
            report.write(f"  {driver[0]}/{driver[1]}\n")
        report.write("cells added by master:\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")
        report.write(f"endpoints only in the released netlist: {len(removed_endpoints)}\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
