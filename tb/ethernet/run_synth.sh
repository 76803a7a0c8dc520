#!/usr/bin/env bash
# Unit synthesis and out-of-context timing

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${ETH_RTL_DIR:-$root/rtl/ethernet}
out=${ETH_SYNTH_DIR:-$root/build/ethernet/synth}
target=${ETH_TARGET_MHZ:-166.25}
seeds=${ETH_SEEDS:-"1 2 3"}

for tool in yosys yosys-config nextpnr-ecp5 python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done
mkdir -p "$out"

sources=""
for name in eth_pkg eth_sync eth_reset_sync eth_buffer eth_rx eth_tx eth_mdio eth_any_set eth_counters \
            eth_handler eth_control; do
    sources="$sources $rtl/$name.sv"
done
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

echo "== yosys: synth_ecp5 of eth_control alone"
rm -f "$out/stat.txt" "$out/eth_control_ooc.json"
yosys -q -l "$out/yosys.log" -p "read_slang -v $cells $sources --top eth_control; \
    synth_ecp5 -top eth_control; tee -q -o $out/stat.txt stat"
grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|DPR16X4|PFUMX|L6MUX21" "$out/stat.txt" | sort -u

echo "== yosys: synth_ecp5 of the out-of-context harness"
yosys -q -l "$out/yosys_ooc.log" -p "read_slang -v $cells $sources $root/tb/ethernet/eth_control_ooc.sv \
    --top eth_control_ooc; synth_ecp5 -top eth_control_ooc -json $out/eth_control_ooc.json"

# Place and route every seed at once, one core each. Both clocks get the
# target through --freq, 125 MHz with a third of the period spare.
# A run that takes more than twenty minutes is stopped and counts as failed.
for seed in $seeds; do
    echo "== nextpnr-ecp5: out of context at $target MHz, seed $seed"
    rm -f "$out/report_$seed.json" "$out/nextpnr_$seed.log" "$out/status_$seed"
    ( status=0
      timeout 1200 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
          --threads 1 --seed "$seed" --json "$out/eth_control_ooc.json" --freq "$target" \
          --pre-place "$root/flow/ethernet_ooc/place_buffers.py" \
          --detailed-timing-report --report "$out/report_$seed.json" --log "$out/nextpnr_$seed.log" \
          > "$out/nextpnr_$seed.out" 2>&1 || status=$?
      echo "$status" > "$out/status_$seed" ) &
done
wait

python3 "$root/flow/ethernet_ooc/summary.py" --build "$out" --target "$target" $seeds
