#!/bin/sh
# ============================================================================
# summary.sh
# Table of gatesyn results, one line per synthesis folder
# ============================================================================

# estimate: FLOW-040, with the layout estimate; ideal: report_results, ideal
# clocks and fan-out wires before repair
printf '%-20s %8s %10s %12s %12s %10s\n' folder cells registers area estimate_ns ideal_ns
for folder in "$@"; do
  results="$folder/results.txt"
  if [ ! -s "$results" ]; then
    printf '%-20s missing %s\n' "$(basename "$folder")" "$results"
    status=1
    continue
  fi
  estimate=$(sed -n 's/.*FLOW-040.*is met with \([0-9.]*\) ns to spare.*/+\1/p; s/.*FLOW-040.*missed by \([0-9.]*\) ns.*/-\1/p' \
             "$folder/synth.log" 2>/dev/null | tail -1)
  awk -v name="$(basename "$folder")" -v estimate="${estimate:-?}" '
    $1 == "cells"     { cells = $2 }
    $1 == "registers" { registers = $2 }
    $1 == "area"      { area = $2 }
    $1 == "worst" && $2 == "slack" { slack = $3 }
    END { printf "%-20s %8s %10s %12s %12s %10s\n", name, cells, registers, area, estimate, slack }' "$results"
done
exit ${status:-0}
