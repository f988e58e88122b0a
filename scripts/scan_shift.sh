#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

PDK_ROOT="${PDK_ROOT:-/opt/pdk}"

fail() {
  echo "FAIL: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# OPTIONS
# An edited lane goes to a folder of its own unless --out names one.
stage=4_cts
levels=()
lane_edit=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --stage) stage=$2; shift 2 ;;
    --level) levels+=("$2"); shift 2 ;;
    --lane-edit) lane_edit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "unknown option $1 (--stage NAME, --level baq_lane|baq_top, --lane-edit FILE, --out DIR)" ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(baq_lane baq_top)
[ -z "$lane_edit" ] || [ -f "$lane_edit" ] || fail "$lane_edit not found"
out=${out:-build/scan${lane_edit:+/edited}}

for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p $out/models

# CELL MODELS
# Standard cells from the kit's Liberty. The scan clock gate has only a state table there, so
# its model comes from tests/scan. The SRAMs are empty shells, since no shift path reads them.
stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
yosys -q -l $out/models/yosys.log -p "
  read_liberty -ignore_miss_func $stdcell_lib
  write_verilog -noattr $out/models/sg13g2_stdcell.v
  design -reset
  read_liberty -lib $sram_libs/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $sram_libs/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -noattr -blackboxes $out/models/sram.v" > /dev/null || fail "cell models, see $out/models/yosys.log"

# NETLISTS
# The lane's netlist is always written, because the top links it for its four lanes.
write_netlist() {
  local level=$1 edit=$2
  local database=build/$level/$stage.odb
  [ -f $database ] || fail "$database not found"
  SCAN_DB=$database SCAN_EDIT=$edit SCAN_NETLIST=$out/$level.v \
    openroad -no_init -no_splash -exit scripts/scan_netlist.tcl > $out/$level.netlist.log 2>&1 \
    || fail "netlist of $database, see $out/$level.netlist.log"
  grep '^scan_' $out/$level.netlist.log || true
}
write_netlist baq_lane "$lane_edit"
if [[ " ${levels[*]} " == *" baq_top "* ]]; then
  write_netlist baq_top ""
fi

# CHAIN LENGTHS
# Flops a chain, from the flow's scan report. The lockup latch adds no cycle. A top chain runs
# through chain k of every lane, then through the top's own flops.
read_lengths() {
  local report=build/$1/reports/scan_chains.txt
  [ -f $report ] || fail "$report not found"
  report_lengths=()
  for k in 0 1 2 3; do
    report_lengths+=($(sed -n "s/^chain $k clock .*: \([0-9]*\) flops,.*/\1/p" $report))
  done
  [ ${#report_lengths[@]} -eq 4 ] || fail "$report does not list chains 0 to 3"
}

# SIMULATION
# Verilator is two-state, so an unknown shows as whatever the start state gives it. Each level
# therefore runs from all zeros, all ones and a random start, with a new pattern each time, and
# a chain passes only if every run reads back its own pattern.
starts=("zeros:+verilator+rand+reset+0 +seed=1" "ones:+verilator+rand+reset+1 +seed=2"
  "random:+verilator+rand+reset+2 +verilator+seed+5 +seed=3")
read_lengths baq_lane
lane=("${report_lengths[@]}")
failed=0
for level in "${levels[@]}"; do
  case $level in
    baq_lane)
      lengths=("${lane[@]}")
      netlists="$out/baq_lane.v" ;;
    baq_top)
      read_lengths baq_top
      top=("${report_lengths[@]}")
      lanes=$(grep -c '^ baq_lane ' $out/baq_top.v)
      [ "$lanes" -gt 0 ] || fail "$out/baq_top.v has no baq_lane instance"
      lengths=()
      for k in 0 1 2 3; do
        lengths+=($((lanes * lane[k] + top[k])))
      done
      netlists="$out/baq_lane.v $out/baq_top.v" ;;
    *) fail "unknown level $level" ;;
  esac
  echo "$level: $stage, chains of ${lengths[*]} flops"

  build=$out/$level
  rm -rf $build
  mkdir -p $build
  # DFG optimization alone took over five minutes on the top.
  verilator --binary --timing -Wno-lint -Wno-style -fno-dfg -j 4 --x-assign unique --x-initial unique \
    --top-module baq_scan_tb -DSCAN_DUT=$level --Mdir $build/obj -o simulation \
    tests/scan/baq_scan_tb.sv tests/scan/sg13g2_slgcp_1.v $out/models/sg13g2_stdcell.v $out/models/sram.v \
    $netlists > $build/verilator.log 2>&1 || fail "$level did not build, see $build/verilator.log"

  length_args=""
  for k in 0 1 2 3; do
    length_args+=" +length$k=${lengths[k]}"
  done
  for start in "${starts[@]}"; do
    name=${start%%:*}
    timeout 600 $build/obj/simulation $length_args ${start#*:} > $build/$name.log 2>&1
    if ! grep -q '^SCAN SHIFT \(PASS\|FAIL\)$' $build/$name.log; then
      fail "$level from $name ended without a verdict, see $build/$name.log"
    fi
  done

  # VERDICT A CHAIN
  # The first failing run is named, else the random start's line stands for all three.
  for k in 0 1 2 3; do
    line=""
    for start in "${starts[@]}"; do
      name=${start%%:*}
      result=$(grep "^\(PASS\|FAIL\) chain $k:" $build/$name.log)
      if [[ $result != PASS* ]]; then
        line="$level, $name start: ${result:-FAIL chain $k: no verdict}"
        failed=1
        break
      fi
      line="$level: $result"
    done
    echo "$line"
  done
done

if [ $failed -eq 0 ]; then
  echo "SCAN SHIFT PASS"
else
  echo "SCAN SHIFT FAIL"
  exit 1
fi
