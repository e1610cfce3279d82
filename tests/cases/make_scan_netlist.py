#!/usr/bin/env python3
# ==============================================================================
# make_scan_netlist.py     Small scan netlist with the block's ports
# ==============================================================================
"""Write a flat netlist of module fme with eight short scan chains."""

import argparse

PORTS = [
    ("input", "core_clk", 1), ("input", "core_rst_n", 1),
    ("input", "kp_tvalid", 1), ("output", "kp_tready", 1),
    ("input", "kp_tdata", 288), ("input", "kp_tlast", 1),
    ("output", "hom_valid", 1), ("input", "hom_ready", 1),
    ("output", "hom_coef", 288), ("output", "hom_inliers", 10),
    ("input", "ahb_hclk", 1), ("input", "ahb_hresetn", 1),
    ("input", "ahb_hsel", 1), ("input", "ahb_haddr", 12),
    ("input", "ahb_htrans", 2), ("input", "ahb_hwrite", 1),
    ("input", "ahb_hsize", 3), ("input", "ahb_hwdata", 32),
    ("input", "ahb_hready", 1), ("output", "ahb_hreadyout", 1),
    ("output", "ahb_hresp", 1), ("output", "ahb_hrdata", 32),
    ("output", "irq", 1), ("input", "scan_en", 1),
    ("input", "test_mode", 1), ("input", "scan_in", 8),
    ("output", "scan_out", 8),
]
LENGTHS = [3, 4, 5, 4, 2, 6, 3, 4]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", type=int, help="chain to break after its first flop (the trace finds it)")
    parser.add_argument("--closed-gate", action="store_true",
                        help="tie the test enable of chain 2's clock gate low (only the simulation finds it)")
    args = parser.parse_args()

    lines = [f"module fme ({', '.join(name for _, name, _ in PORTS)});"]
    for direction, name, width in PORTS:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append("  wire low;")
    lines.append("  TIELOx1_ASAP7_75t_R tie_low (.L(low));")

    gate_enable = "low" if args.closed_gate else "test_mode"
    lines.append("  wire gated_clk;")
    lines.append(f"  ICGx2_ASAP7_75t_L clock_gate (.CLK(core_clk), .ENA(kp_tvalid), .SE({gate_enable}), .GCLK(gated_clk));")

    # Chain 2 runs behind the clock gate, chain 3 holds an inverter, chain 5
    # mixes LVT and SLVT flops and chain 7 is on the fabric clock
    for chain, length in enumerate(LENGTHS):
        clock = {2: "gated_clk", 7: "ahb_hclk"}.get(chain, "core_clk")
        previous = f"scan_in[{chain}]"
        for position in range(length):
            name = f"chain{chain}_flop{position}"
            scan_input = "low" if (chain == args.cut and position == 1) else previous
            flavour = ("L", "SL")[position % 2] if chain == 5 else "R"
            lines.append(f"  wire {name}_qn;")
            lines.append(f"  SDFHx1_ASAP7_75t_{flavour} {name} (.CLK({clock}), .D(low), .SE(scan_en), "
                         f".SI({scan_input}), .QN({name}_qn));")
            previous = f"{name}_qn"
            if chain == 3 and position == 1:
                lines.append(f"  wire {name}_n;")
                lines.append(f"  INVx1_ASAP7_75t_SL {name}_inv (.A({previous}), .Y({name}_n));")
                previous = f"{name}_n"
        lines.append(f"  BUFx2_ASAP7_75t_R scan_out_buffer_{chain} (.A({previous}), .Y(scan_out[{chain}]));")

    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
