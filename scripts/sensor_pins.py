#!/usr/bin/env python3
"""Setup and hold at the thermal sensor's pins, and its code and valid capture, in func at SS and FF."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import RESULTS, CheckError  # noqa: E402
from timing_session import each_corner, load, report  # noqa: E402

CORNERS = ["SS", "FF"]
SETUP_PS = 400.0
HOLD_PS = 150.0

# Worst late and early path to each input pin of the sensor, and through
# each output pin to its capture flop. One line a path: pin, max or min,
# slack and check margin in seconds, endpoint.
PATHS_PROC = """
proc sensor_paths {} {
  set sensor [get_cells -filter "ref_name == thermal_sensor"]
  if {[llength $sensor] != 1} {
    error "[llength $sensor] thermal_sensor instances"
  }
  set rows {}
  foreach pin [get_pins -of_objects $sensor] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set through [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
    foreach delay {max min} {
      set ends [sta::find_timing_paths $through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend rows [join [list [get_full_name $pin] $delay none none none] |]
        continue
      }
      set end [lindex $ends 0]
      lappend rows [join [list [get_full_name $pin] $delay [$end slack] [$end margin] [get_full_name [$end pin]]] |]
    }
  }
  return [join $rows "\n"]
}
"""


def session(args):
    try:
        tcl, _ = load(args.odb, args.corner, args.spef)
        tcl(PATHS_PROC)
        rows = [line.split("|") for line in tcl("sensor_paths").splitlines()]
        report({"rows": rows})
    except CheckError as error:
        report({"error": str(error)})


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
        print(f"sensor_pins: FAIL, could not run: {error}")
        return 1

    # The input checks must be the sensor's own 0.4 ns and 0.15 ns, or the
    # slack would answer a different question.
    problems, worst = [], {}
    for corner in CORNERS:
        rows = results[corner]["rows"]
        if not rows:
            problems.append(f"{corner}: no sensor pins found")
        for pin, delay, slack, margin, endpoint in rows:
            pin = pin.rsplit("/", 1)[-1]
            side = "input" if endpoint.endswith("/" + pin) else "capture"
            if slack == "none":
                problems.append(f"{pin} {delay} {corner}: no path")
                print(f"{corner} {pin:9} {'setup' if delay == 'max' else 'hold':5} no path")
                continue
            slack_ps, margin_ps = float(slack) * 1e12, float(margin) * 1e12
            check = "setup" if delay == "max" else "hold"
            print(f"{corner} {pin:9} {check:5} slack {slack_ps:8.1f} ps, check {margin_ps:6.1f} ps, at {endpoint}")
            key = (side, check)
            worst[key] = min(worst.get(key, slack_ps), slack_ps)
            if slack_ps < 0:
                problems.append(f"{pin} {check} {corner} slack {slack_ps:.1f} ps")
            wanted = SETUP_PS if check == "setup" else HOLD_PS
            if side == "input" and abs(margin_ps - wanted) > 1:
                problems.append(f"{pin} {check} {corner} checked against {margin_ps:.1f} ps, not {wanted:.0f}")

    estimate = " (placement estimate)" if args.spef == "placement" else ""
    figures = ", ".join(f"{side} {check} {slack:.0f} ps" for (side, check), slack in sorted(worst.items()))
    if problems:
        print(f"sensor_pins: FAIL{estimate}, {'; '.join(problems[:4])}")
        return 1
    print(f"sensor_pins: PASS{estimate}, worst slack at SS and FF: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
