"""Sites for the ECO's new cells where the kept wires leave their pins free.

openroad -python eco/sites.py PATCHED.odb CELLS.txt OUT.txt

CELLS.txt names the cells to place, one a line, each already at its target
point. OUT.txt gets "name x y orientation" in database units for each.

A new cell under kept M2 wires or vias has no free pin access, and on the
first ECO databases the router cleared that by moving about 600 nets that
the patch did not touch. Each cell therefore takes the free sites near its
target with the fewest kept wires over them, one site clear of any other
cell on both sides.
"""

import sys

import numpy
import odb

WINDOW_UM = 10.0
WINDOW_ROWS = 15
PADDING = 1
# cost of a site: kept M2 wires and V1 or V2 vias over it, M3 crossing it,
# and the distance from the target
WEIGHT_M2 = 1.0
WEIGHT_VIA = 2.0
WEIGHT_M3 = 0.3
WEIGHT_UM = 0.5


def main():
    odb_path, cells_path, out_path = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    names = [line.strip() for line in open(cells_path) if line.strip()]
    movable = [block.findInst(name) for name in names]
    if any(inst is None for inst in movable):
        sys.exit("sites: a cell of the list is not in the database")
    moving = {inst.getName() for inst in movable}

    # site grid of the core
    rows = list(block.getRows())
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()
    core = block.getCoreArea()
    x_origin, y_origin = core.xMin(), core.yMin()
    columns = (core.xMax() - x_origin) // site_width + 1
    row_count = (core.yMax() - y_origin) // row_height + 1
    valid = numpy.zeros((row_count, columns), dtype=bool)
    orient = {}
    for row in rows:
        x, y = row.getOrigin()
        index = (y - y_origin) // row_height
        start = (x - x_origin) // site_width
        valid[index, start:start + row.getSiteCount()] = True
        orient[index] = row.getOrient()

    def span(box):
        row_low = max(0, (box.yMin() - y_origin) // row_height)
        row_high = min(row_count, -(-(box.yMax() - y_origin) // row_height))
        column_low = max(0, (box.xMin() - x_origin) // site_width)
        column_high = min(columns, -(-(box.xMax() - x_origin) // site_width))
        return row_low, row_high, column_low, column_high

    # sites taken by cells that stay, and by placement blockages
    taken = numpy.zeros((row_count, columns), dtype=bool)
    for inst in block.getInsts():
        if inst.getName() in moving or not inst.isPlaced() or inst.getMaster().getType() == "CORE_SPACER":
            continue
        row_low, row_high, column_low, column_high = span(inst.getBBox())
        taken[row_low:row_high, column_low:column_high] = True
    for blockage in block.getBlockages():
        row_low, row_high, column_low, column_high = span(blockage.getBBox())
        taken[row_low:row_high, column_low:column_high] = True

    # kept wires over each site, leaving out the nets of the cells to place,
    # which are routed afresh
    rerouted = set()
    for inst in movable:
        for term in inst.getITerms():
            if term.getNet() is not None:
                rerouted.add(term.getNet().getName())
    cost = numpy.zeros((row_count, columns))
    decoder = odb.dbWireDecoder()

    def add_point(layer_weight, x, y):
        row = (y - y_origin) // row_height
        column = (x - x_origin) // site_width
        if 0 <= row < row_count and 0 <= column < columns:
            cost[row, column] += layer_weight

    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName() in rerouted:
            continue
        decoder.begin(wire)
        layer, last = None, None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer, last = decoder.getLayer().getName(), None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
                if last is not None and layer in ("M2", "M3"):
                    x0, x1 = sorted((last[0], point[0]))
                    y0, y1 = sorted((last[1], point[1]))
                    row_low = max(0, (y0 - y_origin) // row_height)
                    row_high = min(row_count - 1, (y1 - y_origin) // row_height)
                    column_low = max(0, (x0 - x_origin) // site_width)
                    column_high = min(columns - 1, (x1 - x_origin) // site_width)
                    weight = WEIGHT_M2 if layer == "M2" else WEIGHT_M3
                    cost[row_low:row_high + 1, column_low:column_high + 1] += weight
                last = point
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                if last is not None and bottom in ("M1", "M2"):
                    add_point(WEIGHT_VIA, *last)
                layer = top if layer == bottom else bottom

    def search(inst, padding, reach_um):
        width = -(-inst.getMaster().getWidth() // site_width)
        x, y = inst.getLocation()
        target_row = min(max((y - y_origin) // row_height, 0), row_count - 1)
        target_column = min(max((x - x_origin) // site_width, 0), columns - 1)
        reach = int(reach_um * micron // site_width)
        rows_reach = int(WINDOW_ROWS * reach_um / WINDOW_UM)
        best = None
        for row in range(max(0, target_row - rows_reach), min(row_count, target_row + rows_reach + 1)):
            low = max(0, target_column - reach - padding)
            high = min(columns, target_column + reach + width + padding)
            free = (valid[row, low:high] & ~taken[row, low:high]).astype(int)
            span_free = numpy.convolve(free, numpy.ones(width + 2 * padding, dtype=int), "valid")
            span_cost = numpy.convolve(cost[row, low + padding:high], numpy.ones(width), "valid")
            count = min(len(span_free), len(span_cost))
            if count <= 0:
                continue
            starts = numpy.arange(count) + low + padding
            distance = (numpy.abs(starts - target_column) * site_width + abs(row - target_row) * row_height) / micron
            score = span_cost[:count] + WEIGHT_UM * distance
            score[span_free[:count] < width + 2 * padding] = numpy.inf
            pick = int(numpy.argmin(score))
            if numpy.isfinite(score[pick]) and (best is None or score[pick] < best[0]):
                best = (score[pick], row, int(starts[pick]), span_cost[pick], width)
        return best

    # Cells in turn, the widest first. Where no site with a clear site on
    # each side is near, the clearance goes first and then the reach doubles.
    movable.sort(key=lambda inst: (-inst.getMaster().getWidth(), inst.getName()))
    lines = []
    total_cost = 0.0
    crowded = 0
    for inst in movable:
        best = search(inst, PADDING, WINDOW_UM)
        if best is None:
            crowded += 1
            best = search(inst, 0, WINDOW_UM) or search(inst, 0, 2 * WINDOW_UM)
        if best is None:
            sys.exit(f"sites: no free site within {2 * WINDOW_UM} um of {inst.getName()}")
        _, row, column, wires, width = best
        taken[row, column:column + width] = True
        total_cost += wires
        lines.append(f"{inst.getName()} {x_origin + column * site_width} {y_origin + row * row_height} {orient[row]}")

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"sites: {len(lines)} cells placed, {crowded} without a clear site beside them, "
          f"{total_cost:.1f} kept wire crossings over them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
