#!/bin/bash
# Equivalence of a layout netlist with its RTL, scan held off: equivalence.sh TOP FOLDER RTL NETLIST STAGES BOXES LIBS
set -euo pipefail

top=$1
folder=$2
rtl=$3
netlist=$4
stages=$5
boxes=$6
libs=$7

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_options=()
for lib in $libs; do
    lib_options+=(--lib "$lib")
done
box_options=()
for box in $boxes; do
    box_options+=(--blackbox "$box")
done

# reference without scan_out, which the RTL ties low and the layout stitches
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl

# netlist copy with scan_out as an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text, declared = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
if not declared or len(ports) == len(kept.split(", ")):
    sys.exit("scan_out not found in the netlist")
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"

# Where the RTL leaves a value open (an x, or a read past an array's end), the netlist may take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi
echo "golden_x: $golden_x"

lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: 1800
JOB

cd "$work"
eqcheck --config job.yaml
