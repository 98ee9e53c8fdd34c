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

# Runs a step into its log and, when it fails, shows the log's errors.
run_logged() {
  local log=$1
  shift
  local status=0
  "$@" > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ]; then
    grep -E '^ERROR' "$log" >&2 || tail -n 5 "$log" >&2
    exit $status
  fi
}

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
# The chip top keeps the replica and the bond pads as boxes, as synthesis does, and compares them at their pins. The
# bond pad's empty model declares its one pin. The inout pads are compared as value and enable.
libraries=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
box_flags=()
clocks="'clk', 'bus_clk'"
three_state=refuse
if [ "$level" = rosefinch ]; then
  libraries+=("$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib")
  box_flags+=(--blackbox replica --blackbox bondpad_70x70 -v checks/bondpad_70x70.v --three-state)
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

# SUPPLY BOND PADS
# The floorplan joins each supply pad's bond pad to its supply net, which the RTL does not carry and the netlist leaves
# without a driver, and the checker refuses a net without a driver that it compares (exit 3). The copy of the netlist
# takes those pins off VDD, VSS, IOVDD and IOVSS, so that the supply bond pads stand unconnected, as in the RTL.
if [ "$level" = rosefinch ]; then
  python3 - "$folder/in/net.v" <<'SUPPLY'
import re
import sys

path = sys.argv[1]
text = open(path).read()
supply_pin = re.compile(r"(\bbondpad_70x70\s+\S+\s*\(\s*\.pad\()\s*(?:VDD|VSS|IOVDD|IOVSS)\s*(\)\s*\)\s*;)")
text, count = supply_pin.subn(r"\1\2", text)
open(path, "w").write(text)
print(f"eqcheck: {count} supply bond pad pins taken off their nets")
SUPPLY
fi

# PIN WRAPPER
# gatesyn ref refuses a pad cell on one bit of an inout bus (UTIL-011), so a top with such a bus is compared inside a
# wrapper that gives each bit of the bus a port of its own (bus_ad_0 for bus_ad[0]). The wrapper joins ports to
# ports and holds nothing else, and both designs are read through it.
run_logged "$folder/ports.log" \
  gatesyn ports --top "$level" -I rtl -y rtl +libext+.v -o "$folder/in/ports.json" "rtl/$level.v"
python3 - "$folder/in/ports.json" "$level" > "$folder/in/pins.v" <<'WRAPPER'
import json
import sys

path, level = sys.argv[1:]
ports = json.load(open(path))["modules"][level]["ports"]
if not any(port["direction"] == "inout" and len(port["bits"]) > 1 for port in ports.values()):
    sys.exit(0)

declarations = []
connections = []
for name, port in ports.items():
    width = len(port["bits"])
    offset = port.get("offset", 0)
    if port.get("upto"):
        print(f"eqcheck: port {name} is declared low to high, which the wrapper does not take", file=sys.stderr)
        sys.exit(2)
    if port["direction"] == "inout" and width > 1:
        bits = [f"{name}_{offset + index}" for index in range(width)]
        declarations += [f"inout wire {bit}" for bit in bits]
        connections.append(f".{name}({{{', '.join(reversed(bits))}}})")
    else:
        span = f" [{offset + width - 1}:{offset}]" if width > 1 else ""
        declarations.append(f"{port['direction']} wire{span} {name}")
        connections.append(f".{name}({name})")

print(f"module {level}_pins (")
print(",\n".join(f"  {line}" for line in declarations))
print(");")
print(f"  {level} u_top (")
print(",\n".join(f"    {line}" for line in connections))
print("  );")
print("endmodule")
WRAPPER
top=$level
golden_sources=("rtl/$level.v")
candidate_inputs="'in/net.v'"
if [ -s "$folder/in/pins.v" ]; then
  top=${level}_pins
  golden_sources=("$folder/in/pins.v" "rtl/$level.v")
  candidate_inputs="'in/pins.v', 'in/net.v'"
fi

# REFERENCE
run_logged "$folder/ref.log" \
  gatesyn ref --top "$top" "${library_flags[@]}" "${box_flags[@]}" -I rtl -y rtl +libext+.v --threads "$threads" \
  -o "$folder/in/ref.v" --findings "$folder/in/ref.found" "${golden_sources[@]}"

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
  - [$candidate_inputs, 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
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
