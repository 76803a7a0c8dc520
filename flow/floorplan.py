# Full-chip floorplan, run by nextpnr-ecp5 before placement

import re

# Device grid of the LFE5U-85F
# Columns 0 and 126 are the side I/O, row 0 the top I/O and row 95 the
# bottom. DSP rows are 10, 34 and 58, EBR rows 22, 46, 70 and 82.

# The engines sit in the central band between EBR rows 22 and 70, two on
# DSP row 34 and two on DSP row 58, each with six DSP blocks of its own. The
# first DSP block of each row is left to the lane logic next to the pins.
# Only the multipliers and block RAMs are placed here, by BEL attribute.
# Region boxes around the logic kept the static placer from converging: the
# density overlap stayed at 20 to 35 % for over a thousand iterations, so the
# logic follows its fixed blocks and pins on its own.

# First column of each engine's six DSP blocks, and its DSP row
ENGINE_BLOCKS = {0: (13, 34), 1: (69, 34), 2: (13, 58), 3: (69, 58)}
MULTIPLIER_SITES = ((0, "MULT18_0"), (1, "MULT18_1"), (4, "MULT18_4"), (5, "MULT18_5"))

# Block RAM sites
# Every window copy and engine RAM is placed by BEL attribute. A region
# constraint on block RAMs left the static placer's strict legalizer
# searching for a site without end whenever a box held too few of them.
# Row 22 and row 70 hold the copies of the engines above and below, row 46
# the engine RAMs, each below or above its own DSP block.
EBR_SITES_LEFT = (13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51)
EBR_SITES_RIGHT = (69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107)
COPY_ROWS = (22, 70)

# Spy memories next to their lanes, the lanes of each side taken in the
# order of their pin rows. Row 46 on the right holds engine RAMs, so the
# right side uses more sites of row 82.
SPY_SITES_LEFT = [(x, row) for row in (22, 46, 70, 82) for x in (4, 6, 8, 10)]
SPY_SITES_RIGHT = ([(x, 22) for x in (114, 116, 118, 120)] + [(x, 70) for x in (114, 116, 118, 120)]
                   + [(x, 82) for x in (105, 107, 109, 111, 114, 116, 118, 120)])
PIN_ROWS = (17, 14, 20, 35, 47, 38, 50, 44, 41, 53, 56, 86, 71, 74, 83, 89)

# The other block RAMs, beside their logic. The static placer cannot spread
# a few free block RAMs among so many fixed ones, and never ends its
# iterations, so every block RAM has a site.
OTHER_RAM_SITES = {
    "ethernet.rx_buffer.blocks[0].memory": (53, 22),
    "ethernet.rx_buffer.blocks[1].memory": (55, 22),
    "ethernet.rx_buffer.blocks[2].memory": (58, 22),
    "ethernet.rx_buffer.blocks[3].memory": (60, 22),
    "ethernet.tx_buffer.blocks[0].memory": (62, 22),
    "ethernet.tx_buffer.blocks[1].memory": (64, 22),
    "capture.buffer.0.0": (26, 46),
    "flash.buffer.0.0": (13, 82),
    "spy.record_buffer.memory_high.0.0": (53, 70),
    "spy.record_buffer.memory_low.0.0": (55, 70),
    "builder.calibration.gains.0.0": (44, 46),
}

ENGINE_RAM_SITES = {
    # weights of group g at first + 9g, then the constants and the sigmoid table
    0: (15, "X53/Y46/EBR2", "X62/Y46/EBR2"),
    1: (71, "X109/Y46/EBR2", "X118/Y46/EBR2"),
    2: (13, "X55/Y46/EBR3", "X64/Y46/EBR3"),
    3: (69, "X111/Y46/EBR3", "X120/Y46/EBR3"),
}

# Put each engine's multipliers on its own DSP blocks in group order
multipliers = 0
for name, cell in ctx.cells:
    match = re.match(r"engines\[(\d)\]\.network\.groups\[(\d)\]\.group\.lanes\[(\d)\]\.multiplier\.multiplier$", name)
    if cell.type == "MULT18X18D" and match:
        engine, group, lane = (int(field) for field in match.groups())
        first, row = ENGINE_BLOCKS[engine]
        offset, site = MULTIPLIER_SITES[lane]
        cell.setAttr("BEL", "X%d/Y%d/%s" % (first + 9 * group + offset, row, site))
        multipliers += 1
if multipliers != 96:
    raise RuntimeError("floorplan: found %d of the 96 engine multipliers by name" % multipliers)

# Put the window copies and the engine RAMs on their sites
ram_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ram_sites[(location.x, location.y)] = str(bel)
memories = 0
spies = 0
others = 0
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    site = None
    match = re.match(r"builder\.copies\[(\d)\]\.copy\.blocks\[(\d)\]\.entries\.0\.0$", name)
    if match:
        copy, block = int(match.group(1)), int(match.group(2))
        columns = EBR_SITES_LEFT if copy % 4 < 2 else EBR_SITES_RIGHT
        x = columns[9 * (copy % 2) + block]
        site = ram_sites[(x, COPY_ROWS[copy // 4])]
    match = match or re.match(r"engines\[(\d)\]\.network\.(groups\[(\d)\]\.weights|constants|sigmoid)\.memory\.0\.0$", name)
    if site is None and match:
        engine = int(match.group(1))
        first, constants, sigmoid = ENGINE_RAM_SITES[engine]
        if match.group(3) is not None:
            site = ram_sites[(first + 9 * int(match.group(3)), 46)]
        else:
            site = constants if match.group(2) == "constants" else sigmoid
    if name in OTHER_RAM_SITES:
        site = ram_sites[OTHER_RAM_SITES[name]]
        others += 1
    match = re.match(r"spy\.lanes\[(\d+)\]\..*", name)
    if site is None and match:
        lane = int(match.group(1))
        side = lane // 16
        order = sorted(range(16), key=lambda index: PIN_ROWS[index]).index(lane % 16)
        site = ram_sites[(SPY_SITES_LEFT if side == 0 else SPY_SITES_RIGHT)[order]]
        spies += 1
    if site is None:
        continue
    cell.setAttr("BEL", site)
    memories += 1
if memories - spies - others != 104:
    raise RuntimeError("floorplan: placed %d of the 104 window copy and engine RAMs" % (memories - spies - others))
if spies not in (0, 32):
    raise RuntimeError("floorplan: placed %d of the 32 spy memories" % spies)
unplaced = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and "BEL" not in cell.attrs:
        unplaced.append(name)
if unplaced:
    raise RuntimeError("floorplan: block RAMs without a site: %s" % ", ".join(unplaced))

# Put each side's stop registers beside its ECLKSYNCB
# The STOP input of each ECLKSYNCB is the OR of the rising stop copy with the
# falling copy. The falling copy and the rising copy it samples are single
# flip-flops with a clock edge and reset of their own, and the heap placer put
# them wherever a tile had no other flip-flop, up to 4.5 ns apart for a
# half-cycle path (run 010, seed 4). Both synchronizers sit on the left edge
# next to the bridge, where run 010 placed them, so they are fixed there too.
# Row 46 is a block RAM row, so the right gate takes the logic tile above it.
# The falling copy takes the next tile, because nextpnr does not accept it
# as valid in the tile of the rising copies.
STOP_SITES = {
    "clocks.sync_left": ("X0/Y47/ECLKSYNC0_BK6", "X2/Y47", "X3/Y47"),
    "clocks.sync_right": ("X0/Y46/BRGECLKSYNC1", "X2/Y45", "X3/Y45"),
}
stops = 0
for name, (sync_bel, tile, falling_tile) in STOP_SITES.items():
    sync = ctx.cells[name]
    if sync.type != "ECLKSYNCB":
        raise RuntimeError("floorplan: %s is a %s, not an ECLKSYNCB" % (name, sync.type))
    gate = sync.ports["STOP"].net.driver.cell
    if gate.type != "TRELLIS_COMB":
        raise RuntimeError("floorplan: the STOP of %s is driven by a %s" % (name, gate.type))
    registers = []
    for pin, port in gate.ports:
        if pin != "F" and port.net is not None and port.net.driver.cell is not None:
            registers.append(port.net.driver.cell)
    falling = [cell for cell in registers if cell.type == "TRELLIS_FF" and cell.params["CLKMUX"] == "INV"]
    rising = [cell for cell in registers if cell.type == "TRELLIS_FF" and cell.params["CLKMUX"] != "INV"]
    if len(falling) != 1 or len(rising) != 2 or len(registers) != 3:
        raise RuntimeError("floorplan: the STOP gate of %s has %d falling and %d rising flip-flops of %d inputs"
                           % (name, len(falling), len(rising), len(registers)))
    sync.setAttr("BEL", sync_bel)
    gate.setAttr("BEL", tile + "/SLICEA.K0")
    rising[0].setAttr("BEL", tile + "/SLICEB.FF0")
    rising[1].setAttr("BEL", tile + "/SLICEB.FF1")
    falling[0].setAttr("BEL", falling_tile + "/SLICEA.FF0")
    stops += 1

# Put each side's toggle and its two check-clock samplers in a row of tiles
# The samplers take the divided clock's toggle with a 1.8 ns bound, and the
# placer put the right falling sampler 0.05 ns beyond it (run 012, seed 3).
# Each flip-flop has a clock of its own, so each takes a tile of its own.
SAMPLER_TILES = {"$glbnet$clk_lane": 47, "$glbnet$clk_lane_right": 45}


def driver_of(cell):
    for pin, port in cell.ports:
        if pin == "M" and port.net is not None and port.net.driver.cell is not None:
            return port.net.driver.cell
    return None


samplers = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or cell.params["CLKMUX"] != "INV":
        continue
    if "clk_check" not in cell.ports["CLK"].net.name:
        continue
    toggle = driver_of(cell)
    if toggle is None or toggle.type != "TRELLIS_FF" or toggle.ports["CLK"].net.name not in SAMPLER_TILES:
        continue
    rising = []
    for sink in toggle.ports["Q"].net.users:
        user = sink.cell
        if (user.type == "TRELLIS_FF" and sink.port == "M" and user.params["CLKMUX"] != "INV"
                and "clk_check" in user.ports["CLK"].net.name):
            rising.append(user)
    if len(rising) != 1:
        raise RuntimeError("floorplan: toggle %s feeds %d rising check-clock samplers" % (toggle.name, len(rising)))
    row = SAMPLER_TILES[toggle.ports["CLK"].net.name]
    toggle.setAttr("BEL", "X4/Y%d/SLICEA.FF0" % row)
    rising[0].setAttr("BEL", "X5/Y%d/SLICEA.FF0" % row)
    cell.setAttr("BEL", "X6/Y%d/SLICEA.FF0" % row)
    samplers += 1
if samplers != 2:
    raise RuntimeError("floorplan: found %d of the 2 divided-clock toggles with their samplers" % samplers)

# Give every small control set of lone flip-flops a logic tile of its own
# A logic tile shares one clock and one set/reset among its eight
# flip-flops. A set of a few flip-flops therefore needs a tile with no other
# flip-flop, and late in the heap placer's legalisation there may be none
# near the cell, which left the legaliser searching without end (runs 010
# to 013; flow/control_sets.py). A set of at most eight flip-flops whose
# data all enter through the M input (no LUT in their slice) is put in the
# free logic tile nearest to a placed cell it connects to, usually its I/O
# cell. Sets with a flip-flop fed through its LUT are left to the placer,
# because that flip-flop is bound to its LUT's slice.


# Clock cells sit at the device's clock spines, far from the logic they clock
CLOCK_CELLS = {"DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DDRDLLA", "DLLDELD"}


def port_net(cell, name):
    for pin, port in cell.ports:
        if pin == name:
            return port.net
    return None


def cell_location(cell):
    """The X and Y of a placed or BEL-attributed cell, or None"""
    text = None
    if cell.bel is not None and str(cell.bel) not in ("", "None"):
        text = str(cell.bel)
    elif "BEL" in cell.attrs:
        text = str(cell.attrs["BEL"])
    if text is None:
        return None
    match = re.match(r"X(\d+)/Y(\d+)/", text)
    return (int(match.group(1)), int(match.group(2))) if match else None


ff_tiles = set()
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        ff_tiles.add((location.x, location.y))
used_tiles = set()
sets = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    location = cell_location(cell)
    if location is not None:
        used_tiles.add(location)
    clk, lsr = port_net(cell, "CLK"), port_net(cell, "LSR")
    key = (clk.name if clk is not None else "", cell.params["CLKMUX"] if "CLKMUX" in cell.params else "CLK",
           lsr.name if lsr is not None else "", cell.params["LSRMUX"] if "LSRMUX" in cell.params else "LSR",
           cell.params["SRMODE"] if "SRMODE" in cell.params else "LSR_OVER_CE")
    sets.setdefault(key, []).append(cell)

small_sets = 0
small_flops = 0
placed_sets = []
left = []
for key in sorted(sets):
    members = sets[key]
    if len(members) > 8 or any("BEL" in cell.attrs for cell in members):
        continue
    if any(port_net(cell, "DI") is not None for cell in members):
        left.append("%s (%d, fed through a LUT)" % (members[0].name, len(members)))
        continue
    # Slices by clock enable, two flip-flops each
    by_enable = {}
    for cell in members:
        enable = port_net(cell, "CE")
        by_enable.setdefault(enable.name if enable is not None else "", []).append(cell)
    slots = []
    for enable in sorted(by_enable):
        group = sorted(by_enable[enable], key=lambda cell: cell.name)
        for index in range(0, len(group), 2):
            slots.append(group[index:index + 2])
    if len(slots) > 4:
        left.append("%s (%d, %d clock enables)" % (members[0].name, len(members), len(by_enable)))
        continue
    # The middle of the placed cells the set connects to, leaving out the
    # sinks of wide nets such as reset trees
    neighbours = []
    anchor_cell = None
    for cell in members:
        for net_name in ("Q", "M"):
            net = port_net(cell, net_name)
            if net is None:
                continue
            others = []
            for user in net.users:
                others.append(user.cell)
            if len(others) > 32:
                continue
            if net.driver.cell is not None:
                others.append(net.driver.cell)
            for other in others:
                if other.name != cell.name and other.type not in CLOCK_CELLS and cell_location(other) is not None:
                    neighbours.append(cell_location(other))
                    anchor_cell = anchor_cell or other.name
    anchor = None
    if neighbours:
        xs = sorted(location[0] for location in neighbours)
        ys = sorted(location[1] for location in neighbours)
        anchor = (xs[len(xs) // 2], ys[len(ys) // 2])
    if anchor is None:
        left.append("%s (%d, no placed neighbour)" % (members[0].name, len(members)))
        continue
    free = [tile for tile in ff_tiles if tile not in used_tiles]
    tile = min(free, key=lambda t: (abs(t[0] - anchor[0]) + abs(t[1] - anchor[1]), t))
    used_tiles.add(tile)
    for slice_index, pair in enumerate(slots):
        for position, cell in enumerate(pair):
            cell.setAttr("BEL", "X%d/Y%d/SLICE%s.FF%d" % (tile[0], tile[1], "ABCD"[slice_index], position))
    small_sets += 1
    small_flops += len(members)
    placed_sets.append("%s and %d more in X%d/Y%d, amid %d placed cells such as %s"
                       % (members[0].name, len(members) - 1, tile[0], tile[1], len(neighbours), anchor_cell))

print("floorplan: %d multipliers on their DSP blocks, %d block RAMs on their sites, %d of them spy memories, "
      "%d stop gates beside their ECLKSYNCB, %d toggle samplers, %d small flip-flop control sets (%d flip-flops) "
      "in tiles of their own" % (multipliers, memories, spies, stops, samplers, small_sets, small_flops))
for text in placed_sets:
    print("floorplan: small control set placed: %s" % text)
for text in left:
    print("floorplan: small control set left to the placer: %s" % text)
