#!/usr/bin/env bash
# Clock controller simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CTRL_BUILD:-$root/build/ctrl}
steps=${CTRL_STEPS:-300}
seeds=${CTRL_SEEDS:-8}
limit=300

# Find the simulators and the kit's cell models
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
        "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v")
for tool in verilator patch timeout; do
  command -v "$tool" >/dev/null || { echo "CTRL SIM FAIL: $tool not found"; exit 1; }
done
for model in "${models[@]}"; do
  [[ -f $model ]] || { echo "CTRL SIM FAIL: cell model $model not found"; exit 1; }
done

rtl_files=(rac_sync.sv rac_clock_gate.sv rac_reset_sync.sv rac_clock_ctrl.sv rac_cfg_clock_mux.sv)
bench_files=(clock_monitor.sv gated_register.sv tb_ctrl.sv)
mkdir -p "$out"
failures=0

# List the RTL and bench files of a tree
tree_sources() {
  local file
  for file in "${rtl_files[@]}"; do
    echo "$1/rtl/$file"
  done
  for file in "${bench_files[@]}"; do
    echo "$1/tests/ctrl/$file"
  done
}

# Run one simulation and require its verdict
simulate() {
  local name=$1 tree=$2
  shift 2
  local log=$out/$name.log
  local sources=()
  mapfile -t sources < <(tree_sources "$tree")
  local status=0
  SIM_THREADS=1 SIM_TIMESCALE=1ns/10fs timeout "$limit" "$root/tools/sim.sh" tb_ctrl "$log" \
    "${sources[@]}" "${models[@]}" "$@" || status=$?
  echo "$status"
}

verdict() {
  grep -h "CTRL SIM PASS\|CTRL SIM FAIL" "$1" | tail -n 1 || true
}

# Check the design from several start states
echo "four-state: ${steps} random mode changes a run"
runs=("ones:-initreg 1" "zeros:-initreg 0" "unknown:")
for seed in $(seq 1 "$seeds"); do
  runs+=("random:-initreg random:$seed")
done
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  start=${run%%:*}
  initreg=${run#*:}
  # shellcheck disable=SC2086
  status=$(simulate "four_state_$index" "$root" +seed="$index" +start="$start" +steps="$steps" $initreg)
  line=$(verdict "$out/four_state_$index.log")
  if [[ $status -eq 0 && $line == "CTRL SIM PASS"* ]]; then
    echo "  run $index ($start): $line"
  else
    echo "  run $index ($start): exit $status, ${line:-no verdict} (see $out/four_state_$index.log)"
    failures=$((failures + 1))
  fi
done

# Repeat in the second simulator
echo "verilator: building"
mapfile -t sources < <(tree_sources "$root")
rm -rf "$out/verilator"
if ! timeout "$limit" verilator --binary --timing -j 4 --timescale 1ns/10fs -Wno-fatal -Wno-SPECIFYIGN \
    -Wno-MULTIDRIVEN -Wno-ZERODLY --Mdir "$out/verilator" --top-module tb_ctrl -o tb_ctrl \
    "${sources[@]}" "${models[@]}" >"$out/verilator_build.log" 2>&1; then
  echo "  build failed (see $out/verilator_build.log)"
  failures=$((failures + 1))
else
  for run in "ones:1" "zeros:0" "random:2"; do
    start=${run%%:*}
    reset=${run#*:}
    log=$out/verilator_$start.log
    status=0
    timeout "$limit" "$out/verilator/tb_ctrl" +seed=$((reset + 11)) +start="$start" +steps="$steps" \
      +verilator+seed+$((reset + 11)) +verilator+rand+reset+"$reset" >"$log" 2>&1 || status=$?
    line=$(verdict "$log")
    if [[ $status -eq 0 && $line == "CTRL SIM PASS"* ]]; then
      echo "  run $start: $line"
    else
      echo "  run $start: exit $status, ${line:-no verdict} (see $log)"
      failures=$((failures + 1))
    fi
  done
fi

# Show that each broken variant is rejected for its own fault
echo "broken variants: each must fail"
cases=("$root"/tests/cases/ctrl_*.patch)
[[ -e ${cases[0]} ]] || { echo "CTRL SIM FAIL: no broken variants in tests/cases"; exit 1; }
for patch_file in "${cases[@]}"; do
  name=$(basename "$patch_file" .patch)
  expected=$(sed -n 's/^Expect: //p' "$patch_file")
  copy=$out/cases/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl" "$copy/tests/ctrl"
  for file in "${rtl_files[@]}"; do
    cp "$root/rtl/$file" "$copy/rtl/"
  done
  for file in "${bench_files[@]}"; do
    cp "$root/tests/ctrl/$file" "$copy/tests/ctrl/"
  done
  if [[ -z $expected ]] || ! patch -s -p1 -d "$copy" <"$patch_file" >"$copy/patch.log" 2>&1; then
    echo "  $name: cannot apply, or no Expect line"
    failures=$((failures + 1))
    continue
  fi
  status=$(simulate "case_$name" "$copy" +seed=1 +start=ones +steps=100 -initreg 1)
  log=$out/case_$name.log
  line=$(verdict "$log")
  if [[ $status -ne 0 && $line == "CTRL SIM FAIL"* ]] && grep -Eq "ERROR.*$expected" "$log"; then
    echo "  $name: rejected, $(grep -c '^ERROR' "$log") errors, first: $(grep -m 1 '^ERROR' "$log")"
  else
    echo "  $name: NOT rejected as expected (exit $status, ${line:-no verdict}, wanted '$expected')"
    failures=$((failures + 1))
  fi
done

if [[ $failures -eq 0 ]]; then
  echo "CTRL SIM PASS"
else
  echo "CTRL SIM FAIL: $failures problems"
  exit 1
fi
