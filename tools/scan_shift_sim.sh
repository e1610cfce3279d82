#!/usr/bin/env bash
# ==============================================================================
# scan_shift_sim.sh        Simulator run of the scan shift testbench
# ==============================================================================

# The argument file lists the cell models, the netlist, the testbench and the
# plusargs. Specify blocks are left out because the kit's cell models carry
# zero delays, and the shift is checked in cycles, not in time.
set -euo pipefail

arguments=$1

poppy sim -f "$arguments" --top scan_shift_tb -nospecify --threads "${THREADS:-4}"
