#!/usr/bin/env python3
"""Hold buffers of an iosm database by path class, place and clock-tree branch.

Run from the repository root, for example
    python3 scripts/hold_report.py build/flow/results/asap7/iosm/base/4_cts.odb
    python3 scripts/hold_report.py DB.odb --spef DB.spef --json out.json
Without --spef the wires are estimated from placement, as at the tree stage.
"""

import argparse
import collections
import json
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
RAMS = ["fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]
HOLD_NAME = re.compile(r"^hold[0-9]+$")
ALL_HOLD_NAMES = re.compile(r"^(hold|eco1_hold|eco1_last_hold|hold_eco)[0-9]+$")
NEAR_UM = 10.0
PLAIN_NAMES = {}
PS = 1e12
UNCERTAINTY = 8e-12
EARLY = 0.95
LATE = 1.05

# Both corners in one session and the test pins left free, as in the flow's
# repair after the tree (flow/hooks/post_cts.tcl).
SESSION = """
define_corners slow fast
foreach {corner kind} {slow SS fast FF} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${kind}_nldm_*.lib*]] {
    read_liberty -corner $corner $file
  }
  foreach ram {%(rams)s} {
    read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
  }
  read_liberty -corner $corner macros/thermal_sensor_[string tolower $kind].lib
}
read_db $database
set ::env(PLATFORM_DIR) $platform
source flow/hooks/rc.tcl
set ::env(IOSM_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/iosm_func.sdc
if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
"""

# One row per hold path within the window: clocks, slack, launch clock pin
# and capture clock arrival, data arrival, required time, library hold time
# and the hold buffers on it with their summed delay. The worst path through
# a buffer is taken as the one it was inserted for.
PATHS = """
proc path_fields {end} {
  set path [$end path]
  set start [$path start_path]
  set pins [lmap pin [$path pins] {get_full_name $pin}]
  set at [lsearch -exact $pins [get_full_name [$start pin]]]
  set launch [get_property $end startpoint_clock]
  set capture [$end target_clk]
  list [get_full_name [$start pin]] [get_full_name [$end pin]] \\
    [expr {$launch eq "NULL" || $launch eq "" ? "" : [get_name $launch]}] \\
    [expr {$capture eq "NULL" || $capture eq "" ? "" : [get_name $capture]}] \\
    [$end slack] [$start arrival] [[$end target_clk_path] arrival] [$end data_arrival_time] \\
    [$end margin] [$end data_required_time] [lindex $pins [expr {$at + 1}]] \\
    [lsearch -all -inline -regexp $pins $::hold_outputs]
}

# Pin arrivals are read only after every path is copied out, because a
# property query can free the path ends.
proc finish_row {fields} {
  lassign $fields start end launch capture slack launch_arrival capture_arrival arrival margin required clock_pin outputs
  if {$clock_pin ne "" && [get_property [get_pins $clock_pin] is_clock]} {
    set launch_arrival [expr {[get_property [get_pins $clock_pin] arrival_min_rise] * 1e-12}]
  }
  set buffers {}
  set buffer_delay 0.0
  foreach output $outputs {
    set buffer [lindex [split $output /] 0]
    lappend buffers $buffer
    set rise [expr {[get_property [get_pins $output] arrival_min_rise] - [get_property [get_pins $buffer/A] arrival_min_rise]}]
    set fall [expr {[get_property [get_pins $output] arrival_min_fall] - [get_property [get_pins $buffer/A] arrival_min_fall]}]
    set buffer_delay [expr {$buffer_delay + ($rise + $fall) / 2e12}]
  }
  join [list $start $end $launch $capture $slack $launch_arrival $capture_arrival $arrival $margin $required \\
    [join $buffers ,] $buffer_delay] "\\t"
}

proc hold_rows {window} {
  set copied [lmap end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window] {
    path_fields $end
  }]
  join [lmap fields $copied {finish_row $fields}] "\\n"
}

proc endpoint_row {buffer} {
  set worst ""
  foreach pin [get_fanout -from [get_pins $buffer/Y] -endpoints_only -flat] {
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $pin $slack] }
  }
  if {$worst eq ""} { return "" }
  finish_row [path_fields [lindex [find_timing_paths -path_delay min -to [lindex $worst 0]] 0]]
}
"""

# The worst hold path to one endpoint with both clock paths pin by pin.
CHECKS = """
proc check_json {end} {
  sta::redirect_string_begin
  set failed [catch {report_checks -path_delay min -to $end -format json} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}
"""


class ReportError(Exception):
    pass


def unit(name):
    """Top-level unit of a register pin, or the bus of a port."""
    top = name.replace("\\", "").split("/")[0].split("$")[0].split(".")[0]
    return re.sub(r"(\[[0-9]+\])+$", "", top)


def clock_chain(inst):
    """Nets from a register's clock pin up to the port, leaf first."""
    chain = []
    term = inst.findITerm("CLK") or next((t for t in inst.getITerms() if t.getMTerm().getSigType() == "CLOCK"), None)
    net = term.getNet() if term else None
    while net is not None and net.getName() not in chain:
        chain.append(net.getName())
        driver = net.getFirstOutput()
        if driver is None:
            break
        source = driver.getInst()
        master = source.getMaster().getName()
        if master.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB", "INV")):
            net = source.findITerm("A").getNet()
        else:
            break
    return chain


def branch(launch, capture):
    """Tree stages from the capture register's leaf net up to the net that both clock pins share."""
    if launch is None or capture is None:
        return None
    up = clock_chain(launch)
    for stages, net in enumerate(clock_chain(capture)):
        if net in up:
            return stages
    return None


def distance(box, x, y):
    dx = max(box.xMin() - x, 0, x - box.xMax())
    dy = max(box.yMin() - y, 0, y - box.yMax())
    return (dx * dx + dy * dy) ** 0.5


def placement_zones(block):
    """Returns a function that names the zone of a point: sensor, SRAM pins, ports or spread."""
    units = block.getDbUnitsPerMicron()
    sensor, ram_pins, port_pins = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() == "thermal_sensor":
            sensor.append(inst.getBBox())
            continue
        for term in inst.getITerms():
            if term.getNet() is not None and term.getMTerm().getSigType() == "SIGNAL":
                found, x, y = term.getAvgXY()
                if found:
                    ram_pins.append((x, y))
    for port in block.getBTerms():
        box = port.getBBox()
        port_pins.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    limit = NEAR_UM * units

    def near(points, x, y):
        return any(abs(px - x) <= limit and abs(py - y) <= limit for px, py in points)

    def zone(inst):
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        if any(distance(area, x, y) <= limit for area in sensor):
            return "sensor"
        if near(ram_pins, x, y):
            return "SRAM pins"
        if near(port_pins, x, y):
            return "ports"
        return "spread"

    return zone


def instance_of(block, pin_name):
    """Instance and pin of a timer pin name, which carries no escapes."""
    if not PLAIN_NAMES:
        PLAIN_NAMES.update((inst.getName().replace("\\", ""), inst) for inst in block.getInsts())
    if "/" not in pin_name:
        return None, pin_name
    inst_name, pin = pin_name.rsplit("/", 1)
    return PLAIN_NAMES.get(inst_name), pin


def classify(block, start, end, launch, capture):
    """Path class from the two ends of the worst hold path through a buffer."""
    start_inst, _ = instance_of(block, start)
    end_inst, end_pin = instance_of(block, end)
    end_master = end_inst.getMaster().getName() if end_inst else ""
    start_master = start_inst.getMaster().getName() if start_inst else ""
    if end_master == "thermal_sensor" or start_master == "thermal_sensor":
        return "sensor pins"
    if end_inst is not None and end_inst.getMaster().isBlock():
        return "SRAM input pins"
    if end_pin == "SI" or (end_master.startswith("DLL") and end_inst.getName().startswith("scan_lockup")):
        return "scan shift"
    if end_inst is None:
        return "register to output port"
    if start_inst is None:
        return "input port to register"
    if launch and capture and launch != capture:
        return "clock-domain crossing"
    if start_inst.getMaster().isBlock():
        return "SRAM output to register"
    return "register to register, one clock"


def scan_hops(block, buffered):
    """Every flop-to-flop hop of the chains, traced back from SI through buffers."""
    hops = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDF") or inst.findITerm("SI") is None:
            continue
        net = inst.findITerm("SI").getNet()
        while net is not None:
            driver = net.getFirstOutput()
            if driver is None:
                break
            source = driver.getInst()
            if source.getMaster().getName().startswith("BUF"):
                net = source.findITerm("A").getNet()
                continue
            if driver.getMTerm().getName() in ("QN", "Q") and not source.getMaster().isBlock():
                hops.append((source, inst, inst.getName().replace("\\", "") in buffered))
            break
    return hops


def balance_delay(points):
    """Summed cell delay of the port balance buffers on a clock path."""
    total = 0.0
    for before, after in zip(points, points[1:]):
        if before["instance"].startswith("port_balance") and before["instance"] == after["instance"]:
            total += after["arrival"] - before["arrival"]
    return total


def clock_terms(block, record, checks):
    """Skew, derate and hold terms of a record's path, read again from the timer's report of that endpoint."""
    if len(checks) != 1 or checks[0]["startpoint"] != record["start"] or \
            abs(PS * checks[0]["slack"] - record["slack"]) > 0.05:
        return {"cause": "path not matched"}
    check = checks[0]
    capture = check["target_clock_path"]
    launch = check.get("source_clock_path", [])
    edge = capture[0]["arrival"]
    capture_arrival = capture[-1]["arrival"] - edge
    early = late = 0.0
    split = ""
    if launch:
        launch_arrival = launch[-1]["arrival"] - launch[0]["arrival"]
        shared = 0
        while shared < min(len(launch), len(capture)) and launch[shared]["pin"] == capture[shared]["pin"]:
            shared += 1
        if shared:
            early = launch[shared - 1]["arrival"] - launch[0]["arrival"]
            late = capture[shared - 1]["arrival"] - edge
            split = launch[shared - 1]["pin"]
    else:
        # An input port starts at its reference register's early clock arrival, since every minimum input
        # delay is 0. The timer gives no reconvergence credit there, so the whole insertion is unshared.
        launch_arrival = check["source_path"][0]["arrival"] - edge
    launch_unshared = (launch_arrival - early) / EARLY
    capture_unshared = (capture_arrival - late) / LATE
    nominal = capture_unshared - launch_unshared
    derated = (capture_arrival - late) - (launch_arrival - early)
    hold = PS * check["margin"]

    start_inst, _ = instance_of(block, record["start"])
    end_inst, _ = instance_of(block, record["end"])
    end_master = end_inst.getMaster() if end_inst else None
    if end_master is not None and end_master.getName() == "thermal_sensor":
        hold_cause = "sensor input hold"
    elif end_master is not None and end_master.isBlock():
        hold_cause = "SRAM input hold"
    else:
        hold_cause = "flop hold"
    terms = [("skew", PS * nominal), ("derate on unshared clock", PS * (derated - nominal)), (hold_cause, hold)]
    cause = max(terms, key=lambda term: term[1])[0]
    if record["class"] == "scan shift" and start_inst is not None and not start_inst.getMaster().isBlock():
        cause = "scan order, same leaf net" if record["leaf"] == 0 else "scan order, across leaf nets"
    return {
        "cause": cause, "largest_term": max(terms, key=lambda term: term[1])[0],
        "nominal_skew": PS * nominal, "derate_share": PS * (derated - nominal),
        "skew_after_crpr": PS * (capture_arrival - launch_arrival + check.get("crpr", 0.0)),
        "unshared_launch": PS * launch_unshared, "unshared_capture": PS * capture_unshared,
        "shared_insertion": PS * late / LATE, "split_pin": split,
        "crpr_error": PS * (late - early + check.get("crpr", 0.0)),
        "balance_launch": PS * balance_delay(launch), "balance_capture": PS * balance_delay(capture),
    }


def session(args):
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)

    def tcl(command):
        status = design.evalTclString(f"catch {{{command}}} ::hold_result")
        value = design.evalTclString("set ::hold_result")
        if status != "0":
            raise ReportError(f"Tcl error in '{command.strip()[:60]}': {value}")
        return value

    tcl(f"set platform {PLATFORM}; set database {args.odb}; set spef {{{args.spef or ''}}}")
    tcl("suppress_message STA 1212; suppress_message STA 1140; suppress_message STA 1010")
    tcl(SESSION % {"rams": " ".join(RAMS)})
    names = ALL_HOLD_NAMES if args.causes else HOLD_NAME
    tcl("set ::hold_outputs {%s}" % names.pattern.replace("[0-9]+$", "[0-9]+/Y$"))
    tcl(PATHS)
    block = design.getBlock()
    buffers = [inst for inst in block.getInsts() if names.match(inst.getName())]

    # worst path through each buffer
    owner = {}
    rows = [line.split("\t") for line in tcl(f"hold_rows {args.window}").splitlines() if line]
    rows.sort(key=lambda row: float(row[4]))
    for row in rows:
        for name in filter(None, row[10].split(",")):
            owner.setdefault(name, row)
    for inst in buffers:
        if inst.getName() not in owner:
            line = tcl(f"endpoint_row {inst.getName()}")
            if line:
                owner[inst.getName()] = line.split("\t")

    zone = placement_zones(block)
    units = block.getDbUnitsPerMicron()
    records = []
    for inst in buffers:
        row = owner.get(inst.getName())
        location = inst.getLocation()
        record = {"buffer": inst.getName(), "zone": zone(inst),
                  "x_um": location[0] / units, "y_um": location[1] / units}
        if row is None:
            record["class"] = "no timed endpoint"
            if args.causes:
                record["cause"] = "no timed endpoint"
            records.append(record)
            continue
        start, end, launch, capture, slack, source, target, arrival, margin, required = row[:10]
        crpr = float(target) + UNCERTAINTY + float(margin) - float(required)
        start_inst, _ = instance_of(block, start)
        end_inst, _ = instance_of(block, end)
        record.update({
            "class": classify(block, start, end, launch, capture),
            "start": start, "end": end, "launch": launch, "capture": capture,
            "slack": PS * float(slack), "launch_arrival": PS * float(source), "capture_arrival": PS * float(target),
            "data_delay": PS * (float(arrival) - float(source)), "hold_time": PS * float(margin),
            "crpr": PS * crpr, "hold_buffers_on_path": len(row[10].split(",")),
            "hold_buffer_delay": PS * float(row[11]),
            "launch_unit": unit(start), "capture_unit": unit(end),
            "leaf": branch(start_inst, end_inst),
        })
        records.append(record)

    buffered = {r["end"].rsplit("/", 1)[0] for r in records if r.get("class") == "scan shift"}
    hops = [{"stages": branch(a, b), "buffered": hit} for a, b, hit in scan_hops(block, buffered)]
    result = {"records": records, "hops": hops}
    if args.causes:
        tcl(CHECKS)
        checks = {}
        for record in records:
            if "end" in record and record["end"] not in checks:
                text = tcl(f"check_json {{{record['end']}}}")
                checks[record["end"]] = json.loads(text[text.index("{"):])["checks"]
        for record in records:
            if "end" in record:
                record.update(clock_terms(block, record, checks[record["end"]]))
        slow, fast = (float(tcl(f"mean_clock_arrival core_clk {corner}")) for corner in ("slow", "fast"))
        families = collections.Counter(re.sub(r"[0-9]+$", "", inst.getName()) for inst in block.getInsts()
                                       if ALL_HOLD_NAMES.match(inst.getName()))
        result.update({"core_insertion_slow": slow, "core_insertion_fast": fast, "families": families})
    print("RESULT " + json.dumps(result), flush=True)


def table(title, header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    print(f"\n{title}")
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    for row in rows:
        print("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))


def mean(values):
    return f"{statistics.mean(values):.1f}" if values else "-"


def skew(record):
    """Capture less launch clock arrival, derated, after the reconvergence credit."""
    return record["capture_arrival"] - record["launch_arrival"] - record["crpr"]


def bare(record):
    """Data delay from the launch clock pin without the hold buffers."""
    return record["data_delay"] - record["hold_buffer_delay"]


def stage_label(stages):
    if stages is None:
        return "no shared net"
    if stages == 0:
        return "same leaf net"
    return f"{stages} stages up" if stages < 4 else "4 or more stages up"


def summarize(result):
    records = result["records"]
    classes = collections.Counter(r["class"] for r in records)
    zones = sorted({r["zone"] for r in records})
    rows = []
    for name, count in classes.most_common():
        members = [r for r in records if r["class"] == name]
        rows.append([name, count, f"{100 * count / len(records):.1f}",
                     len({r.get("end") for r in members})] +
                    [sum(r["zone"] == z for r in members) for z in zones])
    rows.append(["total", len(records), "100.0", len({r.get("end") for r in records})] +
                [sum(r["zone"] == z for r in records) for z in zones])
    table("Hold buffers by path class", ["class", "buffers", "%", "endpoints"] + zones, rows)

    # scan hops by tree branch
    scan = [r for r in records if r["class"] == "scan shift"]
    hops = result["hops"]
    rows = []
    for label in sorted({stage_label(h["stages"]) for h in hops} | {stage_label(r["leaf"]) for r in scan}):
        group = [r for r in scan if stage_label(r["leaf"]) == label]
        all_hops = [h for h in hops if stage_label(h["stages"]) == label]
        rows.append([label, len(all_hops), sum(h["buffered"] for h in all_hops), len(group),
                     mean([skew(r) for r in group]), mean([bare(r) for r in group])])
    table("Scan hops by the tree stage where the two clock paths meet, counted up from the capturing leaf net",
          ["meet", "hops", "hops buffered", "buffers", "skew ps", "data before buffers ps"], rows)

    # other classes by unit pair
    others = collections.Counter(r["class"] for r in records if r["class"] not in ("scan shift", "no timed endpoint"))
    for name, _ in others.most_common(3):
        group = [r for r in records if r["class"] == name]
        pairs = collections.Counter((r["launch_unit"], r["capture_unit"]) for r in group)
        rows = []
        for (launch, capture), count in pairs.most_common(8):
            members = [r for r in group if (r["launch_unit"], r["capture_unit"]) == (launch, capture)]
            rows.append([f"{launch} -> {capture}", count, len({r['end'] for r in members}),
                         mean([skew(r) for r in members]), mean([r["crpr"] for r in members]),
                         mean([bare(r) for r in members]), mean([r["hold_time"] for r in members]),
                         mean([r["hold_buffers_on_path"] for r in members])])
        if len(pairs) > 8:
            rows.append([f"{len(pairs) - 8} other pairs", sum(c for _, c in pairs.most_common()[8:])] + [""] * 6)
        table(f"{name} by launching and capturing unit (means over buffers, ps)",
              ["units", "buffers", "endpoints", "skew", "CRPR", "data before buffers", "hold time",
               "buffers on path"], rows)


def summarize_causes(result, limit_fast):
    records = result["records"]
    timed = [r for r in records if "nominal_skew" in r]
    families = result["families"]
    print(f"\nCells by name: " + ", ".join(f"{name}* {count}" for name, count in sorted(families.items())) +
          f"; {sum(families.values())} in all, {len(records)} with a record, "
          f"{len(timed)} with a matched path")

    causes = collections.Counter(r["cause"] for r in records)
    rows = []
    for name, count in causes.most_common():
        members = [r for r in timed if r["cause"] == name]
        rows.append([name, count, f"{100 * count / len(records):.1f}", len({r.get("end") for r in members}),
                     mean([r["nominal_skew"] for r in members]), mean([r["derate_share"] for r in members]),
                     mean([r["unshared_launch"] for r in members]), mean([r["unshared_capture"] for r in members]),
                     mean([r["balance_capture"] - r["balance_launch"] for r in members]),
                     mean([r["hold_time"] for r in members]), mean([bare(r) for r in members]),
                     mean([r["hold_buffers_on_path"] for r in members])])
    table("Hold buffers by cause (means over buffers, ps at the path's corner)",
          ["cause", "buffers", "%", "endpoints", "skew", "derate", "unshared launch", "unshared capture",
           "balance", "hold time", "data before buffers", "buffers on path"], rows)

    names = [name for name, _ in causes.most_common()]
    classes = collections.Counter(r["class"] for r in records)
    rows = [[name] + [sum(r["class"] == name and r["cause"] == cause for r in records) for cause in names]
            for name, _ in classes.most_common()]
    table("Hold buffers by class and cause", ["class"] + names, rows)

    rows = []
    for limit in (0, 10, 20, 30, 40, 50, 60, round(limit_fast, 1)):
        over = [r for r in timed if r["nominal_skew"] > limit]
        rows.append([limit, len(over), sum(r["cause"] == "skew" for r in over),
                     len([r for r in timed if r["skew_after_crpr"] > limit])])
    table(f"Buffers by skew above a limit (ps at the path's corner; 60 ps of core_clk insertion skew at SS is "
          f"{limit_fast:.1f} ps at FF, from the mean insertion {result['core_insertion_slow']:.1f} ps at SS "
          f"and {result['core_insertion_fast']:.1f} ps at FF)",
          ["skew over", "buffers, skew", "of them caused by skew", "buffers, skew with derate"], rows)

    pairs = collections.Counter((r["launch_unit"], r["capture_unit"]) for r in timed)
    rows = []
    for (launch, capture), count in pairs.most_common(12):
        members = [r for r in timed if (r["launch_unit"], r["capture_unit"]) == (launch, capture)]
        main_cause, main_count = collections.Counter(r["cause"] for r in members).most_common(1)[0]
        rows.append([f"{launch} -> {capture}", count, len({r["end"] for r in members}),
                     f"{main_cause} ({main_count})", mean([r["nominal_skew"] for r in members]),
                     mean([r["derate_share"] for r in members]), mean([r["unshared_launch"] for r in members]),
                     mean([r["unshared_capture"] for r in members]),
                     mean([r["balance_capture"] - r["balance_launch"] for r in members]),
                     mean([r["hold_time"] for r in members]), mean([bare(r) for r in members])])
    table("Largest unit pairs (means over buffers, ps)",
          ["units", "buffers", "endpoints", "main cause", "skew", "derate", "unshared launch", "unshared capture",
           "balance", "hold time", "data before buffers"], rows)

    worst = max((abs(r["crpr_error"]) for r in timed), default=0.0)
    print(f"\nReconvergence credit against the split pin's late less early arrival: worst difference {worst:.2f} ps")


CAUSES = """
With --causes every cell named hold*, eco1_hold*, eco1_last_hold* or hold_eco* is counted, and each buffer's
path, the worst hold path through it, is read again with both clock paths. Times are at the path's corner.
The two clock paths are compared up to the last pin they share (an input port shares none, because it gets
no reconvergence credit), and each unshared part is taken back to its nominal delay by the 0.95 early and
1.05 late derates. Then, in ps,
  skew    = nominal capture less nominal launch insertion, over the unshared parts
  derate  = 0.05 times the sum of the two nominal unshared insertions
  hold    = the library hold time at the endpoint
where skew plus derate is the capture less launch clock arrival after the reconvergence credit. The
balance column is the delay of the port_balance* clock buffers on the capture less the launch clock path.
Causes, first rule that applies:
  1. a scan shift path from a flop: scan order, same leaf net if both flops are on one leaf clock net,
     else scan order, across leaf nets
  2. otherwise the largest of the three terms (ties go to the first): skew, derate on unshared clock,
     or hold, which is SRAM input hold at an SRAM pin, sensor input hold at the sensor and flop hold
     at a register
A buffer on no timed path is "no timed endpoint", and one whose path the report does not give again
(another startpoint, or slack off by more than 0.05 ps) is "path not matched".
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=CAUSES,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("odb")
    parser.add_argument("--spef", help="parasitics of a routed database; placement estimates without it")
    parser.add_argument("--window", type=float, default=100.0, help="hold slack window in ps")
    parser.add_argument("--json", help="write every buffer's record here")
    parser.add_argument("--causes", action="store_true",
                        help="count the ECO's hold buffers too and give each buffer's path a cause (below)")
    parser.add_argument("--session", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    for path in [args.odb] + ([args.spef] if args.spef else []):
        if not Path(path).is_file():
            print(f"hold_report: FAIL, no file {path}", file=sys.stderr)
            return 1
    if args.session:
        session(args)
        return 0

    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "2", __file__, args.odb,
               "--window", str(args.window), "--session"] + (["--spef", args.spef] if args.spef else []) + \
        (["--causes"] if args.causes else [])
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except (subprocess.TimeoutExpired, FileNotFoundError) as error:
        print(f"hold_report: FAIL, openroad did not run: {error}", file=sys.stderr)
        return 1
    found = [line[7:] for line in done.stdout.splitlines() if line.startswith("RESULT ")]
    if done.returncode != 0 or len(found) != 1:
        tail = "\n".join((done.stdout + done.stderr).splitlines()[-15:])
        print(f"hold_report: FAIL, openroad exited with {done.returncode}:\n{tail}", file=sys.stderr)
        return 1
    result = json.loads(found[0])
    if not result["records"]:
        names = "hold*, eco1_hold*, eco1_last_hold* or hold_eco*" if args.causes else "hold*"
        print(f"hold_report: FAIL, no cell named {names} in {args.odb}", file=sys.stderr)
        return 1
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1))
    print(f"{args.odb}: {len(result['records'])} hold buffers")
    summarize(result)
    if args.causes:
        summarize_causes(result, 60.0 * result["core_insertion_fast"] / result["core_insertion_slow"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
