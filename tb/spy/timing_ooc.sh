#!/bin/sh
# Spy unit timing out of context

set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${SPY_OOC_BUILD:-$ROOT/build/spy/ooc}
SEED=${SPY_OOC_SEED:-1}
RTL=$ROOT/rtl
mkdir -p "$BUILD"

for tool in yosys nextpnr-ecp5; do
  command -v "$tool" > /dev/null || { echo "spy_ooc: $tool not found"; exit 1; }
done

SOURCES="$RTL/top/signal_sync.sv $RTL/spy/spy_window.sv $RTL/spy/spy_lane.sv $RTL/spy/spy_capture.sv
  $RTL/spy/spy_record_buffer.sv $RTL/spy/spy_unit.sv"

# Count resources with the stable mapping, then synthesize for timing
# Keep every spy lane apart, as the whole-design flow does.
echo "spy_ooc: synthesis into $BUILD"
rm -f "$BUILD/spy_unit.json" "$BUILD/report.json"
READ="read_slang --best-effort-hierarchy $(echo $SOURCES) --top spy_unit; \
  setattr -mod -set keep_hierarchy 1 spy_lane\$*"
yosys -q -l "$BUILD/count.log" -p "$READ; synth_ecp5 -nowidelut -top spy_unit; tee -q -o $BUILD/count_stat.txt stat"
yosys -q -l "$BUILD/synth.log" -p "$READ; synth_ecp5 -top spy_unit -json $BUILD/spy_unit.json; \
  tee -q -o $BUILD/synth_stat.txt stat"
sed -n '/design hierarchy/,$p' "$BUILD/count_stat.txt" | grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|DPR16X4" \
  | sed 's/^/spy_ooc: nowidelut /'

echo "spy_ooc: place and route, seed $SEED"
status=0
timeout 3600 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 \
  --seed "$SEED" --pre-pack "$ROOT/tb/spy/ooc_clocks.py" --json "$BUILD/spy_unit.json" \
  --report "$BUILD/report.json" -l "$BUILD/pnr.log" > /dev/null 2>&1 || status=1

if ! grep -q "Max frequency for clock" "$BUILD/pnr.log" 2>/dev/null; then
  echo "spy_ooc: no timing report in $BUILD/pnr.log"
  exit 1
fi
# Judge the routed figures only, the last of the three reports
grep -E "Max frequency for clock|Max delay" "$BUILD/pnr.log" | tail -7 | sed 's/^Info: /spy_ooc: /; s/^ERROR: /spy_ooc: /'
if [ $status -ne 0 ] || grep -E "Max frequency for clock" "$BUILD/pnr.log" | tail -3 | grep -q "FAIL at" \
   || ! grep -q "Program finished normally" "$BUILD/pnr.log"; then
  echo "spy_ooc: FAIL, a clock was missed or the run did not finish"
  exit 1
fi
echo "spy_ooc: every clock met"
