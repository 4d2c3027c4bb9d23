#!/usr/bin/env python3
"""Standard-cell idle power over full load, from the bench's idle and workload runs on an iosm netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import RESULTS, CheckError, cell_models, readable_copy, run, verilate  # noqa: E402
from timing_session import each_corner, load, macro_names, report  # noqa: E402

LIMIT_PCT = 15.0
CORNER = "TT"
SCOPE = "power_harness/bench/dut"
LEAST_ANNOTATED_PCT = 95.0
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("steady_start_ns", "steady_end_ns")}

# The bench writes no files, so this top dumps the design's activity
# between two times that the bench printed in an earlier run.
HARNESS = """`timescale 1ns / 1ps
module power_harness;
  iosm_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", dump_file)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("DUMP END %0d", int'($realtime));
      $finish;
    end
  end
endmodule
"""

# Power of the design and of each macro, leaving the standard cells, and the
# share of cell outputs whose activity came from the VCD. design_power gives
# internal, switching, leakage and total for the design, then for the
# sequential, combinational, clock, macro and pad groups.
POWER_PROC = """
proc standard_cell_power {macros} {
  set scene [sta::cmd_scene]
  set design [sta::design_power $scene]
  set macro_total 0.0
  foreach master $macros {
    foreach cell [get_cells -quiet -filter "ref_name == $master"] {
      set macro_total [expr {$macro_total + [lindex [sta::instance_power $cell $scene] 3]}]
    }
  }
  set annotated 0
  set outputs 0
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    incr outputs
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
  set leakage [expr {[lindex $design 2] - [lindex $design 18]}]
  return [list [lindex $design 3] $macro_total [lindex $design 15] $leakage $annotated $outputs]
}
"""


def bench_plusargs(design, test):
    """The bench run of design.json for a test, with the first clock's period last, as signoff runs it."""
    found = [p for p in design["bench"]["plusargs"] if re.search(rf"\+test={test}(\s|$)", p)]
    if len(found) != 1:
        raise CheckError(f"design.json has no single bench run with +test={test}")
    return found[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]


def figures(log):
    text = Path(log).read_text()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise CheckError(f"the bench did not pass on the netlist (log {log})")
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M)}


def simulate(args, work):
    """Activity of each window as a VCD: a full run for the figures, then a run that dumps the window."""
    netlist = readable_copy(args.netlist, work)
    cells = cell_models(args.netlist, work)
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    harness = work / "power_harness.sv"
    harness.write_text(HARNESS)
    binary = verilate("power_harness", list(bench["files"]) + [harness, netlist] + cells["models"], work,
                      work / "build.log", 3600, trace=True, extra=["--timescale", bench.get("timescale", "1ns/1ps")])

    windows = {}
    for test, (start, end) in WINDOWS.items():
        plusargs = bench_plusargs(design, test)
        seed = ["+verilator+rand+reset+2", "+verilator+seed+1"]
        run([str(binary)] + seed + plusargs, work / f"{test}.log", 1800)
        numbers = figures(work / f"{test}.log")
        if start not in numbers or end not in numbers:
            raise CheckError(f"the {test} run printed no {start} and {end}")
        vcd = work / f"{test}.vcd"
        run([str(binary)] + seed + plusargs + [f"+dump_from_ns={numbers[start]}", f"+dump_to_ns={numbers[end]}",
                                               f"+dump_file={vcd}"], work / f"{test}_dump.log", 1800)
        again = re.findall(rf"^FIGURE {start} (\S+)", (work / f"{test}_dump.log").read_text(), re.M)
        if again != [f"{numbers[start]:.0f}"] or "DUMP END" not in (work / f"{test}_dump.log").read_text():
            raise CheckError(f"the dumping {test} run did not repeat the first one")
        windows[test] = (vcd, numbers[start], numbers[end])
    return windows


def session(args):
    try:
        tcl, _ = load(args.odb, args.corner, args.spef)
        tcl(f"read_vcd -scope {SCOPE} {args.vcd}")
        tcl(POWER_PROC)
        total, macros, clock, leakage, annotated, outputs = tcl(
            f"standard_cell_power {{{' '.join(macro_names())}}}").split()
        report({"total": float(total), "macros": float(macros), "clock": float(clock), "leakage": float(leakage),
                "annotated": int(annotated), "outputs": int(outputs)})
    except CheckError as error:
        report({"error": str(error)})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=f"{RESULTS}/6_final.v")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--spef", default=f"{RESULTS}/6_final.spef",
                        help="parasitics, or 'placement' for estimates before routing")
    parser.add_argument("--work", default="build/checks/power_ratio")
    parser.add_argument("--corner", help=argparse.SUPPRESS)
    parser.add_argument("--vcd", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.corner:
        return session(args)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    powers = {}
    try:
        for path in [args.netlist, args.odb] + ([] if args.spef == "placement" else [args.spef]):
            if not Path(path).is_file():
                raise CheckError(f"no file {path}")
        windows = simulate(args, work)
        for test, (vcd, start, end) in windows.items():
            result = each_corner(__file__, [args.netlist, "--odb", args.odb, "--spef", args.spef,
                                            "--vcd", str(vcd)], [CORNER])[CORNER]
            share = 100 * result["annotated"] / max(result["outputs"], 1)
            if share < LEAST_ANNOTATED_PCT:
                raise CheckError(f"the {test} VCD annotates {share:.1f}% of cell outputs")
            cells_mw = (result["total"] - result["macros"]) * 1e3
            powers[test] = cells_mw
            print(f"{test}: {start:.0f} to {end:.0f} ns, standard cells {cells_mw:.3f} mW "
                  f"(clock network {result['clock'] * 1e3:.3f}, leakage {result['leakage'] * 1e3:.3f}), "
                  f"macros {result['macros'] * 1e3:.3f} mW left out, {share:.1f}% of outputs from the VCD")
    except CheckError as error:
        print(f"power_ratio: FAIL, could not run: {error}")
        return 1

    ratio = 100 * powers["idle"] / powers["workload"]
    estimate = " (placement estimate)" if args.spef == "placement" else ""
    verdict = "PASS" if ratio < LIMIT_PCT else "FAIL"
    print(f"power_ratio: {verdict}{estimate}, standard-cell idle power {ratio:.1f}% of full load "
          f"({powers['idle']:.3f} over {powers['workload']:.3f} mW at TT; limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
