# nextpnr pre-place script: the three copies of every triplicated register
# of a unit go to three separate regions, side by side, and are placed there
# before the placer starts.
import collections
import json
import math
import os
import re

GRID_WIDTH, GRID_HEIGHT = 126, 95
SLICES_PER_TILE = 4

COPY = re.compile(r"^(?P<owner>.*?)\.copy(?P<copy>[012])\.")
UNIT = re.compile(r"^(ports\[\d\]|sdram\[\d\]|engines\[\d\]|policy|guards|regbus|crossbar|desc_switch|verdict_switch)\.")


def unit_of(owner):
    match = UNIT.match(owner + ".")
    return match[1] if match else "top"


def each(container):
    # the maps and user lists of the Python API have no __iter__ of their own
    walk = iter(container)
    while True:
        try:
            yield next(walk)
        except StopIteration:
            return


def net_on(cell, port):
    try:
        return cell.ports[port].net
    except KeyError:
        return None


def chain_head(cell):
    while True:
        net = net_on(cell, "FCI")
        if net is None or net.driver.cell is None:
            return cell.name
        cell = net.driver.cell


def chain_slices(head):
    # a CCU2C is two cells in one slice
    cell, length = ctx.cells[head], 1
    while True:
        net = net_on(cell, "FCO")
        following = [user.cell for user in each(net.users) if user.port == "FCI"] if net is not None else []
        if not following:
            return (length + 1) // 2
        cell, length = following[0], length + 1


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# The packer puts a flip-flop into the slice of the LUT or carry cell that
# drives it and connects it through DI. A flip-flop fed through M stands
# alone. A LUT pair is placed here as a pair, and a carry pair is only
# constrained to its region, so that the chain follows it when legalised.
copies = collections.defaultdict(lambda: collections.defaultdict(list))
chain_copies = collections.defaultdict(set)
chains = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    # Names of ordinary flip-flops can be built from a copy's net name too
    # (copy2.value_LUT4_D_1_Z_..._TRELLIS_FF_CE), so a copy must also carry
    # the keep attribute that hs_tmr_copy gives it.
    match = COPY.match(name)
    if not match or "keep" not in cell.attrs or not cell.attrs["keep"].strip("0"):
        continue
    unit = unit_of(match["owner"])
    data = net_on(cell, "DI")
    driver = data.driver.cell if data is not None else None
    if driver is not None and "MODE" in driver.params and driver.params["MODE"] == "CCU2":
        chains[name] = chain_head(driver)
        chain_copies[chains[name]].add((unit, match["copy"]))
        continue
    control = tuple(net.name if net is not None else "" for net in (net_on(cell, port) for port in ("CLK", "LSR", "CE")))
    control += tuple(cell.params[key] if key in cell.params else "" for key in ("CLKMUX", "LSRMUX", "CEMUX", "SRMODE", "GSR"))
    order = (natural(match["owner"]), control, natural(name[match.end():]))
    copies[unit][match["copy"]].append((order, control, name, driver.name if driver is not None else None))

# A chain that feeds flip-flops of two copies cannot sit in either region,
# so its flip-flops are left to the placer and named here.
shared_chains = {head for head, owners in chain_copies.items() if len(owners) > 1}
for name, head in sorted(chains.items()):
    if head in shared_chains:
        print(f"floorplan: {name} is packed with carry chain {head} that also feeds a sister copy, left unconstrained")

# Each unit's copies go near the unit's anchor on the tile grid. The table
# holds where the placer put each unit's copies without a floorplan on the
# trial netlist at 88% of the LUTs (see the floorplan run record). FLOORPLAN_ANCHORS
# may name a netlist placed without floorplan to take them from instead.
ANCHORS = {
    "ports[0]": (40, 49), "ports[1]": (15, 18), "ports[2]": (82, 20), "ports[3]": (89, 13),
    "sdram[0]": (11, 74), "sdram[1]": (113, 64), "engines[0]": (96, 84), "engines[1]": (70, 61),
    "regbus": (71, 60), "guards": (82, 91), "crossbar": (50, 23), "desc_switch": (62, 39),
    "verdict_switch": (29, 38), "top": (60, 43),
}
if os.environ.get("FLOORPLAN_ANCHORS"):
    with open(os.environ["FLOORPLAN_ANCHORS"]) as handle:
        placed = json.load(handle)["modules"]
    found = collections.defaultdict(list)
    for name, cell in next(iter(placed.values()))["cells"].items():
        match = COPY.match(name)
        location = re.match(r"^X(\d+)/Y(\d+)/", str(cell["attributes"].get("NEXTPNR_BEL", "")))
        if cell["type"] == "TRELLIS_FF" and match and location:
            found[unit_of(match["owner"])].append((int(location[1]), int(location[2])))
    for unit, locations in found.items():
        ANCHORS[unit] = (round(sum(x for x, _ in locations) / len(locations)),
                         round(sum(y for _, y in locations) / len(locations)))


def anchor_of(unit):
    return ANCHORS.get(unit, (GRID_WIDTH // 2, GRID_HEIGHT // 2))


# tiles with logic slices, and the bel at each slice position
bel_at = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) in ("TRELLIS_COMB", "TRELLIS_FF"):
        loc = ctx.getBelLocation(bel)
        bel_at[(loc.x, loc.y, loc.z)] = bel
logic_tile = [[(x, y, 1) in bel_at for y in range(GRID_HEIGHT)] for x in range(GRID_WIDTH)]

sums = [[0] * (GRID_HEIGHT + 1) for _ in range(GRID_WIDTH + 1)]
for x in range(GRID_WIDTH):
    for y in range(GRID_HEIGHT):
        sums[x + 1][y + 1] = logic_tile[x][y] + sums[x][y + 1] + sums[x + 1][y] - sums[x][y]


def logic_tiles(left, top, width, height):
    return (sums[left + width][top + height] - sums[left][top + height]
            - sums[left + width][top] + sums[left][top])


taken = [[False] * GRID_HEIGHT for _ in range(GRID_WIDTH)]
taken_sums = [[0] * (GRID_HEIGHT + 1) for _ in range(GRID_WIDTH + 1)]


def take(left, top, width, height, value):
    for column in range(left, left + width):
        for row in range(top, top + height):
            taken[column][row] = value
    for x in range(GRID_WIDTH):
        for y in range(GRID_HEIGHT):
            taken_sums[x + 1][y + 1] = taken[x][y] + taken_sums[x][y + 1] + taken_sums[x + 1][y] - taken_sums[x][y]


def free(left, top, width, height):
    return (taken_sums[left + width][top + height] - taken_sums[left][top + height]
            - taken_sums[left + width][top] + taken_sums[left][top]) == 0


def find_spot(x, y, width, height, tiles):
    # nearest free spot to the anchor with the logic tiles the unit needs,
    # as (distance, left, top)
    best = None
    for left in range(1, GRID_WIDTH - width):
        for top in range(1, GRID_HEIGHT - height):
            distance = abs(left + width // 2 - x) + abs(top + height // 2 - y)
            if (best is None or distance < best[0]) and free(left, top, width, height) and \
                    logic_tiles(left, top, width, height) >= tiles:
                best = (distance, left, top)
    return best


# Copies are bound fixed. The static legaliser then never rips one out to
# make room for a packed LUT and flip-flop pair, which can fill a region
# until the copy it displaced finds no legal bel there and the search for
# one never ends. The annealer leaves them where they are, because it may
# swap a cell that it moves with one that is held to a region and put that
# one outside.
def bind(cell_name, bel):
    cell = ctx.cells[cell_name]
    ctx.bindBel(bel, cell, STRENGTH_FIXED)
    if ctx.isBelLocationValid(bel, False):
        return True
    ctx.unbindBel(bel)
    return False


def fill_region(items, x0, top, width, height, slices):
    # Slices are filled in row order, snaking, so that the bits of one
    # register sit together and the copies line up across the regions.
    # Two flip-flops share a slice only with the same clock, set/reset and
    # clock enable, all flip-flops of a tile share clock and set/reset, and
    # nextpnr's own check decides what is legal.
    pending = collections.deque(items)
    placed = []
    for row in range(top, top + height):
        columns = range(x0, x0 + width) if (row - top) % 2 == 0 else range(x0 + width - 1, x0 - 1, -1)
        for column in columns:
            for slice_index in range(slices):
                if not pending:
                    return placed, pending
                base = 8 * slice_index
                if (column, row, base + 1) not in bel_at:
                    break
                control = pending[0][1]
                for half in (0, 4):
                    if not pending or pending[0][1] != control:
                        break
                    _, _, ff_name, lut_name = pending[0]
                    lut_bel, ff_bel = bel_at[(column, row, base + half)], bel_at[(column, row, base + half + 1)]
                    if lut_name is not None:
                        if not bind(lut_name, lut_bel):
                            break
                        if not bind(ff_name, ff_bel):
                            ctx.unbindBel(lut_bel)
                            break
                    elif not bind(ff_name, ff_bel):
                        break
                    placed.append(pending.popleft())
                if half == 0 and pending and pending[0][1] == control:
                    # refused at the first flip-flop: the tile holds another
                    # clock or set/reset
                    break
    return placed, pending


# Copy flip-flops take three of the four slices of a tile, and a unit that
# finds no room for its block takes all four. The free slice is left for
# other logic. Spreading the copies thinner does not help: a tile's
# flip-flops share clock and set/reset, so the free sites of a copy tile
# take only flip-flops like the copies, and at two slices a tile the
# legaliser took far longer to place the other flip-flops.
SLICES_USED = int(os.environ.get("FLOORPLAN_SLICES", "3"))
# Each unit is a row of groups, and a group is three bands of this width
# side by side, one for each copy. Registers run down the bands in the same
# order in all three, so a voter finds its three inputs a band apart.
BAND = int(os.environ.get("FLOORPLAN_BAND", "2"))
# columns left free after each band for the unit's other logic
GAP = int(os.environ.get("FLOORPLAN_GAP", "0"))
total = sum(len(items) for by_copy in copies.values() for items in by_copy.values())
pairs = sum(1 for by_copy in copies.values() for items in by_copy.values() for item in items if item[3] is not None)
constrained = sum(1 for head in chains.values() if head not in shared_chains)
print(f"floorplan: {total} copy flip-flops in {len(copies)} units placed in their regions, {pairs} with their LUT, "
      f"{constrained} packed with carry chains constrained, at most {SLICES_USED} slices of a tile used, bands {BAND} wide, {GAP} free after each")


def tiles_for(items, slices):
    # as fill_region packs them, with a new tile for a new clock or set/reset
    tiles, room, tile_control, index = 0, 0, None, 0
    while index < len(items):
        control = items[index][1]
        shared = (control[0], control[1], control[3], control[4], control[6])
        if room == 0 or shared != tile_control:
            tiles, room, tile_control = tiles + 1, slices, shared
        index += 2 if index + 1 < len(items) and items[index + 1][1] == control else 1
        room -= 1
    return tiles


def release(placed):
    for _, _, ff_name, lut_name in placed:
        for name in (ff_name, lut_name):
            if name is not None:
                ctx.unbindBel(ctx.cells[name].bel)


def fill_unit(by_copy, left, top, groups, band, height, slices):
    # bands of a copy in group order, the copy's flip-flops carried on
    # from one band to the next
    placed, bands = [], {k: [] for k in range(3)}
    for k in range(3):
        pending = by_copy[k]
        for group in range(groups):
            x0 = left + (3 * group + k) * (band + GAP)
            done, pending = fill_region(list(pending), x0, top, band, height, slices)
            placed += done
            bands[k].append((x0, done))
        if pending:
            return placed, None
    return placed, bands


unit_chains = collections.defaultdict(lambda: collections.defaultdict(set))
for name, head in chains.items():
    if head not in shared_chains:
        match = COPY.match(name)
        unit_chains[unit_of(match["owner"])][int(match["copy"])].add(head)


# largest unit first
for unit, by_copy in sorted(copies.items(), key=lambda item: -max(len(items) for items in item[1].values())):
    by_copy = {k: sorted(by_copy[str(k)]) for k in range(3)}
    slices = SLICES_USED
    tiles = max(tiles_for(items, slices) for items in by_copy.values()) + 1
    chain_tiles = {k: [math.ceil(chain_slices(head) / SLICES_PER_TILE) for head in unit_chains[unit][k]] for k in range(3)}
    longest = max([0] + [length for k in range(3) for length in chain_tiles[k]])
    chain_total = max(sum(chain_tiles[k]) for k in range(3))

    # The shape is chosen by the number of groups: the one that can sit
    # near the anchor and is about square. One row in twelve of the die
    # holds block RAM or multipliers and no slices.
    extra = 0
    while True:
        shapes = []
        for groups in range(1, GRID_WIDTH // (3 * (BAND + GAP)) + 1):
            # Carry chains packed with a copy get rows of their own under
            # the bands, a third of the unit's width for each copy, with
            # room to spare because the legaliser needs a whole row segment
            # for each chain.
            band = max(BAND, math.ceil((longest + 1) / groups) - GAP)
            height = math.ceil(tiles / (band * groups) * 12 / 11) + extra
            chain_height = math.ceil(2 * chain_total / ((band + GAP) * groups)) + 1 if chain_total else 0
            width = 3 * (band + GAP) * groups
            if width > GRID_WIDTH - 2 or height + chain_height > GRID_HEIGHT - 2:
                continue
            spot = find_spot(*anchor_of(unit), width, height + chain_height, 3 * tiles)
            if spot is not None:
                shapes.append((spot[0] + abs(width - height - chain_height) / 2, groups, band, height, chain_height,
                               spot[1], spot[2]))
        if not shapes:
            if slices == SLICES_PER_TILE:
                raise RuntimeError(f"floorplan: no room for the copies of {unit}")
            slices += 1
            tiles = max(tiles_for(items, slices) for items in by_copy.values()) + 1
            continue
        _, groups, band, height, chain_height, left, top = min(shapes)
        width = 3 * (band + GAP) * groups
        take(left, top, width, height + chain_height, True)
        placed, bands = fill_unit(by_copy, left, top, groups, band, height, slices)
        if bands is not None:
            break
        # a slice refused by the legality check costs room, so the unit
        # grows by a row and is placed again
        release(placed)
        take(left, top, width, height + chain_height, False)
        extra += 1

    # one region for each band; the attribute records it in the placed
    # netlist for check_regions.py
    for k in range(3):
        for x0, done in bands[k]:
            region = f"{unit}.copy{k}.x{x0}"
            ctx.createRectangularRegion(region, x0, top, x0 + band - 1, top + height - 1)
            for name in [name for item in done for name in item[2:] if name is not None]:
                ctx.constrainCellToRegion(name, region)
                ctx.cells[name].setAttr("floorplan_region", f"{x0} {top} {x0 + band - 1} {top + height - 1}")
        if unit_chains[unit][k]:
            x0, y0 = left + k * (band + GAP) * groups, top + height
            x1, y1 = x0 + (band + GAP) * groups - 1, top + height + chain_height - 1
            region = f"{unit}.copy{k}.chains"
            ctx.createRectangularRegion(region, x0, y0, x1, y1)
            for name, head in chains.items():
                if head in unit_chains[unit][k]:
                    ctx.constrainCellToRegion(name, region)
                    ctx.cells[name].setAttr("floorplan_region", f"{x0} {y0} {x1} {y1}")
        chain_text = f", {len(unit_chains[unit][k])} carry chains below" if unit_chains[unit][k] else ""
        print(f"floorplan: {unit}.copy{k} in {groups} bands at x {bands[k][0][0]}-{bands[k][-1][0] + band - 1}, "
              f"y {top}-{top + height - 1}, {len(by_copy[k])} flip-flops in {slices} slices a tile{chain_text}")
