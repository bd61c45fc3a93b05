#!/usr/bin/env python3
# Route trial measures after global route

import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from standin import planned_pins  # noqa: E402

WEST_X, EAST_X = 300.0, 1660.0
SOUTH_Y, NORTH_Y = 340.0, 1260.0
WIDTH, HEIGHT = 1320.0, 880.0
DIE = (3220.0, 2300.0)
PARTITIONS = {"u_part0": (WEST_X, NORTH_Y, "R0"), "u_part1": (EAST_X, NORTH_Y, "R0"),
              "u_part2": (WEST_X, SOUTH_Y, "MX"), "u_part3": (EAST_X, SOUTH_Y, "MX")}
H_CHANNEL = (SOUTH_Y + HEIGHT, NORTH_Y)
V_CHANNEL = (WEST_X + WIDTH, EAST_X)
CROSS_X = (H_CHANNEL[0] + H_CHANNEL[1]) / 2
CROSS_Y = (V_CHANNEL[0] + V_CHANNEL[1]) / 2
STACK_COLUMNS = (V_CHANNEL[0] + 4.82, V_CHANNEL[1] - 3.26)


def locate_partitions(def_path):
    """Take the columns of the partitions from the DEF, since a run may move them east"""
    global WEST_X, EAST_X, PARTITIONS, V_CHANNEL, CROSS_Y, STACK_COLUMNS
    text = Path(def_path).read_text()
    columns = {}
    for name in PARTITIONS:
        match = re.search(r"- " + name + r" echo_partition .*?\( (-?\d+) (-?\d+) \)", text)
        columns[name] = int(match.group(1)) / 1000.0
    WEST_X, EAST_X = columns["u_part0"], columns["u_part1"]
    PARTITIONS = {name: (columns[name], bottom, orientation) for name, (_, bottom, orientation) in PARTITIONS.items()}
    V_CHANNEL = (WEST_X + WIDTH, EAST_X)
    CROSS_Y = (V_CHANNEL[0] + V_CHANNEL[1]) / 2
    STACK_COLUMNS = (V_CHANNEL[0] + 4.82, V_CHANNEL[1] - 3.26)
PLANNED = {"horizontal west": 22, "horizontal east": 19, "vertical south": 40, "vertical north": 4}
LIMITS = {"horizontal west": 90, "horizontal east": 90, "vertical south": 76, "vertical north": 76}


def area_of(x, y):
    """Name of the area that holds a point"""
    if H_CHANNEL[0] < y < H_CHANNEL[1] and WEST_X < x < EAST_X + WIDTH:
        if V_CHANNEL[0] < x < V_CHANNEL[1]:
            return "channel crossing"
        return "horizontal west" if x < CROSS_Y else "horizontal east"
    if V_CHANNEL[0] < x < V_CHANNEL[1] and SOUTH_Y < y < NORTH_Y + HEIGHT:
        return "vertical south" if y < CROSS_X else "vertical north"
    for name, (left, bottom, _) in PARTITIONS.items():
        if left <= x <= left + WIDTH and bottom <= y <= bottom + HEIGHT:
            return "over " + name
    if x < WEST_X:
        return "west strip"
    if x > EAST_X + WIDTH:
        return "east strip"
    return "south strip" if y < SOUTH_Y else "north strip"


def congestion(report):
    """Gcells over capacity and their overflow, by area and direction"""
    counts = defaultdict(lambda: [0, 0])
    text = Path(report).read_text()
    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)", re.S)
    for match in pattern.finditer(text):
        direction, overflow = match.group(1), int(match.group(2))
        x1, y1, x2, y2 = (float(match.group(i)) for i in range(3, 7))
        key = (area_of((x1 + x2) / 2, (y1 + y2) / 2), direction)
        counts[key][0] += 1
        counts[key][1] += overflow
    return counts


def strip_rows(report):
    """The west strip's gcell row with the most upright overflow: its gcells over capacity, their capacity and usage"""
    rows = defaultdict(lambda: [0, 0, 0])
    text = Path(report).read_text()
    pattern = re.compile(r"violation type: Vertical congestion.*?capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), "
                         r"([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    for match in pattern.finditer(text):
        x1, y1, x2 = (float(match.group(i)) for i in (3, 4, 5))
        if (x1 + x2) / 2 >= WEST_X:
            continue
        row = rows[round(y1, 1)]
        row[0] += 1
        row[1] += int(match.group(1))
        row[2] += int(match.group(2))
    if not rows:
        return None
    y, (count, capacity, usage) = max(rows.items(), key=lambda item: item[1][2] - item[1][1])
    return y, count, capacity, usage, len(rows)


def read_guides(path):
    guides = defaultdict(list)
    net = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        if line == "(":
            continue
        if line == ")":
            net = None
            continue
        fields = line.split()
        if len(fields) == 5 and net is not None:
            x1, y1, x2, y2 = (int(value) / 1000.0 for value in fields[:4])
            guides[net].append((x1, y1, x2, y2, fields[4]))
        elif len(fields) == 1:
            net = fields[0]
    return guides


VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def read_drawn(def_path):
    """Wire segments and vias of every net that the DEF gives wiring, in microns"""
    segments = defaultdict(list)
    vias = defaultdict(list)
    text = Path(def_path).read_text()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in section.split(";"):
        if "ROUTED" not in entry:
            continue
        net = re.search(r"-\s+(\S+)", entry).group(1)
        for path in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            tokens = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)", path)
            layer, x, y = None, None, None
            for point_x, point_y, word in tokens:
                if word:
                    if layer is None:
                        layer = word
                        continue
                    base = word.split("_")[0].replace("EWNS", "")
                    if base in VIA_LAYERS:
                        lower, upper = VIA_LAYERS[base]
                        vias[net].append((x, y, base))
                        layer = upper if layer == lower else lower
                    continue
                new_x = x if point_x == "*" else int(point_x) / 1000.0
                new_y = y if point_y == "*" else int(point_y) / 1000.0
                if x is not None and (new_x, new_y) != (x, y):
                    segments[net].append((min(x, new_x), min(y, new_y), max(x, new_x), max(y, new_y), layer))
                x, y = new_x, new_y
    return segments, vias


def partition_pins(def_path):
    """Partition pins on each net, from the DEF"""
    pins = defaultdict(list)
    text = Path(def_path).read_text()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        net = match.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if inst in PARTITIONS:
                pins[net].append((inst, pin))
    return pins


def pin_height(inst, pin):
    """Die y of a partition's Metal5 pin, or None for other pins"""
    layer, (x1, y1, x2, y2) = planned_pins().get(pin.replace("\\", ""), (None, (0, 0, 0, 0)))
    if layer != "Metal5":
        return None
    _, bottom, orientation = PARTITIONS[inst]
    centre = (y1 + y2) / 2
    return bottom + centre if orientation == "R0" else bottom + HEIGHT - centre


def crossings(guides, boundary_nets):
    """Most nets across a cut line in each channel half, and the boundary nets among them"""
    cuts = {
        "horizontal west": [("x", WEST_X + 50 + 100 * step) for step in range(13)],
        "horizontal east": [("x", EAST_X + 50 + 100 * step) for step in range(13)],
        "vertical south": [("y", value) for value in range(380, 1220, 80)],
        "vertical north": [("y", value) for value in range(1300, 2140, 80)],
    }
    result = {}
    for half, lines in cuts.items():
        best = (0, 0, None)
        for axis, value in lines:
            crossing = set()
            for net, boxes in guides.items():
                for x1, y1, x2, y2, layer in boxes:
                    if axis == "x" and x1 < value < x2 and H_CHANNEL[0] < (y1 + y2) / 2 < H_CHANNEL[1]:
                        crossing.add(net)
                    if axis == "y" and y1 < value < y2 and V_CHANNEL[0] < (x1 + x2) / 2 < V_CHANNEL[1]:
                        crossing.add(net)
            boundary = len(crossing & boundary_nets)
            if len(crossing) > best[0]:
                best = (len(crossing), boundary, f"{axis} = {value}")
        result[half] = best
    return result


def column_runs(guides, pins):
    """Nets on TopMetal2 over each column and row, with those off their planned height"""
    result = {}
    for inst, (left, bottom, _) in PARTITIONS.items():
        on_layer = set()
        off_height = set()
        others = set()
        for net, boxes in guides.items():
            heights = [pin_height(other, pin) for other, pin in pins.get(net, [])]
            heights = [height for height in heights if height is not None and bottom <= height <= bottom + HEIGHT]
            for x1, y1, x2, y2, layer in boxes:
                if layer != "TopMetal2":
                    continue
                if not (left < (x1 + x2) / 2 < left + WIDTH and bottom < (y1 + y2) / 2 < bottom + HEIGHT):
                    continue
                on_layer.add(net)
                if not heights:
                    others.add(net)
                elif not any(y1 <= height <= y2 for height in heights):
                    off_height.add(net)
        result[inst] = (len(on_layer), len(off_height), len(others))
    return result


def stacks(guides, boundary_nets):
    """Nets with TopMetal1 in the vertical channel"""
    boundary = set()
    others = set()
    for net, boxes in guides.items():
        for x1, y1, x2, y2, layer in boxes:
            if layer == "TopMetal1" and V_CHANNEL[0] < (x1 + x2) / 2 < V_CHANNEL[1] and SOUTH_Y < y1 < NORTH_Y + HEIGHT:
                (boundary if net in boundary_nets else others).add(net)
    return len(boundary), len(others)


def main(results):
    results = Path(results)
    locate_partitions(results / "groute.def")
    counts = congestion(results / "groute.congestion.rpt")
    print("gcells over capacity by area (count, summed overflow)")
    totals = defaultdict(lambda: [0, 0])
    for (area, direction), (count, overflow) in counts.items():
        totals[area][0] += count
        totals[area][1] += overflow
    for area in sorted(totals):
        detail = ", ".join(f"{direction.lower()} {count}/{overflow}"
                           for (name, direction), (count, overflow) in sorted(counts.items()) if name == area)
        print(f"  {area:18s} {totals[area][0]:6d} {totals[area][1]:7d}   {detail}")

    whole = [sum(value[0] for value in totals.values()), sum(value[1] for value in totals.values())]
    print(f"  {'whole die':18s} {whole[0]:6d} {whole[1]:7d}")

    # The router drops a net's non-default rule where it cannot route it with the rule's spacing
    log = (results / "groute.log").read_text()
    dropped = re.findall(r"GRT-0273\] Disabled NDR \(to reduce congestion\) for net: (\S+)", log)
    clocks = [net for net in dropped if net.startswith("clknet") or "clk" in net]
    print(f"non-default rules dropped: {len(dropped)} nets, {len(clocks)} of them clock nets by name")

    row = strip_rows(results / "groute.congestion.rpt")
    if row:
        y, count, capacity, usage, rows = row
        print(f"west strip upright overflow in {rows} gcell rows, worst at y = {y}: {count} gcells over capacity,"
              f" capacity {capacity}, usage {usage}")
    else:
        print("west strip upright overflow in no gcell row")

    guides = read_guides(results / "groute.guide")
    pins = partition_pins(results / "groute.def")
    drawn, vias = read_drawn(results / "groute.def")
    for net, boxes in drawn.items():
        guides[net].extend(boxes)
    boundary_nets = {net for net, members in pins.items() if any(pin != "clk" for _, pin in members)}
    print("nets across each channel half (largest over its cut lines)")
    for half, (count, boundary, where) in crossings(guides, boundary_nets).items():
        print(f"  {half:16s} {count:4d} at {where}, {boundary} of the partition boundary;"
              f" limit {LIMITS[half]}, planned {PLANNED[half]}")
    print("TopMetal2 over each partition: nets, boundary nets off their height, other nets")
    for inst, (count, off, others) in column_runs(guides, pins).items():
        print(f"  {inst}  {count:4d} {off:4d} {others:4d}")
    boundary, others = stacks(guides, boundary_nets)
    print(f"TopMetal1 in the vertical channel: {boundary} boundary nets, {others} other nets")
    runs, at_height, in_column = drawn_runs(drawn, vias, pins)
    print(f"drawn runs: {runs}, on TopMetal2 at their pins' height {at_height}, stacks in their column {in_column}")


def drawn_runs(drawn, vias, pins):
    """Drawn runs, those whose TopMetal2 lies at their pins' height, and those with both stacks in their column"""
    runs = at_height = in_column = 0
    for net, boxes in drawn.items():
        top = [box for box in boxes if box[4] == "TopMetal2"]
        if not top:
            continue
        runs += 1
        heights = {pin_height(inst, pin) for inst, pin in pins.get(net, [])} - {None}
        if heights and all(y1 == y2 and y1 in heights for _, y1, _, y2, _ in top):
            at_height += 1
        columns = {round(x, 2) for x, _, name in vias[net] if name == "TopVia2"} & {round(x, 2) for x in STACK_COLUMNS}
        if len(columns) == 1:
            in_column += 1
    return runs, at_height, in_column


if __name__ == "__main__":
    main(sys.argv[1])
