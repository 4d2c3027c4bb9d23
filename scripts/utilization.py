"""Utilization of the routed iosm core: cells, taps and macros over the core area (openroad -python)."""

import argparse
import os
import sys

import odb

RESULTS = "build/flow/results/asap7/iosm/base"
TARGET_PCT = 53.0
TOLERANCE_POINTS = 3.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", default=f"{RESULTS}/6_final.odb")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"utilization: FAIL, no database {args.odb}")
        return 1
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
    except Exception as error:
        print(f"utilization: FAIL, could not read {args.odb}: {error}")
        return 1

    # Fill and decap cells (LEF class CORE SPACER) only take up what is left.
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = {"cells": 0, "taps": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            used["macros"] += area
        elif master.getType() == "CORE_WELLTAP":
            used["taps"] += area
        elif master.getType() != "CORE_SPACER":
            used["cells"] += area

    if not core_area or not used["cells"]:
        print(f"utilization: FAIL, no core or no cells in {args.odb}")
        return 1
    dbu = block.getDbUnitsPerMicron() ** 2
    percent = 100 * sum(used.values()) / core_area
    parts = ", ".join(f"{kind} {area / dbu:.0f}" for kind, area in used.items())
    verdict = "PASS" if abs(percent - TARGET_PCT) <= TOLERANCE_POINTS else "FAIL"
    print(f"utilization: {verdict}, {percent:.1f}% of the {core_area / dbu:.0f} um2 core "
          f"(target {TARGET_PCT:.0f} +- {TOLERANCE_POINTS:.0f} points); {parts} um2")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
