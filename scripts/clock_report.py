#!/usr/bin/env python3
"""Insertion delay and skew of the core_clk, fabric_clk and ref_clk trees at SS and FF, SRAM clock pins included."""

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import RESULTS, CheckError  # noqa: E402
from timing_session import each_corner, load, macro_names, report  # noqa: E402

CLOCKS = ["core_clk", "fabric_clk", "ref_clk"]
CORNERS = ["SS", "FF"]
TREE_CELLS = ("BUF", "HB", "INV")

# Clock pins of every register and macro on a clock, with their cell and late
# rising arrival. all_registers misses the write clock of a register file,
# which the macros' is_clock pins add.
SINKS_PROC = """
proc clock_sinks {clock macros} {
  set found [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set found [get_full_name $pin] $pin
  }
  foreach master $macros {
    set cells [get_cells -quiet -filter "ref_name == $master"]
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
      if {[get_property $pin is_clock] && $clock in [lmap known [get_property $pin clocks] {get_name $known}]} {
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  set rows {}
  dict for {name pin} $found {
    set cell [get_cells -of_objects $pin]
    lappend rows [get_property $cell ref_name] [get_property $pin arrival_max_rise]
  }
  return $rows
}
"""


def tree_cells(block, clock):
    """Buffers and clock gates between the clock port and its sinks."""
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        return 0, 0
    buffers, gates, nets, seen = 0, 0, [port.getNet()], set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG") and term.getMTerm().getName() == "CLK":
                gates += 1
            elif master.startswith(TREE_CELLS):
                buffers += 1
            else:
                continue
            nets += [t.getNet() for t in inst.getITerms() if t.isOutputSignal()]
    return buffers, gates


def session(args):
    try:
        tcl, design = load(args.odb, args.corner, args.spef)
        tcl(SINKS_PROC)
        block = design.getBlock()
        result = {}
        for clock in CLOCKS:
            if tcl(f"llength [get_clocks -quiet {clock}]") != "1":
                result[clock] = {"problem": "not defined"}
                continue
            buffers, gates = tree_cells(block, clock)
            words = tcl(f"clock_sinks {clock} {{{' '.join(macro_names())}}}").split()
            sinks = list(zip(words[0::2], words[1::2]))
            result[clock] = {
                "propagated": tcl(f"get_property [get_clocks {clock}] is_propagated") == "1",
                "buffers": buffers,
                "gates": gates,
                "sinks": [(cell, float(arrival)) for cell, arrival in sinks],
            }
        report(result)
    except CheckError as error:
        report({"error": str(error)})


def summary(clock, corner, data, macros):
    """One line of figures, and the reason the tree fails, if it does."""
    if "problem" in data:
        return f"{clock} {corner}: {data['problem']}", data["problem"]
    arrivals = [a for _, a in data["sinks"] if abs(a) < 1e6]
    on_macros = [a for cell, a in data["sinks"] if cell in macros and abs(a) < 1e6]
    problem = None
    if not data["propagated"]:
        problem = "not propagated"
    elif not data["sinks"]:
        problem = "no sinks"
    elif not data["buffers"]:
        problem = "no tree"
    elif len(arrivals) < len(data["sinks"]):
        problem = f"{len(data['sinks']) - len(arrivals)} sinks without an arrival"
    line = (f"{clock} {corner}: {len(data['sinks']) - len(on_macros)} register and {len(on_macros)} macro clock "
            f"pins, {data['buffers']} buffers, {data['gates']} gates")
    if arrivals:
        line += (f"; insertion {min(arrivals):.0f} to {max(arrivals):.0f} ps (mean {statistics.mean(arrivals):.0f}), "
                 f"skew {max(arrivals) - min(arrivals):.0f} ps")
    if on_macros:
        line += f"; macro pins {min(on_macros):.0f} to {max(on_macros):.0f} ps"
    if problem:
        line += f"; {problem}"
    return line, problem


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--spef", default=f"{RESULTS}/6_final.spef",
                        help="parasitics, or 'placement' for estimates before routing")
    parser.add_argument("--corner", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.corner:
        return session(args)

    try:
        for path in [args.odb] + ([] if args.spef == "placement" else [args.spef]):
            if not Path(path).is_file():
                raise CheckError(f"no file {path}")
        results = each_corner(__file__, [args.odb, "--spef", args.spef], CORNERS)
    except CheckError as error:
        print(f"clock_report: FAIL, could not run: {error}")
        return 1

    problems, skews = [], []
    for corner in CORNERS:
        for clock in CLOCKS:
            line, problem = summary(clock, corner, results[corner][clock], macro_names())
            print(line)
            if problem:
                problems.append(f"{clock} {corner} {problem}")
                continue
            arrivals = [a for _, a in results[corner][clock]["sinks"]]
            skews.append(f"{clock} {corner} {max(arrivals) - min(arrivals):.0f}")
    estimate = " (placement estimate)" if args.spef == "placement" else ""
    if problems:
        print(f"clock_report: FAIL{estimate}, {'; '.join(problems)}")
        return 1
    print(f"clock_report: PASS{estimate}, skew in ps {', '.join(skews)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
