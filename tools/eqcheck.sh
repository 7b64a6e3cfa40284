#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
stages=$2
out=$3
root=$(pwd)
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for tool in gatesyn eqcheck python3; do
  command -v "$tool" >/dev/null || { echo "EQCHECK FAIL: $tool not found"; exit 1; }
done
for file in "$netlist" "$stages/ladder.txt" design.json; do
  [[ -e $file ]] || { echo "EQCHECK FAIL: $file missing"; exit 1; }
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"

libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in AO OA SIMPLE; do
    libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
done
for macro in fakeram_256x128 fakeram7_64x21 fakeregfile_128x64; do
  libs+=("$lib_dir/$macro.lib")
done

# Write the reference without the scan outputs
echo "eqcheck: writing the reference"
if [[ -n ${RTL_FILES:-} ]]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top rac_slice "${lib_args[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "EQCHECK FAIL: reference not written"; exit 1; }

# Copy the netlist with scan_out turned into a wire, and the synthesis stages
echo "eqcheck: preparing $netlist"
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r'module\s+rac_slice\s*\(([^;]*)\);', text, re.S)
if not head or 'scan_out' not in head.group(1):
    sys.exit('EQCHECK FAIL: no scan_out port in the netlist')
ports = re.sub(r'\s*\bscan_out\b\s*,|,\s*\bscan_out\b', '', head.group(1))
text = text[:head.start(1)] + ports + text[head.end(1):]
text, count = re.subn(r'\boutput\s+(\[15:0\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
if count != 1:
    sys.exit('EQCHECK FAIL: scan_out declaration not found')
open(sys.argv[2], 'w').write(text)
EOF
cp -r "$stages" "$work/in/stages"

# An x in the RTL may take any value in the netlist
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "eqcheck: the RTL leaves values open (golden_x: dont_care):"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | head -20
fi

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: rac_slice"
  echo "verilog_design2_top: rac_slice"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
  printf "'%s']\n" "${libs[-1]}"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [clk_core_pll, clk_dma_pll, clk_cfg, scan_clk]"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-900}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove
echo "eqcheck: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
grep -E 'Verdict' run.txt || tail -20 run.txt
cd "$root"
if [[ $status -ne 0 ]]; then
  echo "EQCHECK FAIL: exit $status, see $work/run.txt"
  exit 1
fi
echo "EQCHECK PASS: $netlist"
