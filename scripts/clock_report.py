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

# Clock pins of every register and macro on a clock, one line each with its
# cell and late rising arrival. all_registers misses the write clock of a
# register file, which the macros' is_clock pins add.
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
    lappend rows "$name [get_property $cell ref_name] [get_property $pin arrival_max_rise]"
  }
  return [join $rows \\n]
}
"""


def tree_cells(block, clock):
    """Buffers and clock gates between the clock port and its sinks, and the sink pins below a gate."""
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        return 0, 0, set()
    buffers, gates, nets, seen, gated = 0, 0, [(port.getNet(), False)], set(), set()
    while nets:
        net, below_gate = nets.pop()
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
                outputs_gated = True
            elif master.startswith(TREE_CELLS):
                buffers += 1
                outputs_gated = below_gate
            else:
                # odb escapes the brackets of flattened names, STA does not
                if below_gate:
                    gated.add(term.getName().replace("\\", ""))
                continue
            nets += [(t.getNet(), outputs_gated) for t in inst.getITerms() if t.isOutputSignal()]
    return buffers, gates, gated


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
            buffers, gates, gated = tree_cells(block, clock)
            rows = tcl(f"clock_sinks {clock} {{{' '.join(macro_names())}}}").splitlines()
            sinks = [row.split() for row in rows]
            result[clock] = {
                "propagated": tcl(f"get_property [get_clocks {clock}] is_propagated") == "1",
                "buffers": buffers,
                "gates": gates,
                "sinks": [(cell, float(arrival), name, name in gated) for name, cell, arrival in sinks],
            }
        report(result)
    except CheckError as error:
        report({"error": str(error)})


def summary(clock, corner, data, macros):
    """One line of figures, and the reason the tree fails, if it does."""
    if "problem" in data:
        return f"{clock} {corner}: {data['problem']}", data["problem"]
    arrivals = [a for _, a, _, _ in data["sinks"] if abs(a) < 1e6]
    on_macros = [a for cell, a, _, _ in data["sinks"] if cell in macros and abs(a) < 1e6]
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
    if arrivals:
        latest = max((sink for sink in data["sinks"] if abs(sink[1]) < 1e6), key=lambda sink: sink[1])
        line += f"; latest sink {latest[2]} ({latest[0]})"
    if problem:
        line += f"; {problem}"
    return line, problem


def breakdown(clock, corner, sinks, macros):
    """Skew of the SRAM pins and of the flops below and clear of clock gates, with the pins that set it."""
    flops = [sink for sink in sinks if sink[0] not in macros]
    groups = [("SRAM pins", [sink for sink in sinks if sink[0] in macros]),
              ("gated flops", [sink for sink in flops if sink[3]]),
              ("ungated flops", [sink for sink in flops if not sink[3]]),
              ("all flops", flops),
              ("all sinks", sinks)]
    width = max(len("earliest pin"), *(len(sink[2]) for sink in sinks))
    lines = [f"{clock} {corner:<16} {'pins':>5} {'gated':>5} {'skew':>5}  "
             f"{'latest pin':<{width}} {'ps':>4}  {'earliest pin':<{width}} {'ps':>4}"]
    for label, group in groups:
        if not group:
            lines.append(f"{clock} {corner} {label}: none")
            continue
        late = max(group, key=lambda sink: sink[1])
        early = min(group, key=lambda sink: sink[1])
        lines.append(f"{clock} {corner} {label:<13} {len(group):>5} {sum(sink[3] for sink in group):>5} "
                     f"{late[1] - early[1]:>5.0f}  {late[2]:<{width}} {late[1]:>4.0f}  "
                     f"{early[2]:<{width}} {early[1]:>4.0f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--spef", default=f"{RESULTS}/6_final.spef",
                        help="parasitics, or 'placement' for estimates before routing")
    parser.add_argument("--breakdown", action="store_true",
                        help="split the core_clk skew between SRAM pins and flops below and clear of clock gates")
    parser.add_argument("--max-skew", action="append", default=[], metavar="CLOCK:CORNER:PS",
                        help="skew limit of one clock at one corner over all its sinks, SRAM pins included")
    parser.add_argument("--corner", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.corner:
        return session(args)

    limits = {}
    for text in args.max_skew:
        fields = text.split(":")
        try:
            if len(fields) != 3 or fields[0] not in CLOCKS or fields[1] not in CORNERS:
                raise ValueError
            limits[(fields[0], fields[1])] = float(fields[2])
        except ValueError:
            print(f"clock_report: FAIL, could not run: --max-skew {text} is not CLOCK:CORNER:PS "
                  f"with a clock of {', '.join(CLOCKS)} and a corner of {', '.join(CORNERS)}")
            return 1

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
            arrivals = [a for _, a, _, _ in results[corner][clock]["sinks"]]
            skew = max(arrivals) - min(arrivals)
            skews.append(f"{clock} {corner} {skew:.0f}")
            if skew > limits.get((clock, corner), skew):
                problems.append(f"{clock} {corner} skew {skew:.1f} ps over {limits[(clock, corner)]:g} ps")
    if args.breakdown:
        for corner in CORNERS:
            if "sinks" in results[corner]["core_clk"]:
                print(breakdown("core_clk", corner, results[corner]["core_clk"]["sinks"], macro_names()))
    estimate = " (placement estimate)" if args.spef == "placement" else ""
    if problems:
        print(f"clock_report: FAIL{estimate}, {'; '.join(problems)}")
        return 1
    limited = "".join(f"; limit {clock} {corner} {picoseconds:g}" for (clock, corner), picoseconds in limits.items())
    print(f"clock_report: PASS{estimate}, skew in ps {', '.join(skews)}{limited}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
