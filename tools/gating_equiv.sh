#!/bin/sh
# Sequential equivalence of one gated unit with its reference RTL, test enable held at 0
# usage: tools/gating_equiv.sh WORK TOP [--param N=V].. [--clock C].. [--reset R=0].. [--hold P=0]..
#            [--macro M].. [--box M].. [--qualify VALID=OUT,OUT..].. --golden FILES.. --gated FILES..
set -e
work=$1
top=$2
shift 2

parameters=""
clocks=""
resets=""
holds=""
macros=""
boxes=""
qualified=""
golden=""
gated=""
side=""
while [ $# -gt 0 ]; do
    case $1 in
        --param) parameters="$parameters -G $2"; shift 2 ;;
        --clock) clocks="$clocks $2"; shift 2 ;;
        --reset) resets="$resets $2"; shift 2 ;;
        --hold) holds="$holds $2"; shift 2 ;;
        --macro) macros="$macros $2"; shift 2 ;;
        --box) boxes="$boxes --blackbox $2"; shift 2 ;;
        --qualify) qualified="$qualified $2"; shift 2 ;;
        --golden) side=golden; shift ;;
        --gated) side=gated; shift ;;
        *)
            case $side in
                golden) golden="$golden $1" ;;
                gated) gated="$gated $1" ;;
                *) echo "gating_equiv.sh: unexpected argument $1"; exit 5 ;;
            esac
            shift ;;
    esac
done
if [ -z "$clocks" ] || [ -z "$golden" ] || [ -z "$gated" ]; then
    echo "gating_equiv.sh: $top needs a clock, reference files and gated files"
    exit 5
fi

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work/in"
work=$(readlink -f "$work")
rm -rf "$work/in/stages" "$work/report.json"
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
cells="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
libraries="--lib $cells"
job_libraries="'$cells'"
for macro in $macros; do
    libraries="$libraries --lib $platform/lib/${macro}_slow_1p08V_125C.lib"
    job_libraries="$job_libraries, '$platform/lib/${macro}_slow_1p08V_125C.lib'"
done

# Outputs that are read only with a qualifier are compared through a wrapper on both sides,
# which shows them as 0 while the qualifier is low.
if [ -n "$qualified" ]; then
    for side in golden gated; do
        eval sources=\$$side
        gatesyn ref --top "$top" $parameters $boxes $libraries -o "$work/${side}_ports.v" \
            --json "$work/${side}_ports.json" $sources > "$work/${side}_ports.log" 2>&1 \
            || { tail -5 "$work/${side}_ports.log"; echo "gating_equiv.sh: the ports of $top were not read"; exit 5; }
        python3 - "$work/${side}_ports.json" "$top" "$work/${side}_qualified.sv" "$parameters" $qualified <<'WRAPPER' || exit 5
import json, sys
ports_file, top, wrapper, parameters = sys.argv[1:5]
qualifiers = {}
for item in sys.argv[5:]:
    valid, outputs = item.split("=")
    qualifiers.update({output: valid for output in outputs.split(",")})
ports = json.load(open(ports_file))["modules"][top]["ports"]
unknown = [name for name in list(qualifiers) + list(qualifiers.values()) if name not in ports]
if unknown:
    sys.exit(f"gating_equiv.sh: {top} has no port {' '.join(unknown)}")

declarations, connections, masks = [], [], []
for name, port in ports.items():
    width = len(port["bits"])
    vector = f"[{width - 1}:0] " if width > 1 else ""
    declarations.append(f"  {port['direction']} logic {vector}{name}")
    if name in qualifiers:
        masks.append(f"  logic {vector}{name}_unit;\n"
                     f"  assign {name} = {qualifiers[name]} ? {name}_unit : '0;")
        connections.append(f"    .{name} ({name}_unit)")
    else:
        connections.append(f"    .{name} ({name})")
overrides = [item.split("=") for item in parameters.replace("-G", "").split()]
override = " #(" + ", ".join(f".{n}({v})" for n, v in overrides) + ")" if overrides else ""
with open(wrapper, "w") as out:
    out.write(f"module {top}_qualified (\n" + ",\n".join(declarations) + "\n);\n\n")
    out.write("\n".join(masks) + "\n\n")
    out.write(f"  {top}{override} u_unit (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
WRAPPER
    done
    golden="$golden $work/golden_qualified.sv"
    gated="$gated $work/gated_qualified.sv"
    top="${top}_qualified"
    parameters=""
fi

# Reference
gatesyn ref --top "$top" $parameters $boxes $libraries -o "$work/in/ref.v" \
    --findings "$work/ref.findings" $golden > "$work/ref.log" 2>&1 \
    || { tail -5 "$work/ref.log"; echo "gating_equiv.sh: the reference of $top was not written"; exit 5; }

# Gated unit, clock gates kept as instantiated
: > "$work/clocks.sdc"
for clock in $clocks; do
    echo "create_clock -name $clock -period 8.70 [get_ports $clock]" >> "$work/clocks.sdc"
done
gatesyn --top "$top" $parameters $boxes $libraries --lef "$platform/lef/sg13g2_tech.lef" \
    --lef "$platform/lef/sg13g2_stdcell.lef" --threads 1 --sdc "$work/clocks.sdc" --same-polarity \
    --stages "$work/in/stages" -o "$work/in/net.v" $gated > "$work/synth.log" 2>&1 \
    || { tail -5 "$work/synth.log"; echo "gating_equiv.sh: synthesis of the gated $top failed"; exit 5; }

# A held input that only the gated unit has (test_en) joins the reference as an unread port.
python3 - "$work/in/ref.v" "$work/in/net.v" $holds <<'PORTS'
import re, sys
reference, netlist, holds = sys.argv[1], sys.argv[2], [h.split("=")[0] for h in sys.argv[3:]]

def header(text):
    match = re.search(r"^module\s+[^\s(]+\s*\(([^;]*)\);", text, re.M)
    return match, [p.strip() for p in match.group(1).split(",") if p.strip()]

text = open(reference).read()
match, golden_ports = header(text)
_, gated_ports = header(open(netlist).read())
added = [p for p in gated_ports if p not in golden_ports]
missing = [p for p in golden_ports if p not in gated_ports]
if missing or any(p not in holds for p in added):
    print(f"gating_equiv.sh: ports differ, reference only {missing}, gated only {added}")
    sys.exit(3)
if added:
    ports = ", ".join(golden_ports + added)
    declarations = "".join(f"\n  input {p};\n  wire {p};" for p in added)
    text = text[:match.start()] + text[match.start():match.end()].replace(match.group(1), ports) \
        + declarations + text[match.end():]
    open(reference, "w").write(text)
PORTS

list_of() {
    echo $1 | sed -e "s/ /', '/g" -e "s/^/['/" -e "s/$/']/"
}
map_of() {
    echo $1 | sed -e 's/=/: /g' -e 's/ \([^ :]*:\)/, \1/g' -e 's/^/{/' -e 's/$/}/'
}

control_rule=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control_rule="control_rule: off"
fi
reset_lines=""
if [ -n "$resets" ]; then
    reset_lines="reset: $(map_of "$resets")
reset_cycles: 1"
fi
hold_line=""
if [ -n "$holds" ]; then
    hold_line="constants: $(map_of "$holds")"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$job_libraries]
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: $(list_of "$clocks")
$reset_lines
$hold_line
$control_rule
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
threads: ${EQUIV_THREADS:-1}
budget_wall_s: ${EQUIV_BUDGET:-900}
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep 'Verdict' run.log || tail -3 run.log
exit $status
