#!/usr/bin/env python3
"""Reads the hand-off views back at a small top of two iosm instances."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import CheckError, liberty_files, macro_liberty  # noqa: E402

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
MACROS = ["fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "thermal_sensor"]
GROUPS = ["host_in", "host_out", "transport_in", "transport_out", "ahb_in", "ahb_out", "ports_in", "ports_out"]


def gds_pins(gds, sensor_lef, out):
    """Pin shapes of the top cell, one line each: name, layer, rectangle in nm; and the empty cells."""
    layout = klayout.db.Layout()
    layout.read(gds)
    top = layout.top_cells()
    if len(top) != 1:
        raise CheckError(f"{gds} has {len(top)} top cells")
    top = top[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault(info.layer, {})[info.datatype] = index
    nm = layout.dbu * 1000
    lines = []
    for number, kinds in sorted(layers.items()):
        if 2 not in kinds or 251 not in kinds:
            continue
        layer = f"M{number // 10}"
        shapes = [shape.box for shape in top.shapes(kinds[251]).each() if shape.is_box() or shape.is_polygon()]
        for text in top.shapes(kinds[2]).each():
            if not text.is_text():
                continue
            point = text.text_pos
            for box in shapes:
                if box.contains(point):
                    lines.append(f"{text.text_string} {layer} {round(box.left * nm)} {round(box.bottom * nm)} "
                                 f"{round(box.right * nm)} {round(box.top * nm)}")
                    break
            else:
                raise CheckError(f"label {text.text_string} on {layer} lies on no pin shape")
    # the sensor's outline, from the size in the LEF that comes with the views
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", Path(sensor_lef).read_text())
    sensors = [inst for inst in top.each_inst() if inst.cell.name == "thermal_sensor"]
    if not size or len(sensors) != 1:
        raise CheckError(f"{len(sensors)} sensor instances in {gds}, or no SIZE in {sensor_lef}")
    outline = klayout.db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    box = outline.transformed(sensors[0].dcplx_trans)
    corners = (box.left, box.bottom, box.right, box.top)
    lines.append("SENSOR " + " ".join(str(round(value * 1000)) for value in corners))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    Path(out).write_text("\n".join(lines) + "\n")
    return top.name, empty


def wrapper(netlist, out):
    """A top with one iosm and the same ports, for reading the model with the block's boundary SDC."""
    text = Path(netlist).read_text()
    header = re.search(r"^module iosm \((.*?)\);(.*?)^\s*wire", text, re.S | re.M)
    if not header:
        raise CheckError(f"no iosm module header in {netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = "\n".join(line.rstrip() for line in header.group(2).splitlines() if line.strip())
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    Path(out).write_text(f"module iosm_top ({', '.join(ports)});\n{declarations}\n"
                         f"  iosm u_iosm (\n    {connections});\nendmodule\n")


def session(command, env, log, timeout=1800):
    with open(log, "w") as output:
        try:
            done = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out (log {log})")
    text = Path(log).read_text()
    if done.returncode != 0 or re.search(r"^Error", text, re.M):
        raise CheckError(f"{command[0]} failed with exit {done.returncode} (log {log})")
    return text


def timing(views, work, corner, mode, source, environment):
    """Worst slacks of each port group in one session, with the unconstrained endpoints and tied outputs."""
    libs = liberty_files(corner) + macro_liberty(MACROS, corner) if source == "flat" else []
    env = dict(environment, READBACK_VIEWS=views, READBACK_CORNER=corner, READBACK_MODE=mode,
               READBACK_SOURCE=source, READBACK_LIBS=" ".join(libs), READBACK_TOP=f"{work}/iosm_top.v")
    log = f"{work}/{source}_{mode}_{corner}.log"
    text = session(["sta", "-no_splash", "-exit", "-threads", "2", "scripts/readback_timing.tcl"], env, log)
    loose = re.search(r"There (?:is|are) \d+ unconstrained endpoints?\.?\n((?:  \S+\n)*)", text)
    results = {"unconstrained": set(loose.group(1).split()) if loose else set(),
               "constant": {line.split()[1] for line in text.splitlines() if line.startswith("CONSTANT ")}}
    for line in text.splitlines():
        if line.startswith("RESULT "):
            label, setup, hold, start, end = line.split()[1:6]
            results[label] = (None if setup == "none" else float(setup),
                              None if hold == "none" else float(hold), start, end)
    if len(results) == 2:
        raise CheckError(f"no results in {log}")
    return results


# The model leaves out the 5% derates and gives each output its late
# clock-to-output for hold as well. A fifth of the insertion delay covers
# both on the paths measured, and a model from several corners in one
# session, or read with ideal clocks, lands far outside it.
def allowance(views, corner):
    """A fifth of the core_clk insertion delay that the corner's model gives."""
    text = Path(f"{views}/iosm_func_{corner.lower()}.lib").read_text()
    clock = re.search(r'pin\("core_clk"\)(.*?)\n    \}', text, re.S)
    found = re.search(r"max_clock_tree_path;.*?values\(\"([\d.]+)\"\)", clock.group(1), re.S) if clock else None
    if not found:
        raise CheckError(f"no max_clock_tree_path on core_clk in the {corner} model")
    return 0.2 * float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of make views")
    parser.add_argument("--work", default="build/readback")
    parser.add_argument("--lef", help="abstract to check instead of VIEWS/iosm.lef")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    failures = []

    # what was read
    header = Path(f"{args.views}/iosm_func_ss.lib").read_text()[:1000]
    database = re.search(r"from\s+(\S+\.odb)", " ".join(header.split()))
    print(f"views in {args.views}, written from {database.group(1) if database else 'an unnamed database'}")
    for view in sorted(Path(args.views).iterdir()):
        if view.suffix in (".gds", ".lef", ".lib", ".v", ".spef", ".sdc"):
            print(f"  {view.name:28} {view.stat().st_size:>12,} bytes")

    # pins of the abstract against the GDS, at a top of two instances
    top, empty = gds_pins(f"{args.views}/iosm.gds", f"{args.views}/thermal_sensor.lef", work / "gds_pins.txt")
    print(f"GDS top cell {top}; empty cells {' '.join(empty)}")
    if top != "iosm" or sorted(empty) != sorted(MACROS):
        failures.append(f"GDS: top cell {top}, empty cells {empty}, expected the macros {MACROS}")
    env = dict(environment, READBACK_LEF=args.lef or f"{args.views}/iosm.lef", READBACK_WORK=str(work),
               READBACK_GDS_PINS=str(work / "gds_pins.txt"))
    try:
        text = session(["openroad", "-no_splash", "-exit", "-threads", "2", "scripts/readback_pins.tcl"],
                       env, work / "pins.log")
        print("\n".join(line for line in text.splitlines() if line.startswith(("pins:", "top:", "sensor:"))))
        failures += [line for line in text.splitlines() if line.startswith("MISMATCH")][:20]
    except CheckError as error:
        failures.append(f"pins: {error}")

    # each corner's model with its boundary SDC, then against flat timing
    wrapper(f"{args.views}/iosm.v", work / "iosm_top.v")
    rows = []
    for corner in CORNERS:
        try:
            flat = timing(args.views, work, corner, "func", "flat", environment)
            models = {mode: timing(args.views, work, corner, mode, "model", environment) for mode in MODES}
            limit = allowance(args.views, corner)
        except CheckError as error:
            failures.append(str(error))
            continue
        print(f"{corner}: model and flat may differ by {limit:.1f} ps, a fifth of the model's core_clk insertion delay")
        for mode, model in models.items():
            print(f"model {mode} {corner}: read with its SDC, {len(model['unconstrained'])} unconstrained endpoints, "
                  f"{len(flat['constant'])} outputs tied in the netlist")
            if model["unconstrained"] != flat["constant"]:
                failures.append(f"model {mode} {corner}: unconstrained endpoints other than the tied outputs: "
                                f"{sorted(model['unconstrained'] ^ flat['constant'])[:5]}")
        model = models["func"]
        for label in GROUPS:
            for index, kind in ((0, "setup"), (1, "hold")):
                flat_slack, model_slack = flat[label][index], model[label][index]
                if flat_slack is None or model_slack is None:
                    failures.append(f"{corner} {label} {kind}: flat {flat_slack}, model {model_slack}")
                    continue
                difference = model_slack - flat_slack
                path = flat[label][2:] if kind == "hold" else ""
                rows.append((corner, label, kind, flat_slack, model_slack, difference, path))
                if abs(difference) > limit:
                    failures.append(f"{corner} {label} {kind}: model {model_slack:.1f} ps, flat {flat_slack:.1f} ps")

    print(f"{'corner':6} {'ports':14} {'check':5} {'flat':>9} {'model':>9} {'model-flat':>10}  worst hold path (flat)")
    for corner, label, kind, flat_slack, model_slack, difference, path in rows:
        where = f"  {path[0]} -> {path[1]}" if path else ""
        print(f"{corner:6} {label:14} {kind:5} {flat_slack:9.1f} {model_slack:9.1f} {difference:10.1f}{where}")

    for failure in failures:
        print(failure)
    print(f"readback: {'FAIL' if failures else 'PASS'}, {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"readback: FAIL, {error}")
        sys.exit(1)
