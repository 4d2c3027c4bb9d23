"""Route only an ECO's nets, with every other net held as a special net.

openroad -python eco/held_route.py IN.odb OUT.odb WORK_DIR THREADS PINS RELEASED LEF...
openroad -python eco/held_route.py --base START.odb BASE_REPORT THREADS
openroad -python eco/held_route.py --check OUT.odb WORK_DIR THREADS RELEASED BASE_REPORT

PINS lists pins (INSTANCE/PIN) that stopped an earlier route with DRT-1231.
Their nets lose their wires and are routed too. RELEASED lists the held nets
of an earlier attempt's violations. They keep their wires, as plain nets
that the router may move. An attempt that ends with violations on held nets
adds them to RELEASED and exits with 3. The check runs the router's own
check on the routed database, in a process of its own for memory, and
likewise releases the held nets in violations at the ECO's nets and cells
that the start database (BASE_REPORT) does not have.
"""

import bisect
import sys
from pathlib import Path

import odb
from openroad import Design, Tech


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


def via_of(shape):
    return shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()


def hold_net(net):
    swire = odb.dbSWire.create(net, "ROUTED")
    count = 0
    for shape in wire_shapes(net.getWire()):
        if shape.isVia():
            x, y = shape.getViaXY()
            odb.dbSBox.create(swire, via_of(shape), x, y, "NONE")
        else:
            odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
        count += 1
    odb.dbWire.destroy(net.getWire())
    net.setSpecial()
    return count


def shapes(wire):
    found = []
    for shape in wire_shapes(wire):
        if shape.isVia():
            found.append((via_of(shape).getName(), *shape.getViaXY()))
        else:
            found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


def copy_wire(source, net):
    """Copy a wire into a net of another database, and check its shapes."""
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    wire.append(source)
    if shapes(wire) != shapes(source):
        raise RuntimeError(f"held_route: the copy of {net.getName()} has other shapes")


# Each route stops after these iterations. On the first ECO database the
# violations on held shapes stood at 16 from the fifth on.
ITERATIONS = 8


def wire_guides(block, wire):
    """Guides of a routed net, one box for each gcell under each of its shapes.

    The router reads a box that spans gcells across a layer's direction as
    one track, and then finds pins outside the guides (DRT-0215).
    """
    grid = block.getGCellGrid()
    columns, rows = grid.getGridX(), grid.getGridY()
    die = block.getDieArea()
    columns, rows = columns + [die.xMax()], rows + [die.yMax()]

    def cells(lines, low, high):
        first = max(bisect.bisect_right(lines, low) - 1, 0)
        last = min(bisect.bisect_right(lines, high - 1) - 1, len(lines) - 2)
        return range(first, last + 1)

    boxes = set()
    for shape in wire_shapes(wire):
        if shape.isVia():
            layers = [via_of(shape).getBottomLayer(), via_of(shape).getTopLayer()]
        else:
            layers = [shape.getTechLayer()]
        for column in cells(columns, shape.xMin(), shape.xMax()):
            for row in cells(rows, shape.yMin(), shape.yMax()):
                for layer in layers:
                    boxes.add((columns[column], rows[row], columns[column + 1], rows[row + 1], layer.getName()))
    return sorted(boxes)


def placed_box(inst, box):
    """A master's rectangle where the instance puts it."""
    x, y = inst.getLocation()
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient == "R0":
        return x + x1, y + y1, x + x2, y + y2
    if orient == "MX":
        return x + x1, y + height - y2, x + x2, y + height - y1
    if orient == "MY":
        return x + width - x2, y + y1, x + width - x1, y + y2
    if orient == "R180":
        return x + width - x2, y + height - y2, x + width - x1, y + height - y1
    raise RuntimeError(f"held_route: {inst.getName()} has the orientation {orient}")


class CellShapes:
    """Pins and obstructions of the cells on the nets to route, by gcell."""

    STEP = 570

    def __init__(self, block, routed):
        self.buckets = {}
        cells = {term.getInst() for name in routed for term in block.findNet(name).getITerms()
                 if not term.getInst().getMaster().isBlock()}
        for inst in cells:
            for term in inst.getITerms():
                if term.getSigType() in ("POWER", "GROUND"):
                    continue
                net = term.getNet()
                for pin in term.getMTerm().getMPins():
                    for box in pin.getGeometry():
                        self.add(box.getTechLayer(), placed_box(inst, box), None if net is None else net.getName())
            for box in inst.getMaster().getObstructions():
                self.add(box.getTechLayer(), placed_box(inst, box), None)

    def add(self, layer, rect, net):
        if layer is None:
            return
        x1, y1, x2, y2 = rect
        for column in range(x1 // self.STEP, x2 // self.STEP + 1):
            for row in range(y1 // self.STEP, y2 // self.STEP + 1):
                self.buckets.setdefault((layer.getName(), column, row), []).append((rect, net))

    def conflict(self, layer, rect, net):
        # closer than the layer's spacing to a pin of another net or to an
        # obstruction
        gap = max(layer.getSpacing() - 1, 0)
        x1, y1, x2, y2 = rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap
        for column in range(x1 // self.STEP, x2 // self.STEP + 1):
            for row in range(y1 // self.STEP, y2 // self.STEP + 1):
                for (a1, b1, a2, b2), owner in self.buckets.get((layer.getName(), column, row), ()):
                    if owner != net and a1 <= x2 and x1 <= a2 and b1 <= y2 and y1 <= b2:
                        return True
        return False

    def blocks(self, net):
        for shape in wire_shapes(net.getWire()):
            if shape.isVia():
                x, y = shape.getViaXY()
                for box in via_of(shape).getBoxes():
                    rect = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                    if self.conflict(box.getTechLayer(), rect, net.getName()):
                        return True
            elif self.conflict(shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                               net.getName()):
                return True
        return False


def names(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


# A released net's stored guides are those of release 1.0's first global
# route, which no longer meet its pins, so it gets guides from its wires.
def write_guides(block, start_block, routed, released, path):
    with open(path, "w") as out:
        for name in routed + released:
            out.write(f"{name}\n(\n")
            if name in released:
                boxes = wire_guides(block, block.findNet(name).getWire())
            else:
                boxes = [(guide.getBox().xMin(), guide.getBox().yMin(), guide.getBox().xMax(),
                          guide.getBox().yMax(), guide.getLayer().getName())
                         for guide in start_block.findNet(name).getGuides()]
            for box in boxes:
                out.write("%d %d %d %d %s\n" % box)
            out.write(")\n")


def violations(report):
    found = list(violation_sources(report))
    return len(found), {source for sources in found for source in sources if source[0] in ("net", "iterm")}


def router_check(design, report, threads):
    report.unlink(missing_ok=True)
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString(f"""set die [[ord::get_db_block] getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file {report} -marker_name eco""")


def base_check(start, report, threads):
    tech = Tech()
    design = Design(tech)
    design.readDb(start)
    router_check(design, Path(report), threads)
    print(f"held_route: {sum(1 for _ in violation_sources(Path(report)))} violations in {start}")
    return 0


def check_routes(target, work, threads, released_path, base_report):
    """Run the router's own check on the spliced database. A violation at
    the ECO's nets or cells releases the held nets in it. In the route's
    session the router keeps no corner or end-of-line spacing to a special
    net's shapes."""
    routed = names(work / "routed.txt")
    released = names(released_path)
    cells = {plain(name) for name in names(work / "cells.txt")}
    tech = Tech()
    design = Design(tech)
    design.readDb(target)
    block = design.getBlock()
    report = work / "check.rpt"
    router_check(design, report, threads)

    # Violations that release 1.0's database has as well are left alone.
    known = {place for place, _ in violation_sources(base_report, True)}
    eco = {plain(name) for name in routed + released}
    touching = 0
    held = set()
    for place, sources in violation_sources(report, True):
        if place in known:
            continue
        nets = set()
        ours = False
        for kind, name in sources:
            if kind == "net":
                nets.add(plain(name))
            elif kind in ("inst", "iterm"):
                ours = ours or plain(name if kind == "inst" else name.rsplit("/", 1)[0]) in cells
                if kind == "iterm":
                    nets.add(plain(net_name(block, kind, name) or ""))
        ours = ours or bool(nets & eco)
        if ours:
            touching += 1
            held |= nets - eco - {"", "VDD", "VSS", "VDDA"}
    held = {block.findNet(name) or block.findNet(escaped(name)) for name in held}
    more = sorted(net.getName() for net in held if net is not None)
    print(f"held_route: {touching} violations at the ECO's nets and cells in {target}")
    if not touching:
        return 0
    Path(target).unlink()
    if not more:
        print("held_route: no held net in them")
        return 1
    released_path.write_text("".join(f"{name}\n" for name in released + more))
    print(f"held_route: {len(more)} held nets released for the next attempt: {' '.join(more)}")
    return 3


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def violation_sources(report, with_place=False):
    """Each violation's sources, with its type and box if asked."""
    place = sources = None
    for line in report.read_text().splitlines():
        if line.startswith("violation type"):
            if sources is not None:
                yield (tuple(place), sources) if with_place else sources
            place, sources = [line.strip()], []
        elif line.strip().startswith("srcs:") and sources is not None:
            sources += [tuple(item.partition(":")[::2]) for item in line.split()[1:]]
        elif line.strip().startswith("bbox") and place is not None:
            place.append(line.strip())
    if sources is not None:
        yield (tuple(place), sources) if with_place else sources


def net_name(block, kind, name):
    if kind == "net":
        return name
    inst_name, pin_name = name.rsplit("/", 1)
    inst = block.findInst(inst_name) or block.findInst(escaped(plain(inst_name)))
    if inst is None:
        return None
    term = inst.findITerm(pin_name)
    net = None if term is None else term.getNet()
    return None if net is None else net.getName()


def main():
    if sys.argv[1] == "--base":
        return base_check(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    if sys.argv[1] == "--check":
        return check_routes(sys.argv[2], Path(sys.argv[3]), int(sys.argv[4]), Path(sys.argv[5]), Path(sys.argv[6]))
    source, target, work, threads = sys.argv[1], sys.argv[2], Path(sys.argv[3]), int(sys.argv[4])
    pins = names(Path(sys.argv[5]))
    released_path = Path(sys.argv[6])
    released = names(released_path)
    lefs = sys.argv[7:]
    work.mkdir(parents=True, exist_ok=True)

    # route list and DEF of the start database
    start = odb.dbDatabase.create()
    odb.read_db(start, source)
    start_block = start.getChip().getBlock()
    for pin in pins:
        inst_name, pin_name = pin.rsplit("/", 1)
        net = start_block.findInst(inst_name).findITerm(pin_name).getNet()
        if net.getWire() is None:
            raise RuntimeError(f"held_route: {pin} is on {net.getName()}, which the patch routes already")
        odb.dbWire.destroy(net.getWire())
        print(f"held_route: {net.getName()} routed afresh, for the pin {pin}")
    routed = [net.getName() for net in start_block.getNets()
              if not net.isSpecial() and net.getWire() is None and net.getTermCount() > 1]
    unguided = [name for name in routed if not list(start_block.findNet(name).getGuides())]
    if unguided:
        raise RuntimeError(f"held_route: {len(unguided)} nets to route have no guides, first {unguided[:5]}")
    odb.write_def(start_block, str(work / "start.def"))

    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(str(work / "start.def"))
    block = design.getBlock()
    design.evalTclString(f"set_thread_count {threads}")

    # Held nets become special nets, so that the router can't move them.
    # The tree's clock nets carry a non-default rule, and the router draws
    # every such net anew otherwise. A net whose wires run over the pins or
    # obstructions of a cell on the nets to route is released: the router
    # checks nothing between two fixed shapes, and such wires shorted to
    # the M2 inside new scan flops.
    cell_shapes = CellShapes(block, routed)
    cells = {term.getInst().getName() for name in routed for term in block.findNet(name).getITerms()}
    held = shapes = 0
    blocked = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in released:
            continue
        if cell_shapes.blocks(net):
            blocked.append(net.getName())
            continue
        shapes += hold_net(net)
        held += 1
    if blocked:
        print(f"held_route: {len(blocked)} nets over the cells to connect released: {' '.join(blocked)}")
    released = released + blocked
    print(f"held_route: {held} nets held with {shapes} shapes, {len(routed)} nets to route, "
          f"{len(released)} released")

    guides = work / "route.guide"
    write_guides(block, start_block, routed, released, guides)
    design.evalTclString(f"read_guides {guides}")
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
    report = work / "drc.rpt"
    report.unlink(missing_ok=True)
    design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 -droute_end_iter {ITERATIONS}")

    # A violation that the router can't clear on held shapes releases the
    # held nets in it for the next attempt.
    count, sources = violations(report)
    print(f"held_route: {count} violations after detailed routing")
    if count:
        more = sorted({net_name(block, kind, name) for kind, name in sources}
                      - {None, "VDD", "VSS", "VDDA"} - set(routed) - set(released))
        if not more:
            print(f"held_route: no held net in the violations of {report}")
            return 1
        released_path.write_text("".join(f"{name}\n" for name in released + more))
        print(f"held_route: {len(more)} held nets released for the next attempt: {' '.join(more)}")
        return 3

    missing = [name for name in routed + released if block.findNet(name).getWire() is None]
    if missing:
        raise RuntimeError(f"held_route: {len(missing)} nets without wires, first {missing[:5]}")
    for name in routed + released:
        copy_wire(block.findNet(name).getWire(), start_block.findNet(name))
    odb.write_db(start, target)
    (work / "routed.txt").write_text("".join(f"{name}\n" for name in routed))
    (work / "cells.txt").write_text("".join(f"{name}\n" for name in sorted(cells)))
    released_path.write_text("".join(f"{name}\n" for name in released))
    print(f"held_route: {len(routed)} nets routed and {len(released)} released nets into {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
