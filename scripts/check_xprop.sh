#!/bin/sh
# -----------------------------------------------------------------------------
# check_xprop.sh
# Four-state check that no control output is unknown
# -----------------------------------------------------------------------------

# The first argument names another RTL folder, used to show that the check
# fails on a design with an undriven output.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${1:-rtl}
out=build/tb/xprop
mkdir -p "$out"
log="$out/xprop.log"

# The clock gate wrapper instantiates an ASAP7 cell, whose model comes from
# the installed platform.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells="$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

if ! iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb \
    tb/models/sqs_sram_fault_pkg.sv tb/models/fakeram*.sv tb/models/fakeregfile*.sv \
    "$rtl"/*.sv "$cells" tests/xprop_tb.sv > "$log" 2>&1; then
  echo "xprop: compile failed (see $log)"
  tail -n 20 "$log"
  exit 1
fi

if ! nice vvp -n "$out/xprop.vvp" >> "$log" 2>&1; then
  echo "xprop: simulation exited with an error (see $log)"
  exit 1
fi

if grep -q "ERROR\|XPROP FAIL" "$log" || ! grep -q "^XPROP PASS" "$log"; then
  echo "xprop: FAIL (see $log)"
  grep "ERROR\|XPROP" "$log" | head -n 20
  exit 1
fi

echo "xprop: pass"
