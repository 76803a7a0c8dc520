#!/bin/bash
# HyperRAM model self-test in Verilator and Icarus

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build}/sim_hyperram
# MODEL points at another copy of the model, for example a broken one
model=${MODEL:-$root/sim/hyperram/hyperram_model.sv}
mkdir -p "$build"
status=0

# Bad cases and the model message each must produce
declare -A expected=(
  [tcsm]="more than tCSM"
  [write_latency]="latency period of a write"
  [short_latency]="too short for CK"
  [device_end]="crosses the device end"
  [in_reset]="while RESET# is low"
  [cut_word]="between the two bytes of a write word"
)

# Build one simulator, leaving no binary behind on failure
build_tool() {
  local tool=$1
  echo "building $tool"
  if [ "$tool" = verilator ]; then
    rm -rf "$build/verilator"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module hyperram_test \
      -Mdir "$build/verilator" -o hyperram_test "$here/hyperram_test.sv" "$model" \
      > "$build/verilator-build.log" 2>&1
  else
    rm -f "$build/icarus.vvp"
    iverilog -g2012 -o "$build/icarus.vvp" "$here/hyperram_test.sv" "$model" \
      > "$build/icarus-build.log" 2>&1
  fi
  local result=$?
  [ $result -eq 0 ] || { echo "$tool build failed"; tail -20 "$build/$tool-build.log"; }
  return $result
}

run_case() {
  local tool=$1 scenario=$2 log=$3
  shift 3
  if [ "$tool" = verilator ]; then
    timeout 300 "$build/verilator/hyperram_test" "+case=$scenario" "$@" > "$log" 2>&1
  else
    timeout 300 vvp -n "$build/icarus.vvp" "+case=$scenario" "$@" > "$log" 2>&1
  fi
}

for tool in verilator icarus; do
  if ! build_tool "$tool"; then
    status=1
    continue
  fi

  # Good case at the default timing and at the slow corner of tCKD: every
  # check passes and the model stays silent
  for timing in default slow; do
    log="$build/$tool-good-$timing.log"
    if [ "$timing" = slow ]; then
      run_case "$tool" good "$log" +hyperram_tckd_ps=7000 +hyperram_tckdi_ps=5200
    else
      run_case "$tool" good "$log"
    fi
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    grep -E 'FAIL|hyperram_model:' "$log" | head -5
    if [ -n "$summary" ] && [ "$(echo "$summary" | cut -d' ' -f3)" -eq 0 ] && ! grep -q 'hyperram_model:' "$log"; then
      echo "$tool good, $timing timing: $summary"
    else
      echo "$tool good, $timing timing: FAILED (${summary:-no summary line})"
      status=1
    fi
  done

  # Bad cases: the model must report the expected violation
  for scenario in "${!expected[@]}"; do
    log="$build/$tool-$scenario.log"
    run_case "$tool" "$scenario" "$log"
    if grep "hyperram_model:" "$log" | grep -qF "${expected[$scenario]}"; then
      echo "$tool $scenario: caught, $(grep -m1 'hyperram_model:' "$log" | sed 's/.*hyperram_model: //')"
    else
      echo "$tool $scenario: FAILED, no \"${expected[$scenario]}\" report"
      status=1
    fi
  done
done

[ $status -eq 0 ] && echo "hyperram model tests passed" || echo "hyperram model tests FAILED"
exit $status
