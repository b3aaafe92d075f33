# Floorplan of screen_top, run by nextpnr-ecp5 --pre-place
import re
import sys

# Regions in tile coordinates of the LFE5U-85F
# Logic tiles span x 2 to 124 and y 2 to 93, and the block RAM rows sit at
# y 22, 46, 70 and 82. Each box is (x0, y0, x1, y1), corners included. The
# gateway box is 13 RAM columns wide, because each gateway port needs a row
# of 13 block RAMs.
REGIONS = {
    "network": (2, 2, 14, 93),
    "gateway": (92, 2, 124, 93),
    "sram": (36, 2, 90, 22),
}

# Cell names to regions, first match wins
# The core has no region. It lands between the ports by itself, and a region
# for it costs the static placer more than an hour of legalisation (see the
# run record of the first closure pass). The return link receiver sits
# beside the network TX MAC that reads it, and the relays of the return link
# and of the SRAM read data are left free, so that the placer puts them
# halfway along their route. The SRAM pin registers stay next to their pads.
# The SRAM arbiter is free as well, because its request handshake with the
# trackers is combinational both ways and the lower pairs are a whole die
# height away from the top edge.
RULES = [
    (r"pair\[\d\]\.gateway\.(link_|return_(data|empty|count|ready))", None),
    (r"pair\[\d\]\.gateway\.", "gateway"),
    (r"pair\[\d\]\.network\.", "network"),
    (r"memory\.(phy|read_relay|arbiter)", None),
    (r"memory\.", "sram"),
]

# Regions whose block RAMs are pinned to sites, and the RAM row of each pair
# Most of these RAMs feed a transmit MAC, so each pair takes the row nearest
# its TX pins (pairs 0 and 1 at the top, 2 and 3 at the bottom).
ANCHORED = ("network", "gateway")
PAIR_ROWS = {0: 46, 1: 22, 2: 70, 3: 82}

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


def region_of(name):
    for pattern, region in COMPILED:
        if pattern.match(name):
            return region
    return None


COMPILED = [(re.compile(pattern), region) for pattern, region in RULES]

# Create the regions
for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    log("region %-8s x %3d to %3d, y %3d to %3d" % (region, x0, x1, y0, y1))

# Assign each placed cell by its hierarchical name
wanted = {}
for name, cell in ctx.cells:
    if cell.type in PLACED_TYPES:
        wanted[name] = region_of(name)

# Join the cells of each cluster, so that it takes the region of most of its cells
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

# Constrain and report
counts = {}
assigned = {}
for name in wanted:
    tally = votes[find(name)]
    region = max(tally, key=lambda key: (tally[key], key is not None))
    counts[region] = counts.get(region, 0) + 1
    assigned[name] = region
    if region is not None:
        ctx.constrainCellToRegion(name, region)

# Pin the block RAMs of the port regions
# The static placer spreads cells without looking at regions and only
# legalises them into their region at the end, searching outwards from where
# they were spread. Fixed block RAMs pull the FIFO logic of each port to its
# own side first, which keeps that search short.
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "DP16KD":
        continue
    location = ctx.getBelLocation(bel)
    for region in ANCHORED:
        x0, y0, x1, y1 = REGIONS[region]
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites.setdefault((region, location.y), []).append((location.x, bel))

anchored = 0
for name, cell in ctx.cells:
    region = assigned.get(name)
    if cell.type != "DP16KD" or region not in ANCHORED:
        continue
    pair = int(re.search(r"pair\[(\d)\]", name).group(1))
    free = sites[(region, PAIR_ROWS[pair])]
    if not free:
        raise SystemExit("floorplan: no block RAM site left in region %s for %s" % (region, name))
    free.sort(reverse=(region == "network"))
    cell.setAttr("BEL", free.pop()[1])
    anchored += 1

# Report, and refuse a netlist that is not the whole design
for region in list(REGIONS) + [None]:
    log("%-8s %6d cells" % (region or "free", counts.get(region, 0)))
log("%d block RAMs pinned in the port regions" % anchored)
log("%d clusters spanned two regions and took the region of most of their cells" % split_clusters)
missing = [region for region in REGIONS if counts.get(region, 0) == 0]
if missing:
    raise SystemExit("floorplan: no cell matched region %s, the netlist is not screen_top" % ", ".join(missing))
