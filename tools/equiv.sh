#!/bin/sh
# ============================================================================
# equiv.sh
# eqcheck of a gate netlist against the RTL reference
# ============================================================================

# usage: equiv.sh TOP SYNTH_DIR NETLIST WORK_DIR "LIBERTY FILES" "CLOCKS" [scan]
# SYNTH_DIR holds reference.v, reference.v.boxes, reference.findings and the
# stages of the synthesis run. With "scan" (a netlist after scan insertion) the
# scan enable is held at 0, and the scan outputs are taken off a reference
# written anew from EQUIV_SOURCES and off a copy of the netlist.
set -e

top="$1"
synth_dir="$2"
netlist="$3"
work_dir="$4"
libraries="$5"
clock_names="$6"
scan="${7:-}"

for input in "$synth_dir/reference.v" "$synth_dir/reference.v.boxes" "$synth_dir/reference.findings" \
             "$synth_dir/stages" "$netlist"; do
  if [ ! -e "$input" ]; then
    echo "equiv.sh: FAIL, missing $input"
    exit 1
  fi
done

# eqcheck refuses a path through a link and inputs beside its job file, so it
# runs in the real folder with its inputs one level below
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in"
mkdir -p "$work_dir/in"
cp "$synth_dir/reference.v" "$synth_dir/reference.v.boxes" "$work_dir/in/"
cp -r "$synth_dir/stages" "$work_dir/in/stages"
cp "$netlist" "$work_dir/in/netlist.v"

findings="$synth_dir/reference.findings"
if [ "$scan" = "scan" ]; then
  if [ -z "${EQUIV_SOURCES:-}" ]; then
    echo "equiv.sh: FAIL, EQUIV_SOURCES names no RTL for the reference"
    exit 1
  fi
  gatesyn ref --top "$top" --lib "$libraries" -I rtl --remove-port scan_out \
      --findings "$work_dir/in/reference.findings" -o "$work_dir/in/reference.v" $EQUIV_SOURCES
  findings="$work_dir/in/reference.findings"

  # the scan outputs become inner wires of the netlist copy
  python3 - "$work_dir/in/netlist.v" "$top" <<'EDIT'
import re, sys
path, top = sys.argv[1], sys.argv[2]
text = open(path).read()
header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit("equiv.sh: no module %s in %s" % (top, path))
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equiv.sh: the netlist has no scan_out port")
kept = ", ".join(port for port in ports if port != "scan_out")
body_start = header.end()
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[body_start:], count=1)
open(path, "w").write(text[:header.start(1)] + kept + text[header.end(1):body_start] + body)
EDIT
fi

# an x or a free case item in the RTL lets either value pass
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$findings"; then
  golden_x=dont_care
fi

liberty_list=""
for library in $libraries; do
  liberty_list="$liberty_list, '$(realpath "$library")'"
done
liberty_list="[${liberty_list#, }]"

clocks=""
for clock in $clock_names; do
  clocks="$clocks, '$clock'"
done
clocks="[${clocks#, }]"

# with two clocks the pulse rule would need the crossings, which the crossing
# check of sign-off covers instead
control=""
if [ $(echo $clock_names | wc -w) -gt 1 ]; then
  control="control_rule: off"
fi

constants=""
if [ "$scan" = "scan" ]; then
  constants="constants: {scan_en: 0}"
fi

cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $liberty_list
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
$control
$constants
EOF

echo "equiv.sh: $(eqcheck --version 2>&1 | head -1)"
echo "equiv.sh: job $work_dir/job.yaml"
cat "$work_dir/job.yaml"

cd "$work_dir"
set +e
eqcheck --config job.yaml
status=$?
set -e

# only exit 0 is a proof; 2 is no answer and counts as a failure
case $status in
  0) echo "equiv.sh: PASS, $netlist equals the RTL of $top" ;;
  1) echo "equiv.sh: FAIL, $netlist differs from the RTL of $top" ;;
  2) echo "equiv.sh: FAIL, no answer for $netlist" ;;
  *) echo "equiv.sh: FAIL, eqcheck could not run (exit $status)" ;;
esac
[ $status -eq 0 ]
