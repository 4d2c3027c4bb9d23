"""Nets whose wires differ between release 1.0's routed database and the ECO's.

openroad -python eco/rerouted.py START.odb ECO.odb RESULTS_DIR

RESULTS_DIR holds eco1_nets.txt (the nets that the ECO routes) and
eco1_pins.txt (the pins that stopped a route attempt with DRT-1231).
"""

import sys
from pathlib import Path

import odb


def wires(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    found = {}
    for net in db.getChip().getBlock().getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            found[net.getName()] = None
            continue
        found[net.getName()] = tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.count()))
    return found


def names(path):
    if not path.exists():
        return []
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def main():
    start_path, eco_path, results = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    start, eco = wires(start_path), wires(eco_path)
    patch = set(names(results / "eco1_nets.txt"))
    pins = names(results / "eco1_pins.txt")

    changed = sorted(name for name in eco if name in start and eco[name] != start[name])
    added = sorted(name for name in eco if name not in start)
    removed = sorted(name for name in start if name not in eco)
    in_patch = [name for name in changed if name in patch]
    moved = [name for name in changed if name not in patch]

    print(f"rerouted: {len(changed)} nets of release 1.0 with other wires, {len(added)} new nets, "
          f"{len(removed)} nets removed")
    print(f"rerouted: {len(in_patch)} of the changed nets were routed by the ECO, "
          f"{len(moved)} were moved by the router")
    for pin in pins:
        print(f"rerouted: DRT-1231 on {pin}, its net routed afresh")
    for name in moved:
        print(f"rerouted: moved by the router {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
