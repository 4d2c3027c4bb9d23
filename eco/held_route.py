"""Route only an ECO's nets, with every other net held as a special net.

openroad -python eco/held_route.py IN.odb OUT.odb WORK_DIR THREADS PINS RELEASED LEF...

PINS lists pins (INSTANCE/PIN) that stopped an earlier route with DRT-1231.
Their nets lose their wires and are routed too. RELEASED lists the held nets
of an earlier attempt's violations. They keep their wires, as plain nets
that the router may move. An attempt that ends with violations on held nets
adds them to RELEASED and exits with 3.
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
    count = 0
    sources = set()
    for line in report.read_text().splitlines():
        if line.startswith("violation type"):
            count += 1
        elif line.strip().startswith("srcs:"):
            for item in line.split()[1:]:
                kind, _, name = item.partition(":")
                if kind in ("net", "iterm"):
                    sources.add((kind, name))
    return count, sources


def net_name(block, kind, name):
    if kind == "net":
        return name
    inst_name, pin_name = name.rsplit("/", 1)
    net = block.findInst(inst_name).findITerm(pin_name).getNet()
    return None if net is None else net.getName()


def main():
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
    # every such net anew otherwise.
    held = shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in released:
            continue
        shapes += hold_net(net)
        held += 1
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
    print(f"held_route: {len(routed)} nets routed and {len(released)} released nets into {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
