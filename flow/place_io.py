import re
import sys

PHASES = 4
SAMPLE_FLOP = "uplink.sampler.uplink_sample_phase_%d_TRELLIS_FF_Q"
TRACKING_FLOPS = ("uplink.tracking.sampler.tracking_edge_sample_TRELLIS_FF_Q",
                  "uplink.tracking.sampler.tracking_centre_sample_TRELLIS_FF_Q")
UPLINK_PAD = "uplink_rx_p$tr_io"
CLOCK_NET = re.compile(r"^(\$glbnet\$)?clock_uplink\[(\d)\]$")
TRACKING_CLOCK_NET = re.compile(r"^(\$glbnet\$)?clock_tracking$")
SEARCH = 6
WIDTH = 126
HEIGHT = 96


class PlacementError(Exception):
    pass


def tile_location(bel):
    match = re.match(r"^X(\d+)/Y(\d+)/", bel)
    if not match:
        raise PlacementError("cannot read the tile of %s" % bel)
    return int(match.group(1)), int(match.group(2))


def is_slice_tile(context, x, y):
    name = "X%d/Y%d/SLICEA.FF0" % (x, y)
    try:
        return context.getBelType(name) == "TRELLIS_FF" and context.checkBelAvail(name)
    except Exception:
        return False


def tile_block(context, pad_bel):
    # four tiles in two rows and two columns, closest to the pad in total, ties broken towards the
    # middle of the device so that a corner pad does not pull the block into the edge
    pad_x, pad_y = tile_location(pad_bel)
    best = None
    for x0 in range(pad_x - SEARCH, pad_x + SEARCH):
        for y0 in range(pad_y - SEARCH, pad_y + SEARCH):
            tiles = [(x, y) for y in (y0, y0 + 1) for x in (x0, x0 + 1)]
            if not all(is_slice_tile(context, x, y) for x, y in tiles):
                continue
            distance = sum(abs(x - pad_x) + abs(y - pad_y) for x, y in tiles)
            centre = abs(2 * x0 + 1 - WIDTH) + abs(2 * y0 + 1 - HEIGHT)
            key = (distance, centre, x0, y0)
            if best is None or key < best[0]:
                best = (key, tiles)
    if best is None:
        raise PlacementError("no free block of four slice tiles within %d tiles of %s" % (SEARCH, pad_bel))

    return sorted(best[1], key=lambda tile: (abs(tile[1] - pad_y), tile[0]))


def nearest(tiles, pad_bel):
    pad_x, pad_y = tile_location(pad_bel)
    return min(tiles, key=lambda tile: (abs(tile[0] - pad_x) + abs(tile[1] - pad_y), tile[0]))


def net_of(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        raise PlacementError("%s.%s is not connected" % (cell.name, port))
    return cell.ports[port].net


def cell_named(context, name):
    if name not in context.cells:
        raise PlacementError("no cell %s in the netlist" % name)
    return context.cells[name]


def check_clock(cell, phase):
    match = CLOCK_NET.match(net_of(cell, "CLK").name)
    if not match or int(match.group(2)) != phase:
        raise PlacementError("%s is clocked by %s, not uplink phase %d" % (cell.name, net_of(cell, "CLK").name, phase))


def pad_bel(context, name):
    pad = cell_named(context, name)
    if "BEL" not in pad.attrs:
        raise PlacementError("%s has no site in the constraints" % name)
    return str(pad.attrs["BEL"])


def plan(context):
    placements = []

    # sampling flip-flops
    uplink_bel = pad_bel(context, UPLINK_PAD)
    pad_net = net_of(cell_named(context, UPLINK_PAD), "O")
    tiles = tile_block(context, uplink_bel)
    for phase in range(PHASES):
        flop = cell_named(context, SAMPLE_FLOP % phase)
        check_clock(flop, phase)
        if net_of(flop, "M").name != pad_net.name:
            raise PlacementError("%s does not sample %s" % (flop.name, UPLINK_PAD))
        placements.append((flop, "X%d/Y%d/SLICEA.FF0" % tiles[phase]))

    # tracking detector flip-flops, on the nearest free slice tiles beside the block
    pad_x, pad_y = tile_location(uplink_bel)
    free = [(x, y) for x in range(pad_x - SEARCH, pad_x + SEARCH) for y in range(pad_y - SEARCH, pad_y + SEARCH)
            if (x, y) not in tiles and is_slice_tile(context, x, y)]
    free.sort(key=lambda tile: (abs(tile[0] - pad_x) + abs(tile[1] - pad_y), tile[0], tile[1]))
    if len(free) < len(TRACKING_FLOPS):
        raise PlacementError("no free slice tiles for the tracking samples within %d tiles of %s" % (SEARCH, uplink_bel))
    for name, tile in zip(TRACKING_FLOPS, free):
        flop = cell_named(context, name)
        if not TRACKING_CLOCK_NET.match(net_of(flop, "CLK").name):
            raise PlacementError("%s is clocked by %s, not clock_tracking" % (name, net_of(flop, "CLK").name))
        if net_of(flop, "M").name != pad_net.name:
            raise PlacementError("%s does not sample %s" % (name, UPLINK_PAD))
        placements.append((flop, "X%d/Y%d/SLICEA.FF0" % tile))

    for cell, bel in placements:
        if not context.checkBelAvail(bel):
            raise PlacementError("%s is taken" % bel)
    return placements


def apply(context):
    try:
        placements = plan(context)
    except PlacementError as error:
        print("place_io: FAIL: %s" % error)
        raise
    for cell, bel in placements:
        cell.setAttr("BEL", bel)
        print("place_io: %s at %s" % (cell.name, bel))


class FakeNet:
    def __init__(self, name, driver=None):
        self.name = name
        self.driver = FakePort(driver)


class FakePort:
    def __init__(self, cell, net=None):
        self.cell = cell
        self.net = net


class FakeCell:
    def __init__(self, name, cell_type, attrs=None):
        self.name = name
        self.type = cell_type
        self.attrs = dict(attrs or {})
        self.ports = {}

    def connect(self, port, net):
        self.ports[port] = FakePort(self, net)

    def setAttr(self, key, value):
        self.attrs[key] = value


class FakeContext:
    # a fabric of slice tiles from x 2 to 123 and y 2 to 93, with pads on the edges
    def __init__(self, uplink_site):
        self.cells = {}
        uplink = self.add(UPLINK_PAD, "TRELLIS_IO", {"BEL": uplink_site})
        pad_net = FakeNet("uplink_rx_p$TRELLIS_IO_IN", uplink)
        uplink.connect("O", pad_net)
        for phase in range(PHASES):
            sample = self.add(SAMPLE_FLOP % phase, "TRELLIS_FF")
            sample.connect("M", pad_net)
            sample.connect("CLK", FakeNet("clock_uplink[%d]" % phase))
        for name in TRACKING_FLOPS:
            sample = self.add(name, "TRELLIS_FF")
            sample.connect("M", pad_net)
            sample.connect("CLK", FakeNet("$glbnet$clock_tracking"))

    def add(self, name, cell_type, attrs=None):
        self.cells[name] = FakeCell(name, cell_type, attrs)
        return self.cells[name]

    def getBelType(self, bel):
        x, y = tile_location(bel)
        if not (2 <= x <= WIDTH - 3 and 2 <= y <= HEIGHT - 3):
            raise RuntimeError("no bel %s" % bel)
        return "TRELLIS_FF" if ".FF" in bel else "TRELLIS_COMB"

    def checkBelAvail(self, bel):
        return True


def self_test():
    failures = []
    context = FakeContext("X0/Y35/PIOA")
    expected = ["X2/Y35/SLICEA.FF0", "X3/Y35/SLICEA.FF0", "X2/Y36/SLICEA.FF0", "X3/Y36/SLICEA.FF0",
                "X2/Y34/SLICEA.FF0", "X2/Y33/SLICEA.FF0"]
    placed = [bel for _, bel in plan(context)]
    if placed != expected:
        failures.append("placed %s, expected %s" % (placed, expected))

    broken = {}
    context = FakeContext("X0/Y35/PIOA")
    del context.cells[SAMPLE_FLOP % 2]
    broken["missing flip-flop"] = context
    context = FakeContext("X0/Y35/PIOA")
    context.cells[SAMPLE_FLOP % 1].connect("CLK", FakeNet("clock_uplink[3]"))
    broken["wrong phase"] = context
    context = FakeContext("X0/Y35/PIOA")
    context.cells[TRACKING_FLOPS[1]].connect("CLK", FakeNet("$glbnet$clock_uplink[0]"))
    broken["tracking sample on the wrong clock"] = context
    context = FakeContext("X0/Y35/PIOA")
    context.cells[TRACKING_FLOPS[0]].connect("M", FakeNet("uplink.other"))
    broken["tracking sample not on the pad"] = context
    context = FakeContext("X0/Y35/PIOA")
    context.cells[SAMPLE_FLOP % 0].connect("M", FakeNet("uplink.other"))
    broken["not on the pad"] = context
    context = FakeContext("X0/Y35/PIOA")
    del context.cells[UPLINK_PAD].attrs["BEL"]
    broken["unplaced pad"] = context
    context = FakeContext("X60/Y140/PIOA")
    broken["no fabric near the pad"] = context
    for name, context in broken.items():
        try:
            plan(context)
            failures.append("%s: accepted" % name)
        except PlacementError as error:
            print("place_io self-test: %s refused: %s" % (name, error))

    for failure in failures:
        print("FAIL: place_io self-test: %s" % failure)
    if not failures:
        print("place_io self-test: probe locations reproduced, %d broken netlists refused" % len(broken))
    return 1 if failures else 0


if "ctx" in globals():
    apply(ctx)
elif __name__ == "__main__":
    sys.exit(self_test() if sys.argv[1:] == ["--self-test"] else "usage: place_io.py --self-test, "
             "or nextpnr-ecp5 --pre-place place_io.py")
