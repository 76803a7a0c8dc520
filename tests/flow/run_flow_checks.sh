#!/bin/bash
# Flow checks on good and bad reports

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/units/flow
failures=0

# Run one check and compare its exit status with the expected one
expect() {
  local expected=$1 label=$2
  shift 2
  "$@" > /dev/null 2>&1
  local status=$?
  if { [ "$expected" = pass ] && [ $status -eq 0 ]; } || { [ "$expected" = fail ] && [ $status -ne 0 ]; }; then
    echo "  pass  $label"
  else
    echo "  FAIL  $label (exit $status, expected $expected)"
    failures=$((failures + 1))
  fi
}

echo "flow checks: check_timing.py"
timing=$root/flow/check_timing.py
empty=$(mktemp)
expect pass "clocks met, no hold violation" python3 "$timing" "$cases/good_report.json" --log "$cases/good_pnr.log" --crossings "$empty"
expect fail "a clock below its constraint" python3 "$timing" "$cases/slow_report.json" --log "$cases/good_pnr.log" --crossings "$empty"
expect fail "clk_proc at 101.0 MHz, below the jitter budget's 102.0" python3 "$timing" "$cases/jitter_proc_report.json" --log "$cases/good_pnr.log" --crossings "$empty"
expect fail "clk_lane at 122.41 MHz, below the jitter budget's 123.0" python3 "$timing" "$cases/jitter_lane_report.json" --log "$cases/good_pnr.log" --crossings "$empty"
expect pass "clk_lane at 123.5 MHz, above the jitter budget's 123.0" python3 "$timing" "$cases/lane_met_report.json" --log "$cases/good_pnr.log" --crossings "$empty"
expect pass "least margin 2.2 % over 102.0 MHz against 2 %" python3 "$timing" "$cases/good_report.json" --log "$cases/good_pnr.log" --crossings "$empty" --least-margin 2
expect fail "least margin 2.2 % over 102.0 MHz against 3 %" python3 "$timing" "$cases/good_report.json" --log "$cases/good_pnr.log" --crossings "$empty" --least-margin 3
expect fail "hold violations in the log" python3 "$timing" "$cases/good_report.json" --log "$cases/hold_pnr.log" --crossings "$empty"
expect fail "log that ends before routing" python3 "$timing" "$cases/good_report.json" --log "$cases/unrouted_pnr.log" --crossings "$empty"
expect fail "missing report" python3 "$timing" "$cases/none.json" --log "$cases/good_pnr.log" --crossings "$empty"
expect pass "fallback crossings in the fallback list" python3 "$timing" "$cases/fallback_report.json" --log "$cases/good_pnr.log" --crossings "$root/flow/crossings_fallback.tsv"
grep -v "^posedge eth_rxc" "$root/flow/crossings_fallback.tsv" > "$empty.fallback"
expect fail "fallback receive buffer crossing left out of the list" python3 "$timing" "$cases/fallback_report.json" --log "$cases/good_pnr.log" --crossings "$empty.fallback"
sed 's/^\(posedge eth_rxc\tposedge clk_eth\t\)6.0/\13.0/' "$root/flow/crossings_fallback.tsv" > "$empty.fallback"
expect fail "fallback receive buffer crossing over a 3.0 ns bound" python3 "$timing" "$cases/fallback_report.json" --log "$cases/good_pnr.log" --crossings "$empty.fallback"
rm -f "$empty.fallback"

echo "flow checks: unit_utilization.py"
expect fail "netlist without trigger_top" python3 "$root/flow/unit_utilization.py" "$cases/good_report.json"
rm -f "$empty"

echo "flow checks: unit_placement.py"
placement=$root/flow/unit_placement.py
placed=$cases/placed_netlist.json
work=$(mktemp -d)

# Check the figures of the placed netlist, then doctor copies of it
centroid() {
  python3 "$placement" "$1" > "$work/report.txt" || return 1
  grep -Eq "^lane side +2 +2 +36\.0 +30\.0 +29\.0$" "$work/report.txt" \
    && grep -q "1 named after a neighbour" "$work/report.txt" \
    && grep -Eq "^engine 0 +50\.0 +50\.0 +0\.0 +0\.0$" "$work/report.txt"
}
expect pass "unit counts, bands and centroids of a placed netlist" centroid "$placed"
sed 's|X70/Y50/FF0|X72/Y50/FF0|' "$placed" > "$work/moved.json"
expect fail "a lane cell moved, so its centroid differs" centroid "$work/moved.json"
expect fail "missing netlist" python3 "$placement" "$cases/none.json"
head -c 700 "$placed" > "$work/truncated.json"
expect fail "truncated netlist" python3 "$placement" "$work/truncated.json"
sed 's|"NEXTPNR_BEL": "X2/Y10/FF0"|"src": "receiver"|' "$placed" > "$work/unplaced.json"
expect fail "flip-flop without a placed BEL" python3 "$placement" "$work/unplaced.json"
sed 's|X2/Y10/FF0|R10C2_FF0|' "$placed" > "$work/bad_bel.json"
expect fail "BEL that is not a tile location" python3 "$placement" "$work/bad_bel.json"
sed 's|X100/Y90/FF0|X140/Y90/FF0|' "$placed" > "$work/outside.json"
expect fail "BEL outside the device" python3 "$placement" "$work/outside.json"
sed 's/"TRELLIS_FF"/"DCCA"/g; s/"TRELLIS_COMB"/"DCCA"/g' "$placed" > "$work/no_logic.json"
expect fail "netlist without logic or flip-flop cells" python3 "$placement" "$work/no_logic.json"
expect fail "synthesized netlist of several modules" python3 "$placement" "$cases/ff_netlist.json"
expect fail "band edge outside the device" python3 "$placement" "$placed" --columns 32,200
rm -rf "$work"

echo "flow checks: control_sets.py"
sets=$root/flow/control_sets.py
expect pass "hierarchical netlist with flip-flops" python3 "$sets" "$cases/ff_netlist.json"
expect fail "netlist without flip-flops" python3 "$sets" "$cases/no_ff_netlist.json"
expect fail "missing netlist" python3 "$sets" "$cases/none.json"
expect fail "tiles above the limit" python3 "$sets" "$cases/ff_netlist.json" --limit 0
expect pass "tiles within the limit" python3 "$sets" "$cases/ff_netlist.json" --limit 1

echo "flow checks: deep_paths.py"
deep=$root/flow/deep_paths.py
expect pass "three LUT levels within a limit of three" python3 "$deep" "$cases/lut_chain_netlist.json" --levels 1 --limit 3
expect fail "three LUT levels above a limit of two" python3 "$deep" "$cases/lut_chain_netlist.json" --levels 1 --limit 2
expect fail "a clock that the netlist does not have" python3 "$deep" "$cases/lut_chain_netlist.json" --clock no_such_clock --limit 9
expect fail "cell type not known to the check" python3 "$deep" "$cases/unknown_cell_netlist.json"
expect fail "netlist without flip-flops" python3 "$deep" "$cases/no_ff_netlist.json"
expect fail "missing netlist" python3 "$deep" "$cases/none.json"

echo "flow checks: check_hard_blocks.py"
blocks=$root/flow/check_hard_blocks.py
expect pass "counts as designed through the hierarchy" python3 "$blocks" "$cases/hard_blocks_netlist.json" --top top --mult18x18d 3 --dp16kd 5
expect fail "one multiplier more than designed" python3 "$blocks" "$cases/hard_blocks_netlist.json" --top top --mult18x18d 2 --dp16kd 5
expect fail "one block RAM fewer than designed" python3 "$blocks" "$cases/hard_blocks_netlist.json" --top top --mult18x18d 3 --dp16kd 6
expect fail "netlist without its top" python3 "$blocks" "$cases/hard_blocks_netlist.json"
expect fail "missing netlist" python3 "$blocks" "$cases/none.json"

echo "flow checks: check_sync_inputs.py"
sync=$root/flow/check_sync_inputs.py
work=$(mktemp -d)
modules="rtl/top/signal_sync.sv rtl/top/reset_sync.sv"

# Run the check, then look for its verdict on one synchronizer
sync_passes() {
  python3 "$sync" "$1" --top top --require $modules > "$work/report.txt" && grep -Eq "$2" "$work/report.txt"
}
sync_fails_with() {
  python3 "$sync" "$1" --top top --require $modules > "$work/report.txt" && return 0
  ! grep -Eq "$2" "$work/report.txt"
}
expect pass "every first stage fed by a flip-flop, a pin, its own clock or a constant reset" sync_passes "$cases/sync_good_netlist.json" "^  ok    pointer_sync "
expect fail "Gray code from logic of another clock into the kept synchronizer" sync_fails_with "$cases/sync_bad_netlist.json" "FAIL: pointer_sync.first takes its data from LUT4 gray_lut"
sed 's/"SRMODE": "ASYNC"/"SRMODE": "LSR_OVER_CE"/' "$cases/sync_good_netlist.json" > "$work/constant.json"
expect fail "constant data into a stage without an asynchronous set or reset" sync_fails_with "$work/constant.json" "FAIL: reset_b.stages\\[0\\] takes its data from constant 0"
sed 's/"async_reg": "true"/"keep": "true"/' "$cases/sync_good_netlist.json" > "$work/unmarked.json"
expect fail "netlist without a net marked async_reg" python3 "$sync" "$work/unmarked.json" --top top --require $modules
expect fail "synchronizer module not found" python3 "$sync" "$cases/sync_good_netlist.json" --top top --require rtl/lane/lane_sync_bits.sv
expect fail "netlist without its top" python3 "$sync" "$cases/sync_good_netlist.json" --require $modules
head -c 700 "$cases/sync_good_netlist.json" > "$work/truncated.json"
expect fail "truncated netlist" python3 "$sync" "$work/truncated.json" --top top --require $modules
expect fail "missing netlist" python3 "$sync" "$cases/none.json" --top top
rm -rf "$work"

echo "flow checks: stage.py"
stage=$root/tools/stage.py
work=$(mktemp -d)
echo one > "$work/input"
expect pass "stage runs with options before the command" python3 "$stage" demo --inputs "$work/input" --outputs "$work/output" --stamps "$work/stamps" -- touch "$work/output"
rm -f "$work/output"
expect fail "stage skips nothing once its output is gone" python3 "$stage" demo --inputs "$work/input" --outputs "$work/output" --stamps "$work/stamps" -- true
expect fail "stage without -- before the command" python3 "$stage" demo --inputs "$work/input" --stamps "$work/stamps" true
expect fail "stage whose command fails" python3 "$stage" demo --inputs "$work/input" --stamps "$work/stamps" -- false
rm -rf "$work"

echo "flow checks: $failures failed"
[ $failures -eq 0 ]
