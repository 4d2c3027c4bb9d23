"""Bump landings of iosm for the sign-off drop analysis.

openroad -python flow/power_sources.py LAYOUT.odb
"""

import sys

import odb

BUMP_PITCH = 40.0
PAD = 16.0
LAYER = "M9"


def straps(block, name, dbu):
    """Boxes of the M9 straps of a net."""
    found = []
    for swire in block.findNet(name).getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != LAYER:
                continue
            found.append(tuple(v / dbu for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return found


def landing(boxes, x, y):
    """Points that tile the overlap of a pad at x, y with the straps, one a strap width apart."""
    points = []
    for x0, y0, x1, y1 in boxes:
        left, right = max(x0, x - PAD / 2), min(x1, x + PAD / 2)
        bottom, top = max(y0, y - PAD / 2), min(y1, y + PAD / 2)
        width = x1 - x0
        if right - left < width or top - bottom < width:
            continue
        middle = (x0 + x1) / 2
        step = bottom + width / 2
        while step <= top - width / 2 + 1e-6:
            points.append((middle, step))
            step += width
    return points


def main(layout):
    db = odb.dbDatabase.create()
    odb.read_db(db, layout)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0, y0, x1, y1 = (v / dbu for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    sensor = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "thermal_sensor")
    box = sensor.getBBox()
    sensor_x = (box.xMin() + box.xMax()) / 2 / dbu
    sensor_y = (box.yMin() + box.yMax()) / 2 / dbu

    # The bump array has a site over the sensor, which is the VDDA bump.
    # VDD and VSS alternate on the other sites along rows and columns.
    rails = {net: straps(block, net, dbu) for net in ("VDD", "VSS", "VDDA")}
    sources = {"VDD": [], "VSS": [], "VDDA": []}
    first_column = -int((sensor_x - x0) // BUMP_PITCH)
    column = first_column
    while sensor_x + column * BUMP_PITCH < x1:
        x = sensor_x + column * BUMP_PITCH
        row = 0
        while sensor_y + row * BUMP_PITCH < y1:
            y = sensor_y + row * BUMP_PITCH
            if column == 0 and row == 0:
                net = "VDDA"
            else:
                net = "VDD" if (column + row) % 2 else "VSS"
            sources[net].extend(landing(rails[net], x, y))
            row += 1
        column += 1

    # VDDA straps are shorter than a strap width is wide apart, so each
    # gets its middle point.
    if not sources["VDDA"]:
        sources["VDDA"] = [((a + c) / 2, (b + d) / 2) for a, b, c, d in rails["VDDA"]]

    print("[power]")
    for net, points in sources.items():
        listed = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main(sys.argv[1])
