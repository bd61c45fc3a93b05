#!/usr/bin/env python3
# Stand-in partition views with the planned pins

import re
import sys
from pathlib import Path

WIDTH = 1320.0
HEIGHT = 880.0

# Planned pin, and the present pin whose arcs it takes
STAND_INS = {f"trk_inc1[{bit}]": f"trk_pos1[{bit}]" for bit in range(10)}
STAND_INS["trk_wrap1"] = "trk_pos1[10]"
STAND_INS["reg_sel"] = "reg_wr"
STAND_INS.update({f"reg_serial[{bit}]": f"reg_wdata[{bit}]" for bit in range(4)})
STAND_INS.update({f"reg_return[{bit}]": f"reg_rdata[{bit}]" for bit in range(4)})
NEW_BUSES = {"trk_inc1": 10, "reg_serial": 4, "reg_return": 4}


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def free_heights():
    """Pin heights under a free TopMetal2 track in both rows, from the south edge"""
    heights = []
    for step in range(220):
        height = 2 + 4 * step
        if height % 100 in (6, 10, 50, 54) or 834 <= height <= 870:
            continue
        heights.append(height)
    return heights


def planned_pins():
    """Every planned signal pin with its edge, layer and position along the edge"""
    heights = free_heights()
    assert len(heights) == 176, len(heights)
    west_order = (["reg_return[%d]" % bit for bit in range(4)] + ["reg_sel"]
                  + bits("reg_serial", 4) + ["rst_n", "seq_fetch", "seq_apply"] + bits("seq_step", 6)
                  + ["trk_valid", "trk_locked", "trk_wrap1"] + bits("trk_inc1", 10) + bits("trk_pos0", 24)
                  + bits("trk_rho0", 10) + bits("trk_rho1", 10) + ["code_valid", "code_first"]
                  + bits("code_data", 16))
    west_slots = sorted(list(range(0, 175, 2)) + [1, 3, 5, 7, 9])
    east_order = ["echo_valid"] + bits("echo_i0", 16) + bits("echo_q0", 16) + bits("echo_i1", 16) + bits("echo_q1", 16)
    east_slots = list(range(33, 162, 2))
    north_order = (["test_mode", "scan_en"] + bits("scan_in", 4) + bits("scan_out", 4) + bits("wrp_mode", 2)
                   + ["bist_start", "bist_done"] + bits("bist_fail", 2))
    assert len(west_order) == len(west_slots) == 93
    assert len(east_order) == len(east_slots) == 65
    assert len(north_order) == 16
    pins = {}
    for name, slot in zip(west_order, west_slots):
        pins[name] = ("Metal5", (0.0, heights[slot] - 0.25, 1.0, heights[slot] + 0.25))
    for name, slot in zip(east_order, east_slots):
        pins[name] = ("Metal5", (WIDTH - 1.0, heights[slot] - 0.25, WIDTH, heights[slot] + 0.25))
    for index, name in enumerate(north_order):
        x = 20.0 + 14.0 * index
        pins[name] = ("Metal4", (x - 0.1, HEIGHT - 0.72, x + 0.1, HEIGHT))
    return pins


def rewrite_lef(source, target):
    text = Path(source).read_text()
    blocks = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        blocks[match.group(1)] = match
    pins = planned_pins()
    output = []
    for name, (layer, (x1, y1, x2, y2)) in pins.items():
        body = blocks[STAND_INS.get(name, name)].group(2)
        header = body.split("    PORT")[0]
        header = re.sub(r"LAYER Metal4 ;", f"LAYER {layer} ;", header)
        output.append(f"  PIN {name}\n{header}    PORT\n      LAYER {layer} ;\n"
                      f"        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n    END\n  END {name}\n")
    for name in ("clk", "VDD", "VSS"):
        output.append(blocks[name].group(0))
    first = min(match.start() for match in blocks.values())
    last = max(match.end() for match in blocks.values())
    Path(target).write_text(text[:first] + "".join(output) + text[last:])
    return len(pins) + 1


def groups(body):
    """Split a Liberty group body into its top-level items: (kind, name, text)"""
    items = []
    position = 0
    pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", re.M)
    while True:
        match = pattern.search(body, position)
        if not match:
            items.append(("text", None, body[position:]))
            return items
        items.append(("text", None, body[position:match.start()]))
        depth = 0
        index = match.end() - 1
        while True:
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = index + 1
        if end < len(body) and body[end] == "\n":
            end += 1
        items.append((match.group(1), match.group(2), body[match.start():end]))
        position = end


def rewrite_lib(source, target):
    text = Path(source).read_text()
    start = text.index('  cell ("echo_partition") {')
    body_start = text.index("{", start) + 1
    body_end = text.rindex("}", 0, text.rindex("}"))
    head, body, tail = text[:start], text[body_start:body_end], text[body_end:]

    # Collect every pin group, bus bits included, with the bus headers
    pins = {}
    bus_headers = {}
    leading = []
    for kind, name, chunk in groups(body):
        if kind == "pin":
            pins[name] = chunk
        elif kind == "bus":
            inner_start = chunk.index("{") + 1
            inner = chunk[inner_start:chunk.rindex("}")]
            header = []
            for inner_kind, inner_name, inner_chunk in groups(inner):
                if inner_kind == "pin":
                    pins[inner_name] = inner_chunk
                elif inner_chunk.strip():
                    header.append(inner_chunk)
            bus_headers[name] = "".join(header)
        elif not pins:
            leading.append(chunk)

    # Build the planned pins from the present ones
    wanted = list(planned_pins()) + ["clk"]
    chosen = {}
    for name in wanted:
        present = STAND_INS.get(name, name)
        chunk = pins[present]
        chunk = re.sub(r'pin\("[^"]+"\)', f'pin("{name}")', chunk, count=1)
        chosen[name] = chunk
    output = ["".join(leading)]
    buses = {}
    for name in wanted:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), name))
        else:
            output.append(chosen[name])
    for bus, members in buses.items():
        if bus in NEW_BUSES:
            direction = "output" if bus == "reg_return" else "input"
            header = f"      bus_type : {bus};\n      direction : {direction};\n      capacitance : 0.0000;\n"
        else:
            header = bus_headers[bus]
        output.append(f'    bus("{bus}") {{\n{header}')
        for bit, name in sorted(members, reverse=True):
            output.append(chosen[name])
        output.append("    }\n")
    types = "".join(f'  type ("{bus}") {{\n    base_type : array;\n    data_type : bit;\n    bit_width : {width};\n'
                    f"    bit_from : {width - 1};\n    bit_to : 0;\n  }}\n" for bus, width in NEW_BUSES.items())
    Path(target).write_text(head + types + text[start:body_start] + "".join(output) + tail)
    return len(chosen)


if __name__ == "__main__":
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    count = rewrite_lef(source / "echo_partition.lef", target / "echo_partition.lef")
    print(f"standin: echo_partition.lef with {count} signal pins")
    for corner in ("slow", "fast", "typ"):
        count = rewrite_lib(source / f"echo_partition_{corner}.lib", target / f"echo_partition_{corner}.lib")
        print(f"standin: echo_partition_{corner}.lib with {count} pins")
