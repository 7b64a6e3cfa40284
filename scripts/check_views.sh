#!/usr/bin/env bash
# Views check of rac_slice
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
views=${VIEWS_DIR:?VIEWS_DIR names the views folder}
work=${VIEWS_CHECK_DIR:-$views/check}
scenes=${VIEWS_SCENES:-func_SS func_FF shift_SS shift_FF capture_SS capture_FF}
jobs=${VIEWS_JOBS:-2}
export VIEWS_DEF=${VIEWS_DEF:?VIEWS_DEF names the routed DEF}
export QT_QPA_PLATFORM=offscreen
mkdir -p "$work"

# Tell whether a result is newer than the views and the check that made it
fresh() {
  local dep
  [[ -s $1 ]] || return 1
  for dep in "$views/rac_slice.v" "$views"/spef/*.spef "$views"/sdc/*.sdc scripts/check_views.tcl; do
    [[ $1 -nt $dep ]] || return 1
  done
}

# Run one step of the check in a timer or layout session
run_step() {
  local tool=$1 step=$2 scene=$3 dir=$4 log=$5
  VIEWS_DIR=$dir VIEWS_CHECK_DIR=$(dirname "$log") VIEWS_CHECK_STEP=$step \
    VIEWS_MODE=${scene%_*} VIEWS_CORNER=${scene#*_} $tool -exit scripts/check_views.tcl >"$log" 2>&1
}

# Check pins, then time the flat netlist and the model in every scene, and compare
check() {
  local dir=$1 out=$2 status=0 scene
  shift 2
  echo "views check: pins of $dir"
  run_step openroad pins none "$dir" "$out/pins.log" || status=1
  grep -E '^(case|PASS|FAIL|  )' "$out/pins.log"
  if [[ $status -ne 0 ]] && ! grep -q '^FAIL' "$out/pins.log"; then
    tail -20 "$out/pins.log"
  fi

  local pids=() names=()
  for scene in "$@"; do
    if ! fresh "$out/flat_$scene.txt"; then
      while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do wait -n; done
      echo "views check: flat netlist in $scene"
      run_step sta flat "$scene" "$dir" "$out/flat_$scene.log" &
      pids+=($!)
      names+=("flat netlist in $scene")
    fi
    echo "views check: model in $scene"
    run_step sta model "$scene" "$dir" "$out/model_$scene.log" || { echo "views check: model in $scene did not run"; tail -20 "$out/model_$scene.log"; status=1; }
  done
  local index
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || { echo "views check: ${names[$index]} did not run"; status=1; }
  done

  if [[ $# -gt 0 ]]; then
    echo "views check: comparing $*"
    VIEWS_DIR=$dir VIEWS_CHECK_DIR=$out VIEWS_CHECK_STEP=compare VIEWS_SCENES="$*" \
      tclsh scripts/check_views.tcl || status=1
  fi
  return $status
}

# Write a spoiled model from a bad case beside links to the good views
spoil_model() {
  local case=$1 dir=$2 scene=$3
  rm -rf "$dir"
  mkdir -p "$dir/sdc"
  local file
  for file in rac_slice.v rac_slice.lef spef sdc_model; do
    ln -s "$(cd "$views" && pwd)/$file" "$dir/$file"
  done
  cp "$views"/sdc/*.sdc "$views"/sdc/rac_slice_scan_chains.tcl "$dir/sdc/"
  echo "views check: writing the model of $scene from $case"
  VIEWS_DIR=$dir VIEWS_MODE=${scene%_*} VIEWS_CORNER=${scene#*_} VIEWS_SDC_DIR=$views/sdc_model VIEWS_CASE=$case \
    ${PNR:?PNR names the place-and-route command} flow/views_model.tcl >"$dir/model.log" 2>&1
}

if [[ $# -eq 0 ]]; then
  check "$views" "$work" $scenes
  exit $?
fi

# Each bad case must fail with the line that it expects
failures=0
for case in "$@"; do
  name=$(basename "$case" .tcl)
  expect=$(sed -n 's/^# Expect: //p' "$case")
  spoils=$(sed -n 's/^# Spoils: //p' "$case")
  out=$work/bad/$name
  rm -rf "$out"
  mkdir -p "$out"
  echo "views check: $case must fail with '$expect'"
  if [[ $spoils == model ]]; then
    if ! spoil_model "$case" "$out/views" func_SS; then
      tail -20 "$out/views/model.log"
      echo "views check: $case wrote no model"
      failures=$((failures + 1))
      continue
    fi
    cp "$work/flat_func_SS.txt" "$out/" 2>/dev/null
    VIEWS_CASE= check "$out/views" "$out" func_SS >"$out/check.log" 2>&1
  else
    VIEWS_CASE=$case check "$views" "$out" >"$out/check.log" 2>&1
  fi
  result=$?
  if [[ $result -eq 0 ]]; then
    cat "$out/check.log"
    echo "views check: $case passed, but must fail"
    failures=$((failures + 1))
  elif ! grep -F -- "$expect" "$out/check.log"; then
    cat "$out/check.log"
    echo "views check: $case failed otherwise"
    failures=$((failures + 1))
  fi
done
echo "views bad cases: $(($# - failures)) failed as expected, $failures did not"
[[ $failures -eq 0 ]]
