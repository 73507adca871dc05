#!/usr/bin/env python3
"""Turn gated-clock flops into enable flops in a flattened Yosys JSON netlist."""

import json
import sys


def main():
    source, target, clock_net = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        design = json.load(handle)

    for name, module in design["modules"].items():
        if module.get("attributes", {}).get("top") not in ("00000000000000000000000000000001", 1):
            continue
        netnames = module["netnames"]
        if clock_net not in netnames:
            sys.exit(f"ungate: no net {clock_net} in {name}")
        clock_bit = netnames[clock_net]["bits"][0]

        # Follow buffers back to their source
        buffers = {}
        for cell in module["cells"].values():
            if cell["type"] == "$buf":
                for out_bit, in_bit in zip(cell["connections"]["Y"], cell["connections"]["A"]):
                    buffers[out_bit] = in_bit

        def source_of(bit):
            while bit in buffers:
                bit = buffers[bit]
            return bit

        # Find the gates: an AND of the clock and one enable bit
        gates = {}
        for cell_name, cell in module["cells"].items():
            if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
                continue
            a_bits = [source_of(bit) for bit in cell["connections"]["A"]]
            b_bits = [source_of(bit) for bit in cell["connections"]["B"]]
            if a_bits == [clock_bit]:
                gates[cell["connections"]["Y"][0]] = b_bits
            elif b_bits == [clock_bit]:
                gates[cell["connections"]["Y"][0]] = a_bits

        # Move each flop on a gated clock to clk with the gate's enable
        moved = 0
        for cell_name, cell in module["cells"].items():
            if cell["type"] != "$dff":
                continue
            clock = [source_of(bit) for bit in cell["connections"]["CLK"]]
            if clock == [clock_bit]:
                continue
            if clock[0] not in gates:
                sys.exit(f"ungate: flop {cell_name} is on a clock that is neither clk nor a gate")
            if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
                sys.exit(f"ungate: flop {cell_name} is on a falling edge")
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["connections"]["CLK"] = [clock_bit]
            cell["connections"]["EN"] = gates[clock[0]]
            cell["port_directions"]["EN"] = "input"
            moved += 1
        print(f"ungate: {name}: {len(gates)} gates, {moved} flops moved to enables")

    with open(target, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
