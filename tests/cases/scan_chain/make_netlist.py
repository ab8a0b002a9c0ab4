#!/usr/bin/env python3
# Small stitched netlists for the scan shift check

import argparse
from pathlib import Path

CLOCKS = ["clk_core", "clk_axi", "clk_sensor"]
RESETS = {"clk_core": "rst_core_n", "clk_axi": "rst_axi_n", "clk_sensor": "rst_sensor_n"}
DOMAIN_NAMES = {"clk_core": "core", "clk_axi": "axi", "clk_sensor": "sensor"}

# Chains by clock and flop count, chain 1 behind a clock gate
CHAINS = [
    ("clk_core", 7),
    ("clk_core", 9),
    ("clk_core", 6),
    ("clk_core", 8),
    ("clk_axi", 5),
    ("clk_axi", 7),
    ("clk_sensor", 4),
    ("clk_core", 11),
]
VTS = ["R", "L", "SL"]

VARIANTS = {
    "good": "every chain stitched",
    "si_moved": "chain 2, flop 4 takes its scan input from flop 2",
    "chain_broken": "chain 5, flop 3 has its scan input tied low",
    "domain_mixed": "chain 7, flop 5 is clocked by clk_axi",
    "flop_unscanned": "a plain flop outside the reset synchronizers",
    "spare_unscanned": "a spare flop whose output a fix uses, off the chains",
    "scan_enable_low": "chain 3, flop 2 has its scan enable tied low",
}


class Writer:
    def __init__(self):
        self.lines = []
        self.wires = []
        self.count = 0

    def net(self, hint):
        self.count += 1
        name = f"n{self.count}_{hint}"
        self.wires.append(name)
        return name

    def cell(self, cell, name, pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.lines.append(f"  {cell} {name} ({connections});")


def build(variant):
    writer = Writer()

    # Reset synchronizers, three plain flops a domain
    for clock in CLOCKS:
        previous = RESETS[clock]
        for stage in ("first_stage", "second_stage", "fanout_stage"):
            stored = writer.net(f"{DOMAIN_NAMES[clock]}_{stage}")
            true_value = writer.net(f"{DOMAIN_NAMES[clock]}_{stage}_true")
            writer.cell("DFFHQNx1_ASAP7_75t_R",
                        f"\\u_reset_sync_{DOMAIN_NAMES[clock]}.{stage}$_DFF_P_ ",
                        {"QN": stored, "CLK": clock, "D": previous})
            writer.cell("INVx1_ASAP7_75t_R", f"reset_inverter_{DOMAIN_NAMES[clock]}_{stage}",
                        {"Y": true_value, "A": stored})
            previous = true_value

    # Scan enable tree
    scan_enable = writer.net("scan_enable")
    writer.cell("BUFx4_ASAP7_75t_R", "scan_enable_buffer", {"Y": scan_enable, "A": "scan_en"})

    # Clock buffers and one clock gate
    axi_clock = writer.net("axi_clock")
    writer.cell("BUFx4_ASAP7_75t_R", "clock_buffer_axi", {"Y": axi_clock, "A": "clk_axi"})
    gate_enable = writer.net("gate_enable")
    writer.cell("AND2x2_ASAP7_75t_R", "gate_enable_and", {"Y": gate_enable, "A": "in_valid", "B": "test_mode"})
    gated_clock = writer.net("gated_clock")
    writer.cell("ICGx1_ASAP7_75t_R", "\\u_gate.u_icg ",
                {"GCLK": gated_clock, "CLK": "clk_core", "ENA": gate_enable, "SE": scan_enable})
    clock_nets = {"clk_core": "clk_core", "clk_axi": axi_clock, "clk_sensor": "clk_sensor"}

    # Chains
    ready_source = None
    for chain, (clock, length) in enumerate(CHAINS):
        scan_input = f"scan_in[{chain}]"
        if chain % 2 == 0:
            buffered = writer.net(f"scan_in_{chain}")
            writer.cell("BUFx2_ASAP7_75t_R", f"scan_in_buffer_{chain}", {"Y": buffered, "A": scan_input})
            scan_input = buffered
        outputs = []
        for flop in range(length):
            vt = VTS[(chain + flop) % 3]
            flop_clock = gated_clock if chain == 1 else clock_nets[clock]
            if variant == "domain_mixed" and chain == 7 and flop == 5:
                flop_clock = axi_clock
            serial = scan_input if flop == 0 else outputs[-1]
            if variant == "si_moved" and chain == 2 and flop == 4:
                serial = outputs[1]
            if variant == "chain_broken" and chain == 5 and flop == 3:
                serial = "1'b0"

            # Put an inverter into a few scan paths, so parity differs between chains
            if chain in (3, 6) and flop == 2:
                inverted = writer.net(f"chain{chain}_flop{flop}_si")
                writer.cell(f"INVx1_ASAP7_75t_{vt}", f"scan_inverter_{chain}_{flop}", {"Y": inverted, "A": serial})
                serial = inverted

            # Functional data from the neighbour and in_valid
            data = writer.net(f"chain{chain}_flop{flop}_d")
            neighbour = outputs[-1] if outputs else "in_valid"
            writer.cell(f"NAND2x1_ASAP7_75t_{vt}", f"data_nand_{chain}_{flop}",
                        {"Y": data, "A": neighbour, "B": "in_valid"})

            enable = scan_enable
            if variant == "scan_enable_low" and chain == 3 and flop == 2:
                enable = "1'b0"
            output = writer.net(f"chain{chain}_flop{flop}_qn")
            writer.cell(f"SDFHx1_ASAP7_75t_{vt}", f"\\u_chain_{chain}.bits[{flop}]$_DFF_P_ ",
                        {"QN": output, "D": data, "SE": enable, "SI": serial, "CLK": flop_clock})
            outputs.append(output)
            if chain == 0 and flop == 3:
                ready_source = output

        # Leave some chains through a buffer, one through an inverter
        if chain == 4:
            final = writer.net(f"scan_out_{chain}")
            writer.cell("INVx2_ASAP7_75t_R", f"scan_out_inverter_{chain}", {"Y": final, "A": outputs[-1]})
        else:
            final = writer.net(f"scan_out_{chain}")
            writer.cell("BUFx2_ASAP7_75t_R", f"scan_out_buffer_{chain}", {"Y": final, "A": outputs[-1]})
        writer.lines.append(f"  assign scan_out[{chain}] = {final};")

    # Functional output
    writer.cell("INVx1_ASAP7_75t_R", "ready_inverter", {"Y": "in_ready", "A": ready_source})

    # Spare cluster off the chains, inputs tied low and the flop on the core clock
    spare_tie = writer.net("spare_tie")
    spare_output = writer.net("spare_output")
    writer.cell("TIELOx1_ASAP7_75t_R", "spare_r00_c00_tielo", {"L": spare_tie})
    writer.cell("SDFHx1_ASAP7_75t_R", "spare_r00_c00_dff0",
                {"QN": spare_output, "CLK": "clk_core", "D": spare_tie, "SE": spare_tie, "SI": spare_tie})
    writer.cell("INVx1_ASAP7_75t_R", "spare_r00_c00_inv0", {"Y": writer.net("spare_open"), "A": spare_tie})

    # A spare flop taken by a fix but left off the chains
    if variant == "spare_unscanned":
        writer.cell("INVx1_ASAP7_75t_R", "spare_r00_c00_inv1", {"Y": writer.net("spare_used"), "A": spare_output})

    # Plain flop that scan replacement missed
    if variant == "flop_unscanned":
        stray = writer.net("stray")
        writer.cell("DFFHQNx1_ASAP7_75t_R", "\\u_ingest.stray$_DFF_P_ ",
                    {"QN": stray, "CLK": "clk_core", "D": "in_valid"})

    ports = CLOCKS + list(RESETS.values()) + ["in_valid", "in_ready", "scan_en", "test_mode", "scan_in", "scan_out"]
    header = [f"// Scan case netlist: {VARIANTS[variant]}", "",
              f"module sample_queue ({', '.join(ports)});"]
    for port in CLOCKS + list(RESETS.values()) + ["in_valid", "scan_en", "test_mode"]:
        header.append(f"  input {port};")
    header += ["  input [7:0] scan_in;", "  output in_ready;", "  output [7:0] scan_out;"]
    header += [f"  wire {name};" for name in writer.wires]
    return "\n".join(header + writer.lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description="Write the scan case netlists.")
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    args.folder.mkdir(parents=True, exist_ok=True)
    for variant, description in VARIANTS.items():
        path = args.folder / f"{variant}.v"
        path.write_text(build(variant))
        print(f"scan case: wrote {path} ({description})")

    listing = args.folder / "synchronizers.txt"
    listing.write_text("".join(f"reset_sync u_reset_sync_{DOMAIN_NAMES[clock]}\n" for clock in CLOCKS))
    print(f"scan case: wrote {listing}")


if __name__ == "__main__":
    main()
