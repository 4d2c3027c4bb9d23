#!/usr/bin/env python3
"""Clock gates of the core_clk tree: place against sinks, arrivals and depth of each gated branch.

Run from the repository root, for example
    python3 scripts/clock_gates.py DB.odb --spef DB.spef --json gates.json
"""

import argparse
import json
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import RESULTS, CheckError  # noqa: E402
from timing_session import each_corner, load, report  # noqa: E402

CORNERS = ["SS", "FF"]
TREE_CELLS = ("BUF", "HB", "INV", "CKINV")

ARRIVALS_PROC = """
proc pin_arrivals {names} {
  set rows {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend rows "$name none"
      continue
    }
    lappend rows "$name [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]"
  }
  return [join $rows \\n]
}
"""


def plain(name):
    return name.replace("\\", "")


def walk(block, clock):
    """Every tree cell below the clock port, with its parent gate, depth and sink pins."""
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        raise CheckError(f"no net on port {clock}")
    units = block.getDbUnitsPerMicron()
    gates = {"(root)": {"cell": "port", "x": 0.0, "y": 0.0, "parent": None, "levels": 0,
                        "sinks": [], "buffers": 0, "children": []}}
    todo = [(port.getNet(), "(root)", 0)]
    seen = set()
    while todo:
        net, gate, level = todo.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            x, y = inst.getLocation()
            name = plain(inst.getName())
            outputs = [t.getNet() for t in inst.getITerms() if t.isOutputSignal()]
            if master.startswith("ICG") and term.getMTerm().getName() == "CLK":
                gates[name] = {"cell": master, "x": x / units, "y": y / units, "parent": gate,
                               "levels": level, "sinks": [], "buffers": 0, "children": []}
                gates[gate]["children"].append(name)
                todo += [(n, name, 0) for n in outputs]
            elif master.startswith(TREE_CELLS) and not inst.getMaster().isBlock():
                gates[gate]["buffers"] += 1
                todo += [(n, gate, level + 1) for n in outputs]
            else:
                # a sink is placed at its pin: a macro's origin lies far from its clock pin
                box = term.getBBox()
                x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
                gates[gate]["sinks"].append({"pin": plain(term.getName()), "cell": master,
                                             "macro": inst.getMaster().isBlock(),
                                             "x": x / units, "y": y / units, "levels": level})
    return gates


def session(args):
    try:
        tcl, design = load(args.odb, args.corner, args.spef)
        tcl(ARRIVALS_PROC)
        gates = walk(design.getBlock(), "core_clk")
        names = [f"{g}/CLK" for g in gates if g != "(root)"] + [f"{g}/GCLK" for g in gates if g != "(root)"]
        names += [s["pin"] for g in gates.values() for s in g["sinks"]]
        arrivals = {}
        for row in tcl(f"pin_arrivals {{{' '.join(names)}}}").splitlines():
            fields = row.split()
            arrivals[fields[0]] = [float(v) for v in fields[1:]] if fields[1] != "none" else None
        report({"gates": gates, "arrivals": arrivals})
    except CheckError as error:
        report({"error": str(error)})


def summarize(gates, arrivals, corner):
    rows = []
    for name, gate in gates.items():
        sinks = [s for s in gate["sinks"] if arrivals.get(s["pin"])]
        if not sinks:
            continue
        times = [arrivals[s["pin"]][0] for s in sinks]
        xs = [s["x"] for s in sinks]
        ys = [s["y"] for s in sinks]
        cx, cy = statistics.mean(xs), statistics.mean(ys)
        clk = arrivals.get(f"{name}/CLK")
        gclk = arrivals.get(f"{name}/GCLK")
        rows.append({
            "gate": name, "cell": gate["cell"], "parent": gate["parent"], "sinks": len(sinks),
            "macros": sum(s["macro"] for s in sinks), "buffers": gate["buffers"],
            "levels": max(s["levels"] for s in sinks),
            "box_um": [round(min(xs), 1), round(min(ys), 1), round(max(xs), 1), round(max(ys), 1)],
            "gate_to_centroid_um": round(abs(gate["x"] - cx) + abs(gate["y"] - cy), 1) if name != "(root)" else None,
            "clk_ps": round(clk[0], 1) if clk else None,
            "gclk_ps": round(gclk[0], 1) if gclk else None,
            "sink_min_ps": round(min(times), 1), "sink_mean_ps": round(statistics.mean(times), 1),
            "sink_max_ps": round(max(times), 1),
            "late_pin": max(sinks, key=lambda s: arrivals[s["pin"]][0])["pin"],
            "early_pin": min(sinks, key=lambda s: arrivals[s["pin"]][0])["pin"],
        })
    rows.sort(key=lambda r: -r["sink_max_ps"])
    every = [arrivals[s["pin"]][0] for g in gates.values() for s in g["sinks"] if arrivals.get(s["pin"])]
    print(f"core_clk {corner}: {len(every)} sinks, {len(gates) - 1} gates, "
          f"insertion {min(every):.0f} to {max(every):.0f} ps, mean {statistics.mean(every):.0f}, "
          f"skew {max(every) - min(every):.0f} ps")
    print(f"{'gate':<44} {'cell':<18} {'sinks':>5} {'mac':>3} {'buf':>4} {'lvl':>3} {'dist':>6} "
          f"{'CLK':>5} {'GCLK':>5} {'min':>5} {'mean':>5} {'max':>5}")
    for r in rows:
        print(f"{r['gate'][:44]:<44} {r['cell'][:18]:<18} {r['sinks']:>5} {r['macros']:>3} {r['buffers']:>4} "
              f"{r['levels']:>3} {r['gate_to_centroid_um'] if r['gate_to_centroid_um'] is not None else '':>6} "
              f"{r['clk_ps'] if r['clk_ps'] is not None else '':>5} {r['gclk_ps'] if r['gclk_ps'] is not None else '':>5} "
              f"{r['sink_min_ps']:>5.0f} {r['sink_mean_ps']:>5.0f} {r['sink_max_ps']:>5.0f}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--spef", default=f"{RESULTS}/6_final.spef",
                        help="parasitics, or 'placement' for estimates before routing")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--json", help="write the rows of each corner here")
    parser.add_argument("--corner", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.corner:
        return session(args)
    try:
        results = each_corner(__file__, [args.odb, "--spef", args.spef], args.corners.split(","))
    except CheckError as error:
        print(f"clock_gates: could not run: {error}")
        return 1
    out = {}
    for corner, result in results.items():
        out[corner] = summarize(result["gates"], result["arrivals"], corner)
    if args.json:
        Path(args.json).write_text(json.dumps(out, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
