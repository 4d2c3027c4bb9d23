"""Release 1.0's wire record back on the nets whose routed shapes it already has.

openroad -python eco/restore_wires.py START.odb ROUTED.odb OUT.odb

The detailed router writes out again every net of the clock tree's
non-default rule, and a few others, with the same shapes as before but a
different record: with the rules taken off for the route, the tree's clock
nets lose their rule in the record. Every net of ROUTED.odb whose pins and
routing statements in the DEF (paths, vias and patch rectangles) and whose
shapes (layer, rectangle, via) equal those of START.odb gets START.odb's
record back, and the copy is checked against it. Nets that differ in either
keep the router's wires. TAPER is left out of the compare: it marks a
default-width segment of a net with a rule, and the tree's rules have the
default widths. The shapes alone miss the router's patch
rectangles: two nets whose only change was such a patch, at the corner of
a new flop's pin, failed the corner spacing rule with their old record.
"""

import os
import sys
import tempfile

import odb


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append(("via", via.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                found.append((shape.getTechLayer().getName(), "", shape.xMin(), shape.yMin(), shape.xMax(),
                              shape.yMax()))
    return sorted(found)


def record(wire):
    return tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.count()))


def pins(net):
    return (sorted((term.getId(), term.getInst().getName(), term.getMTerm().getName()) for term in net.getITerms()),
            sorted((term.getId(), term.getName()) for term in net.getBTerms()))


def def_routes(block):
    """Routing statements of each net in the DEF that odb writes, sorted."""
    handle, path = tempfile.mkstemp(suffix=".def")
    os.close(handle)
    try:
        if not odb.write_def(block, path):
            raise RuntimeError("restore_wires: write_def failed")
        routes = {}
        name = None
        in_nets = False
        with open(path) as text:
            for line in text:
                line = line.strip()
                if line.startswith("NETS "):
                    in_nets = True
                    continue
                if line.startswith("END NETS"):
                    break
                if not in_nets:
                    continue
                if line.startswith("- "):
                    name = line.split()[1].replace("\\", "")
                    routes[name] = []
                    continue
                if line.startswith("+ ROUTED "):
                    line = line[len("+ ROUTED "):]
                elif line.startswith("NEW "):
                    line = line[len("NEW "):]
                else:
                    continue
                # the shapes, with their widths, are compared as well
                routes[name].append(" ".join(word for word in line.rstrip(";").split() if word != "TAPER"))
        return {key: sorted(value) for key, value in routes.items()}
    finally:
        os.unlink(path)


def block_of(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def main():
    start_path, routed_path, out_path = sys.argv[1:4]
    _, start = block_of(start_path)
    routed_db, routed = block_of(routed_path)
    start_routes = def_routes(start)
    routed_routes = def_routes(routed)
    restored = 0
    differ = 0
    for net in routed.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        old = start.findNet(net.getName())
        if old is None or old.getWire() is None or record(old.getWire()) == record(net.getWire()):
            continue
        key = net.getName().replace("\\", "")
        if key not in start_routes or key not in routed_routes:
            print(f"restore_wires: {net.getName()} is missing from the DEF")
            return 1
        if (pins(old) != pins(net) or start_routes[key] != routed_routes[key]
                or shapes(old.getWire()) != shapes(net.getWire())):
            differ += 1
            continue
        odb.dbWire.destroy(net.getWire())
        wire = odb.dbWire.create(net)
        wire.append(old.getWire())
        if record(wire) != record(old.getWire()) or shapes(wire) != shapes(old.getWire()):
            print(f"restore_wires: the copy of {net.getName()} differs from release 1.0's record")
            return 1
        restored += 1
    print(f"restore_wires: {restored} nets as routed in release 1.0 take its wire record back, "
          f"{differ} nets keep the router's wires")
    odb.write_db(routed_db, out_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
