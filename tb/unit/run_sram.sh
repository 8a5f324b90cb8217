#!/bin/sh
# ============================================================================
# run_sram.sh
# Builds and runs the SRAM wrapper unit testbench
# ============================================================================
#
# Usage: tb/unit/run_sram.sh [build folder], from the repository root. The
# kit's cell and SRAM models are read from build/models/kit_models.sv, or
# from the file named by KIT_MODELS. Every run of the wrappers in rtl/ must
# pass, and every fault patch in tests/cases/faults/ that touches a wrapper
# must make its run fail. Exits non-zero otherwise.

set -eu

out=${1:-build/sram_unit}
models=${KIT_MODELS:-build/models/kit_models.sv}
threads=${THREADS:-3}
failed=0

if [ ! -f "$models" ]; then
    echo "FAIL: $models is missing"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# build from one folder of wrapper sources
build() {
    folder=$1
    name=$2
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique --top-module dcf_sram_tb -Mdir "$out/obj_$name" \
        "$models" "$folder/dcf_clock_gate.sv" "$folder/dcf_sram_512x32.sv" "$folder/dcf_sram_256x32.sv" \
        "$folder/dcf_sram_1024x8.sv" tb/unit/dcf_sram_tb.sv > "$out/$name.build.log" 2>&1
}

# A failed RTL assertion counts as an error but does not stop the run, so
# the bench's own checks report as well. A run passes on a zero status, one
# BENCH PASS and no error.
run() {
    name=$1
    shift
    log="$out/$name.log"
    if "$@" +verilator+error+limit+1000 > "$log" 2>&1 && [ "$(grep -c '^BENCH PASS$' "$log")" = 1 ] \
            && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        return 0
    fi
    return 1
}

# wrappers as they are
if ! build rtl rtl; then
    tail -20 "$out/rtl.build.log"
    echo "FAIL: build of the wrappers in rtl/"
    exit 1
fi
for setting in "1 30" "2 10" "3 60" "4 30" "5 90"; do
    set -- $setting
    name="seed_$1_density_$2"
    if run "$name" "$out/obj_rtl/Vdcf_sram_tb" +seed=$1 +density=$2 +verilator+seed+$1 +verilator+rand+reset+2; then
        echo "pass  $name: $(grep '^cycles' "$out/$name.log")"
    else
        echo "FAIL  $name  ($out/$name.log)"
        failed=1
    fi
done

# each fault patch on a copy of the wrappers must fail
for patch in tests/cases/faults/*.patch; do
    [ -e "$patch" ] || continue
    grep -q '^+++ b/rtl/dcf_\(sram_\|clock_gate\)' "$patch" || continue
    name=$(basename "$patch" .patch)
    copy="$out/$name/rtl"
    mkdir -p "$copy"
    cp rtl/dcf_clock_gate.sv rtl/dcf_sram_512x32.sv rtl/dcf_sram_256x32.sv rtl/dcf_sram_1024x8.sv "$copy"
    if ! patch -s -p1 -d "$out/$name" < "$patch"; then
        echo "FAIL  $name: the patch does not apply"
        failed=1
        continue
    fi
    if ! build "$copy" "$name"; then
        tail -20 "$out/$name.build.log"
        echo "FAIL  $name: build"
        failed=1
        continue
    fi
    if run "$name" "$out/obj_$name/Vdcf_sram_tb" +seed=1 +density=30 +verilator+seed+1 +verilator+rand+reset+2; then
        echo "FAIL  $name passed the wrapper bench  ($out/$name.log)"
        failed=1
    else
        echo "pass  $name fails as it must:"
        grep -m1 'Assertion failed' "$out/$name.log" | sed 's/^/        /' || true
        grep -m1 '^ERROR' "$out/$name.log" | sed 's/^/        /' || true
    fi
done

exit $failed
