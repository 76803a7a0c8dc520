#!/bin/bash
# CI build: image, whole-design synthesis and packing for the device

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/full}
mkdir -p "$build"

IMAGE_FOLDER=$build/image "$root/flow/images.sh"

echo "ci_build: synthesis"
start=$(date +%s)
IMAGE_FOLDER=$build/image BUILD=$build yosys -q -l "$build/synth.log" -c "$root/flow/synth.tcl"
echo "ci_build: synthesis took $(( $(date +%s) - start )) s"
python3 "$root/flow/control_sets.py" "$build/trigger_top.json" --top 20 > "$build/control_sets.txt"
head -5 "$build/control_sets.txt"
python3 "$root/flow/deep_paths.py" "$build/trigger_top.json" --levels 6 --top 60 > "$build/deep_paths.txt"
grep "^clock" "$build/deep_paths.txt"

# Hold clk_eth to six LUT levels, because its margin at 125 MHz leaves no
# room for a deeper path with one long net
python3 "$root/flow/deep_paths.py" "$build/trigger_top.json" --clock clk_eth --levels 6 --top 30 --limit 6
python3 "$root/flow/check_hard_blocks.py" "$build/trigger_top.json"
python3 "$root/flow/check_sync_inputs.py" "$build/trigger_top.json"

BUILD=$build "$root/flow/pnr.sh" --pack-only
