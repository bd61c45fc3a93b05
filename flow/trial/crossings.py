#!/usr/bin/env python3
"""Count the nets across each strip of the trial's top, from a placement.

A net whose pins' bounding box spans a line needs at least one track across it. The count is taken across every
horizontal line 6.3 um apart in the west strip (upright tracks) and across every vertical line 6.3 um apart in the
south strip (horizontal tracks), and each strip's worst line is given with the units of the nets across it.

    crossings.py DEF LABELS [--plan PLAN] [--write-def OUT]

LABELS is the file of units.py --labels. With --plan, every labelled cell is first moved from its unit's placed
extent (5th to 95th percentile of its cells) into the unit's planned rectangle, keeping its place within the unit,
so that a plan is counted before it is placed. PLAN has lines "unit x0 y0 x1 y1" in um; a unit may have several
rectangles, which its cells then fill in order of their height in the placement.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PITCH = 6.3
DIE = (3220.0, 2300.0)


def read_def(path):
    text = Path(path).read_text()
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    pins_start, pins_end = text.find("\nPINS"), text.find("END PINS")
    nets_start, nets_end = text.find("\nNETS"), text.find("END NETS")
    if min(start, end, nets_start, nets_end, pins_start, pins_end) < 0:
        sys.exit("crossings: " + str(path) + " lacks COMPONENTS, PINS or NETS")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:end], re.M | re.S):
        place = re.search(r"(PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            cells[match.group(1)] = [int(place.group(2)) / 1000.0, int(place.group(3)) / 1000.0, place.group(1)]
    ports = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", text[pins_start:pins_end], re.M | re.S):
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            ports[match.group(1)] = (int(place.group(2)) / 1000.0, int(place.group(3)) / 1000.0)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text[nets_start:nets_end], re.M | re.S):
        body = match.group(2)
        body = body.split("+ ROUTED")[0].split("+ USE")[0] if "+ USE" in body or "+ ROUTED" in body else body
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body)
    return cells, ports, nets


def read_plan(path):
    plan = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        *unit, x0, y0, x1, y1 = line.split()
        plan[" ".join(unit)].append(tuple(float(v) for v in (x0, y0, x1, y1)))
    return plan


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def collapse_plan(cells, labels, plan):
    """Put every movable cell of a planned unit at its rectangle's centre, so that only nets between units and
    to fixed cells and pins are counted"""
    for inst, unit in labels.items():
        if unit in plan and inst in cells and (cells[inst][2] == "PLACED" or unit.startswith("sram")):
            x0, y0, x1, y1 = plan[unit][0]
            cells[inst][0], cells[inst][1] = (x0 + x1) / 2.0, (y0 + y1) / 2.0


def apply_plan(cells, labels, plan):
    members = defaultdict(list)
    for inst, unit in labels.items():
        if unit in plan and inst in cells and (cells[inst][2] == "PLACED" or unit.startswith("sram")):
            members[unit].append(inst)
    for unit, rects in plan.items():
        insts = members.get(unit)
        if not insts:
            sys.exit("crossings: the plan names unit '" + unit + "', which has no placed cell")
        xs = [cells[i][0] for i in insts]
        ys = [cells[i][1] for i in insts]
        x_lo, x_hi = percentile(xs, 0.05), percentile(xs, 0.95)
        y_lo, y_hi = percentile(ys, 0.05), percentile(ys, 0.95)
        # Split the unit's cells among its rectangles by area, in order of their height
        insts.sort(key=lambda i: cells[i][1])
        total = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
        first = 0
        for k, (x0, y0, x1, y1) in enumerate(rects):
            share = (x1 - x0) * (y1 - y0) / total
            last = len(insts) if k == len(rects) - 1 else first + int(round(share * len(insts)))
            part = insts[first:last]
            if part:
                p_lo = cells[part[0]][1] if len(rects) > 1 else y_lo
                p_hi = cells[part[-1]][1] if len(rects) > 1 else y_hi
                for inst in part:
                    fx = min(1.0, max(0.0, (cells[inst][0] - x_lo) / max(1.0, x_hi - x_lo)))
                    fy = min(1.0, max(0.0, (cells[inst][1] - p_lo) / max(1.0, p_hi - p_lo)))
                    cells[inst][0] = x0 + fx * (x1 - x0)
                    cells[inst][1] = y0 + fy * (y1 - y0)
            first = last


def count(cells, ports, nets, labels, axis, span, lo, hi):
    """Nets across lines at constant coordinate (axis 1: horizontal lines, y) within span of the other axis"""
    lines = [lo + PITCH * k for k in range(1, int((hi - lo) / PITCH))]
    crossing = [0] * len(lines)
    units_at = [Counter() for _ in lines]
    for name, pins in nets.items():
        points, units = [], set()
        for inst, _ in pins:
            if inst == "PIN":
                continue
            if inst in cells:
                points.append(cells[inst][:2])
                units.add(labels.get(inst, "other"))
        for inst, pin in pins:
            if inst == "PIN" and pin in ports:
                points.append(ports[pin])
                units.add("ports")
        if len(points) < 2:
            continue
        other = 1 - axis
        values = [p[axis] for p in points]
        a, b = min(values), max(values)
        # Only the part of the net inside the strip's span is counted there
        inside = [p for p in points if span[0] <= p[other] <= span[1]]
        if not inside:
            continue
        for k, line in enumerate(lines):
            if a < line < b:
                crossing[k] += 1
                units_at[k].update(units)
    worst = max(range(len(lines)), key=lambda k: crossing[k])
    return lines, crossing, worst, units_at[worst]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("labels")
    parser.add_argument("--plan")
    parser.add_argument("--collapse", action="store_true", help="count the nets between units only")
    parser.add_argument("--west", type=float, default=341.04)
    parser.add_argument("--south", type=float, default=340.0)
    parser.add_argument("--east", type=float, default=3021.04)
    args = parser.parse_args()
    cells, ports, nets = read_def(args.def_path)
    labels = dict(line.split(" ", 1) for line in Path(args.labels).read_text().splitlines())
    if args.plan:
        (collapse_plan if args.collapse else apply_plan)(cells, labels, read_plan(args.plan))
    checks = [
        ("west strip, nets across horizontal lines", 1, (0.0, args.west), 0.0, DIE[1]),
        ("south strip, nets across vertical lines", 0, (0.0, args.south), args.west, args.east),
        ("east strip, nets across horizontal lines", 1, (args.east, DIE[0]), 0.0, DIE[1]),
    ]
    for title, axis, span, lo, hi in checks:
        lines, crossing, worst, units = count(cells, ports, nets, labels, axis, span, lo, hi)
        name = "y" if axis == 1 else "x"
        print(f"{title}: worst {crossing[worst]} at {name} = {lines[worst]:.1f}")
        profile = ", ".join(f"{lines[k]:.0f}:{crossing[k]}" for k in range(0, len(lines), 16))
        print(f"  profile every 100 um: {profile}")
        print("  units of those nets: " + ", ".join(f"{u} {n}" for u, n in units.most_common(12)))


if __name__ == "__main__":
    main()
