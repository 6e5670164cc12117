#!/bin/sh
set -eu

# The checker refuses paths through a link and inputs in its own folder, so it runs in
# the real folder of the stage with its inputs one folder below.
design=$FLOW_DESIGN
work=$(realpath "$FLOW_OUT")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json"
mkdir -p "$work/in"
# The stitched scan chains drive scan_out, which the RTL ties low. The ports leave both
# sides, and in the netlist they stay as wires.
scan_ports=""
if grep -Eq '^ *output +(\[[0-9]+:0\] +)?scan_out;' "$FLOW_BUILD/$design/global/$design.v"; then
  scan_ports="--remove-port scan_out"
fi
sed -E -e '/^module /,/\);/{/^ +scan_out,$/d}' -e 's/^( *)output( +(\[[0-9]+:0\] +)?scan_out;)/\1wire\2/' \
  "$FLOW_BUILD/$design/global/$design.v" > "$work/in/netlist.v"
cp -r "$FLOW_BUILD/$design/synth/hints" "$work/in/hints"
for lib in $KIT_LIBS_slow; do
  cp "$lib" "$work/in/"
done
cd "$work"

# REFERENCE
libs=""
for lib in in/*.lib; do
  libs="$libs --lib $lib"
done
boxes=""
for box in $SYNTH_BLACKBOXES; do
  boxes="$boxes --blackbox $box"
done
gatesyn ref --top "$design" $libs $boxes $scan_ports -y "$RTL_DIR" --findings in/reference.found \
  -o in/reference.v "$RTL_DIR/$design.v"

# An x that the RTL leaves open (a read past an end, an undriven net) may take any value.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' in/reference.found; then
  golden_x=dont_care
fi

# JOB
# scan_en held low leaves the functional design, with every scan input unread. Flops
# that the RTL sets in reset are built as clear flops that hold the complement, which
# the pulse rule cannot pair, so that rule is off and glitches on clocks and resets go
# unchecked here.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  printf "liberty_files: ["
  separator=""
  for lib in in/*.lib; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock_gates: as_enables"
  echo "control_rule: off"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/hints']"
  echo "threads: $FLOW_THREADS"
  echo "budget_wall_s: 900"
  echo "report_json: report.json"
} > job.yaml

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and up a refusal.
eqcheck --config job.yaml
