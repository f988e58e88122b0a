#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
THREADS="${THREADS:-4}"
build=build/status_bench
rm -rf $build
mkdir -p $build

# SOURCES
# The bench and its runs are the top's [[extra_bench]] in the sign-off configuration, so this run
# and sign-off's coverage and mutants run the same files.
read -r top files plusargs < <(python3 - <<'EOF'
import json, tomllib
config = tomllib.load(open("signoff/baq_top.toml", "rb"))
bench = config["extra_bench"][0]
print(bench["top"], ",".join(bench["files"]), ",".join(bench.get("plusargs", [])) or "-")
EOF
)
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/baq_top.json"))["files"]))')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=$(python3 -c 'import json; print(json.load(open("designs/baq_top.json"))["clocks"][0]["period_ns"])')

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    -j "$THREADS" --Mdir $build/obj --top-module "$top" -o bench \
    $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/scan/sg13g2_slgcp_1.v $rtl ${files//,/ } \
    > $build/build.log 2>&1; then
  tail -20 $build/build.log
  echo "FAIL: the bench did not build, see $build/build.log"
  exit 1
fi

# RUNS
# A run passes only when its last line ahead of Verilator's closing report is BENCH PASS and it
# printed no BENCH FAIL or error.
failed=0
runs=0
IFS=, read -r -a args <<< "$plusargs"
[ "$plusargs" = "-" ] && args=("")
for arg in "${args[@]}"; do
  name=${arg#+}
  name=${name:-default}
  log=$build/run.$name.log
  runs=$((runs + 1))
  status=0
  timeout 120 $build/obj/bench $arg +period_ns=$period > $log 2>&1 || status=$?
  if [ $status -ne 0 ] || [ "$(grep -v '^- ' $log | tail -n 1)" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|\$error' $log; then
    echo "FAIL run $name (exit $status):"
    grep -E 'BENCH FAIL|Error|error' $log | head -5 || tail -5 $log
    failed=$((failed + 1))
  else
    echo "pass run $name"
  fi
done
if [ $failed -ne 0 ]; then
  echo "STATUS BENCH FAIL: $failed of $runs runs failed"
  exit 1
fi
echo "STATUS BENCH PASS: $runs runs"
