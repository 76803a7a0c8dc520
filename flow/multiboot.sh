#!/bin/bash
# Fallback image and multiboot flash assembly
#
# flow/multiboot.sh PRIMARY_BIT
# PRIMARY_BIT is the trigger image from flow/full.sh (build/full/seed<N>/trigger_top.bit).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/multiboot}
[ $# -eq 1 ] || { echo "usage: flow/multiboot.sh PRIMARY_BIT" >&2; exit 2; }
primary=$(realpath "$1")
[ -f "$primary" ] || { echo "multiboot: no primary bitstream at $1" >&2; exit 1; }
mkdir -p "$build"
cd "$build"

echo "multiboot: synthesizing fallback_top"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# The vendor declarations lack the Diamond bidirectional buffer
echo '(* blackbox *) module BB (input I, input T, output O, inout B); endmodule' > extra_cells.v

sources=(
  "$root/rtl/trigger_pkg.sv"
  "$root/rtl/control/control_pkg.sv"
  "$root/rtl/ethernet/eth_pkg.sv"
  "$root/rtl/flash/flash_pkg.sv"
  "$root"/rtl/ethernet/eth_{sync,reset_sync,buffer,rx,tx,mdio,any_set,counters,handler,control}.sv
  "$root/rtl/control/card_control.sv"
  "$root/rtl/control/window_select.sv"
  "$root"/rtl/top/{reset_sync,signal_sync,ethernet_io,flash_io}.sv
  "$root/rtl/flash/flash_unit.sv"
  "$root/rtl/fallback/fallback_top.sv"
)
yosys -q -l synth.log -p "read_slang --top fallback_top -v $cells -v extra_cells.v ${sources[*]}; hierarchy -check -top fallback_top; synth_ecp5 -top fallback_top -json fallback_top.json; tee -q -o synth_stat.txt stat"
grep -E "^\s+[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4)" synth_stat.txt

echo "multiboot: checking the pins against the frozen plan"
python3 "$root/tools/pinplan/check_pins.py" "$root/constraints/card.lpf" "$root/constraints/pins.frozen" --top fallback_top.json --top-module fallback_top

echo "multiboot: placing and routing"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --threads 1 --json fallback_top.json \
  --lpf "$root/constraints/card.lpf" --placer heap --seed 1 \
  --report report.json --textcfg fallback_top.config -l pnr.log > /dev/null 2>&1 \
  || { grep -E "ERROR|Error" pnr.log | head -20; echo "multiboot: nextpnr failed, see $build/pnr.log" >&2; exit 1; }

# Judge the fallback placement as the trigger image is judged
echo "multiboot: checking clocks, hold and crossings of fallback_top"
python3 "$root/flow/check_timing.py" report.json --log pnr.log --crossings "$root/flow/crossings_fallback.tsv" \
  | tee check_timing.txt
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "multiboot: fallback_top fails its timing check" >&2; exit 1; }

echo "multiboot: packing fallback_top.bit"
ecppack --compress fallback_top.config fallback_top.bit

# Fallback at 0 boots the primary slot, the primary boots the fallback
# --golden is not used. ecpmulti always places the golden image second and
# sets the boot address of the image at 0 to it, so the fallback at 0 could
# no longer start the primary slot.
echo "multiboot: assembling the flash image"
ecpmulti --flashsize 128 --input fallback_top.bit --input "$primary" --address 0x200000 flash.bin > ecpmulti.log

# Check utilization and the layout, and cut out the primary slot
python3 - "$build" <<'EOF'
import json, re, subprocess, sys
from pathlib import Path

build = Path(sys.argv[1])
report = json.loads((build / "report.json").read_text())
failed = False

for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO"):
    used = report["utilization"][name]
    print("%-12s %6d of %6d" % (name, used["used"], used["available"]))

image = (build / "flash.bin").read_bytes()
preamble = bytes.fromhex("ffffbdb3")
slot = 0x200000
starts = []
position = image.find(preamble)
while position >= 0:
    starts.append(position)
    position = image.find(preamble, position + 1)
print("preambles at " + ", ".join("0x%06x" % start for start in starts))
if len(starts) != 2 or starts[0] >= 0x1000 or not slot <= starts[1] < slot + 0x1000:
    print("multiboot: expected one preamble in the first 4 KiB of each slot")
    failed = True
if len(image) > slot + 0x300000:
    print("multiboot: the primary image runs past the end of its slot (0x%06x)" % len(image))
    failed = True

# Read back the boot address that ecpmulti wrote into each image
def boot_address(name, data):
    bit, config = build / (name + ".bit"), build / (name + ".config")
    bit.write_bytes(data)
    with open(build / (name + ".log"), "w") as log:
        if subprocess.run(["ecpunpack", str(bit), str(config)], stdout=log, stderr=log).returncode != 0:
            print("multiboot: ecpunpack could not read %s, see %s.log" % (bit, name))
            return None
    tile = re.search(r"^\.tile \S+:EFB1_PICB1\n((?:[^.\n].*\n|\n)*)", config.read_text(), re.M)
    if not tile:
        print("multiboot: no EFB1_PICB1 tile in %s" % config)
        return None
    word = re.search(r"^word: BOOTADDR ([01]+)$", tile.group(1), re.M)
    return int(word.group(1), 2) << 16 if word else 0

for name, start, end, expected in (("fallback_slot", 0x100, slot, slot), ("primary_slot", slot + 0x100, len(image), 0)):
    found = boot_address(name, image[start:end])
    if found is None or found != expected:
        print("multiboot: %s boots %s, expected 0x%06x" % (name, "nothing" if found is None else "0x%06x" % found, expected))
        failed = True
    else:
        print("%s boots 0x%06x" % (name, found))

(build / "primary_slot.bin").write_bytes(image[slot:])
print("flash image 0x%06x bytes, primary slot image %d bytes" % (len(image), len(image) - slot))
sys.exit(1 if failed else 0)
EOF
echo "multiboot: wrote $build/flash.bin and $build/primary_slot.bin"
