#!/bin/bash
# Control unit against its copy at another commit

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/top/control_lockstep}
commit=${1:?usage: run_lockstep.sh COMMIT [SEED...]}
shift
mkdir -p "$build"

# Take the reference copy from git and rename its modules
echo "reference card_control.sv from $commit"
if ! git -C "$root" show "$commit:rtl/control/card_control.sv" > "$build/reference.sv"; then
  echo "FAIL: no card_control.sv at $commit"
  exit 1
fi
sed -i -E 's/\b(card_control|bank_crc_step|address_match)\b/\1_reference/g' "$build/reference.sv"

echo "building"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module lockstep_test \
     -Mdir "$build/obj" -o lockstep_test "$root/rtl/trigger_pkg.sv" "$root/rtl/control/control_pkg.sv" \
     "$root/rtl/top/signal_sync.sv" "$root/rtl/control/card_control.sv" "$build/reference.sv" \
     "$here/lockstep_test.sv" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "FAIL: not built"
  exit 1
fi

# Run each seed
failed=0
for seed in "${@:-1 2 3 4}"; do
  echo "seed $seed"
  "$build/obj/lockstep_test" +seed=$seed > "$build/run_$seed.log" 2>&1
  grep -E "^[0-9]+ cycles|outputs differ|%Error|card_control" "$build/run_$seed.log" | head -8
  grep -qE "^RESULT lockstep 0 errors$" "$build/run_$seed.log" || failed=$((failed + 1))
done
echo "$failed seeds failed"
[ "$failed" = 0 ]
