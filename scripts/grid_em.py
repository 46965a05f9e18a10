#!/usr/bin/env python3
"""Current density of every power-grid segment against the technology's DC limits."""

import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0


class Failure(Exception):
    pass


# limits are in mA per um of width, or per cut
def read_lef(path):
    if not os.path.isfile(path):
        raise Failure(f"no technology LEF {path}")
    layers = []
    limits = {}
    kinds = {}
    widths = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                current = words[1]
                continue
            if current is None:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == current:
                current = None
            elif words[0] == "TYPE":
                kinds[current] = words[1].rstrip(";")
                if kinds[current] in ("ROUTING", "CUT"):
                    layers.append(current)
            elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and current not in widths:
                widths[current] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE":
                    raise Failure(f"{path}: unread current density of {current}: {' '.join(words)}")
                limits[current] = float(words[2].rstrip(";"))
    if not layers:
        raise Failure(f"{path}: no routing or cut layers")
    return layers, kinds, limits, widths


def read_def(path, nets):
    if not os.path.isfile(path):
        raise Failure(f"no DEF {path}")
    units = None
    vias = {}
    wires = defaultdict(list)
    placed = defaultdict(list)
    section = None
    net = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("VIAS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "VIAS":
                name = statement[1]
                if "VIARULE" in statement:
                    layers = statement[statement.index("LAYERS") + 1:statement.index("LAYERS") + 4]
                    cuts = 1
                    if "ROWCOL" in statement:
                        index = statement.index("ROWCOL")
                        cuts = int(statement[index + 1]) * int(statement[index + 2])
                    vias[name] = (tuple(layers), cuts)
                else:
                    vias[name] = (None, [statement[i + 1] for i, word in enumerate(statement) if word in ("RECT", "POLYGON")])
            else:
                net = statement[1]
                if net in nets:
                    parse_special_net(statement, units, wires[net], placed[net])
            statement = []
    if units is None:
        raise Failure(f"{path}: no UNITS")
    missing = [name for name in nets if not wires.get(name)]
    if missing:
        raise Failure(f"{path}: no special wires for {' '.join(missing)}")
    return vias, wires, placed


def parse_special_net(words, units, wires, placed):
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
            layer = words[index + 1]
            width = float(words[index + 2]) / units
            index += 3
            points = []
            while index < len(words) and words[index] not in ("NEW", ";") and not (
                    words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "USE", "SOURCE", "WEIGHT")):
                if words[index] == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    previous = points[-1] if points else (None, None)
                    point = (previous[0] if x == "*" else float(x) / units,
                             previous[1] if y == "*" else float(y) / units)
                    points.append(point)
                    index += words.index(")", index) - index + 1
                    continue
                if words[index] == "+":
                    index += 2
                    continue
                if re.match(r"^[A-Za-z_]", words[index]) and points:
                    placed.append((words[index], points[-1], layer))
                index += 1
            for start, end in zip(points, points[1:]):
                wires.append((layer, start, end, width))
            continue
        index += 1


class Grid:
    def __init__(self, wires, placed, vias, layers, kinds):
        self.buckets = defaultdict(list)
        for layer, start, end, width in wires:
            if width <= 0:
                continue
            horizontal = start[1] == end[1]
            if not horizontal and start[0] != end[0]:
                raise Failure(f"diagonal wire on {layer} from {start} to {end}")
            half = width / 2.0
            box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            self.insert(("wire", layer), box, (box, horizontal, width))
        self.vias = defaultdict(list)
        for name, point, _ in placed:
            if name not in vias:
                raise Failure(f"via {name} is not defined in the DEF")
            joined, cuts = vias[name]
            if joined is None:
                cut_layers = [layer for layer in set(cuts) if kinds.get(layer) == "CUT"]
                if len(cut_layers) != 1 or cut_layers[0] not in layers:
                    raise Failure(f"via {name} has no single cut layer")
                position = layers.index(cut_layers[0])
                joined = (layers[position - 1], cut_layers[0], layers[position + 1])
                cuts = cuts.count(cut_layers[0])
            self.vias[(joined[0], joined[2])].append((point, name, cuts, joined[1]))

    def insert(self, kind, box, item):
        for bx in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
            for by in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                self.buckets[(kind, bx, by)].append(item)

    # widest wire that holds both nodes and runs along the segment
    def width(self, layer, start, end):
        horizontal = abs(start[1] - end[1]) < 1e-6
        best = None
        key = (("wire", layer), math.floor(start[0] / BUCKET), math.floor(start[1] / BUCKET))
        for box, along, width in self.buckets.get(key, ()):
            if along != horizontal and not (start == end):
                continue
            if all(box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3 for x, y in (start, end)):
                best = width if best is None else max(best, width)
        return best

    def cuts(self, lower, upper, point):
        nearest = None
        for place, name, cuts, cut_layer in self.vias.get((lower, upper), ()):
            distance = math.dist(place, point)
            if distance < 5.0 and (nearest is None or distance < nearest[0]):
                nearest = (distance, name, cuts, cut_layer)
        return nearest


def read_segments(path):
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != HEADER:
            raise Failure(f"{path}: header {header} is not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(HEADER):
                raise Failure(f"{path}:{number}: {len(row)} columns, {len(HEADER)} expected")
            try:
                start = (row[0].strip(), float(row[1]), float(row[2]))
                end = (row[3].strip(), float(row[4]), float(row[5]))
                current = float(row[6])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {','.join(row)}")
            if not all(math.isfinite(value) for value in (start[1], start[2], end[1], end[2], current)):
                raise Failure(f"{path}:{number}: value that is not a number")
            yield number, start, end, current


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv from the ir check")
    parser.add_argument("--def", dest="def_file", help="layout the grid was analysed on (default: the ir run's own)")
    parser.add_argument("--worst", type=int, default=8)
    arguments = parser.parse_args()

    try:
        layers, kinds, limits, widths = read_lef(arguments.lef)
        files = sorted(glob.glob(os.path.join(arguments.ir, "*.current.csv")))
        if not files:
            raise Failure(f"no *.current.csv in {arguments.ir}")
        nets = {os.path.basename(path)[:-len(".current.csv")]: path for path in files}
        def_file = arguments.def_file or os.path.join(os.path.dirname(os.path.normpath(arguments.ir)), "layout", "final.def")
        vias, wires, placed = read_def(def_file, set(nets))

        results = []
        bounded = defaultdict(int)
        drawn = (0.0, "")
        for net, path in nets.items():
            grid = Grid(wires[net], placed[net], vias, layers, kinds)
            count = 0
            for number, start, end, current in read_segments(path):
                count += 1
                if start[0] == end[0]:
                    layer = start[0]
                    if layer not in kinds:
                        raise Failure(f"{path}:{number}: layer {layer} is not in the LEF")
                    if layer not in limits:
                        raise Failure(f"{path}:{number}: {layer} has no DCCURRENTDENSITY in {arguments.lef}")
                    width = grid.width(layer, start[1:], end[1:])
                    # a segment inside a cell or macro pin, or a via's landing, has no wire of its own,
                    # so it is taken at the layer's minimum width, which no metal is narrower than
                    if width is None:
                        if layer not in widths:
                            raise Failure(f"{path}:{number}: {layer} has no WIDTH in {arguments.lef}")
                        width = widths[layer]
                        bounded[layer] += 1
                        what = f"{layer} at its minimum width {width:g} um"
                    else:
                        what = f"{layer} {width:g} um wide"
                    allowed = limits[layer] * width
                else:
                    lower, upper = sorted((start[0], end[0]), key=lambda name: layers.index(name) if name in layers else -1)
                    if lower not in layers or upper not in layers:
                        raise Failure(f"{path}:{number}: layer {lower} or {upper} is not in the LEF")
                    between = layers[layers.index(lower) + 1:layers.index(upper)]
                    if len(between) != 1 or kinds.get(between[0]) != "CUT":
                        raise Failure(f"{path}:{number}: {lower} and {upper} are not joined by one cut layer")
                    cut_layer = between[0]
                    if cut_layer not in limits:
                        raise Failure(f"{path}:{number}: {cut_layer} has no DCCURRENTDENSITY in {arguments.lef}")
                    via = grid.cuts(lower, upper, start[1:])
                    if via is None:
                        cuts = 1
                        bounded[cut_layer] += 1
                        what = f"{cut_layer} as one cut"
                    else:
                        _, name, cuts, _ = via
                        what = f"{name}, {cuts} cuts"
                    allowed = limits[cut_layer] * cuts
                    layer = cut_layer
                share = 100.0 * abs(current) * 1e3 / allowed
                results.append((share, net, layer, abs(current), allowed, what, start, end))
                if "minimum width" not in what and "one cut" not in what:
                    drawn = max(drawn, (share, what))
            if count == 0:
                raise Failure(f"{path}: no segments")
    except Failure as failure:
        print(f"grid electromigration: {failure}", file=sys.stderr)
        return 1

    results.sort(key=lambda entry: -entry[0])
    print(f"{len(results)} segments on {', '.join(sorted(nets))}")
    print(f"{'share':>8} {'net':6} {'layer':10} {'current mA':>11} {'limit mA':>9}  segment")
    for share, net, layer, current, allowed, what, start, end in results[:arguments.worst]:
        print(f"{share:7.1f}% {net:6} {layer:10} {current * 1e3:11.4f} {allowed:9.3f}  {what} at "
              f"({start[1]:.2f}, {start[2]:.2f}) to ({end[1]:.2f}, {end[2]:.2f})")
    by_layer = defaultdict(float)
    for share, _, layer, *_ in results:
        by_layer[layer] = max(by_layer[layer], share)
    print("worst by layer: " + ", ".join(f"{layer} {share:.1f}%" for layer, share in sorted(by_layer.items())))
    if bounded:
        print("on no grid wire or via, taken at minimum width or one cut: " +
              ", ".join(f"{layer} {count}" for layer, count in sorted(bounded.items())))
    print(f"worst on the grid's own wires and vias: {drawn[0]:.1f}% ({drawn[1]})")
    worst = results[0][0]
    print(f"FIGURE em_worst_pct {worst:.2f}")
    over = [entry for entry in results if entry[0] > 100.0]
    if over:
        print(f"grid electromigration: segments over their limit: {len(over)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
