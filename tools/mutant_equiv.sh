#!/usr/bin/env bash
# Equivalence of a mutated module with the RTL
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: tools/mutant_equiv.sh MODULE MUTANT_RTL_DIR OUT_DIR"
  exit 1
fi
top=$1
mutant_dir=$2
out=$3
root=$(pwd)
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for tool in gatesyn eqcheck python3; do
  command -v "$tool" >/dev/null || { echo "MUTANT EQUIV FAIL: $tool not found"; exit 1; }
done
[[ -d $mutant_dir ]] || { echo "MUTANT EQUIV FAIL: $mutant_dir missing"; exit 1; }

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
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# Take the same files from the mutant folder
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mutant=()
for file in "${rtl[@]}"; do
  [[ -e $mutant_dir/$(basename "$file") ]] || { echo "MUTANT EQUIV FAIL: $mutant_dir/$(basename "$file") missing"; exit 1; }
  mutant+=("$mutant_dir/$(basename "$file")")
done
echo "mutant equiv: $top, $(diff -r rtl "$mutant_dir" | grep -c '^[<>]') changed lines in $mutant_dir"

# Write the reference of the RTL
gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "MUTANT EQUIV FAIL: reference not written"; exit 1; }

# Synthesize the mutant
gatesyn --top "$top" "${lib_args[@]}" --threads 4 --same-polarity --stages "$work/in/stages" \
  -o "$work/in/net.v" "${mutant[@]}" > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; echo "MUTANT EQUIV FAIL: mutant not synthesized"; exit 1; }

# An x in the RTL may take any value in the netlist
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# Compare from reset, with the gates' test pins low
# Mode reset finds even an unchanged rac_dma different. Mode replace after the
# reset lets the RTL take the start that serves, so a pass says that every run
# of the mutant from reset is a run of the RTL from reset.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
  printf "'%s']\n" "${libs[-1]}"
  echo "mode: replace"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: ${RESET_CYCLES:-4}"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [clk]"
  echo "constants: {test_enable: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-900}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

echo "mutant equiv: proving $top from reset (budget ${EQCHECK_WALL_S:-900} s)"
cd "$work"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
grep -E 'Verdict|points that differ' run.txt | cut -c1-400 || tail -20 run.txt
cd "$root"
case $status in
  0) echo "MUTANT EQUIV PASS: $top equal from reset" ;;
  1) echo "MUTANT EQUIV FAIL: $top differs, see $work/run.txt"; exit 1 ;;
  *) echo "MUTANT EQUIV FAIL: exit $status, no answer, see $work/run.txt"; exit 1 ;;
esac
