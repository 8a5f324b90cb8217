#!/bin/sh
# ============================================================================
# run_cell_path.sh
# Builds and runs the cell path bench
# ============================================================================
#
# Usage: tb/unit/run_cell_path.sh [build folder], from the repository root.
# The kit's cell and SRAM simulation models are expected in
# build/models/kit_models.sv, or in the file named by KIT_MODELS. The cases in tests/cases are written by
# tb/unit/cell_path_cases.py. Exits non-zero when any run fails.

set -eu

out=${1:-build/cell_path}
models=${KIT_MODELS:-build/models/kit_models.sv}
threads=${THREADS:-3}
failed=0

if [ ! -f "$models" ]; then
    echo "FAIL: $models is missing"
    exit 1
fi
mkdir -p "$out"

# build, one binary for each interpolator size and one with random start values
build() {
    taps=$1
    name=$2
    shift 2
    verilator --binary --timing --assert -j $threads -Wno-fatal -Wno-lint -Wno-style "$@" \
        -GFI_TAPS="$taps" --top-module dcf_cell_path_tb -Mdir "$out/$name" \
        "$models" rtl/dcf_pkg.sv rtl/dcf_clock_gate.sv rtl/dcf_sram_512x32.sv rtl/dcf_sram_256x32.sv \
        rtl/dcf_cell_seq.sv rtl/dcf_pilot_est.sv rtl/dcf_freq_interp.sv rtl/dcf_combiner.sv \
        tb/unit/dcf_cell_path_tb.sv \
        > "$out/$name.build.log" 2>&1 || { tail -20 "$out/$name.build.log"; echo "FAIL: build of $name"; exit 1; }
}

for taps in 2 3 4 5 8; do
    build $taps obj_taps$taps
done
build 4 obj_random --x-initial unique --x-assign unique
random="$out/obj_random/Vdcf_cell_path_tb"

# runs
run() {
    name=$1
    shift
    log="$out/$(echo "$name" | tr ' =' '__').log"
    if "$@" > "$log" 2>&1 && [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS$')" = 1 ] \
            && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        echo "pass  $name  $(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
        echo "FAIL  $name  ($log)"
        failed=1
    fi
}

sim4="$out/obj_taps4/Vdcf_cell_path_tb"
run "main ready=high" "$sim4" +case=main
run "main ready=toggle" "$sim4" +case=main +ready=-1
run "main ready=50%" "$sim4" +case=main +ready=50 +seed=2
run "main ready=10%" "$sim4" +case=main +ready=10 +seed=3
run "main taps=2" "$out/obj_taps2/Vdcf_cell_path_tb" +case=main
run "main taps=2 ready=10%" "$out/obj_taps2/Vdcf_cell_path_tb" +case=main +ready=10 +seed=4
for taps in 2 3 5 8; do
    run "short taps=$taps" "$out/obj_taps$taps/Vdcf_cell_path_tb" +case=short
done
run "move ready=high" "$sim4" +case=move
run "move ready=50%" "$sim4" +case=move +ready=50 +seed=5
for taps in 2 3 5 8; do
    run "move taps=$taps" "$out/obj_taps$taps/Vdcf_cell_path_tb" +case=move
done
run "long ready=high" "$sim4" +case=long
run "long ready=50%" "$sim4" +case=long +ready=50 +seed=6
run "long taps=2" "$out/obj_taps2/Vdcf_cell_path_tb" +case=long
run "pp1_8k ready=high" "$sim4" +case=pp1_8k
run "pp1_8k ready=50%" "$sim4" +case=pp1_8k +ready=50 +seed=7
run "pp1_8k taps=2" "$out/obj_taps2/Vdcf_cell_path_tb" +case=pp1_8k
run "sign_8k ready=high" "$sim4" +case=sign_8k
run "sign_8k taps=2" "$out/obj_taps2/Vdcf_cell_path_tb" +case=sign_8k
run "late ready=high" "$sim4" +case=late
run "late ready=50%" "$sim4" +case=late +ready=50 +seed=8
for seed in 1 2; do
    run "main random start=$seed" "$random" +case=main +ready=50 +verilator+rand+reset+2 +verilator+seed+$seed
done

exit $failed
