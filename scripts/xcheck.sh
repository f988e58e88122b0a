#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
build=build/xcheck
mkdir -p $build

# SOURCES
# The bench comes first, so its timescale also covers the RTL and SRAM files, which have none.
# The cell library goes last because it sets its own timescale.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/baq_top.json"))["files"]))')

# COMPILE
# The clock-gate cell clocks its latch from the $setuphold delayed nets. Icarus 13 drives them
# from the cell pins, while Icarus 12 leaves them floating and every gated clock at X, so an
# older version is refused. The "sorry" lines for ifnone paths and for constant selects in
# always_* processes are expected and go to the log only.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "FAIL: Icarus 13 or later is needed, found '$(iverilog -V 2>&1 | head -1)'"
  exit 1
fi
if ! iverilog -g2012 -DFUNCTIONAL -s baq_xcheck_tb -o $build/xcheck.vvp \
    tests/xcheck/baq_xcheck_tb.sv $rtl \
    $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v > $build/compile.log 2>&1; then
  grep -v "ifnone\|constant selects" $build/compile.log || true
  echo "FAIL: compilation failed, see $build/compile.log"
  exit 1
fi
unexpected=$(grep -v "ifnone with an edge-sensitive path\|constant selects in always_\* processes" $build/compile.log || true)
if [ -n "$unexpected" ]; then
  echo "$unexpected"
fi

# RUN
vvp -n $build/xcheck.vvp "$@" > $build/run.log 2>&1 || true
grep "^INFO\|^FAIL\|^PASS" $build/run.log || true

# VERDICT
# Icarus reports a failed immediate assertion as an ERROR line, which fails the run as well.
assertions=$(grep -c "^ERROR" $build/run.log || true)
if [ "$assertions" -gt 0 ]; then
  grep -m1 -A1 "^ERROR" $build/run.log
  echo "FAIL: $assertions RTL assertion failures, see $build/run.log"
  exit 1
fi
if grep -q "^FAIL" $build/run.log; then
  exit 1
fi
if ! grep -q "^PASS" $build/run.log; then
  echo "FAIL: the run ended without a verdict, see $build/run.log"
  exit 1
fi
