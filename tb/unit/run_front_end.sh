#!/bin/sh
# ============================================================================
# run_front_end.sh
# Builds and runs the front-end unit testbench
# ============================================================================

set -e
cd "$(dirname "$0")/../.."
work=build/front_end_unit
mkdir -p "$work"

# case from the model
python3 tb/unit/front_end_case.py "$work/case1" --seed 1

# build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module front_end_tb --Mdir "$work/obj" -o front_end_tb \
  rtl/dcf_pkg.sv rtl/dcf_clock_gate.sv rtl/dcf_sync.sv rtl/dcf_sram_1024x8.sv \
  rtl/dcf_smp_fifo.sv rtl/dcf_pacer.sv rtl/dcf_p1_detect.sv \
  rtl/dcf_cfo_cordic.sv rtl/dcf_nco_derot.sv \
  build/models/kit_models.sv tb/unit/front_end_tb.sv > "$work/build.log" 2>&1

# runs, each must end in BENCH PASS
failed=0
for test in stream core_reset sample_reset; do
  "$work/obj/front_end_tb" +case="$work/case1" +test=$test > "$work/$test.log" 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' "$work/$test.log" | tail -n 1)
  echo "$test: ${result:-no result}"
  [ "$result" = "BENCH PASS" ] || failed=1
done
exit $failed
