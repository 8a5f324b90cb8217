#!/bin/sh
# ============================================================================
# run_smp_fifo.sh
# Builds and runs the sample FIFO unit testbench
# ============================================================================

set -e
cd "$(dirname "$0")/../.."
work=${WORK:-build/unit_fifo}
fifo=${FIFO:-rtl/dcf_smp_fifo.sv}
mkdir -p "$work"

# build, with a random start state for every register
verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module dcf_smp_fifo_tb --Mdir "$work/obj" -o dcf_smp_fifo_tb \
  tb/unit/dcf_sync_random.sv rtl/dcf_reset_sync.sv rtl/dcf_clock_gate.sv \
  "$fifo" rtl/dcf_pacer.sv build/models/kit_models.sv \
  tb/unit/dcf_smp_fifo_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# runs, each must end in BENCH PASS: three at the specified clocks, four at
# other periods, three with resets close together and three with a second
# pulse placed just before the write side comes up
failed=0
run() {
  name=$1
  shift
  "$work/obj/dcf_smp_fifo_tb" "$@" > "$work/$name.log" 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' "$work/$name.log" | tail -n 1)
  figures=$(grep '^FIGURE' "$work/$name.log" | awk '{ printf " %s", $3 }')
  echo "$name: ${result:-no result} (restart after sample and core resets, sample_in_reset delay:${figures:- none})"
  [ "$result" = "BENCH PASS" ] || failed=1
}
run nominal_1    +seed=1 +sample_ps=21875 +verilator+seed+1 +verilator+rand+reset+2
run nominal_2    +seed=2 +sample_ps=21875 +verilator+seed+2 +verilator+rand+reset+2
run nominal_3    +seed=3 +sample_ps=21875 +verilator+seed+3 +verilator+rand+reset+2
run period_20000 +seed=4 +sample_ps=20000 +verilator+seed+4 +verilator+rand+reset+2
run period_20880 +seed=5 +sample_ps=20880 +verilator+seed+5 +verilator+rand+reset+2
run period_22960 +seed=6 +sample_ps=22960 +verilator+seed+6 +verilator+rand+reset+2
run period_24000 +seed=7 +sample_ps=24000 +verilator+seed+7 +verilator+rand+reset+2
run close_1      +seed=8 +sample_ps=21875 +close=2 +resets=3000 +verilator+seed+8 +verilator+rand+reset+2
run close_2      +seed=9 +sample_ps=20000 +close=2 +resets=3000 +verilator+seed+9 +verilator+rand+reset+2
run close_3      +seed=10 +sample_ps=24000 +close=2 +resets=3000 +verilator+seed+10 +verilator+rand+reset+2
run race_1       +seed=11 +sample_ps=21875 +race=2 +resets=2000 +verilator+seed+11 +verilator+rand+reset+2
run race_2       +seed=12 +sample_ps=20000 +race=2 +resets=2000 +verilator+seed+12 +verilator+rand+reset+2
run race_3       +seed=13 +sample_ps=24000 +race=2 +resets=2000 +verilator+seed+13 +verilator+rand+reset+2

# a sample clock far faster than specified, so that no step of the handshake
# is safe by the clock ratio alone; its restart bounds are its own
run fast_8000    +seed=14 +sample_ps=8000 +slot=12 +close=2 +race=3 +resets=2000 \
  +sample_bound=20 +core_bound=16 +verilator+seed+14 +verilator+rand+reset+2
exit $failed
