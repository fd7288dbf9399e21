#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

usage() {
  echo "usage: $0 [--fault | --netlist [NETLIST]] [--build DIR] [--sources N] [--design FILE] [--revision NAME]"
  echo "  (default)    the RTL listed in design.json, or in FILE with --design"
  echo "  --fault      a copy of the RTL with one control flop's reset removed, which must fail"
  echo "  --netlist    the synthesized netlist (default BUILD/darbuka_ni/1_synth.v) on the kit's RVT cell models"
}

mode=rtl
netlist=""
build_dir=${BUILD:-build}
sources=${N_SOURCES:-14}
design=design.json
revision=base

while [ $# -gt 0 ]; do
  case "$1" in
    --fault)
      mode=fault
      ;;
    --netlist)
      mode=netlist
      if [ $# -gt 1 ] && [ "${2#--}" = "$2" ]; then
        netlist=$2
        shift
      fi
      ;;
    --build)
      build_dir=$2
      shift
      ;;
    --sources)
      sources=$2
      shift
      ;;
    --design)
      design=$2
      shift
      ;;
    --revision)
      revision=$2
      shift
      ;;
    -h|--help)
      usage
      exit 0
      ;;
    *)
      usage
      exit 2
      ;;
  esac
  shift
done

fail() {
  echo "four-state: $1"
  echo "FOUR-STATE FAIL ($mode): $2"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
export TMPDIR=/tmp

out_dir=$build_dir/four_state/${revision}_$mode
rm -rf "$out_dir"
mkdir -p "$out_dir"
log=$out_dir/simulation.log

# list the RTL
mapfile -t rtl_files < <(jq -r '.files[]' "$design")
if [ ${#rtl_files[@]} -eq 0 ]; then
  fail "no RTL files in $design" "nothing to simulate"
fi
sources_list=()
defines=()

case $mode in
  rtl)
    sources_list=("${rtl_files[@]}" macros/fakeregfile_128x64.v "$here/icg_model.v")
    ;;

  fault)
    # Remove the reset of the transmitter's queue count in a copy. The count then
    # stays unknown and so do the link valid and the credit counter behind it.
    fault_dir=$out_dir/rtl
    mkdir -p "$fault_dir"
    for file in "${rtl_files[@]}"; do
      cp "$file" "$fault_dir/"
    done
    fault_file=$fault_dir/ni_link_tx.v
    sed -i '/queue_count *<= *3'"'"'d0;/d' "$fault_file"
    if cmp -s rtl/ni_link_tx.v "$fault_file"; then
      fail "the fault could not be applied to ni_link_tx.v" "no fault to simulate"
    fi
    echo "four-state: fault applied to a copy of ni_link_tx.v:"
    diff rtl/ni_link_tx.v "$fault_file" || true
    sources_list=()
    for file in "${rtl_files[@]}"; do
      sources_list+=("$fault_dir/$(basename "$file")")
    done
    sources_list+=(macros/fakeregfile_128x64.v "$here/icg_model.v")
    ;;

  netlist)
    netlist=${netlist:-$build_dir/darbuka_ni/1_synth.v}
    if [ ! -s "$netlist" ]; then
      fail "netlist $netlist not found, run make synth first" "no netlist"
    fi
    cell_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
    cell_models=("$cell_dir"/asap7sc7p5t_*_RVT_*.v)
    if [ ! -s "${cell_models[0]}" ]; then
      fail "no RVT cell models in $cell_dir" "no cell models"
    fi

    # The kit has Verilog models of the RVT cells only. Map the LVT and SLVT
    # cells of the netlist onto them in a copy outside the repository.
    work_dir=$(mktemp -d /tmp/four_state.XXXXXX)
    trap 'rm -rf "$work_dir"' EXIT
    sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$netlist" > "$work_dir/netlist_rvt.v"
    echo "four-state: netlist $netlist, cells mapped to RVT models in $work_dir"
    sources_list=("$work_dir/netlist_rvt.v" macros/fakeregfile_128x64.v "${cell_models[@]}")
    defines=(-DNETLIST)
    ;;
esac

# compile
echo "four-state: compiling $mode ($(( ${#sources_list[@]} + 1 )) files)"
start=$(date +%s)
if ! iverilog -g2012 -o "$out_dir/four_state.vvp" -s four_state_tb \
    -Pfour_state_tb.N_SOURCES="$sources" "${defines[@]}" \
    "$here/four_state_tb.v" "${sources_list[@]}" > "$out_dir/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out_dir/compile.log" | head -40
  fail "compile failed, see $out_dir/compile.log" "did not compile"
fi
compiled=$(date +%s)

# simulate
status=0
vvp -n "$out_dir/four_state.vvp" 2>&1 | tee "$log" || status=$?
finished=$(date +%s)
times="compiled in $(( compiled - start )) s, simulated in $(( finished - compiled )) s"

# A run without its PASS line fails, whatever the exit status.
if [ $status -eq 0 ] && grep -q "^FOUR-STATE PASS" "$log"; then
  echo "FOUR-STATE PASS ($mode): $times"
  exit 0
fi
echo "FOUR-STATE FAIL ($mode): $times"
exit 1
