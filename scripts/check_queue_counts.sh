#!/bin/sh
# -----------------------------------------------------------------------------
# check_queue_counts.sh
# Builds and runs the block at each accepted queue count
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/tb/queue_counts
mkdir -p "$out"
status=0

# The clock gate wrapper instantiates an ASAP7 cell, whose model comes from
# the installed platform.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells="$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

for queues in 384 448 512; do
  log="$out/queues_$queues.log"
  rm -rf "$out/obj_$queues"
  if ! nice verilator --binary --timing -j 4 -Wno-fatal \
      --top-module queues_tb -GQUEUES=$queues -Mdir "$out/obj_$queues" \
      tb/models/sqs_sram_fault_pkg.sv tb/models/fakeram*.sv tb/models/fakeregfile*.sv \
      model/sqs_ref.sv rtl/*.sv "$cells" tests/queues_tb.sv > "$log" 2>&1; then
    echo "queues $queues: build failed (see $log)"
    status=1
    continue
  fi
  if ! "$out/obj_$queues/Vqueues_tb" >> "$log" 2>&1; then
    echo "queues $queues: simulation exited with an error (see $log)"
    status=1
  fi
  if grep -q "ERROR\|BENCH FAIL\|%Error" "$log" || [ "$(tail -n 5 "$log" | grep -c '^BENCH PASS')" -ne 1 ]; then
    echo "queues $queues: FAIL (see $log)"
    grep "ERROR\|BENCH" "$log" | head -n 10
    status=1
  else
    echo "queues $queues: pass"
  fi
done

exit $status
