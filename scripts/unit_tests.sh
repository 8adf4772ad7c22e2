#!/bin/bash
# ------------------------------------------------------------------------------
# unit_tests.sh
# Builds and runs every unit testbench with Verilator
# ------------------------------------------------------------------------------

# Each bench must end with its pass line and print no fail line. A bench that
# does not build, crashes or prints neither fails, and the script exits
# non-zero after running them all.

set -u
cd "$(dirname "$0")/.."

build=build/unit
mkdir -p "$build"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
cells="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
models="tb/models/sqs_sram_fault_pkg.sv"
failed=0

# name, top, pass line, extra Verilator flags, sources
run_bench() {
  local name=$1 top=$2 verdict=$3 flags=$4
  shift 4
  local log="$build/$name.log"
  if ! verilator --binary --timing -j 4 -Wno-fatal $flags --top-module "$top" \
         -Mdir "$build/$name" "$@" > "$build/$name.build.log" 2>&1; then
    echo "unit $name: FAIL (no build, see $build/$name.build.log)"
    failed=$((failed + 1))
    return
  fi
  "$build/$name/V$top" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "$verdict PASS" "$log" && ! grep -q "$verdict FAIL" "$log"; then
    echo "unit $name: pass"
  else
    echo "unit $name: FAIL (exit $status, see $log)"
    failed=$((failed + 1))
  fi
}

# Bridge and registers, keep-alive, arbiter at two sizes, completions
run_bench csr csr_tb BENCH "" tests/unit/csr_tb.sv rtl/sqs_csr.sv
run_bench ka ka_tb BENCH "" tests/unit/ka_tb.sv rtl/sqs_ka.sv rtl/sqs_icg.sv rtl/sqs_sram_ka.sv \
  $models tb/models/fakeram7_64x28.sv "$cells"
run_bench arb arb_tb "ARB TB" "" tests/unit/arb_tb.sv rtl/sqs_arb.sv
run_bench arb_512 arb_tb "ARB TB" "-GQUEUES=512" tests/unit/arb_tb.sv rtl/sqs_arb.sv
run_bench cpl cpl_tb BENCH "" $models tests/unit/cpl_tb.sv rtl/sqs_cpl.sv rtl/sqs_sram_ctx.sv \
  tb/models/fakeregfile_128x64.sv

# TAP, BIST, synchronizer and clock gate wrappers
run_bench tap tap_tb BENCH "" tests/unit/tap_tb.sv rtl/sqs_tap.sv rtl/sqs_sync.sv
run_bench bist bist_tb BENCH "" $models tests/unit/bist_tb.sv rtl/sqs_bist.sv rtl/sqs_sync.sv \
  rtl/sqs_sram_stage.sv rtl/sqs_sram_ctx.sv rtl/sqs_sram_map.sv rtl/sqs_sram_ka.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram7_256x32.sv \
  tb/models/fakeram7_64x28.sv
run_bench sync_icg sync_icg_tb BENCH "" tests/unit/sync_icg_tb.sv rtl/sqs_sync.sv rtl/sqs_icg.sv "$cells"

if [ $failed -ne 0 ]; then
  echo "unit tests: $failed failed"
  exit 1
fi
echo "unit tests: pass"
