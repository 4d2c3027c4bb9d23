"""Macro, sensor, keep-out and pin placement of iosm.

Run as `openroad -python floorplan.py LAYOUT COMMANDS`: it reads the floorplan
database, finds the macros by master and writes the Tcl that places them.
"""

import math
import sys

import odb

EDGE_STRIP = 15.0
BACK_GAP = 2.0
MIN_CHANNEL = 4.0
SENSOR_HALO = 4.0
SENSOR_CLEARANCE = 1.0
SENSOR_TRACK_ROOM = 0.1
MOUTH_DEPTH = 10.0
PIN_LENGTH = 0.2
CORNER_KEEP = 3.0
STACK_GAP = 0.54

DESCRIPTOR = "fakeram_256x128"
SUB_TABLE = "fakeram_256x64"
RETRY = "fakeram7_256x32"
REGFILE = "fakeregfile_128x64"
SENSOR = "thermal_sensor"


def group_of(insts, master, words):
    """Instances of one master whose name contains one of the words."""
    found = [i for i in insts if i.getMaster().getName() == master
             and any(w in i.getName() for w in words)]
    return sorted(found, key=lambda i: i.getName())


class Floorplan:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.tech = block.getDb().getTech()
        core = block.getCoreArea()
        self.x0 = core.xMin() / self.dbu
        self.y0 = core.yMin() / self.dbu
        self.width = core.dx() / self.dbu
        self.height = core.dy() / self.dbu
        die = block.getDieArea()
        self.die = [die.xMin() / self.dbu, die.yMin() / self.dbu,
                    die.xMax() / self.dbu, die.yMax() / self.dbu]
        self.commands = []
        self.placed = []
        self.keepouts = []

    def size(self, inst):
        master = inst.getMaster()
        return master.getWidth() / self.dbu, master.getHeight() / self.dbu

    def pins(self, inst):
        return sum(1 for term in inst.getMaster().getMTerms()
                   if term.getSigType() not in ("POWER", "GROUND"))

    def snap(self, value):
        return round(value * self.dbu) / self.dbu

    def on_track(self, inst, x, y, upward):
        """Corner that puts the macro's signal pins on the tracks of their layer."""
        for term in inst.getMaster().getMTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in term.getMPins():
                for shape in pin.getGeometry():
                    layer = shape.getTechLayer()
                    grid = self.block.findTrackGrid(layer)
                    if layer.getDirection() == "VERTICAL":
                        origin, _, step = grid.getGridPatternX(0)
                        pin_middle = (shape.xMin() + shape.xMax()) / 2
                        steps = math.ceil((x * self.dbu + pin_middle - origin) / step)
                        return (origin + steps * step - pin_middle) / self.dbu, self.snap(y)
                    origin, _, step = grid.getGridPatternY(0)
                    pin_middle = (shape.yMin() + shape.yMax()) / 2
                    steps = (y * self.dbu + pin_middle - origin) / step
                    steps = math.ceil(steps) if upward else math.floor(steps)
                    return self.snap(x), (origin + steps * step - pin_middle) / self.dbu
        return self.snap(x), self.snap(y)

    def place(self, inst, x, y, orient, upward=True):
        x, y = self.on_track(inst, self.x0 + x, self.y0 + y, upward)
        self.commands.append(
            f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
        width, height = self.size(inst)
        self.placed.append((inst, x, y, width, height, orient))
        return x, y

    def soft_blockage(self, x1, y1, x2, y2):
        self.commands.append(
            f"create_blockage -soft -region {{{self.x0 + x1:.3f} {self.y0 + y1:.3f} "
            f"{self.x0 + x2:.3f} {self.y0 + y2:.3f}}}")

    def channels(self, fixed, weights):
        """Split the width left over by the macros among the channels, by pin count."""
        slack = self.width - 2 * EDGE_STRIP - fixed
        widths = [max(MIN_CHANNEL, slack * w / sum(weights)) for w in weights]
        spare = slack - sum(widths)
        free = [i for i, w in enumerate(widths) if w > MIN_CHANNEL]
        for i in free:
            widths[i] += spare * weights[i] / sum(weights[j] for j in free)
        if min(widths) < MIN_CHANNEL:
            raise SystemExit(f"floorplan: macros do not fit a core {self.width:.1f} um wide")
        print("floorplan: channels " + ", ".join(f"{w:.1f} um for {p} pins" for w, p in zip(widths, weights)))
        return widths

    def north_row(self, pairs):
        """Pairs along the top edge, pin edges facing the channel inside each pair."""
        fixed = sum(sum(self.size(i)[0] for i in pair) for pair in pairs)
        fixed += BACK_GAP * (len(pairs) - 1)
        channels = self.channels(fixed, [sum(self.pins(i) for i in pair) for pair in pairs])
        x = EDGE_STRIP
        for (left, right), channel in zip(pairs, channels):
            left_width, left_height = self.size(left)
            right_width, right_height = self.size(right)
            self.place(left, x, self.height - left_height, "MY", upward=False)
            self.place(right, x + left_width + channel, self.height - right_height, "R0", upward=False)
            mouth = self.height - max(left_height, right_height)
            self.soft_blockage(x + left_width, mouth, x + left_width + channel, mouth + MOUTH_DEPTH)
            x += left_width + channel + right_width + BACK_GAP

    def south_row(self, ring, retry, sensor, context, table):
        """Release ring pair, retry queue over the sensor, then the 2 x 2 context and table groups."""
        ring_width = sum(self.size(i)[0] for i in ring)
        retry_width = self.size(retry)[0]
        sensor_width, sensor_height = self.size(sensor)
        # The sensor moves up to one M7 pitch east onto the tracks, so its
        # column has room for that and its west halo stays clear of the ring.
        column = max(retry_width, sensor_width + SENSOR_HALO + SENSOR_TRACK_ROOM)
        context_width = self.size(context[0])[0] * 2
        table_width = self.size(table[0])[0] * 2
        fixed = ring_width + column + context_width + table_width + BACK_GAP
        weights = [sum(self.pins(i) for i in ring), self.pins(retry),
                   sum(self.pins(i) for i in context), sum(self.pins(i) for i in table)]
        ring_channel, retry_channel, context_channel, table_channel = self.channels(fixed, weights)

        # release ring pair
        x = EDGE_STRIP
        self.stack_pair([ring[0]], [ring[1]], x, ring_channel)
        x += ring_width + ring_channel

        # The retry queue faces west across its own channel. The sensor sits
        # under it on the south edge, so its keep-out touches neither a pin
        # edge nor the channel where the merger's buses gather.
        x += retry_channel
        self.sensor_keepout(*self.place(sensor, x, 0.0, "R0"), sensor_width, sensor_height)
        self.place(retry, x, sensor_height + SENSOR_HALO + SENSOR_CLEARANCE, "R0")
        x += column

        # parent context against the sensor's pin-free side
        self.stack_pair(context[0::2], context[1::2], x, context_channel)
        x += context_width + context_channel + BACK_GAP

        # sub-command table
        self.stack_pair(table[0::2], table[1::2], x, table_channel)

    def stack_pair(self, left, right, x, channel):
        """Columns of macros stacked up from the south edge, facing a shared channel."""
        width = self.size(left[0])[0]
        tops = []
        for column, orient, insts in ((x, "MY", left), (x + width + channel, "R0", right)):
            y = 0.0
            for inst in insts:
                if y > 0.0:
                    self.stack_gap(column, y, width)
                    y += STACK_GAP
                y = self.place(inst, column, y, orient)[1] - self.y0 + self.size(inst)[1]
            tops.append(y)
        mouth = min(tops)
        self.soft_blockage(x + width, mouth - MOUTH_DEPTH, x + width + channel, mouth)

    def sensor_keepout(self, x, y, width, height):
        """No cells within the halo, and no M1 to M5 wire over sensor and halo."""
        x1 = max(self.die[0], x - SENSOR_HALO)
        y1 = max(self.die[1], y - SENSOR_HALO)
        x2 = min(self.die[2], x + width + SENSOR_HALO)
        y2 = min(self.die[3], y + height + SENSOR_HALO)
        self.commands.append(f"create_blockage -region {{{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}}")
        self.keepouts.append(tuple(round(v * self.dbu) for v in (x1, y1, x2, y2)))
        for level in range(1, 6):
            self.commands.append(
                f"odb::dbObstruction_create $block [$tech findLayer M{level}] "
                + " ".join(str(round(v * self.dbu)) for v in (x1, y1, x2, y2)))

    def stack_gap(self, x, y, width):
        """Stacked macros stand apart, so that a wire onto the lowest pin of the
        upper one keeps its spacing to the obstruction of the lower one."""
        box = (self.x0 + x, self.y0 + y, self.x0 + x + width, self.y0 + y + STACK_GAP)
        self.commands.append("create_blockage -region {" + " ".join(f"{v:.3f}" for v in box) + "}")
        self.keepouts.append(tuple(round(v * self.dbu) for v in box))

    def cut_rows(self):
        """Rows end at every keep-out, so that taps and end caps stay out of it."""
        cut = []
        pieces = []
        for row in self.block.getRows():
            box = row.getBBox()
            step = row.getSpacing()
            holes = sorted((x1, x2) for x1, y1, x2, y2 in self.keepouts
                           if box.xMax() > x1 and box.xMin() < x2 and box.yMax() > y1 and box.yMin() < y2)
            if not holes:
                continue
            cut.append(row.getName())
            site = row.getSite()
            site_query = f"[[[ord::get_db] findLib {site.getLib().getName()}] findSite {site.getName()}]"
            start = box.xMin()
            for index, (x1, x2) in enumerate(holes + [(box.xMax(), box.xMax())]):
                count = (x1 - start) // step
                if count > 0:
                    pieces.append(f"odb::dbRow_create $block {row.getName()}_{index} {site_query} "
                                  f"{start} {box.yMin()} {row.getOrient()} HORIZONTAL {count} {step}")
                start = max(start, box.xMin() + -(-(x2 - box.xMin()) // step) * step)
        self.commands.append("foreach row [$block getRows] {")
        self.commands.append(f"  if {{[$row getName] in {{{' '.join(cut)}}}}} {{ odb::dbRow_destroy $row }}")
        self.commands.append("}")
        self.commands.extend(pieces)

    def edge_pins(self, edge, groups, start, end):
        """Pins spread evenly along part of one edge, on the tracks of its layer."""
        names = [name for group in groups for name in group]
        layer = "M4" if edge in ("west", "east") else "M5"
        grid = self.tech.findLayer(layer).getPitch() / self.dbu
        offset = 0.012
        step = (end - start) / max(1, len(names) - 1)
        used = set()
        for index, name in enumerate(names):
            track = round((start + index * step - offset) / grid)
            while track in used:
                track += 1
            used.add(track)
            along = offset + track * grid
            if edge == "west":
                location, size = (self.die[0], along), (PIN_LENGTH, 0.024)
            elif edge == "east":
                location, size = (self.die[2], along), (PIN_LENGTH, 0.024)
            elif edge == "north":
                location, size = (along, self.die[3]), (0.024, PIN_LENGTH)
            else:
                location, size = (along, self.die[1]), (0.024, PIN_LENGTH)
            self.commands.append(
                f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
                f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")

    def bus(self, name):
        """Bit names of a port bus, most significant first."""
        bits = []
        for term in self.block.getBTerms():
            full = term.getName()
            if full == name:
                return [name]
            if full.startswith(name + "["):
                bits.append((int(full[len(name) + 1:-1]), full))
        if not bits:
            raise SystemExit(f"floorplan: no port {name}")
        return [full for _, full in sorted(bits, reverse=True)]

    def ports(self, *names):
        return [bit for name in names for bit in self.bus(name)]


def main(layout, output):
    db = odb.dbDatabase.create()
    odb.read_db(db, layout)
    block = db.getChip().getBlock()
    plan = Floorplan(block)
    insts = list(block.getInsts())

    # macros by master, groups told apart by their place in the hierarchy
    descriptors = group_of(insts, DESCRIPTOR, [""])
    tables = group_of(insts, SUB_TABLE, [""])
    retries = group_of(insts, RETRY, [""])
    sensors = group_of(insts, SENSOR, [""])
    contexts = group_of(insts, REGFILE, ["contexts."])
    free_lists = group_of(insts, REGFILE, ["tag_pool."])
    rings = group_of(insts, REGFILE, ["ring."])
    counts = [len(g) for g in (descriptors, tables, retries, sensors, contexts, free_lists, rings)]
    if counts != [4, 4, 1, 1, 4, 2, 2]:
        raise SystemExit(f"floorplan: unexpected macro groups {counts}")

    plan.north_row([descriptors[0:2], descriptors[2:4], free_lists])
    plan.south_row(rings, retries[0], sensors[0], contexts, tables)
    plan.cut_rows()

    # pins: host west, transport east, fabric side north, core clock south
    west = [plan.ports("host_sqe_valid", "host_sqe_ready", "host_sqe_qid", "host_sqe_data"),
            plan.ports("host_cqe_valid", "host_cqe_ready", "host_cqe_data")]
    east = [plan.ports("sub_valid", "sub_path", "sub_credit", "sub_sqe"),
            plan.ports("rdma_cqe_valid", "rdma_cqe_ready", "rdma_cqe_data",
                       "tcp_cqe_valid", "tcp_cqe_ready", "tcp_cqe_data")]
    fabric = [plan.ports("scan_en", "scan_mode", "scan_in", "scan_out"),
              plan.ports("fabric_clk", "fabric_rst_n", "ahb_hsel", "ahb_haddr", "ahb_htrans",
                         "ahb_hwrite", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hmastlock",
                         "ahb_hwdata", "ahb_hready", "ahb_hrdata", "ahb_hreadyout", "ahb_hresp",
                         "ref_clk", "ref_rst_n", "temp_alarm")]
    low, high = plan.die[1] + CORNER_KEEP, plan.die[3] - CORNER_KEEP
    plan.edge_pins("west", west, high, low)
    plan.edge_pins("east", east, high, low)
    left, right = plan.die[0] + CORNER_KEEP, plan.die[2] - CORNER_KEEP
    plan.edge_pins("north", fabric[:1], left + EDGE_STRIP, (left + right) / 2)
    plan.edge_pins("north", fabric[1:], (left + right) / 2 + EDGE_STRIP, right)
    middle = (left + right) / 2
    plan.edge_pins("south", [["core_rst_n", "core_clk"]], middle - 1.0, middle + 1.0)

    with open(output, "w") as out:
        out.write("set block [ord::get_db_block]\nset tech [[ord::get_db] getTech]\n")
        out.write("\n".join(plan.commands) + "\n")
    macro_area = sum(w * h for _, _, _, w, h, _ in plan.placed)
    print(f"floorplan: core {plan.width:.2f} x {plan.height:.2f} um, "
          f"{len(plan.placed)} macros, {macro_area:.0f} um2")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
