#!/usr/bin/env python3
# ==============================================================================
# make_timing_tables.py    Small flow and sign-off endpoint slack tables
# ==============================================================================
"""Write a flow endpoint table and sign-off timing tables that agree, or with one fault."""

import argparse
import os

# Endpoint, start point and slack in ps of each kind
REGISTERS = [
    ("u_scorer.g_lane[0].u_lane.u_x1[37]$_DFF_P_/D", "u_scorer.g_one.macro_pipe[1]$_DFF_P_/QN", 17.9),
    ("u_regs.word_q[4]$_DFF_P_/D", "ahb_haddr[6]", 15.2),
    ("u_ingest.entry_q[313]$_DFFE_PP_/D", "kp_tdata[24]", 7.8),
    ("g_slice[0].u_slice.candidate_q[141]$_DFF_P_/SI", "scan_in[5]", 5.6),
    ("u_bank0.u_macro/addr_in[3]", "u_ingest.bank_addr[3]$_DFFE_PP_/QN", 62.0),
]
PORTS = [
    ("kp_tready", "core_rst_n", 60.7),
    ("hom_valid", "core_rst_n", 39.0),
    ("hom_coef[37]", "u_output.coef_q[37]$_DFFE_PP_/QN", 397.9),
]
REFERENCE = "u_solver.g_reg[0].entry[6]$_DFF_P_/CLK"
SPREAD = 47.7
SCENES = [("func", "SS", "max", "setup"), ("func", "FF", "min", "hold"),
          ("shift", "SS", "max", "setup"), ("shift", "FF", "min", "hold")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for flow.tsv and signoff/MODE/CORNER/sta.tsv")
    parser.add_argument("--fault", choices=["unknown-endpoint", "bad-line", "missing-table"])
    args = parser.parse_args()

    flow = ["\t".join(["scene", "role", "endpoint", "slack", "startpoint", "reference", "spread", "credit"])]
    for mode, corner, side, check in SCENES:
        rows = [f"sdc\tcreate_clock\t-name\tcore_clk\t-period\t1.111000\tports:core_clk"]
        registers = list(REGISTERS)
        if args.fault == "unknown-endpoint" and (mode, corner) == ("func", "SS"):
            registers[0] = ("u_scorer.g_lane[0].u_lane.u_x9[37]$_DFF_P_/D",) + registers[0][1:]
        for index, (endpoint, start, slack) in enumerate(registers):
            text = f"{slack / 1000:.6f}"
            if args.fault == "bad-line" and (mode, corner) == ("func", "FF") and index == 1:
                text = "0.01x2"
            rows.append(f"slack\t{side}\t{check}\t0\t{text}\t{endpoint}\t{start}")
        for endpoint, start, slack in PORTS:
            rows.append(f"slack\t{side}\toutput {check}\t1\t{slack / 1000:.6f}\t{endpoint}\t{start}")
        rows += [f"worst\t{side}\t{min(row[2] for row in REGISTERS) / 1000:.6f}", "end"]

        # The flow reads the ports lower by the spread at the reference
        scene = f"{mode}_{corner.lower()}"
        for endpoint, start, slack in REGISTERS:
            flow.append(f"{scene}\t{check}\t{endpoint}\t{slack - 0.3:.3f}\t{start}\t-\t-\t0.000")
        for endpoint, start, slack in PORTS:
            flow.append(f"{scene}\toutput {check}\t{endpoint}\t{slack - SPREAD:.3f}\t{start}\t{REFERENCE}\t"
                        f"{SPREAD:.3f}\t0.000")

        folder = os.path.join(args.out, "signoff", mode, corner)
        os.makedirs(folder, exist_ok=True)
        table = os.path.join(folder, "sta.tsv")
        if args.fault == "missing-table" and (mode, corner) == ("shift", "FF"):
            if os.path.exists(table):
                os.remove(table)
            continue
        with open(table, "w") as out:
            out.write("\n".join(rows) + "\n")

    flow.append("end")
    with open(os.path.join(args.out, "flow.tsv"), "w") as out:
        out.write("\n".join(flow) + "\n")


if __name__ == "__main__":
    main()
