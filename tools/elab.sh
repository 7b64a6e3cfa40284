#!/usr/bin/env bash
# Elaborated RTL with gatesyn
# Arguments: top module, output file, log file, then sources
set -uo pipefail

top=$1
out=$2
log=$3
shift 3
command -v gatesyn >/dev/null || { echo "elab: gatesyn not found" | tee "$log"; exit 127; }

# Read the kit's cells and the macros that the RTL instantiates, so that they stay instances
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for file in asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  fakeram_256x128.lib fakeram7_64x21.lib fakeregfile_128x64.lib; do
  libs+=(--lib "$lib_dir/$file")
done

# Keep every module apart and its named signals as wires
rm -f "$out"
gatesyn elab --top "$top" "${libs[@]}" --keep-hier --names --threads "${ELAB_THREADS:-4}" -o "$out" "$@" >"$log" 2>&1
