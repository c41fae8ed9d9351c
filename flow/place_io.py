import heapq
import re
import sys

PHASES = 4
SAMPLE_FLOP = "uplink.sampler.uplink_sample_phase_%d_TRELLIS_FF_Q"
TRACKING_FLOPS = ("uplink.tracking.sampler.tracking_edge_sample_TRELLIS_FF_Q",
                  "uplink.tracking.sampler.tracking_centre_sample_TRELLIS_FF_Q")
UPLINK_PAD = "uplink_rx_p$tr_io"
CLOCK_NET = re.compile(r"^(\$glbnet\$)?clock_uplink\[(\d)\]$")
TRACKING_CLOCK_NET = re.compile(r"^(\$glbnet\$)?clock_tracking$")
SEARCH = 5
WIDTH = 126
HEIGHT = 96


class PlacementError(Exception):
    pass


def tile_location(name):
    match = re.match(r"^X(\d+)/Y(\d+)/", name)
    if not match:
        raise PlacementError("cannot read the tile of %s" % name)
    return int(match.group(1)), int(match.group(2))


def is_slice_tile(context, x, y):
    name = "X%d/Y%d/SLICEA.FF0" % (x, y)
    try:
        return context.getBelType(name) == "TRELLIS_FF" and context.checkBelAvail(name)
    except Exception:
        return False


def in_window(name, pad_x, pad_y):
    x, y = tile_location(name)
    return abs(x - pad_x) <= SEARCH and abs(y - pad_y) <= SEARCH


def fastest_routes(context, source, pad_x, pad_y):
    # pip delays before any net is routed, so without the fanout terms that nextpnr adds later
    delay = {source: 0}
    uphill = {source: None}
    queue = [(0, source)]
    while queue:
        reached, wire = heapq.heappop(queue)
        if reached > delay[wire]:
            continue
        for pip in context.getPipsDownhill(wire):
            target = context.getPipDstWire(pip)
            if not in_window(target, pad_x, pad_y) or not context.checkWireAvail(target) \
                    or not context.checkPipAvail(pip):
                continue
            total = reached + context.getPipDelay(pip).maxDelay()
            if target not in delay or total < delay[target]:
                delay[target] = total
                uphill[target] = pip
                heapq.heappush(queue, (total, target))
    return delay, uphill


def tiles_by_delay(context, pad, delay):
    # each free slice tile near the pad with its fastest flip-flop, fastest tile first
    pad_x, pad_y = tile_location(pad)
    fastest = {}
    for x in range(pad_x - SEARCH, pad_x + SEARCH + 1):
        for y in range(pad_y - SEARCH, pad_y + SEARCH + 1):
            if not is_slice_tile(context, x, y):
                continue
            for slot in ("SLICE%s.FF%d" % (letter, index) for letter in "ABCD" for index in (0, 1)):
                bel = "X%d/Y%d/%s" % (x, y, slot)
                if not context.checkBelAvail(bel):
                    continue
                wire = context.getBelPinWire(bel, "M")
                if wire not in delay:
                    continue
                key = (delay[wire], abs(x - pad_x) + abs(y - pad_y), x, y, bel)
                if (x, y) not in fastest or key < fastest[(x, y)]:
                    fastest[(x, y)] = key
    return [(key[0], key[4]) for key in sorted(fastest.values())]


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


def sample_flops(context, pad_net):
    flops = []
    for phase in range(PHASES):
        flop = cell_named(context, SAMPLE_FLOP % phase)
        check_clock(flop, phase)
        if net_of(flop, "M").name != pad_net.name:
            raise PlacementError("%s does not sample %s" % (flop.name, UPLINK_PAD))
        flops.append(flop)
    for name in TRACKING_FLOPS:
        flop = cell_named(context, name)
        if not TRACKING_CLOCK_NET.match(net_of(flop, "CLK").name):
            raise PlacementError("%s is clocked by %s, not clock_tracking" % (name, net_of(flop, "CLK").name))
        if net_of(flop, "M").name != pad_net.name:
            raise PlacementError("%s does not sample %s" % (name, UPLINK_PAD))
        flops.append(flop)
    return flops


def plan(context):
    uplink_bel = pad_bel(context, UPLINK_PAD)
    pad_net = net_of(cell_named(context, UPLINK_PAD), "O")
    flops = sample_flops(context, pad_net)
    pad_x, pad_y = tile_location(uplink_bel)
    delay, _ = fastest_routes(context, context.getBelPinWire(uplink_bel, "O"), pad_x, pad_y)

    # A tile holds one clock and one clock polarity, so each sample gets a tile of its own, on the
    # flip-flop with the fastest route from the pad. The tracking samples take the two fastest tiles,
    # because their route is part of the trigger latency, and the four phases the next four, which
    # keeps their spread small.
    tiles = tiles_by_delay(context, uplink_bel, delay)
    if len(tiles) < PHASES + len(TRACKING_FLOPS):
        raise PlacementError("%d free slice tiles with a route from %s within %d tiles, %d needed"
                             % (len(tiles), uplink_bel, SEARCH, PHASES + len(TRACKING_FLOPS)))
    order = flops[PHASES:] + flops[:PHASES]
    return [(flop, bel, route_delay) for flop, (route_delay, bel) in zip(order, tiles)]


def route(context, strength):
    # The router favours wires that the net already holds, so a later arc of the pad net could branch
    # off an earlier one by a longer path, and the spread and the tracking routes changed with the seed.
    # The fastest route to each sample is bound here and locked, and the router leaves it alone.
    pad = cell_named(context, UPLINK_PAD)
    pad_net = net_of(pad, "O")
    flops = sample_flops(context, pad_net)
    if len(pad_net.users) != len(flops):
        raise PlacementError("%s has %d loads, not the %d sample flip-flops alone"
                             % (pad_net.name, len(pad_net.users), len(flops)))
    if len(pad_net.wires) != 0:
        raise PlacementError("%s is already routed" % pad_net.name)
    pad_x, pad_y = tile_location(pad.bel)
    source = context.getBelPinWire(pad.bel, "O")
    delay, uphill = fastest_routes(context, source, pad_x, pad_y)

    pips = []
    routes = []
    for flop in flops:
        sink = context.getBelPinWire(flop.bel, "M")
        if sink not in delay:
            raise PlacementError("no route from %s to %s within %d tiles" % (pad.bel, sink, SEARCH))
        wire = sink
        while uphill[wire] is not None:
            if uphill[wire] not in pips:
                pips.append(uphill[wire])
            wire = context.getPipSrcWire(uphill[wire])
        routes.append((sink, delay[sink]))

    context.bindWire(source, pad_net, strength)
    for pip in reversed(pips):
        context.bindPip(pip, pad_net, strength)
    return routes, len(pips)


def apply(context, strength):
    try:
        if cell_named(context, SAMPLE_FLOP % 0).bel is not None:
            routes, count = route(context, strength)
            for sink, route_delay in routes:
                print("place_io: route to %s locked, %d ps before fanout" % (sink, route_delay))
            print("place_io: %d pips locked" % count)
            return
        placements = plan(context)
    except PlacementError as error:
        print("place_io: FAIL: %s" % error)
        raise
    for cell, bel, route_delay in placements:
        cell.setAttr("BEL", bel)
        print("place_io: %s at %s, %d ps from the pad before fanout" % (cell.name, bel, route_delay))


class FakeNet:
    def __init__(self, name):
        self.name = name
        self.users = []
        self.wires = {}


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
        self.bel = None

    def connect(self, port, net):
        self.ports[port] = FakePort(self, net)
        net.users.append(self.ports[port])

    def setAttr(self, key, value):
        self.attrs[key] = value


class FakeDelay:
    def __init__(self, value):
        self.value = value

    def maxDelay(self):
        return self.value


class FakeContext:
    # A fabric of slice tiles from x 2 to 123 and y 2 to 93, with pads on the edges. The pad drives
    # one wire beside it, which reaches a local wire in every tile within 8 tiles, 60 ps a column and
    # 110 ps a row away, and each local wire reaches the M inputs of its tile, 10 ps to the second
    # flip-flop of a slice and 20 ps to the first.
    def __init__(self, uplink_site):
        self.cells = {}
        self.bound = {}
        self.unavailable = set()
        uplink = self.add(UPLINK_PAD, "TRELLIS_IO", {"BEL": uplink_site})
        pad_net = FakeNet("uplink_rx_p$TRELLIS_IO_IN")
        uplink.ports["O"] = FakePort(uplink, pad_net)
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

    def getBelPinWire(self, bel, pin):
        x, y = tile_location(bel)
        if pin == "O":
            return "X%d/Y%d/PAD" % (x, y)
        slot = re.match(r"^X\d+/Y\d+/SLICE([A-D])\.FF([01])$", bel)
        return "X%d/Y%d/M%d" % (x, y, 2 * "ABCD".index(slot.group(1)) + int(slot.group(2)))

    def getPipsDownhill(self, wire):
        x, y = tile_location(wire)
        if wire.endswith("/PAD"):
            return ["%s->X%d/Y%d/BESIDE" % (wire, x + 1, y)]
        if wire.endswith("/BESIDE"):
            return ["%s->X%d/Y%d/LOCAL" % (wire, tile_x, tile_y)
                    for tile_x in range(x - 8, x + 9) for tile_y in range(y - 8, y + 9)
                    if is_slice_tile(self, tile_x, tile_y)]
        if wire.endswith("/LOCAL"):
            return ["%s->X%d/Y%d/M%d" % (wire, x, y, index) for index in range(8)]
        return []

    def getPipSrcWire(self, pip):
        return pip.split("->")[0]

    def getPipDstWire(self, pip):
        return pip.split("->")[1]

    def getPipDelay(self, pip):
        source, target = pip.split("->")
        if target.endswith("/BESIDE"):
            return FakeDelay(50)
        if target.endswith("/LOCAL"):
            (source_x, source_y), (x, y) = tile_location(source), tile_location(target)
            return FakeDelay(60 * abs(x - source_x) + 110 * abs(y - source_y))
        return FakeDelay(10 if int(target[-1]) % 2 else 20)

    def checkWireAvail(self, wire):
        return wire not in self.bound

    def checkPipAvail(self, pip):
        return pip not in self.unavailable

    def bindWire(self, wire, net, strength):
        if wire in self.bound:
            raise RuntimeError("%s bound twice" % wire)
        self.bound[wire] = (None, net.name, strength)
        net.wires[wire] = None

    def bindPip(self, pip, net, strength):
        self.bindWire(self.getPipDstWire(pip), net, strength)
        self.bound[self.getPipDstWire(pip)] = (pip, net.name, strength)
        net.wires[self.getPipDstWire(pip)] = pip


def place(context):
    for cell, bel, _ in plan(context):
        cell.setAttr("BEL", bel)
        cell.bel = bel
    pad = context.cells[UPLINK_PAD]
    pad.bel = pad.attrs["BEL"]


def route_problems(context, routes):
    # every sample reached from the pad through locked pips, one driver for each wire
    problems = []
    pad = context.cells[UPLINK_PAD]
    source = context.getBelPinWire(pad.bel, "O")
    for sink, _ in routes:
        wire = sink
        for _ in range(10):
            if wire not in context.bound or context.bound[wire][2] != "locked":
                problems.append("%s is not bound and locked" % wire)
                break
            if context.bound[wire][0] is None:
                break
            wire = context.getPipSrcWire(context.bound[wire][0])
        if wire != source:
            problems.append("%s does not lead back to %s" % (sink, source))
    return problems


def test_cases(failures):
    context = FakeContext("X0/Y35/PIOA")
    expected = ["X2/Y34/SLICEA.FF1", "X2/Y36/SLICEA.FF1", "X4/Y35/SLICEA.FF1", "X3/Y34/SLICEA.FF1",
                "X2/Y35/SLICEA.FF1", "X3/Y35/SLICEA.FF1"]
    placed = dict((cell.name, bel) for cell, bel, _ in plan(context))
    order = [SAMPLE_FLOP % phase for phase in range(PHASES)] + list(TRACKING_FLOPS)
    if [placed[name] for name in order] != expected:
        failures.append("placed %s, expected %s" % ([placed[name] for name in order], expected))

    context = FakeContext("X0/Y35/PIOA")
    place(context)
    try:
        routes, count = route(context, "locked")
        delays = [route_delay for _, route_delay in routes]
        if delays != [230, 230, 240, 290, 120, 180] or count != 13:
            failures.append("routed %s ps with %d pips, expected 230, 230, 240, 290, 120 and 180 ps with 13 pips"
                            % (delays, count))
        failures.extend(route_problems(context, routes))
    except PlacementError as error:
        failures.append("route refused: %s" % error)
    except Exception as error:
        failures.append("route failed: %s: %s" % (type(error).__name__, error))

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
    context = FakeContext("X0/Y35/PIOA")
    context.unavailable = set(pip for pip in context.getPipsDownhill("X1/Y35/BESIDE")
                              if not re.search(r"->X2/Y3[3-7]/", pip))
    broken["five tiles with a route"] = context
    for name, context in broken.items():
        try:
            plan(context)
            failures.append("%s: accepted" % name)
        except PlacementError as error:
            print("place_io self-test: %s refused: %s" % (name, error))
        except Exception as error:
            failures.append("%s: not refused, failed with %s: %s" % (name, type(error).__name__, error))

    # each broken routing stage with a part of the message that must refuse it
    broken = {}
    context = FakeContext("X0/Y35/PIOA")
    place(context)
    context.unavailable.add("X3/Y35/LOCAL->X3/Y35/M1")
    broken["sample without a route"] = (context, "no route from X0/Y35/PIOA to X3/Y35/M1")
    context = FakeContext("X0/Y35/PIOA")
    place(context)
    context.add("uplink.spare", "TRELLIS_FF").connect("M", context.cells[UPLINK_PAD].ports["O"].net)
    broken["further load on the pad"] = (context, "has 7 loads")
    context = FakeContext("X0/Y35/PIOA")
    place(context)
    context.bindWire("X0/Y35/PAD", context.cells[UPLINK_PAD].ports["O"].net, "weak")
    broken["pad net already routed"] = (context, "is already routed")
    for name, (context, reason) in broken.items():
        try:
            route(context, "locked")
            failures.append("%s: accepted" % name)
        except PlacementError as error:
            if reason not in str(error):
                failures.append("%s: refused for another reason: %s" % (name, error))
            else:
                print("place_io self-test: %s refused: %s" % (name, error))
        except Exception as error:
            failures.append("%s: not refused, failed with %s: %s" % (name, type(error).__name__, error))


def self_test():
    # a crash outside the named cases still ends in a FAIL line, after those already found
    failures = []
    try:
        test_cases(failures)
    except Exception as error:
        failures.append("stopped by %s: %s" % (type(error).__name__, error))
    for failure in failures:
        print("FAIL: place_io self-test: %s" % failure)
    if not failures:
        print("place_io self-test: sites and routes reproduced, broken netlists and routes refused")
    return 1 if failures else 0


if "ctx" in globals():
    apply(ctx, STRENGTH_LOCKED)
elif __name__ == "__main__":
    sys.exit(self_test() if sys.argv[1:] == ["--self-test"] else "usage: place_io.py --self-test, or "
             "nextpnr-ecp5 --pre-place place_io.py --pre-route place_io.py")
