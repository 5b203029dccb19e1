#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# supply_em.py  DC electromigration of the supply grid
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import pathlib
import re
import sys

TILE_UM = 20.0
EDGE_UM = 0.002

# The solver's via resistors join nodes of its own grid on each layer,
# which lie up to a few microns beside the cut array on the top metals
VIA_REACH_UM = 6.0


def read_limits(lef_path):
    """Routing and cut layers in stack order, with their DC current limits in mA."""
    order, limits, kinds = [], {}, {}
    layer = None
    for line in open(lef_path):
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)", line):
            layer = match.group(1)
        elif layer and (match := re.match(r"TYPE\s+(ROUTING|CUT)\s*;", line)):
            kinds[layer] = match.group(1)
            order.append(layer)
        elif layer and line.startswith("DCCURRENTDENSITY"):
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not match:
                raise SystemExit(f"supply_em: {layer} has a DCCURRENTDENSITY form that is not read here: {line}")
            limits[layer] = float(match.group(1))
        elif layer and line == f"END {layer}":
            layer = None
    cut_between = {}
    for index, name in enumerate(order):
        if kinds[name] == "CUT" and 0 < index < len(order) - 1:
            cut_between[(order[index - 1], order[index + 1])] = name
    return limits, kinds, cut_between


class Shapes:
    """Rectangles of one net and layer, bucketed by tile."""

    def __init__(self):
        self.boxes = []
        self.tiles = collections.defaultdict(list)

    def add(self, box, payload=None):
        index = len(self.boxes)
        self.boxes.append((box, payload))
        x_min, y_min, x_max, y_max = box
        for column in range(int(x_min // TILE_UM), int(x_max // TILE_UM) + 1):
            for row in range(int(y_min // TILE_UM), int(y_max // TILE_UM) + 1):
                self.tiles[(column, row)].append(index)

    def at(self, x, y, reach=EDGE_UM):
        found = set()
        for column in range(int((x - reach) // TILE_UM), int((x + reach) // TILE_UM) + 1):
            for row in range(int((y - reach) // TILE_UM), int((y + reach) // TILE_UM) + 1):
                for index in self.tiles.get((column, row), ()):
                    box, payload = self.boxes[index]
                    if index not in found and box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                        found.add(index)
                        yield index, box, payload

    def nearest(self, points, reach):
        """Index of the box nearest to any of the points, within reach."""
        best = None
        for x, y in points:
            for index, box, _ in self.at(x, y, reach):
                distance = max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)
                if best is None or distance < best[0]:
                    best = (distance, index)
        return None if best is None else best[1]


def file_name(net):
    """The sign-off's file name for a net."""
    return re.sub(r"[^\w.!-]", "_", net)


def read_shapes(path):
    wires = collections.defaultdict(Shapes)
    cells = collections.defaultdict(Shapes)
    vias = collections.defaultdict(Shapes)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        box = tuple(float(value) for value in fields[3:7])
        fields[1] = file_name(fields[1])
        if fields[0] == "wire":
            wires[(fields[1], fields[2])].add(box)
        elif fields[0] == "cell":
            cells[(fields[1], fields[2])].add(box)
        elif fields[0] == "via":
            vias[(fields[1], fields[2])].add(box, int(fields[7]))
    return wires, cells, vias


def segment_width(shapes, x0, y0, x1, y1):
    """Cross-section of a segment in um, or None where an end lies on no wire.

    A wire that holds the whole segment and runs along it gives its width.
    Otherwise, as at a junction, each end takes its widest wire and the
    narrower end counts.
    """
    horizontal = abs(y1 - y0) <= abs(x1 - x0)
    ends = [list(shapes.at(x, y)) for x, y in ((x0, y0), (x1, y1))]
    if not all(ends):
        return None
    first = {index for index, _, _ in ends[0]}
    along = [box[3] - box[1] if horizontal else box[2] - box[0]
             for index, box, _ in ends[1]
             if index in first and ((box[2] - box[0] >= box[3] - box[1]) == horizontal)]
    if along:
        return max(along)
    return min(max(box[3] - box[1] if horizontal else box[2] - box[0] for _, box, _ in end) for end in ends)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder with NET.current.csv")
    parser.add_argument("--shapes", required=True, help="supply shapes from supply_shapes.tcl")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--line", required=True, help="figure lines are appended here")
    arguments = parser.parse_args()

    limits, kinds, cut_between = read_limits(arguments.lef)
    wires, cells, vias = read_shapes(arguments.shapes)
    current_files = sorted(pathlib.Path(arguments.ir).glob("*.current.csv"))
    lines = []
    failed = False

    def figure(name, value, bound, verdict, detail):
        lines.append(f"{name:<36} {value:>10}  {bound:<16} {verdict:<4}  {detail}")
        print(lines[-1])

    if not current_files:
        figure("supply_em_ratio", "-", "at most 1.0", "FAIL", f"no current file in {arguments.ir}")
        failed = True

    # Worst ratio of each layer: (ratio, detail)
    worst = {}
    unmatched = collections.Counter()
    unmatched_ma = collections.defaultdict(float)
    rows_read = 0
    cell_rows = 0
    cell_ma = 0.0

    def judge(layer, ratio, detail):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, detail)

    for path in current_files:
        net = path.name[: -len(".current.csv")]
        via_current = collections.defaultdict(float)
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader)
            if len(header) != 7 or header[-1].strip() != "Current":
                raise SystemExit(f"supply_em: {path} does not have the solver's columns: {header}")
            for first_layer, x0, y0, second_layer, x1, y1, amperes in reader:
                rows_read += 1
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                milliamperes = abs(float(amperes)) * 1e3

                # Wire segment between two nodes of one layer
                if first_layer == second_layer:
                    shapes = wires.get((net, first_layer))
                    width = segment_width(shapes, x0, y0, x1, y1) if shapes else None
                    if width is None:
                        # A resistor into a row cell's own pin
                        own = cells.get((net, first_layer))
                        if own and any(list(own.at(x, y)) for x, y in ((x0, y0), (x1, y1))):
                            cell_rows += 1
                            cell_ma = max(cell_ma, milliamperes)
                            continue
                        unmatched[first_layer] += 1
                        unmatched_ma[first_layer] = max(unmatched_ma[first_layer], milliamperes)
                        continue
                    if first_layer not in limits:
                        raise SystemExit(f"supply_em: the technology LEF gives {first_layer} no DCCURRENTDENSITY")
                    ratio = milliamperes / width / limits[first_layer]
                    judge(first_layer, ratio,
                          f"{net} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {milliamperes:.3g} mA over {width:g} um")
                    continue

                # Via between adjacent layers: its rows add up, then share the cuts
                cut = cut_between.get((first_layer, second_layer)) or cut_between.get((second_layer, first_layer))
                shapes = vias.get((net, cut)) if cut else None
                points = ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2))
                index = shapes.nearest(points, VIA_REACH_UM) if shapes else None
                if index is None:
                    name = cut or f"{first_layer}-{second_layer}"
                    unmatched[name] += 1
                    unmatched_ma[name] = max(unmatched_ma[name], milliamperes)
                    continue
                via_current[(cut, index)] += milliamperes

        for (cut, index), milliamperes in via_current.items():
            if cut not in limits:
                raise SystemExit(f"supply_em: the technology LEF gives {cut} no DCCURRENTDENSITY")
            box, cuts = vias[(net, cut)].boxes[index]
            ratio = milliamperes / cuts / limits[cut]
            judge(cut, ratio, f"{net} at ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g}), "
                              f"{milliamperes:.3g} mA over {cuts} cuts")

    # One line a layer, in stack order
    for layer in [name for name in limits if name in worst or name in unmatched]:
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
        if layer in worst:
            ratio, detail = worst[layer]
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            figure(f"supply_em_ratio_{layer}", f"{ratio:.3f}", "at most 1.0", verdict,
                   f"{detail}, limit {limits[layer]:g} {unit}")
            failed |= verdict == "FAIL"
        if unmatched[layer]:
            figure(f"supply_em_unmatched_{layer}", str(unmatched[layer]), "none", "FAIL",
                   f"rows on no {layer} shape of the database, largest {unmatched_ma[layer]:.3g} mA")
            failed = True
    for name in sorted(set(unmatched) - set(limits)):
        figure(f"supply_em_unmatched_{name}", str(unmatched[name]), "none", "FAIL",
               f"rows between layers with no cut layer between them, largest {unmatched_ma[name]:.3g} mA")
        failed = True
    if current_files and not worst:
        figure("supply_em_ratio", "-", "at most 1.0", "FAIL", f"no row read from {len(current_files)} current files")
        failed = True

    with open(arguments.line, "a") as stream:
        stream.write("".join(line + "\n" for line in lines))
    print(f"supply_em: {rows_read} rows from {', '.join(path.name for path in current_files)}, "
          f"{cell_rows} into row cells' own pins (largest {cell_ma:.3g} mA) not judged")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
