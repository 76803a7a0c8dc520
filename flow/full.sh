#!/bin/bash
# Whole-design build: image, synthesis, place and route, bitstream
#
# flow/full.sh [--allow-fail] [seed ...]   seeds default to 5, the committed seed

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/full}
allow=()
seeds=()
for argument in "$@"; do
  case $argument in
    --allow-fail) allow=(--allow-fail) ;;
    *) seeds+=("$argument") ;;
  esac
done
[ ${#seeds[@]} -gt 0 ] || seeds=(5)
mkdir -p "$build"

IMAGE_FOLDER=$build/image "$root/flow/images.sh"

echo "full: synthesis"
start=$(date +%s)
IMAGE_FOLDER=$build/image BUILD=$build yosys -q -l "$build/synth.log" -c "$root/flow/synth.tcl"
echo "full: synthesis took $(( $(date +%s) - start )) s"
python3 "$root/flow/control_sets.py" "$build/trigger_top.json" --top 20 > "$build/control_sets.txt"
head -5 "$build/control_sets.txt"
python3 "$root/flow/deep_paths.py" "$build/trigger_top.json" --levels 6 --top 60 > "$build/deep_paths.txt"
grep "^clock" "$build/deep_paths.txt"

# Hold clk_eth to six LUT levels, because its margin at 125 MHz leaves no
# room for a deeper path with one long net
python3 "$root/flow/deep_paths.py" "$build/trigger_top.json" --clock clk_eth --levels 6 --top 30 --limit 6
python3 "$root/flow/check_hard_blocks.py" "$build/trigger_top.json"
cat "$build/synth_stat.txt" | grep -E "^\s+[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4)"

# One nextpnr run per seed, each on one core
# The first seed is the committed one. The build passes when it meets every
# clock with FULL_LEAST_MARGIN percent to spare and at least two other seeds
# (or every other seed, when fewer are run) meet every clock. Every seed is
# reported.
least_margin=${FULL_LEAST_MARGIN-5}
passed=()
failed=()
pids=()
for seed in "${seeds[@]}"; do
  margin=
  [ "$seed" = "${seeds[0]}" ] && margin=$least_margin
  PNR_LEAST_MARGIN=$margin "$root/flow/pnr.sh" --seed "$seed" "${allow[@]}" > "$build/seed$seed.out" 2>&1 &
  pids+=($!)
done
for index in "${!pids[@]}"; do
  if wait "${pids[$index]}"; then
    echo "full: seed ${seeds[$index]} passed"
    passed+=("${seeds[$index]}")
  else
    echo "full: seed ${seeds[$index]} failed, see $build/seed${seeds[$index]}.out"
    failed+=("${seeds[$index]}")
  fi
  tail -5 "$build/seed${seeds[$index]}.out"
done

# Decide on the committed seed and the others
echo "full: seeds passed: ${passed[*]:-none}, failed: ${failed[*]:-none}"
if [[ " ${failed[*]:-} " == *" ${seeds[0]} "* ]]; then
  echo "full: FAIL, the committed seed ${seeds[0]} missed"
  exit 1
fi
others=$(( ${#seeds[@]} - 1 ))
needed=$(( others < 2 ? others : 2 ))
if [ $(( ${#passed[@]} - 1 )) -lt $needed ]; then
  echo "full: FAIL, fewer than $needed seeds other than ${seeds[0]} met every clock"
  exit 1
fi
echo "full: PASS"
