"""Bump landings of iosm for the sign-off drop analysis.

openroad -python flow/power_sources.py LAYOUT.odb
"""

import sys

import odb

BUMP_PITCH = 40.0
LAYER = "M9"


def straps(block, name, dbu):
    """Middle x and y span of each M9 strap of a net."""
    found = []
    net = block.findNet(name)
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != LAYER:
                continue
            found.append(((shape.xMin() + shape.xMax()) / 2 / dbu, shape.yMin() / dbu, shape.yMax() / dbu))
    return sorted(found)


def main(layout):
    db = odb.dbDatabase.create()
    odb.read_db(db, layout)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0, y0, x1, y1 = (v / dbu for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    rails = {net: straps(block, net, dbu) for net in ("VDD", "VSS", "VDDA")}

    # The bump columns stand over every other VDD and VSS strap pair, and the
    # rows start half a pitch inside the core. The nets alternate along both.
    pairs = [x for x, _, _ in rails["VDD"]]
    columns = pairs[::2]
    sources = {"VDD": [], "VSS": []}
    for column, x in enumerate(columns):
        y = y0 + BUMP_PITCH / 2
        row = 0
        while y < y1:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            strap = min(rails[net], key=lambda s: abs(s[0] - x) + (0 if s[1] <= y <= s[2] else 1e6))
            sources[net].append((strap[0], y))
            y += BUMP_PITCH
            row += 1

    # VDDA lands on the middle of its own straps over the sensor
    vdda = rails["VDDA"]
    middle_x = sum(x for x, _, _ in vdda) / len(vdda)
    strap = min(vdda, key=lambda s: abs(s[0] - middle_x))
    sources["VDDA"] = [(strap[0], (strap[1] + strap[2]) / 2)]

    print("[power]")
    for net, points in sources.items():
        listed = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main(sys.argv[1])
