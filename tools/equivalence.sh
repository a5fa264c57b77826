#!/bin/sh
# Equivalence of a placed netlist with the RTL, scan held off and the scan outputs removed
# usage: MACROS="..." tools/equivalence.sh DESIGN NETLIST STAGES_DIR WORK_DIR RTL_FILES..
set -e
design=$1
netlist=$2
stages=$3
work=$4
shift 4

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work/in"
work=$(readlink -f "$work")
platform=${PLATFORM_DIR:?}
libraries="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

macro_libraries=""
job_libraries="'$libraries'"
for macro in $MACROS; do
    macro_libraries="$macro_libraries --lib $platform/lib/${macro}_slow_1p08V_125C.lib"
    job_libraries="$job_libraries, '$platform/lib/${macro}_slow_1p08V_125C.lib'"
done

gatesyn ref --top "$design" --lib "$libraries" $macro_libraries --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/ref.findings" "$@"

python3 - "$netlist" "$work/in/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",?\s*\bscan_out\b\s*(?=[,)])", "", text[:header_end + 1])
body = re.sub(r"\boutput(\s+\[\d+:0\])?\s+scan_out;", r"wire\1 scan_out;", text[header_end + 1:])
open(sys.argv[2], "w").write(header + body)
EDIT

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [$job_libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: 1800
JOB

cd "$work"
eqcheck --config job.yaml
