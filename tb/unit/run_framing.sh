#!/bin/sh
# ============================================================================
# run_framing.sh
# Builds and runs the framing unit benches
# ============================================================================
#
# Usage: tb/unit/run_framing.sh [build folder], from the repository root.
# The kit's cell and SRAM simulation models are expected in
# build/models/kit_models.sv, or in the file named by KIT_MODELS. RTL_COPY
# may name a changed copy of one unit, which then replaces the file of the
# same name in rtl/. Each run also gets an argument file in four_state/, with
# its sources and plusargs, and a line "top run" in four_state/runs.txt, for
# the four-state simulator. RUNS=pad builds the FFT output bench alone and
# runs only the cases of an 8K symbol cut and padded while the port is held
# off. Exits non-zero when any run fails.

set -eu

out=${1:-build/framing}
models=${KIT_MODELS:-build/models/kit_models.sv}
copy=${RTL_COPY:-}
runs=${RUNS:-all}
threads=4
failed=0

if [ ! -f "$models" ]; then
    echo "FAIL: $models is missing"
    exit 1
fi
if [ -n "$copy" ] && [ ! -f "$copy" ]; then
    echo "FAIL: $copy is missing"
    exit 1
fi
rm -rf "$out/verilator" "$out/four_state"
mkdir -p "$out/verilator" "$out/four_state"

# cases from the model
if [ "$runs" = pad ]; then
    python3 tb/unit/framing_cases.py "$out/cases" pad_8k pad_2k
else
    python3 tb/unit/framing_cases.py "$out/cases"
fi

# sources of each bench
sources() {
    top=$1
    shift
    for file in "$models" rtl/dcf_pkg.sv rtl/dcf_clock_gate.sv rtl/dcf_sram_512x32.sv "$@"; do
        if [ -n "$copy" ] && [ "$file" = "rtl/$(basename "$copy")" ]; then
            echo "$copy"
        else
            echo "$file"
        fi
    done > "$out/$top.f"
}

sources dcf_aligner_tb rtl/dcf_aligner.sv tb/unit/dcf_aligner_tb.sv
sources dcf_gi_corr_tb rtl/dcf_gi_corr.sv tb/unit/dcf_gi_corr_tb.sv
sources dcf_fft_out_tb rtl/dcf_gi_corr.sv rtl/dcf_aligner.sv rtl/dcf_pn_rom.sv rtl/dcf_fft_out.sv \
    tb/unit/dcf_fft_out_tb.sv

if [ -n "$copy" ] && ! grep -qx "$copy" "$out"/dcf_*_tb.f; then
    echo "FAIL: no bench reads rtl/$(basename "$copy")"
    exit 1
fi

# build
build() {
    top=$1
    verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$out/obj_$top" -f "$out/$top.f" \
        > "$out/$top.build.log" 2>&1 || { tail -20 "$out/$top.build.log"; echo "FAIL: build of $top"; exit 1; }
}

if [ "$runs" != pad ]; then
    build dcf_aligner_tb
    build dcf_gi_corr_tb
fi
build dcf_fft_out_tb

# runs, each passing on a zero status and one BENCH PASS
run() {
    name=$1
    top=$2
    shift 2
    log="$out/verilator/$name.log"
    { cat "$out/$top.f"; for argument in "$@"; do echo "$argument"; done; } > "$out/four_state/$name.f"
    echo "$top $name" >> "$out/four_state/runs.txt"
    if "$out/obj_$top/V$top" "$@" > "$log" 2>&1 && [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS$')" = 1 ] \
            && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        echo "pass  $name"
    else
        echo "FAIL  $name  ($log)"
        failed=1
    fi
}

if [ "$runs" != pad ]; then
    for seed in 1 2 3; do
        run "aligner_seed_$seed" dcf_aligner_tb +seed=$seed
    done
    run gi_corr dcf_gi_corr_tb
    for case in offset early span reset late long; do
        run "${case}_ready_high" dcf_fft_out_tb +case="$out/cases/$case"
        run "${case}_ready_toggle" dcf_fft_out_tb +case="$out/cases/$case" +ready=1 +gap=1 +seed=2
        run "${case}_ready_random" dcf_fft_out_tb +case="$out/cases/$case" +ready=2 +gap=1 +seed=3
        run "${case}_ready_ends" dcf_fft_out_tb +case="$out/cases/$case" +ready=4 +gap=1 +seed=4
    done
    run offset_ready_stall dcf_fft_out_tb +case="$out/cases/offset" +ready=3
fi

# The port is held off from the sample reset. pad_2k overflows the FIFO of
# branch A once the padding ends 512 samples after its first window sample,
# at a hold of 5,597 cycles.
run pad_8k_ready_high dcf_fft_out_tb +case="$out/cases/pad_8k"
run pad_8k_held dcf_fft_out_tb +case="$out/cases/pad_8k" +hold=3725
run pad_2k_ready_high dcf_fft_out_tb +case="$out/cases/pad_2k"
run pad_2k_held dcf_fft_out_tb +case="$out/cases/pad_2k" +hold=3725
run pad_2k_held_random dcf_fft_out_tb +case="$out/cases/pad_2k" +hold=3725 +ready=2 +seed=5
run pad_2k_random dcf_fft_out_tb +case="$out/cases/pad_2k" +ready=2 +seed=5
run pad_2k_held_limit dcf_fft_out_tb +case="$out/cases/pad_2k" +hold=5400
run pad_2k_held_over dcf_fft_out_tb +case="$out/cases/pad_2k" +hold=5800 +overrun=1

exit $failed
