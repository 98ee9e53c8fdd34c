#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: tools/eqcheck.sh LEVEL NETLIST STAGES FOLDER" >&2
  exit 2
fi

level=$1
netlist=$2
stages=$3
folder=$4
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# FOLDERS
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs
# one folder below.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

# LIBRARIES AND CLOCKS
# The chip top keeps the replica as a box, as synthesis does, and compares it at its pins. Its inout pads are compared
# as value and enable.
libraries=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
box_flags=()
clocks="'clk', 'bus_clk'"
three_state=refuse
if [ "$level" = rosefinch ]; then
  libraries+=("$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib")
  box_flags+=(--blackbox replica --three-state)
  clocks="'clk', 'spi_sck'"
  three_state=logic
fi
for sram in RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
  libraries+=("$kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib")
done
library_flags=()
library_list=""
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
  library_list="$library_list${library_list:+, }'$library'"
done

# REFERENCE
gatesyn ref --top "$level" "${library_flags[@]}" "${box_flags[@]}" -I rtl -y rtl +libext+.v --threads "$threads" \
  -o "$folder/in/ref.v" --findings "$folder/in/ref.found" "rtl/$level.v" > "$folder/ref.log" 2>&1

# A reference that holds x, undriven nets or case pragmas lets the netlist choose there (golden_x: dont_care); the
# findings are listed in the log, since the proof then says nothing about those values.
if grep -Eq '^stop ' "$folder/in/ref.found"; then
  grep -E '^stop ' "$folder/in/ref.found" >&2
  exit 1
fi
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.found"; then
  golden_x=dont_care
  echo "eqcheck: golden_x dont_care for these findings:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.found"
fi

# JOB
# Two clocks need control_rule off, so glitches on clocks and resets are left to timing.
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$library_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
three_state: $three_state
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'eqcheck.json'
JOB

# CHECK
# Only exit 0 is a proof; 2 is no answer and counts as a failure.
cd "$folder"
rm -f verdict.txt
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h 'Verdict' eqcheck.log > verdict.txt || tail -5 eqcheck.log > verdict.txt
cat verdict.txt
exit $status
