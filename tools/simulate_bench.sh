#!/bin/sh
# Every testbench run of a design description in the four-state simulator; fails on any run that
# does not end in BENCH PASS.
set -eu
design=${1:-designs/narita_psw.json}
out=${2:-build/poppy}
seed=${SEED:-1}
mkdir -p "$out"
command -v poppy >/dev/null || { echo "simulate_bench: poppy not found"; exit 1; }

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
python3 - "$design" > "$out/files.f" <<'PY'
import json, sys
d = json.load(open(sys.argv[1]))
files = d["files"] + d["bench"]["files"]
models = ["tb/sram_models/psw_sram_model.sv"]
models += ["tb/sram_models/%s.sv" % m for m in d["macros"] if m.startswith("RM_")]
if "RM_IHPSG13_1P_512x64_c2_bm_bist" not in d["macros"]:
    models.append("tb/sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv")
seen = []
for name in ["tb/psw_tb_pkg.sv"] + models + files:
    if name not in seen:
        seen.append(name)
print("\n".join(seen))
PY
python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design" > "$out/runs.txt"
top=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['bench']['top'])" "$design")
defines=$(python3 -c "import json,sys; print(' '.join('-D ' + d for d in json.load(open(sys.argv[1]))['bench'].get('defines', [])))" "$design")

failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
    start=$(date +%s.%N)
    status=0
    poppy sim -f "$out/files.f" -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" --top "$top" --seed "$seed" $defines $plusargs +period_ns=8.7 \
        > "$out/$name.log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [ "$status" -eq 0 ] && [ "$(grep -v '^\s*$' "$out/$name.log" | tail -n 1)" = "BENCH PASS" ]; then
        printf 'PASS %-22s %6.1f s\n' "$name" "$seconds"
    else
        printf 'FAIL %-22s %6.1f s, see %s\n' "$name" "$seconds" "$out/$name.log"
        failed=1
    fi
done < "$out/runs.txt"
exit $failed
