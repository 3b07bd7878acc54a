#!/bin/sh
# ----------------------------------------------------------------------------
# control_run.sh
# Build and run the control testbench, then the model check
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/control"
seed=${1:-1}

mkdir -p "$build"
cd "$root"

verilator --binary --timing --assert -j 2 --top-module control_tb -Mdir "$build/obj" \
    --x-initial unique --x-assign unique --timescale 1ps/1ps \
    -Wno-LATCH -Wno-ZERODLY -Wno-TIMESCALEMOD \
    rtl/synchronizer.sv rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v \
    rtl/register_port.sv rtl/register_file.sv rtl/bank_control.sv rtl/coefficient_generator.sv \
    tests/unit/control_memory.sv tests/unit/control_tb.sv

# Random start state for every seed
rm -f "$build/banks.txt"
"$build/obj/Vcontrol_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +dump="$build/banks.txt"

python3 tests/unit/control_model_check.py "$build/banks.txt"
