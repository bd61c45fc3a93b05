#!/usr/bin/env python3
"""Label every cell of the trial's top with the unit of the planned placement table.

Synthesis keeps the hierarchical names of registers, clock gates and macros, but names most logic cells after the
net they drive, with no unit. Each such cell takes the unit that the cells around it hold most, counted over nets of
up to 16 pins and weighted by 1 / (pins - 1), repeated until no label changes. The result gives each unit's whole
cell area, not only its registers', and the nets between units.

    units.py DEF [--labels FILE] [--matrix]

DEF is a placed DEF of the trial's top. --labels writes "instance unit" lines for the placement regions.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Units of the plan, by the prefix of a hierarchical instance name; the first match wins
UNITS = [
    ("sram capture A", "u_code_writer.u_capture_a."),
    ("sram capture B", "u_code_writer.u_capture_b."),
    ("sram master store", "u_code_writer.u_master_code."),
    ("position_advance", "u_track_loop.u_position_advance."),
    ("frame_stepper", "u_track_loop.u_frame_stepper."),
    ("chip decision", "u_track_loop.u_chip_decision."),
    ("tracking loop", "u_track_loop."),
    ("carrier phase copy", "u_combiner.u_carrier_phase."),
    ("combiner", "u_combiner."),
    ("front end", "u_front_end."),
    ("derotator", "u_derotator."),
    ("code writer", "u_code_writer."),
    ("host interface", "u_packet_decoder.u_host_interface."),
    ("host interface", "u_packet_decoder.u_parser."),
    ("host interface", "u_packet_decoder.u_config_fifo."),
    ("host interface", "u_packet_decoder.u_status_fifo."),
    ("host interface", "u_packet_decoder.u_host_reset_sync."),
    ("packet decoder", "u_packet_decoder."),
    ("relays", "trial_relay_"),
    ("test logic", "u_test_controller."),
    ("test logic", "u_mbist."),
    ("clock and reset", "u_clock_control."),
]
SKIP = re.compile(r"(fill|decap|tap|antenna|^echo_partition$)", re.I)
MAX_PINS = 16


def unit_of_name(name):
    name = name.replace("\\", "")
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def cell_sizes():
    import glob
    import os
    root = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    sizes = {}
    files = glob.glob(root + "/sg13g2_stdcell/lef/*.lef") + glob.glob(root + "/sg13g2_sram/lef/*.lef")
    if not files:
        sys.exit("units: no cell LEF found under " + root)
    for lef in files:
        text = Path(lef).read_text()
        macro = None
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes.setdefault(macro, float(words[1]) * float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    nets_start, nets_end = text.find("\nNETS"), text.find("END NETS")
    if min(start, end, nets_start, nets_end) < 0:
        sys.exit("units: " + str(path) + " lacks COMPONENTS or NETS")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:end], re.M | re.S):
        place = re.search(r"(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(3))
        xy = (int(place.group(2)) / 1000.0, int(place.group(3)) / 1000.0) if place else None
        cells[match.group(1)] = (match.group(2), xy)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text[nets_start:nets_end], re.M | re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets[match.group(1)] = [inst for inst, _ in pins if inst != "PIN" and inst in cells]
    return cells, nets


def label(cells, nets):
    labels = {}
    for inst, (master, _) in cells.items():
        if SKIP.search(master):
            continue
        unit = unit_of_name(inst)
        if unit:
            labels[inst] = unit
    fixed = set(labels)
    neighbours = defaultdict(list)
    for insts in nets.values():
        if 2 <= len(insts) <= MAX_PINS:
            weight = 1.0 / (len(insts) - 1)
            for a in insts:
                for b in insts:
                    if a != b:
                        neighbours[a].append((b, weight))
    todo = [inst for inst, (master, _) in cells.items() if inst not in fixed and not SKIP.search(master)]
    for _ in range(50):
        changed = 0
        for inst in todo:
            votes = Counter()
            for other, weight in neighbours[inst]:
                if other in labels:
                    votes[labels[other]] += weight
            if votes:
                best = votes.most_common(1)[0][0]
                if labels.get(inst) != best:
                    labels[inst] = best
                    changed += 1
        if not changed:
            break
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--labels")
    parser.add_argument("--matrix", action="store_true")
    args = parser.parse_args()
    sizes = cell_sizes()
    cells, nets = read_def(args.def_path)
    labels = label(cells, nets)
    area, count = Counter(), Counter()
    for inst, (master, _) in cells.items():
        if SKIP.search(master):
            continue
        unit = labels.get(inst, "unassigned")
        if master not in sizes:
            sys.exit("units: no size for " + master)
        area[unit] += sizes[master]
        count[unit] += 1
    print(f"{'unit':22s} {'cells':>7s} {'area um2':>10s}")
    for unit, value in area.most_common():
        print(f"{unit:22s} {count[unit]:7d} {value:10.0f}")
    print(f"{'total':22s} {sum(count.values()):7d} {sum(area.values()):10.0f}")
    if args.matrix:
        pairs = Counter()
        for insts in nets.values():
            units = sorted({labels.get(i, "unassigned") for i in insts})
            for i, a in enumerate(units):
                for b in units[i + 1:]:
                    pairs[(a, b)] += 1
        print("\nnets between units")
        for (a, b), value in pairs.most_common(40):
            print(f"  {a:22s} {b:22s} {value:6d}")
    if args.labels:
        with open(args.labels, "w") as handle:
            for inst in sorted(labels):
                handle.write(f"{inst} {labels[inst]}\n")


if __name__ == "__main__":
    main()
