import os
import re
import sys

TABLE = os.environ.get("FLOORPLAN", "flow/floorplan.tsv")
COLUMNS = ["region", "side", "from", "to", "fill", "instances"]
SIDES = ("top", "bottom", "left", "right")
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BLOCK_RAM = "DP16KD"

# ports that tie two cells into one slice or chain, so that both must share a region
TIGHT_INPUTS = ("FCI", "FXA", "FXB", "F1", "DI", "WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
TIGHT_OUTPUTS = ("F", "FCO", "OFX", "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3", "WREO")


class FloorplanError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FloorplanError("cannot read %s: %s" % (path, error))
    if not lines or lines[0].split("\t") != COLUMNS:
        raise FloorplanError("%s: the first line must be the header %s" % (path, "\t".join(COLUMNS)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise FloorplanError("%s line %d: %d fields, expected %d" % (path, number, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, fields))
        try:
            row["from"], row["to"], row["fill"] = int(row["from"]), int(row["to"]), float(row["fill"])
        except ValueError:
            raise FloorplanError("%s line %d: from, to and fill must be numbers" % (path, number))
        row["instances"] = row["instances"].split()
        if row["side"] not in SIDES or not row["instances"] or not 0 < row["fill"] <= 1 or row["from"] > row["to"]:
            raise FloorplanError("%s line %d: bad side, span, fill or empty instance list" % (path, number))
        if row["region"] in [other["region"] for other in rows]:
            raise FloorplanError("%s line %d: region %s given twice" % (path, number, row["region"]))
        rows.append(row)
    if not rows:
        raise FloorplanError("%s has no region" % path)
    return rows


def tile_of(bel):
    match = re.match(r"^X(\d+)/Y(\d+)/", bel)
    if not match:
        raise FloorplanError("cannot read the tile of %s" % bel)
    return int(match.group(1)), int(match.group(2))


def bel_grid(context):
    counts = {}
    width = height = 0
    for bel in context.getBels():
        x, y = tile_of(str(bel))
        width, height = max(width, x + 1), max(height, y + 1)
        kind = context.getBelType(bel)
        if kind in LOGIC or kind == BLOCK_RAM:
            counts.setdefault((x, y), {}).setdefault(kind, 0)
            counts[(x, y)][kind] += 1
    return counts, width, height


def rectangle(row, depth, width, height):
    side, low, high = row["side"], row["from"], row["to"]
    if side == "top":
        return low, 0, high, depth - 1
    if side == "bottom":
        return low, height - depth, high, height - 1
    if side == "left":
        return 0, low, depth - 1, high
    return width - depth, low, width - 1, high


def capacity(counts, box):
    x0, y0, x1, y1 = box
    total = {}
    for (x, y), kinds in counts.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            for kind, number in kinds.items():
                total[kind] = total.get(kind, 0) + number
    return total


# The heap placer spreads cells without regard to their regions and its legaliser then walks each one back,
# radius by radius, so a region much tighter than the cells' own spread costs minutes an iteration (a fill
# of 0.6 took 300 s an iteration against 21 s without regions). Fills near a third keep that small.
def fits(demand, room, fill):
    for kind, number in demand.items():
        limit = room.get(kind, 0) if kind == BLOCK_RAM else fill * room.get(kind, 0)
        if number > limit:
            return False
    return True


def matches(name, instance):
    return name == instance or (name.startswith(instance) and name[len(instance)] in ".[")


def neighbours(cell):
    # cells in the same slice or carry chain as this one
    found = []
    for port in TIGHT_INPUTS:
        if port in cell.ports and cell.ports[port].net is not None:
            driver = cell.ports[port].net.driver
            if driver.cell is not None:
                found.append(driver.cell.name)
    for port in TIGHT_OUTPUTS:
        if port in cell.ports and cell.ports[port].net is not None:
            for user in cell.ports[port].net.users:
                if user.port in TIGHT_INPUTS:
                    found.append(user.cell.name)
    return found


def plan(context, rows):
    # the maps and vectors of the nextpnr bindings iterate in a plain loop only, not in a comprehension
    cells = {}
    for name, cell in context.cells:
        cells[name] = cell
    # an instance written with a leading minus is taken back out of its region
    owner = {}
    for row in rows:
        for instance in row["instances"]:
            path = instance.lstrip("-")
            named = [name for name in cells if matches(name, path) and cells[name].type in LOGIC + (BLOCK_RAM,)]
            if not named:
                raise FloorplanError("region %s: instance %s matches no cell" % (row["region"], path))
            for name in named:
                if instance.startswith("-"):
                    if owner.get(name) != row["region"]:
                        raise FloorplanError("region %s: %s is taken out but was never in it" % (row["region"], name))
                    owner[name] = None
                elif owner.get(name, row["region"]) != row["region"]:
                    raise FloorplanError("%s is in regions %s and %s" % (name, owner[name], row["region"]))
                else:
                    owner[name] = row["region"]

    # A slice or carry chain goes whole into the region of its named cells. LUTs are named after the wire
    # they drive, so a few slices hold cells named in two regions, and those are left to the placer, as is
    # a slice with a cell taken out.
    region_of = {}
    shared = []
    for start in owner:
        if start in region_of:
            continue
        group = {start}
        queue = [start]
        while queue:
            for other in neighbours(cells[queue.pop()]):
                if other not in group:
                    group.add(other)
                    queue.append(other)
        regions = sorted(set(owner[name] for name in group if owner.get(name)))
        taken_out = any(name in owner and owner[name] is None for name in group)
        for name in group:
            region_of[name] = regions[0] if len(regions) == 1 and not taken_out else None
        if len(regions) > 1:
            shared.append((sorted(group)[0], regions))

    counts, width, height = bel_grid(context)
    placements = []
    boxes = {}
    for row in rows:
        members = [name for name, region in region_of.items() if region == row["region"]
                   and cells[name].type in LOGIC + (BLOCK_RAM,) and "BEL" not in cells[name].attrs]
        demand = {}
        for name in members:
            kind = cells[name].type
            if kind in LOGIC or kind == BLOCK_RAM:
                demand[kind] = demand.get(kind, 0) + 1
        limit = (width if row["side"] in ("left", "right") else height) // 2
        for depth in range(1, limit + 1):
            box = rectangle(row, depth, width, height)
            room = capacity(counts, box)
            if fits(demand, room, row["fill"]):
                break
        else:
            raise FloorplanError("region %s cannot hold %s at fill %.2f within half the device"
                                 % (row["region"], demand, row["fill"]))
        for region, other in boxes.items():
            if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                raise FloorplanError("region %s %s overlaps region %s %s" % (row["region"], box, region, other))
        boxes[row["region"]] = box
        placements.append((row["region"], box, members, demand, room))
    return placements, shared


def apply(context):
    try:
        placements, shared = plan(context, read_table(TABLE))
    except FloorplanError as error:
        print("floorplan: FAIL: %s" % error)
        raise
    for region, box, members, demand, room in placements:
        context.createRectangularRegion(region, *box)
        for name in members:
            context.constrainCellToRegion(name, region)
        use = ", ".join("%s %d/%d" % (kind, demand[kind], room.get(kind, 0)) for kind in sorted(demand))
        print("floorplan: %s X%d/Y%d to X%d/Y%d, %d cells (%s)" % ((region,) + box + (len(members), use)))
    for name, regions in shared:
        print("floorplan: left to the placer, the slice or chain of %s named in %s" % (name, " and ".join(regions)))


class FakeNet:
    def __init__(self, driver, port):
        self.driver = FakePort(driver, port)
        self.users = []


class FakePort:
    def __init__(self, cell, port, net=None):
        self.cell = cell
        self.port = port
        self.net = net


class FakeCell:
    def __init__(self, name, kind):
        self.name = name
        self.type = kind
        self.attrs = {}
        self.ports = {}


class FakeContext:
    # twenty by twenty tiles, a slice tile with four of each logic bel everywhere but the edges,
    # and a row of block RAM at y 10
    def __init__(self):
        self.cells = FakeCells()

    def add(self, name, kind):
        self.cells[name] = FakeCell(name, kind)
        return self.cells[name]

    def connect(self, driver, output, user, port):
        net = FakeNet(self.cells[driver], output)
        self.cells[driver].ports[output] = FakePort(self.cells[driver], output, net)
        self.cells[user].ports[port] = FakePort(self.cells[user], port, net)
        net.users.append(FakePort(self.cells[user], port))

    def getBels(self):
        for x in range(20):
            for y in range(20):
                if 1 <= x <= 18 and 1 <= y <= 18:
                    if y == 10:
                        yield "X%d/Y%d/EBR" % (x, y)
                        continue
                    for kind in LOGIC:
                        for index in range(4):
                            yield "X%d/Y%d/%s%d" % (x, y, kind, index)

    def getBelType(self, bel):
        return BLOCK_RAM if bel.endswith("EBR") else re.sub(r"\d$", "", bel.split("/")[2])


class FakeCells(dict):
    def __iter__(self):
        return iter(self.items())


def fake_design():
    context = FakeContext()
    for index in range(40):
        context.add("bank.state_%d" % index, "TRELLIS_FF")
        context.add("bank.next_%d" % index, "TRELLIS_COMB")
    context.add("$nextpnr_carry_0", "TRELLIS_COMB")
    context.add("$nextpnr_carry_1", "TRELLIS_COMB")
    context.connect("$nextpnr_carry_0", "FCO", "$nextpnr_carry_1", "FCI")
    context.connect("$nextpnr_carry_1", "F", "bank.state_0", "DI")
    context.add("lane[0].gear_0", "TRELLIS_FF")
    context.add("lane[1].gear_0", "TRELLIS_FF")
    context.add("lane[1].memory", BLOCK_RAM)
    context.add("lane[1].locked", "TRELLIS_FF").attrs["BEL"] = "X1/Y1/TRELLIS_FF0"
    context.add("lane[0].spare", "TRELLIS_FF")
    context.add("lanes_other.flop", "TRELLIS_FF")
    return context


SAMPLE = ["region\tside\tfrom\tto\tfill\tinstances",
          "bank\ttop\t1\t9\t0.5\tbank",
          "link\tleft\t8\t18\t0.5\tlane -lane[0].spare"]


def self_test():
    import tempfile
    failures = []

    def run(lines, context):
        with tempfile.NamedTemporaryFile("w", suffix=".tsv", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            return plan(context, read_table(handle.name))
        finally:
            os.unlink(handle.name)

    # 42 bank LUTs at half of the 36 LUT bels in a row of nine tiles need three rows under the empty edge row
    placements, shared = run(SAMPLE, fake_design())
    placed = {region: (box, sorted(members)) for region, box, members, _, _ in placements}
    if placed["bank"][0] != (1, 0, 9, 3):
        failures.append("bank region %s, expected (1, 0, 9, 3)" % (placed["bank"][0],))
    if "$nextpnr_carry_0" not in placed["bank"][1]:
        failures.append("the carry chain feeding bank.state_0 was left out of its region")
    if placed["link"][1] != ["lane[0].gear_0", "lane[1].gear_0", "lane[1].memory"]:
        failures.append("link region holds %s" % placed["link"][1])
    if placed["link"][0] != (0, 8, 1, 18):
        failures.append("link region %s, expected (0, 8, 1, 18) with the block RAM at X1/Y10" % (placed["link"][0],))
    if shared:
        failures.append("slices named in two regions: %s" % shared)

    context = fake_design()
    context.add("lane[0].gear_1", "TRELLIS_FF")
    context.connect("bank.next_5", "F", "lane[0].gear_1", "DI")
    placements, shared = run(SAMPLE, context)
    members = [name for _, _, names, _, _ in placements for name in names]
    if shared != [("bank.next_5", ["bank", "link"])] or "bank.next_5" in members or "lane[0].gear_1" in members:
        failures.append("a slice named in two regions gave %s and was not left free" % shared)

    broken = {
        "instance with no cell": (SAMPLE + ["spare\tright\t1\t9\t0.5\tstore.side_c"], fake_design()),
        "too full": ([SAMPLE[0], "bank\ttop\t1\t1\t0.5\tbank"], fake_design()),
        "bad header": (["region\tside\tfrom\tto\tinstances"] + SAMPLE[1:], fake_design()),
        "overlap": (SAMPLE + ["more\tleft\t12\t14\t0.5\tlanes_other"], fake_design()),
        "cell in two regions": (SAMPLE + ["again\tright\t1\t5\t0.5\tbank.state_3"], fake_design()),
        "taken out of another region": (SAMPLE + ["again\tright\t1\t5\t0.5\tlanes_other -bank.state_3"],
                                        fake_design()),
    }
    for name, (lines, context) in broken.items():
        try:
            run(lines, context)
            failures.append("%s: accepted" % name)
        except FloorplanError as error:
            print("floorplan self-test: %s refused: %s" % (name, error))

    for failure in failures:
        print("FAIL: floorplan self-test: %s" % failure)
    if not failures:
        print("floorplan self-test: regions sized and filled, %d broken tables refused" % len(broken))
    return 1 if failures else 0


if "ctx" in globals():
    apply(ctx)
elif __name__ == "__main__":
    sys.exit(self_test() if sys.argv[1:] == ["--self-test"] else "usage: floorplan.py --self-test, "
             "or nextpnr-ecp5 --pre-place floorplan.py")
