#!/bin/sh
# ============================================================================
# run_front_end.sh
# Builds and runs the front-end unit testbench
# ============================================================================
#
# Usage: tb/unit/run_front_end.sh [build folder]. MODELS names the kit's cell
# and SRAM simulation models (default build/models/kit_models.sv). Each run
# also gets an argument file RUN.f, with the sources and its plusargs, for
# the four-state simulator. Exits non-zero when any run fails.

set -eu
cd "$(dirname "$0")/../.."
work=${1:-build/front_end_unit}
models=${MODELS:-build/models/kit_models.sv}

if [ ! -f "$models" ]; then
  echo "FAIL: $models is missing"
  exit 1
fi
mkdir -p "$work"

# cases from the model: nominal, full scale with clipping, small samples in
# 8K, low threshold, and a P1 cut by a sample reset after branch A found it,
# inside it on both branches and right after the sample that declares it on
# branch A, each 6 dB louder before the gap than after it
python3 tb/unit/front_end_case.py "$work/case1" --seed 1
python3 tb/unit/front_end_case.py "$work/case2" --seed 3 --offset=-0.45e-3 --rms 1200 --snr 15
python3 tb/unit/front_end_case.py "$work/case3" --seed 4 --rms 150 --fft-size 3
python3 tb/unit/front_end_case.py "$work/case4" --seed 5 --offset=0.2e-3 --threshold 40
python3 tb/unit/front_end_case.py "$work/cut" --seed 6 --cut 2148 --lag 300 --step 6
python3 tb/unit/front_end_case.py "$work/inside" --seed 7 --cut 2000 --lag 200 --step 6
python3 tb/unit/front_end_case.py "$work/declare" --seed 8 --cut-at-declare --lag 300 --step 6

# sources
for file in "$models" rtl/dcf_clock_gate.sv rtl/dcf_sync.sv rtl/dcf_sram_1024x8.sv \
  rtl/dcf_smp_fifo.sv rtl/dcf_pacer.sv rtl/dcf_p1_detect.sv rtl/dcf_cfo_cordic.sv \
  rtl/dcf_nco_derot.sv tb/unit/front_end_tb.sv; do
  echo "$file"
done > "$work/sources.f"

# build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module front_end_tb --Mdir "$work/obj" -o front_end_tb \
  -f "$work/sources.f" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: build"; exit 1; }

# runs, each must end in BENCH PASS
failed=0
run() {
  name=$1
  shift
  { cat "$work/sources.f"; for argument in "$@"; do echo "$argument"; done; } > "$work/$name.f"
  "$work/obj/front_end_tb" "$@" > "$work/$name.log" 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' "$work/$name.log" | tail -n 1)
  echo "$name: ${result:-no result}"
  [ "$result" = "BENCH PASS" ] || failed=1
}
run stream_case1  +case="$work/case1" +test=stream
run stream_case2  +case="$work/case2" +test=stream
run stream_case3  +case="$work/case3" +test=stream +fft_size=3
run stream_case4  +case="$work/case4" +test=stream +threshold=40
run core_reset    +case="$work/case1" +test=core_reset
run sample_reset  +case="$work/case1" +test=sample_reset
run overflow      +case="$work/case1" +test=overflow
run p1_cut        +case="$work/cut" +test=cut
run p1_cut_inside +case="$work/inside" +test=cut
run p1_cut_vector +case="$work/declare" +test=cut_declare
exit $failed
