#!/usr/bin/env python3
# Top netlist with the planned partition connections

import re
import sys
from pathlib import Path

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
NORTH_ROW = ["u_part0", "u_part1"]
RELAY_CELL = "sg13g2_buf_4"
TIE_CELL = "sg13g2_tielo"


def split_bits(value):
    """Bits of a connection, most significant first"""
    value = value.strip()
    if value.startswith("{"):
        return [bit.strip() for bit in value[1:-1].split(",")]
    return [value]


def parse_connections(body):
    connections = {}
    for match in re.finditer(r"\.(\w+)\((.*?)\)(?=,\s*\.|\s*$)", body, re.S):
        connections[match.group(1)] = split_bits(match.group(2))
    return connections


def reference(net):
    """An escaped name ends at white space"""
    return net + " " if net.startswith("\\") else net


def format_connection(bits):
    bits = [reference(bit) for bit in bits]
    return bits[0] if len(bits) == 1 else "{ " + ", ".join(bits) + " }"


def escaped(name):
    return name if name.startswith("\\") or re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def main(source, target, relays_out):
    text = Path(source).read_text()
    new_cells = []
    new_wires = []
    relays = {"region": [], "north_corner": []}
    relayed_inputs = {}

    # Put one relay buffer on a shared input net; every partition pin then takes the relayed net
    def relay_input(net, tag, group):
        if net in relayed_inputs:
            return relayed_inputs[net]
        name = f"trial_relay_{tag}"
        relayed = f"trial_relay_{tag}_net"
        new_wires.append(relayed)
        new_cells.append(f"  {RELAY_CELL} {name} (.A({reference(net)}), .X({relayed}));")
        relays[group].append(name)
        relayed_inputs[net] = relayed
        return relayed

    # Put one relay buffer behind a partition output, which then drives a net of its own
    def relay_output(net, tag, group):
        name = f"trial_relay_{tag}"
        source_net = f"trial_relay_{tag}_net"
        new_wires.append(source_net)
        new_cells.append(f"  {RELAY_CELL} {name} (.A({source_net}), .X({reference(net)}));")
        relays[group].append(name)
        return source_net

    rewritten = 0
    for part in PARTITIONS:
        match = re.search(r"(  echo_partition " + part + r" \()(.*?)(\n  \);)", text, re.S)
        if not match:
            raise SystemExit(f"netlist: no partition {part}")
        connections = parse_connections(match.group(2))
        index = PARTITIONS.index(part)
        planned = {}
        for name, bits in connections.items():
            if name in ("reg_rd", "reg_addr", "reg_rvalid", "reg_wr", "reg_wdata", "reg_rdata", "trk_pos1"):
                continue
            planned[name] = bits
        position = connections["trk_pos1"][::-1]
        planned["trk_inc1"] = position[:10][::-1]
        planned["trk_wrap1"] = [position[10]]
        planned["reg_sel"] = [relay_input(connections["reg_wr"][0], f"reg_sel{index}", "region")]
        serial = connections["reg_wdata"][::-1][:4]
        planned["reg_serial"] = [relay_input(net, f"reg_serial{bit}", "region") for bit, net in enumerate(serial)][::-1]
        read_data = connections["reg_rdata"][::-1]
        planned["reg_return"] = [relay_output(net, f"reg_return{index}_{bit}", "region")
                                 for bit, net in enumerate(read_data[:4])][::-1]

        # Tie low the top's loads of the read data that the planned pins no longer carry
        for bit, net in enumerate(read_data[4:], start=4):
            new_cells.append(f"  {TIE_CELL} trial_tie_rdata{index}_{bit} (.L_LO({reference(net)}));")
        new_cells.append(f"  {TIE_CELL} trial_tie_rvalid{index} (.L_LO({reference(connections['reg_rvalid'][0])}));")

        planned["code_valid"] = [relay_input(connections["code_valid"][0], "code_valid", "region")]
        planned["code_first"] = [relay_input(connections["code_first"][0], "code_first", "region")]
        planned["code_data"] = [relay_input(net, f"code_data{15 - bit}", "region")
                                for bit, net in enumerate(connections["code_data"])]

        # Relay the north row's BIST start and results in the east strip's north corner
        if part in NORTH_ROW:
            planned["bist_start"] = [relay_input(connections["bist_start"][0], "bist_start_north", "north_corner")]
            planned["bist_done"] = [relay_output(connections["bist_done"][0], f"bist_done{index}", "north_corner")]
            fails = connections["bist_fail"][::-1]
            planned["bist_fail"] = [relay_output(net, f"bist_fail{index}_{bit}", "north_corner")
                                    for bit, net in enumerate(fails)][::-1]

            # Pass the north row's test nets through a buffer in the same corner, so that they run up the east strip
            # and along the north strip. Left to the router, they crossed the vertical channel from the test port.
            for name in ("test_mode", "scan_en", "wrp_mode"):
                bits = connections[name][::-1]
                planned[name] = [relay_input(net, f"test_{name}{index}_{bit}", "north_corner")
                                 for bit, net in enumerate(bits)][::-1]
            scan_in = connections["scan_in"][::-1]
            planned["scan_in"] = [relay_input(net, f"test_scan_in{index}_{bit}", "north_corner")
                                  for bit, net in enumerate(scan_in)][::-1]
            scan_out = connections["scan_out"][::-1]
            planned["scan_out"] = [relay_output(net, f"test_scan_out{index}_{bit}", "north_corner")
                                   for bit, net in enumerate(scan_out)][::-1]

        body = ",\n".join(f"    .{name}({format_connection(bits)})" for name, bits in planned.items())
        text = text[:match.start()] + match.group(1) + "\n" + body + match.group(3) + text[match.end():]
        rewritten += 1

    declarations = "".join(f"  wire {escaped(net)};\n" for net in new_wires)
    cells = "\n".join(new_cells) + "\n"
    end = text.rindex("endmodule")
    text = text[:end] + declarations + cells + text[end:]
    Path(target).write_text(text)
    with open(relays_out, "w") as handle:
        for group, names in relays.items():
            handle.write(f"{group} {' '.join(names)}\n")
    print(f"netlist: {rewritten} partitions rewritten, {len(relays['region'])} relays in the region, "
          f"{len(relays['north_corner'])} in the north corner, "
          f"{sum(1 for cell in new_cells if TIE_CELL in cell)} ties")


if __name__ == "__main__":
    main(*sys.argv[1:4])
