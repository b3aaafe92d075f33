# Floorplan of screen_top, run by nextpnr-ecp5 --pre-place
import os
import re
import sys

# Regions in tile coordinates of the LFE5U-85F
# Logic tiles span x 2 to 124 and y 2 to 93, and the block RAM rows sit at
# y 22, 46, 70 and 82, 52 sites each. Each box is (x0, y0, x1, y1), corners
# included. The gateway box is 13 RAM columns wide, because each gateway
# port needs a row of 13 block RAMs.
REGIONS = {
    "network": (2, 2, 14, 93),
    "gateway": (92, 2, 124, 93),
    "sram": (36, 2, 90, 22),
}

# Bands of the pair logic
# The pins of pairs 0 and 1 lie above y 45 and those of pairs 2 and 3 below
# it, so pairs 0 and 1 take the upper band and pairs 2 and 3 the lower one.
# A band becomes a region only with FLOORPLAN_BANDS=1; by default the pinned
# block RAMs alone hold each pair in its band. The two regions overlap from
# y 36 to 60, around row 46 and the index, because the static placer did not
# legalise bands that met at y 57 within half an hour.
BANDS = {
    "upper": (2, 2, 124, 60),
    "lower": (2, 36, 124, 93),
}
PAIR_BAND = {0: "upper", 1: "upper", 2: "lower", 3: "lower"}
USE_BANDS = os.environ.get("FLOORPLAN_BANDS", "0") == "1"

# Cell names to units, first match wins
# Each rule names a region ("band" for the band of the pair) and a group of
# block RAMs. The return link receiver sits beside the network TX MAC that
# reads it. The relays of the return link and of the SRAM read data, and the
# links between a pair and the arbiter or the index, are left free, because
# each link holds its sender, relay and receiver registers and the placer
# should spread them along the route. The SRAM pin registers stay next to
# their pads. The release context matches both in its pair and under the
# release engine, where earlier netlists have it. Each receive reset
# synchronizer and the copy of its hold flop go to the region of their port,
# so that the hold's untimed path into the asynchronous reset stays short.
PAIR_LINKS = r"(sram_link|sram_answer|index_request|index_answer)\."
RULES = [
    (r"resets\.rx_domain\[(?P<pair>\d)\]\.net_(hold|reset\.)", "network", None),
    (r"resets\.rx_domain\[(?P<pair>\d)\]\.gw_(hold|reset\.)", "gateway", None),
    (r"pair\[(?P<pair>\d)\]\.gateway\.(link_|return_(data|empty|count|ready))", None, None),
    (r"pair\[(?P<pair>\d)\]\.gateway\.", "gateway", "gateway"),
    (r"pair\[(?P<pair>\d)\]\.network\.", "network", "network"),
    (r"memory\.(phy|read_relay)", None, None),
    (r"memory\.arbiter\.", "arbiter", None),
    (r"memory\.", "sram", "memory"),
    (r"core\.index\.", None, "index"),
    (r"core\.pair\[(?P<pair>\d)\]\." + PAIR_LINKS, None, None),
    (r"core\.pair\[(?P<pair>\d)\]\..*relay", None, None),
    (r"core\.pair\[(?P<pair>\d)\]\.release_unit\.", "band", "context"),
    (r"core\.pair\[(?P<pair>\d)\]\.track\.budget\.", "band", "budget"),
    (r"core\.pair\[(?P<pair>\d)\]\.(?P<unit>[a-z_]+)", "band", None),
    (r"core\.releases\.port_context\[(?P<pair>\d)\]\.unit\.", "band", "context"),
]

# Block RAM rows of the pairs and of the index
# Each band has two rows, and the pair whose TX pins lie nearer the corner
# takes the outer one. The index does not fit in one row beside a pair, so
# its first half goes to row 46 and its second half to row 70, between the
# two bands. The SRAM controller takes row 22, inside its own region.
PAIR_ROWS = {0: 46, 1: 22, 2: 70, 3: 82}
INDEX_ROWS = (46, 70)
MEMORY_ROWS = (22,)

# The budget table of each tracker goes to the outer row of its band
# Rows 46 and 70 hold the index beside pairs 0 and 2 and have no two sites
# left on the tracker's side of it.
BUDGET_ROWS = {0: 22, 1: 22, 2: 82, 3: 82}
BAND_ROWS = {"upper": (22, 46), "lower": (70, 82)}

# Column that each group of block RAMs gathers round, in the order the groups
# take their sites
# Within a row the pair runs from its network port on the left to its
# gateway port on the right: walker, fragment buffer and tracker on the left
# of the index, the release context on its right next to the egress.
RAM_COLUMNS = [
    ("network", 2),
    ("gateway", 124),
    ("memory", 66),
    ("index", 58),
    ("walk", 2),
    ("buffer", 12),
    ("track", 36),
    ("budget", 36),
    ("context", 92),
]
OTHER_COLUMN = 60

# Row map labels, the first letter of the group unless it is taken
LABELS = {"budget": "S"}

# Only these cell types are moved by the placer; I/O cells keep their sites
PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}

# Ports that tie cells into one placement cluster (carry chains, wide
# multiplexers, distributed RAM). A cluster must lie in a single region, and
# every link of one has its driver on the far side, so the drivers suffice.
CLUSTER_PORTS = {"FCI", "FCO", "FXA", "FXB", "OFX", "WDO0", "WDO1", "WDO2", "WDO3",
                 "WADO0", "WADO1", "WADO2", "WADO3", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3"}


def log(message):
    print("floorplan: " + message)
    sys.stdout.flush()


def classify(name):
    for pattern, region, group in COMPILED:
        match = pattern.match(name)
        if not match:
            continue
        fields = match.groupdict()
        pair = int(fields["pair"]) if fields.get("pair") is not None else None
        if group is None and fields.get("unit"):
            group = fields["unit"]
        return region, group, pair
    return None, None, None


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


COMPILED = [(re.compile(pattern), region, group) for pattern, region, group in RULES]

# Classify every placed cell by its hierarchical name
units = {}
rams = []
for name, cell in ctx.cells:
    if cell.type in PLACED_TYPES:
        units[name] = classify(name)
    if cell.type == "DP16KD":
        rams.append(name)

# Put the arbiter at the top only once the pair links are registered
# Without the links, a tracker's request reaches the arbiter and the grant
# loads a release context in the same cycle, and an arbiter held at the top
# edge makes the paths of pairs 2 and 3 cross the die twice.
registered_links = any(re.match(r"core\.pair\[\d\]\." + PAIR_LINKS, name) for name in units)
arbiter_region = "sram" if registered_links else None
log("%s, so the SRAM arbiter is %s"
    % ("pair links found" if registered_links else "no pair links",
       "in the sram region" if arbiter_region else "left free"))


def region_of(unit):
    region, _, pair = unit
    if region == "band":
        return PAIR_BAND[pair] if USE_BANDS else None
    if region == "arbiter":
        return arbiter_region
    return region


# Create the regions
boxes = dict(REGIONS)
if USE_BANDS:
    boxes.update(BANDS)
for region, (x0, y0, x1, y1) in boxes.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    log("region %-8s x %3d to %3d, y %3d to %3d" % (region, x0, x1, y0, y1))

# Join the cells of each cluster, so that it takes the region of most of its cells
wanted = {name: region_of(unit) for name, unit in units.items()}
parent = {name: name for name in wanted}


def find(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for name, cell in ctx.cells:
    if name not in wanted:
        continue
    for port_name, port in cell.ports:
        if port_name not in CLUSTER_PORTS or port.net is None:
            continue
        driver = port.net.driver.cell
        if driver is not None and driver.name in wanted:
            parent[find(driver.name)] = find(name)

votes = {}
for name, region in wanted.items():
    root = find(name)
    votes.setdefault(root, {})
    votes[root][region] = votes[root].get(region, 0) + 1

# Cells that the packer adds to a carry chain have no hierarchy and simply
# follow their chain. Two named regions in one cluster means a rule is wrong.
split_clusters = 0
for root, tally in votes.items():
    if len([region for region in tally if region is not None]) > 1:
        split_clusters += 1

# Constrain and count
counts = {}
assigned = {}
for name in wanted:
    tally = votes[find(name)]
    region = max(tally, key=lambda key: (tally[key], key is not None))
    counts[region] = counts.get(region, 0) + 1
    assigned[name] = region
    if region is not None:
        ctx.constrainCellToRegion(name, region)

# Collect the block RAM sites of each row
rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        rows.setdefault(location.y, []).append((location.x, bel))
free = {row: sorted(sites) for row, sites in rows.items()}
for row in list(PAIR_ROWS.values()) + list(INDEX_ROWS) + list(MEMORY_ROWS):
    if row not in free:
        raise SystemExit("floorplan: no block RAM row at y %d, the device is not an LFE5U-85F" % row)

# Gather the block RAMs of each group
groups = {}
for name in rams:
    _, group, pair = units[name]
    if group is not None:
        groups.setdefault((group, pair), []).append(name)


def rows_of(group, pair, position, total):
    if group == "index":
        return [INDEX_ROWS[0], INDEX_ROWS[1]] if position < (total + 1) // 2 else [INDEX_ROWS[1], INDEX_ROWS[0]]
    if group == "memory":
        return list(MEMORY_ROWS)
    band_rows = BAND_ROWS[PAIR_BAND[pair]]
    first = BUDGET_ROWS[pair] if group == "budget" else PAIR_ROWS[pair]
    return [first] + [row for row in band_rows if row != first]


def fits(name, x, row):
    region = assigned.get(name)
    if region is None:
        return True
    x0, y0, x1, y1 = boxes[region]
    return x0 <= x <= x1 and y0 <= row <= y1


# Pin each block RAM to the free site nearest its group's column
# The static placer spreads cells without looking at regions and only
# legalises them into their region at the end, searching outwards from where
# they were spread. Fixed block RAMs pull each unit's logic to its row first,
# which keeps the pair in its band and that search short.
order = [group for group, _ in RAM_COLUMNS]
column = dict(RAM_COLUMNS)
layout = {}
pinned = 0
for group, pair in sorted(groups, key=lambda key: (order.index(key[0]) if key[0] in order else len(order),
                                                    key[0], -1 if key[1] is None else key[1])):
    names = sorted(groups[(group, pair)], key=natural_key)
    target = column.get(group, OTHER_COLUMN)
    for position, name in enumerate(names):
        choice = None
        for row in rows_of(group, pair, position, len(names)):
            candidates = [site for site in free[row] if fits(name, site[0], row)]
            if candidates:
                choice = (row, min(candidates, key=lambda site: (abs(site[0] - target), site[0])))
                break
        if choice is None:
            raise SystemExit("floorplan: no block RAM site left for %s of %s" % (name, group))
        row, site = choice
        free[row].remove(site)
        ctx.cells[name].setAttr("BEL", site[1])
        label = LABELS.get(group, group[0].upper())
        layout[(row, site[0])] = label if pair is None else label + str(pair)
        pinned += 1

# Pin the multipliers of each tracker to the DSP row of its band
# The DSP rows lie at y 10, 34 and 58, and row 58 crosses the index window
# between block RAM rows 46 and 70. Left to the placer, a tracker's
# multipliers can sit under the index and draw the tracker's logic there, so
# each pair's go to the free sites nearest the tracker's column.
MULT_ROWS = {0: 34, 1: 34, 2: 58, 3: 58}
multiplier_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        location = ctx.getBelLocation(bel)
        multiplier_sites.setdefault(location.y, []).append((location.x, bel))
for row in set(MULT_ROWS.values()):
    if row not in multiplier_sites:
        raise SystemExit("floorplan: no multiplier row at y %d, the device is not an LFE5U-85F" % row)
multipliers_pinned = 0
multiplier_cells = []
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        multiplier_cells.append(name)
multiplier_cells.sort(key=natural_key)
for name in multiplier_cells:
    match = re.match(r"core\.pair\[(\d)\]\.track\.", name)
    if not match:
        continue
    row = MULT_ROWS[int(match.group(1))]
    site = min(multiplier_sites[row], key=lambda site: (abs(site[0] - column["track"]), site[0]))
    multiplier_sites[row].remove(site)
    ctx.cells[name].setAttr("BEL", site[1])
    multipliers_pinned += 1

# Report, and refuse a netlist that is not the whole design
for region in list(boxes) + [None]:
    log("%-8s %6d cells" % (region or "free", counts.get(region, 0)))
for row in sorted(rows):
    columns = sorted(x for x, _ in rows[row])
    log("row %2d: %s" % (row, " ".join(layout.get((row, x), ".").ljust(2) for x in columns)))
log("%d block RAMs pinned, %d left to the placer" % (pinned, len(rams) - pinned))
log("%d multipliers pinned, %d left to the placer" % (multipliers_pinned, len(multiplier_cells) - multipliers_pinned))
log("%d clusters spanned two regions and took the region of most of their cells" % split_clusters)
missing = [region for region in REGIONS if counts.get(region, 0) == 0]
if missing:
    raise SystemExit("floorplan: no cell matched region %s, the netlist is not screen_top" % ", ".join(missing))
unmatched = ["pair %d" % pair for pair in PAIR_ROWS
             if not any(key[1] == pair and key[0] not in ("network", "gateway") for key in groups)]
if ("index", None) not in groups:
    unmatched.append("the index")
if unmatched:
    raise SystemExit("floorplan: no core block RAM matched for %s, the hierarchy has changed" % ", ".join(unmatched))
