"""SLVT share of the standard cells in an iosm database (openroad -python)."""

import argparse
import os
import sys

import odb

RESULTS = "build/flow/results/asap7/iosm/base"
LIMIT_PCT = 32.0
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP")
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", default=f"{RESULTS}/6_final.odb")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"vt_share: FAIL, no database {args.odb}")
        return 1
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
    except Exception as error:
        print(f"vt_share: FAIL, could not read {args.odb}: {error}")
        return 1

    # Fill, decap and tap cells carry no logic and are left out.
    counts, areas = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            continue
        kind = flavour(master.getName())
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0) + master.getWidth() * master.getHeight()

    total = sum(counts.values())
    if not total:
        print(f"vt_share: FAIL, no standard cells in {args.odb}")
        return 1
    share = 100 * counts.get("SLVT", 0) / total
    area_share = 100 * areas.get("SLVT", 0) / sum(areas.values())
    mix = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"vt_share: {verdict}, SLVT {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%), "
          f"{area_share:.1f}% of their area; {mix}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
