# Placement regions

import collections
import json
import os
import re
import sys

# Tile rectangles, inclusive (x0, y0, x1, y1). X runs from the left bank (0)
# to the right bank (126) and Y from the top bank (0) to the bottom bank (95).
# Logic tiles span X 2 to 124 and Y 2 to 93, block RAMs sit in rows 22, 46, 70
# and 82, multipliers in rows 10, 34 and 58.
REGIONS = {
    "mac1": (40, 2, 52, 32),
    "mac0": (53, 2, 65, 32),
    "mac2": (70, 2, 82, 32),
    "mac3": (83, 2, 95, 32),
    "mac4": (97, 60, 108, 93),
    "mac5": (109, 60, 120, 93),
    "link_receive": (2, 47, 12, 93),
    "link_transmit": (101, 24, 120, 52),
    "gearing_transmit": (121, 40, 124, 93),
    "queue_managers": (13, 57, 96, 93),
}

# Hierarchy prefixes per region
MEMBERS = {"mac%d" % port: ["port[%d].mac" % port, "port[%d].eth_rx_reset" % port] for port in range(6)}
MEMBERS["link_receive"] = [
    "link_phy.receiver", "link_phy.rx_fifo", "link_phy.trainer", "link_phy.link_rx_reset",
    "link_phy.rx_activity_sync", "link_phy.rx_locked_sync", "link_phy.rx_monitor_reset",
    "link_phy.slip_crossing", "link_phy.measure_crossing", "link_phy.result_crossing",
    "host_link.link.receiver",
]
MEMBERS["link_transmit"] = ["host_link.link.transmitter"]
MEMBERS["gearing_transmit"] = [
    "link_phy.transmitter", "link_phy.tx_fifo", "link_phy.link_tx_reset", "link_phy.tx_training_sync",
]
MEMBERS["queue_managers"] = ["queue_managers"]

# Only fabric cells are constrained, because the I/O registers of a region's
# unit are fixed at their pins and would make a region that excludes the pins
# unplaceable.
FABRIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# A RAMW cell takes the two LUT sites of its slice
LUT_SITES = {"TRELLIS_COMB": 1, "TRELLIS_RAMW": 2}

# Inputs that tie a cell to its driver in one placement cluster. The packer
# pairs a flop with the LUT that feeds it, so DI counts too.
CLUSTER_INPUTS = ("FCI", "FXA", "FXB", "DI")


def region_of(name, cell_type):
    if cell_type not in FABRIC_TYPES:
        return None
    for region, prefixes in MEMBERS.items():
        for prefix in prefixes:
            if name.startswith(prefix + "."):
                return region
    return None


def inside(region, x, y):
    x0, y0, x1, y1 = REGIONS[region]
    return x0 <= x <= x1 and y0 <= y <= y1


def choose_regions():
    chosen = os.environ.get("FLOORPLAN_REGIONS", "").replace(",", " ").split()
    unknown = [region for region in chosen if region not in REGIONS]
    if unknown:
        raise RuntimeError("floorplan: unknown region %s" % ", ".join(unknown))
    for region in list(REGIONS):
        if chosen and region not in chosen:
            del REGIONS[region]
            del MEMBERS[region]


def apply_regions(context):
    for region, (x0, y0, x1, y1) in REGIONS.items():
        context.createRectangularRegion(region, x0, y0, x1, y1)

    # count the capacity of each region
    capacity = collections.defaultdict(collections.Counter)
    for bel in context.getBels():
        bel_type = str(context.getBelType(bel))
        if bel_type not in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
            continue
        location = context.getBelLocation(bel)
        for region in REGIONS:
            if inside(region, location.x, location.y):
                capacity[region][bel_type] += 1

    # join carry chains and wide multiplexers
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    types = {}
    for name, cell in context.cells:
        types[name] = str(cell.type)
        for port_name in CLUSTER_INPUTS:
            if port_name not in cell.ports:
                continue
            net = cell.ports[port_name].net
            if net is None or net.driver.cell is None:
                continue
            parent[root(name)] = root(str(net.driver.cell.name))

    # Give every cell of a cluster the region that most of its cells have.
    # The placers move a cluster as one and give up on a cluster whose cells
    # want different regions, and nextpnr's own carry cells ($nextpnr_CCU2C)
    # carry no hierarchy in their names.
    votes = collections.defaultdict(collections.Counter)
    for name, cell_type in types.items():
        region = region_of(name, cell_type)
        if region is not None:
            votes[root(name)][region] += 1
    assigned = {}
    mixed = 0
    for name, cell_type in types.items():
        if cell_type not in FABRIC_TYPES:
            continue
        ballot = votes.get(root(name))
        if not ballot:
            continue
        region = ballot.most_common(1)[0][0]
        if region_of(name, cell_type) != region:
            mixed += 1
        assigned[name] = region
    print("floorplan: %d cells take the region of their cluster" % mixed)

    # constrain the member cells
    demand = collections.defaultdict(collections.Counter)
    for name, region in assigned.items():
        cell_type = types[name]
        context.constrainCellToRegion(name, region)
        demand[region]["cells"] += 1
        if cell_type in LUT_SITES:
            demand[region]["TRELLIS_COMB"] += LUT_SITES[cell_type]
        elif cell_type in ("TRELLIS_FF", "DP16KD"):
            demand[region][cell_type] += 1

    # report the use of each region
    print("floorplan: region           tiles (x0,y0)-(x1,y1)    cells   LUT use       FF use        RAM use")
    for region, (x0, y0, x1, y1) in REGIONS.items():
        have, need = capacity[region], demand[region]
        uses = []
        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
            share = 100.0 * need[kind] / have[kind] if have[kind] else 0.0
            uses.append("%5d/%5d %3.0f%%" % (need[kind], have[kind], share))
        print("floorplan: %-16s (%3d,%2d)-(%3d,%2d)  %6d  %s" % (region, x0, y0, x1, y1, need["cells"], "  ".join(uses)))
        if need["cells"] == 0:
            raise RuntimeError("floorplan: region %s has no member cell" % region)


def check_placement(path):
    print("floorplan: reading %s" % path, flush=True)
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    top = max(modules.values(), key=lambda module: len(module.get("cells", {})))

    # count members inside and outside their region
    inside_count = collections.Counter()
    outside_count = collections.Counter()
    examples = {}
    for name, cell in top["cells"].items():
        region = region_of(name, cell["type"])
        if region is None:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            raise SystemExit("floorplan: %s is not placed" % name)
        if inside(region, int(match.group(1)), int(match.group(2))):
            inside_count[region] += 1
        else:
            outside_count[region] += 1
            examples.setdefault(region, "%s at X%s/Y%s" % (name, match.group(1), match.group(2)))

    print("floorplan: region            inside  outside")
    for region in REGIONS:
        print("floorplan: %-16s  %7d  %7d" % (region, inside_count[region], outside_count[region]))
    total_outside = sum(outside_count.values())
    print("floorplan: %d of %d constrained cells outside their region"
          % (total_outside, total_outside + sum(inside_count.values())))
    for region, example in examples.items():
        print("floorplan: first outside in %s: %s" % (region, example))
    return 1 if total_outside else 0


# Run as a nextpnr --pre-place script, or alone to check a placement.
# FLOORPLAN_REGIONS keeps only the regions it names.
if "ctx" in globals():
    choose_regions()
    apply_regions(ctx)
elif __name__ == "__main__":
    choose_regions()
    if len(sys.argv) != 2:
        sys.exit("usage: floorplan.py PLACED_JSON")
    sys.exit(check_placement(sys.argv[1]))
