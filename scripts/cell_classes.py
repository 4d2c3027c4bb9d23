"""Standard cells of an iosm database by class, with area and, from a power table, power (openroad -python)."""

import argparse
import csv
import os
import re
import sys

import odb

RESULTS = "build/flow/results/asap7/iosm/base"
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
REGISTERS = ("DFF", "SDF", "DHL", "DLL")
TIES = ("TIEHI", "TIELO")
CLOCK_PREFIXES = ("clkbuf_", "clkload", "delaybuf_", "skew_")
REPAIR_PREFIXES = ("input", "output", "place", "rebuffer", "split", "wire", "load_slew", "far_load", "max_cap",
                   "max_length", "clone", "eco1_input", "scan_out_buffer")
SCAN_PINS = ("SI", "SE")
SUPPLIES = ("POWER", "GROUND")

# The ECO copies its patch logic from the synthesized netlist as eco1_cell_*,
# so those count as synthesis names too.
SYNTHESIS_NAME = re.compile(r"^_\d+_|[.$]|^eco1_cell_")
SPARE_NAME = re.compile(r"^spare_\d+_[a-z0-9]+$")

# hold rounds of the flow, of release 1.2 (r12_hold, then r12_<round>_hold)
# and of releases 1.0 and 1.1
HOLD_NAME = re.compile(r"^(hold|r12_hold|r12_\d+_hold|hold_eco|eco1_hold|eco1_last_hold)\d+$")

CLASSES = ["spare cells", "hold buffers", "port-balance buffers", "clock buffers and gates", "flops and latches",
           "repair and port buffers", "logic"]
# Port-balance buffers drive leaf clock nets, so they count in the clock
# network as the signoff command counts them.
GROUPS = {"clock buffers and gates": "clock network", "port-balance buffers": "clock network",
          "flops and latches": "registers"}
APART = ["taps, fill and decap", "SRAMs", "sensor", "other macros"]
KINDS = ["internal", "switching", "leakage", "total"]


def output_nets(inst):
    return [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]


def classify(inst):
    """Class of one instance, and the sub-row that it also counts in, if any."""
    name = inst.getName()
    master = inst.getMaster()
    cell = master.getName()
    if master.isBlock():
        if cell.startswith("fake"):
            return "SRAMs", None
        return ("sensor" if cell == "thermal_sensor" else "other macros"), None
    if master.getType() in PHYSICAL:
        return "taps, fill and decap", None

    if SPARE_NAME.match(name):
        return "spare cells", name.split("_")[-1]
    hold = HOLD_NAME.match(name)
    if hold:
        return "hold buffers", hold.group(1)
    synthesis = bool(SYNTHESIS_NAME.search(name))
    if name.startswith("port_balance"):
        return "port-balance buffers", None
    if name.startswith(CLOCK_PREFIXES):
        return "clock buffers and gates", next(prefix for prefix in CLOCK_PREFIXES if name.startswith(prefix))
    if cell.startswith("ICG"):
        return "clock buffers and gates", "clock gates (ICG*)"
    if any(net.getSigType() == "CLOCK" for net in output_nets(inst)):
        return "clock buffers and gates", "other cells on clock nets"
    if cell.startswith(REGISTERS):
        return "flops and latches", ("lockup latches (scan_lockup_*)" if name.startswith("scan_lockup_") else None)
    if cell.startswith(BUFFERS + INVERTERS) and not synthesis:
        known = [prefix for prefix in REPAIR_PREFIXES if name.startswith(prefix)]
        return "repair and port buffers", max(known, key=len) if known else re.sub(r"\d+$", "", name) + " (unlisted)"
    return "logic", None


def tied(net):
    """Whether a net is a supply or is driven by a tie cell."""
    if net.getSigType() in SUPPLIES:
        return True
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    return bool(drivers) and all(term.getInst().getMaster().getName().startswith(TIES) for term in drivers)


def spare_problems(spares):
    """Spares on a scan chain, with a loaded output, or with an input that is not tied."""
    names = {inst.getName() for inst in spares}
    on_chain, loaded, open_inputs = [], [], []
    for inst in spares:
        is_tie = inst.getMaster().getName().startswith(TIES)
        for term in inst.getITerms():
            if term.getMTerm().getSigType() in SUPPLIES:
                continue
            net = term.getNet()
            pin = f"{inst.getName()}/{term.getMTerm().getName()}"
            if term.isOutputSignal():
                if net is None:
                    continue
                # A spare tie cell may hold the inputs of other spares, and nothing else.
                loads = [other for other in net.getITerms() if other.isInputSignal()
                         and not (is_tie and other.getInst().getName() in names)]
                if loads or net.getBTerms():
                    loaded.append(pin)
            elif term.isInputSignal():
                if net is not None and tied(net):
                    continue
                if term.getMTerm().getName() in SCAN_PINS and net is not None:
                    on_chain.append(pin)
                else:
                    open_inputs.append(pin)
    return on_chain, loaded, open_inputs


def power_table(path):
    """Per-instance power in W as the signoff command writes it, by name without backslashes."""
    table = {}
    with open(path, newline="") as source:
        for row in csv.DictReader(source, delimiter="\t"):
            table[row["instance"]] = [float(row[f"{kind}_w"]) for kind in KINDS]
    return table


def few(names, count=3):
    shown = ", ".join(sorted(names)[:count])
    return shown + (" ..." if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--power", metavar="TSV", help="per-instance power table of the signoff command")
    parser.add_argument("--max-cells", type=int, metavar="N",
                        help="limit on the standard cells, spares, taps, fill and decap apart")
    parser.add_argument("--max-hold-buffers", type=int, metavar="N")
    parser.add_argument("--spare-percent", metavar="LO:HI",
                        help="range in percent of the spare cells over the other standard cells")
    args = parser.parse_args()

    checks = [name for name, value in (("placed_cells", args.max_cells), ("hold_buffers", args.max_hold_buffers),
                                       ("spare_cells", args.spare_percent)) if value is not None]

    def cannot_run(reason):
        for name in checks or ["cell_classes"]:
            print(f"{name}: FAIL, could not run: {reason}")
        return 1

    spare_range = None
    if args.spare_percent is not None:
        try:
            spare_range = [float(value) for value in args.spare_percent.split(":")]
            if len(spare_range) != 2 or spare_range[0] > spare_range[1]:
                raise ValueError
        except ValueError:
            return cannot_run(f"--spare-percent {args.spare_percent} is not LO:HI")
    for path in [args.odb] + ([args.power] if args.power else []):
        if not os.path.isfile(path):
            return cannot_run(f"no file {path}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
    except Exception as error:
        return cannot_run(f"could not read {args.odb}: {error}")

    # classes
    micron = block.getDbUnitsPerMicron()
    members = {name: [] for name in CLASSES + APART}
    sub_rows = {}
    unplaced = 0
    for inst in block.getInsts():
        kind, sub_row = classify(inst)
        members[kind].append(inst)
        if sub_row:
            sub_rows.setdefault(kind, {}).setdefault(sub_row, []).append(inst)
        unplaced += not inst.isPlaced()

    def area(insts):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / micron ** 2

    standard = [inst for kind in CLASSES for inst in members[kind]]
    if not standard:
        return cannot_run(f"no standard cells in {args.odb}")
    total_area = area(standard)
    labels = [len(label) + 2 for label in CLASSES + APART]
    labels += [len(label) + 4 for rows in sub_rows.values() for label in rows]
    width = max(labels)

    def rows_of(kinds):
        """Each class with its sub-rows, largest first."""
        for kind in kinds:
            yield kind, members[kind], False
            for label, group in sorted(sub_rows.get(kind, {}).items(), key=lambda item: (-len(item[1]), item[0])):
                yield label, group, True

    def label(text, sub_row):
        return f"  {text:<{width - 2}}" if sub_row else f"{text:<{width}}"

    print(f"{'class':<{width}} {'cells':>7} {'area um2':>10} {'area':>6}")
    for kind, insts, sub_row in rows_of(CLASSES):
        share = "" if sub_row else f"{100 * area(insts) / total_area:5.1f}%"
        print(f"{label(kind, sub_row)} {len(insts):>7} {area(insts):>10.1f} {share:>6}")
    print(f"{'standard cells':<{width}} {len(standard):>7} {total_area:>10.1f}")
    for kind in APART:
        if members[kind]:
            print(f"{kind + ' (apart)':<{width}} {len(members[kind]):>7} {area(members[kind]):>10.1f}")
    if unplaced:
        print(f"note: {unplaced} instances are not placed, and are counted all the same")

    # power by class, group and kind
    failed_read = None
    if args.power:
        try:
            table = power_table(args.power)
        except (OSError, KeyError, ValueError) as error:
            return cannot_run(f"could not read {args.power}: {error}")
        plain = {inst.getName().replace("\\", ""): kind for kind, insts in members.items() for inst in insts}
        stray = sorted(set(table) - set(plain))
        missing = sorted(name for name, kind in plain.items() if name not in table and kind != "taps, fill and decap")
        problems = []
        if stray:
            problems.append(f"{len(stray)} of the power table's instances not in the database ({few(stray)})")
        if missing:
            problems.append(f"{len(missing)} of the database's cells not in the power table ({few(missing)})")
        failed_read = "; ".join(problems)

        def power_of(insts):
            found = [table.get(inst.getName().replace("\\", ""), [0.0] * len(KINDS)) for inst in insts]
            return [1e3 * sum(values[index] for values in found) for index in range(len(KINDS))]

        def columns(values):
            return " ".join(f"{value:>9.3f}" for value in values)

        cell_power = power_of(standard)[-1]
        print()
        print(f"{'power in mW':<{width}} " + " ".join(f"{kind:>9}" for kind in KINDS) + f" {'share':>6}")
        for kind, insts, sub_row in rows_of(CLASSES):
            values = power_of(insts)
            share = f"{100 * values[-1] / cell_power:5.1f}%" if cell_power and not sub_row else ""
            print(f"{label(kind, sub_row)} {columns(values)} {share:>6}")
        print(f"{'standard cells':<{width}} {columns(power_of(standard))}")

        groups = {"clock network": [], "registers": [], "combinational": []}
        for kind in CLASSES:
            groups[GROUPS.get(kind, "combinational")] += members[kind]
        groups |= {kind: members[kind] for kind in APART if members[kind]}
        print()
        print(f"{'group':<{width}} " + " ".join(f"{kind:>9}" for kind in KINDS))
        for group, insts in groups.items():
            print(f"{group:<{width}} {columns(power_of(insts))}")
        print(f"{'all instances':<{width}} {columns(power_of([inst for insts in members.values() for inst in insts]))}")

    # checks
    status = 0
    spares = members["spare cells"]
    holds = members["hold buffers"]
    design = len(standard) - len(spares)
    if args.max_cells is not None:
        verdict = "PASS" if design <= args.max_cells else "FAIL"
        print(f"placed_cells: {verdict}, {design} standard cells without spares, taps, fill and decap "
              f"(limit {args.max_cells}); {len(spares)} spare cells apart")
        status |= verdict == "FAIL"
    if args.max_hold_buffers is not None:
        verdict = "PASS" if len(holds) <= args.max_hold_buffers else "FAIL"
        prefixes = sorted(sub_rows.get("hold buffers", {}).items())
        split = ", ".join(f"{prefix}* {len(group)}" for prefix, group in prefixes) or "none"
        print(f"hold_buffers: {verdict}, {len(holds)} hold buffers (limit {args.max_hold_buffers}), "
              f"{area(holds):.1f} um2; {split}")
        status |= verdict == "FAIL"
    if spare_range is not None:
        share = 100 * len(spares) / design if design else 0.0
        on_chain, loaded, open_inputs = spare_problems(spares)
        unplaced_spares = [inst.getName() for inst in spares if not inst.isPlaced()]
        problems = [f"{len(found)} {one if len(found) == 1 else many} ({few(found)})" for found, one, many in
                    ((on_chain, "scan pin on a chain", "scan pins on a chain"),
                     (loaded, "output with a load", "outputs with a load"),
                     (open_inputs, "input not tied", "inputs not tied"),
                     (unplaced_spares, "spare not placed", "spares not placed"))
                    if found]
        in_range = spare_range[0] <= share <= spare_range[1]
        verdict = "PASS" if in_range and not problems else "FAIL"
        groups = len({inst.getName().split("_")[1] for inst in spares})
        print(f"spare_cells: {verdict}, {len(spares)} spare cells in {groups} groups, {share:.2f}% of the "
              f"{design} other standard cells (limit {spare_range[0]:g} to {spare_range[1]:g}%), "
              f"{area(spares):.1f} um2" + "".join(f"; {problem}" for problem in problems))
        status |= verdict == "FAIL"
    if failed_read:
        print(f"cell_classes: FAIL, {failed_read}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
