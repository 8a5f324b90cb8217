#!/bin/sh
# ============================================================================
# summary.sh
# Table of gatesyn results, one line per synthesis folder
# ============================================================================

printf '%-20s %8s %10s %12s %10s\n' folder cells registers area slack_ns
for folder in "$@"; do
  results="$folder/results.txt"
  if [ ! -s "$results" ]; then
    printf '%-20s missing %s\n' "$(basename "$folder")" "$results"
    status=1
    continue
  fi
  awk -v name="$(basename "$folder")" '
    $1 == "cells"     { cells = $2 }
    $1 == "registers" { registers = $2 }
    $1 == "area"      { area = $2 }
    $1 == "worst" && $2 == "slack" { slack = $3 }
    END { printf "%-20s %8s %10s %12s %10s\n", name, cells, registers, area, slack }' "$results"
done
exit ${status:-0}
