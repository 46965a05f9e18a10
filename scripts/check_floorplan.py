#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SUPPLY_MASTERS = {
    "vdd": "sg13g2_IOPadVdd",
    "vss": "sg13g2_IOPadVss",
    "iovdd": "sg13g2_IOPadIOVdd",
    "iovss": "sg13g2_IOPadIOVss",
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STAGE_PATTERN = re.compile(r"(^|[./])stage(_reg)?([$\[]|$)")


class Unreadable(Exception):
    pass


def tcl_braced(text, name):
    match = re.search(r"^set %s \{" % re.escape(name), text, re.M)
    if not match:
        raise Unreadable("setting %s not found" % name)
    depth = 1
    position = match.end()
    while depth:
        if position >= len(text):
            raise Unreadable("setting %s is not closed" % name)
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    return text[match.end():position - 1]


def tcl_value(text, name):
    match = re.search(r"^set %s (\S+)\s*$" % re.escape(name), text, re.M)
    if not match:
        raise Unreadable("setting %s not found" % name)
    return match.group(1)


def tcl_words(text):
    return re.findall(r"\{[^{}]*\}|\S+", text)


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable("LEF %s: %s" % (path, error))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise Unreadable("DEF section %s not found" % name)
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable("DEF %s: %s" % (path, error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("DEF %s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + (count_y - 1) * step_y) / scale))
    if not rows:
        raise Unreadable("DEF %s has no rows" % path)
    design["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        head = re.match(r"- (\S+) (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not head:
            raise Unreadable("component not understood: %s" % entry[:80])
        components[head.group(1)] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        entry = " ".join(entry.split())
        head = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if head:
            pins[head.group(1)] = head.group(2)
    design["pins"] = pins

    # nets on pads are written as special nets, so both sections give connections
    nets = {}
    connections = {}
    routed_layers = {}
    for kind in ("SPECIALNETS", "NETS"):
        for entry in section(text, kind).split(";"):
            entry = " ".join(entry.split())
            head = re.match(r"- (\S+)", entry)
            if not head:
                continue
            name = head.group(1)
            terminals = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]) if inst != "*"]
            nets.setdefault(name, []).extend(terminals)
            for inst, pin in terminals:
                connections.setdefault(inst, {})[pin] = name
            layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
            if layers and kind == "NETS":
                routed_layers[name] = layers
    design["nets"] = nets
    design["connections"] = connections
    design["routed_layers"] = routed_layers

    # core ring segments by net: layer, width and the box they cover
    rings = {}
    special = section(text, "SPECIALNETS")
    for entry in special.split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE RING \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            half = int(width) / 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            grow_x, grow_y = (0, half) if y0 == y1 else (half, 0)
            rings.setdefault(head.group(1), []).append((layer, int(width) / scale, (
                (min(x0, x1) - grow_x) / scale, (min(y0, y1) - grow_y) / scale,
                (max(x0, x1) + grow_x) / scale, (max(y0, y1) + grow_y) / scale)))
    design["rings"] = rings
    return design


def box(component, masters):
    master = masters.get(component["master"])
    if master is None:
        raise Unreadable("no LEF for master %s" % component["master"])
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--report")
    parser.add_argument("--utilization-limit", type=float, help="placed utilization limit in place of the settings'")
    arguments = parser.parse_args()

    faults = []
    notes = []

    try:
        settings = open(arguments.settings).read()
        macro_text = open(arguments.macros).read()
    except OSError as error:
        raise Unreadable(str(error))
    masters = read_lef_masters(arguments.lef + [arguments.cell_lef])
    design = read_def(arguments.def_file)
    components = design["components"]

    halo_x = float(tcl_value(settings, "macro_halo_x"))
    halo_y = float(tcl_value(settings, "macro_halo_y"))
    utilization_limit = float(tcl_value(settings, "utilization_limit"))
    if arguments.utilization_limit is not None:
        utilization_limit = arguments.utilization_limit
    pad_sides = dict(zip(*[iter(tcl_words(tcl_braced(settings, "pad_sides")))] * 2))
    pad_sides = {side: tcl_words(names.strip("{}")) for side, names in pad_sides.items()}
    chain_words = tcl_words(tcl_braced(settings, "scan_chains"))
    chains = {int(chain_words[i]): chain_words[i + 1] for i in range(0, len(chain_words), 2)}

    rows_table = []
    for line in tcl_braced(macro_text, "macro_rows").strip().splitlines():
        match = re.match(r"\s*\{(\d+) (\S+) (\S+) (.*)\}\s*$", line)
        if not match:
            raise Unreadable("macro row not understood: %s" % line)
        entries = re.findall(r"\{(\S+) (\d+)\}", match.group(4))
        rows_table.append((int(match.group(1)), match.group(2), match.group(3), [(store, int(index)) for store, index in entries]))
    store_words = tcl_words(tcl_braced(macro_text, "macro_stores"))
    stores = {store_words[i]: (store_words[i + 1], store_words[i + 2].strip("{}")) for i in range(0, len(store_words), 3)}

    # core, macros and cells
    row_pitch = float(tcl_value(settings, "row_pitch"))
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]) + row_pitch)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {}
    pads = {}
    cells = {}
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable("no LEF for master %s of %s" % (component["master"], name))
        if component["status"] == "UNPLACED":
            faults.append("%s is not placed" % name)
            continue
        if component["master"].startswith("RM_IHPSG13_"):
            macros[name] = component
        elif component["master"].startswith("sg13g2_IOPad"):
            pads[name] = component
        elif component["master"].startswith("sg13g2_") and not re.match(
                r"sg13g2_(Corner|Filler|fill_|decap_)", component["master"]):
            cells[name] = component
    if len(macros) != 20:
        faults.append("%d macros, the floorplan has 20" % len(macros))

    # utilization: standard cells over the core less the macro footprints
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros.values())
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values())
    utilization = cell_area / (core_area - macro_area)
    notes.append("core %.2f x %.2f um, macros %.4f mm2, cells %.4f mm2, utilization %.1f%%" % (
        core[2] - core[0], core[3] - core[1], macro_area / 1e6, cell_area / 1e6, 100 * utilization))
    if utilization > utilization_limit:
        faults.append("utilization %.1f%% is over %.1f%%" % (100 * utilization, 100 * utilization_limit))

    # keep-outs around macros
    boxes = {name: box(component, masters) for name, component in macros.items()}
    names = sorted(boxes)
    for index, first in enumerate(names):
        a = boxes[first]
        if a[0] < core[0] - 1e-3 or a[1] < core[1] - 1e-3 or a[2] > core[2] + 1e-3 or a[3] > core[3] + 1e-3:
            faults.append("macro %s lies outside the core" % first)
        for second in names[index + 1:]:
            b = boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append("macros %s and %s overlap" % (first, second))
    intruders = 0
    for name, component in cells.items():
        cell = box(component, masters)
        for macro, edge in boxes.items():
            if (cell[0] < edge[2] + halo_x - 1e-3 and edge[0] - halo_x + 1e-3 < cell[2]
                    and cell[1] < edge[3] + halo_y - 1e-3 and edge[1] - halo_y + 1e-3 < cell[3]):
                intruders += 1
                if intruders <= 5:
                    faults.append("cell %s lies in the keep-out of %s" % (name, macro))
    if intruders > 5:
        faults.append("%d cells in all lie in macro keep-outs" % intruders)

    # macro rows: order south to north, store order west to east, orientation
    found = {}
    for store, (master, pattern) in stores.items():
        members = [name for name, c in macros.items() if c["master"] == master and re.search(pattern, name.replace("\\", ""))]

        def key(name, store=store):
            plain = name.replace("\\", "")
            lane = re.search(r"lane\D{0,3}(\d+)", plain) if store == "delay_line" else None
            parts = re.split(r"(\d+)", plain)
            natural = [int(part) if part.isdigit() else part for part in parts]
            return ([int(lane.group(1))] if lane else [-1]) + natural
        found[store] = sorted(members, key=key)
    by_row = sorted({round(c["y"], 3) for c in macros.values()})
    if len(by_row) != len(rows_table):
        faults.append("macros stand in %d rows, the table has %d" % (len(by_row), len(rows_table)))
    for (number, orientation, band, entries), y in zip(rows_table, by_row):
        in_row = sorted((c["x"], name) for name, c in macros.items() if round(c["y"], 3) == y)
        expected = []
        for store, index in entries:
            if index >= len(found.get(store, [])):
                faults.append("row %d: no %s %d" % (number, store, index))
                expected.append(None)
            else:
                expected.append(found[store][index])
        actual = [name for x, name in in_row]
        if actual != expected:
            faults.append("row %d holds %s, the table asks for %s" % (number, actual, expected))
        for name in actual:
            if macros[name]["orient"] != ORIENTATIONS[orientation]:
                faults.append("row %d: %s is %s, the table asks for %s (pins toward %s)" % (
                    number, name, macros[name]["orient"], ORIENTATIONS[orientation], band))

    # pads: each on its side
    die = design["die"]

    def side_of(component):
        master = masters[component["master"]]
        cx = component["x"] + master["width"] / 2
        cy = component["y"] + master["height"] / 2
        distances = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
        return min(distances, key=distances.get)

    port_pad = {}
    for port, net in design["pins"].items():
        for inst, pin in design["nets"].get(net, []):
            if inst in pads and pin == "pad":
                port_pad[port] = inst
    for side, names in pad_sides.items():
        for name in names:
            if name in SUPPLY_MASTERS:
                candidates = [inst for inst, c in pads.items()
                              if c["master"] == SUPPLY_MASTERS[name] and side_of(c) == side]
                if not candidates:
                    faults.append("no %s pad on the %s side" % (name, side))
                continue
            if name not in port_pad:
                faults.append("port %s has no pad" % name)
            elif side_of(pads[port_pad[name]]) != side:
                faults.append("pad of %s is on the %s side, not %s" % (name, side_of(pads[port_pad[name]]), side))

    # scan chains
    connections = design["connections"]
    scan_flops = {name for name, c in cells.items() if c["master"].startswith("sg13g2_sdf")}
    # plain flip-flops are allowed only inside a segment
    plain_flops = {name for name, c in cells.items() if re.match(r"sg13g2_(dfrbp|dfbbp)", c["master"])}

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = masters[components[inst]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                return inst, pin
        return None, None

    domain_cache = {}

    def domain(net):
        seen = []
        while net not in domain_cache:
            seen.append(net)
            inst, pin = driver(net)
            if inst is None or len(seen) > 64:
                raise Unreadable("clock net %s has no traceable driver" % net)
            master = components[inst]["master"]
            if inst in pads:
                pad_net = connections[inst].get("pad")
                ports = [port for port, pin_net in design["pins"].items() if pin_net == pad_net]
                domain_cache[net] = ports[0] if ports else None
                break
            source = {"sg13g2_slgcp_1": "CLK"}.get(master, "A")
            if source not in connections[inst]:
                raise Unreadable("clock net %s is driven by %s (%s)" % (net, inst, master))
            net = connections[inst][source]
        for item in seen:
            domain_cache[item] = domain_cache[net]
        return domain_cache[net]

    def reach(net, end):
        """Scan inputs, segment D pins and the scan-out pad that a net reaches, through buffers and inverters."""
        found = []
        todo = [(net, 0)]
        visited = set()
        while todo:
            net, parity = todo.pop()
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN":
                    continue
                master = components[inst]["master"]
                if pin == "SCD" or (inst == end and pin == "c2p"):
                    found.append((inst, parity))
                elif pin == "D" and inst in plain_flops:
                    found.append((inst, parity))
                elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                    output = "Y" if "_inv_" in master else "X"
                    if output in connections[inst]:
                        todo.append((connections[inst][output], parity ^ (output == "Y")))
        return found

    on_chain = set()
    for chain, clock in sorted(chains.items()):
        port_in = "scan_in[%d]" % chain
        port_out = "scan_out[%d]" % chain
        if port_in not in port_pad or port_out not in port_pad:
            faults.append("chain %d: scan pads not found" % chain)
            continue
        end = port_pad[port_out]
        net = connections[port_pad[port_in]].get("p2c")
        chain_previous = None
        length = 0
        segments = 0
        last = None
        reached_end = False
        while net is not None:
            targets = reach(net, end)
            if any(parity for inst, parity in targets):
                faults.append("chain %d: the scan data is inverted after %d flip-flops" % (chain, length))
            if (end, 0) in targets and len(targets) == 1:
                reached_end = True
                break
            following = [inst for inst, parity in targets if inst not in pads]
            if len(targets) != 1 or len(following) != 1:
                faults.append("chain %d: net %s reaches %d scan inputs after %d flip-flops" % (chain, net, len(targets), length))
                break
            last = following[0]
            if last in on_chain:
                faults.append("chain %d: %s is on a chain twice" % (chain, last))
                break
            on_chain.add(last)
            length += 1
            if last in plain_flops:
                previous = components.get(chain_previous, {}).get("master", "")
                if not previous.startswith("sg13g2_sdf") and chain_previous not in plain_flops:
                    faults.append("chain %d: segment flip-flop %s follows no flip-flop" % (chain, last))
                elif connections[chain_previous].get("CLK") != connections[last].get("CLK"):
                    faults.append("chain %d: segment flip-flop %s is on another clock net than %s" % (chain, last, chain_previous))
                if chain_previous not in plain_flops:
                    segments += 1
            chain_previous = last
            flop_domain = domain(connections[last]["CLK"])
            if flop_domain != clock:
                faults.append("chain %d (%s) holds %s on %s" % (chain, clock, last, flop_domain))
            net = connections[last].get("Q")
        if not reached_end:
            faults.append("chain %d does not reach %s" % (chain, port_out))
        if last is not None and STAGE_PATTERN.search(last.replace("\\", "")):
            faults.append("chain %d ends on the synchronizer stage %s" % (chain, last))
        notes.append("chain %d (%s): %d flip-flops, %d segments" % (chain, clock, length, segments))
    missing = (scan_flops | plain_flops) - on_chain
    if missing:
        faults.append("%d flip-flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    # core ring: both nets on all four sides, at their width and clear of the I/O cells
    io_edge = float(tcl_value(settings, "sealring_offset")) + float(tcl_value(settings, "bondpad_size")) \
        + float(tcl_value(settings, "io_length"))
    io_gap = float(tcl_value(settings, "io_ring_gap"))
    ring_width = float(tcl_value(settings, "core_ring_width"))
    inner = (die[0] + io_edge, die[1] + io_edge, die[2] - io_edge, die[3] - io_edge)
    for net in ("VDD", "VSS"):
        segments = design["rings"].get(net, [])
        if not segments:
            faults.append("net %s has no core ring" % net)
            continue
        for layer, width, (x0, y0, x1, y1) in segments:
            if abs(width - ring_width) > 1e-3:
                faults.append("%s ring on %s is %.2f um wide, the settings ask for %.2f" % (net, layer, width, ring_width))
            if (x0 < inner[0] + io_gap - 1e-3 or y0 < inner[1] + io_gap - 1e-3
                    or x1 > inner[2] - io_gap + 1e-3 or y1 > inner[3] - io_gap + 1e-3):
                faults.append("%s ring on %s lies within %.2f um of the I/O cells" % (net, layer, io_gap))
        sides = {
            "south": [s for s in segments if s[2][2] - s[2][0] > s[2][3] - s[2][1] and s[2][3] <= core[1] + 1e-3],
            "north": [s for s in segments if s[2][2] - s[2][0] > s[2][3] - s[2][1] and s[2][1] >= core[3] - 1e-3],
            "west": [s for s in segments if s[2][3] - s[2][1] > s[2][2] - s[2][0] and s[2][2] <= core[0] + 1e-3],
            "east": [s for s in segments if s[2][3] - s[2][1] > s[2][2] - s[2][0] and s[2][0] >= core[2] - 1e-3],
        }
        for side, found in sides.items():
            along = 0 if side in ("south", "north") else 1
            span = core[along + 2] - core[along]
            if not any(s[2][along + 2] - s[2][along] >= span for s in found):
                faults.append("%s ring has no segment along the whole %s side of the core" % (net, side))

    # routing layers
    for name in ("signal_layers", "clock_layers"):
        value = tcl_value(settings, name)
        low, _, high = value.partition("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
            faults.append("%s %s lies outside Metal1 to Metal5" % (name, value))
        elif high != "Metal5":
            notes.append("%s end on %s" % (name, high))
    for net, layers in design["routed_layers"].items():
        outside = layers - set(SIGNAL_LAYERS)
        if outside:
            faults.append("net %s is routed on %s" % (net, " ".join(sorted(outside))))

    lines = notes + ["FAULT: " + fault for fault in faults]
    lines.append("floorplan check: %s" % ("FAIL, %d faults" % len(faults) if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print("floorplan check: FAIL, cannot read: %s" % error)
        sys.exit(2)
    except (KeyError, ValueError, IndexError) as error:
        print("floorplan check: FAIL, cannot read: %r" % error)
        sys.exit(2)
