"""Holds a placed iosm database and the flow settings to the floorplan and scan targets.

openroad -python scripts/check_floorplan.py LAYOUT.odb [flow/config.mk]
"""

import re
import sys

import odb

TARGET_UTILIZATION = 53.0
UTILIZATION_BAND = 5.0
ASPECT = 1.6
ASPECT_BAND = 0.05
SENSOR_HALO = 4.0
SENSOR_REACH = 30.0
CHANNEL = 4.0
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SRAMS = ["fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]
SENSOR = "thermal_sensor"
CONTEXT_WORD = "contexts."
CHAINS = 8
LOCKUP_PREFIX = "DLL"
FIRST_STAGE = re.compile(r"\.first(\[[0-9]+\])?(\$|$)")

EDGES = {
    "west": ["host_"],
    "east": ["sub_", "rdma_", "tcp_"],
    "north": ["ahb_", "fabric_clk", "fabric_rst_n", "ref_clk", "ref_rst_n", "temp_alarm", "scan_"],
    "south": ["core_clk", "core_rst_n"],
}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def listed(items):
    return f" ({', '.join(items[:4])})" if items else ""


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape, dbu):
    return (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def settings(path):
    found = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                found[match.group(1)] = match.group(2).strip()
    return found


def main(layout, config_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, layout)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea(), dbu)
    die = box_of(block.getDieArea(), dbu)
    insts = list(block.getInsts())
    macros = [i for i in insts if i.getMaster().isBlock()]
    srams = [i for i in macros if i.getMaster().getName() in SRAMS]
    sensors = [i for i in macros if i.getMaster().getName() == SENSOR]

    # outline and utilization
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(height / width - ASPECT) <= ASPECT_BAND,
          f"core {width:.2f} x {height:.2f} um is {height / width:.2f} times taller than wide")
    cells = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts) / dbu / dbu
    utilization = 100 * cells / (width * height)
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_BAND,
          f"utilization {utilization:.1f}% (cells and macros over the core), target {TARGET_UTILIZATION:.0f}%")
    unplaced = [i.getName() for i in insts if not i.isPlaced()]
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # macros
    check(len(srams) == 17 and len(sensors) == 1, f"{len(srams)} SRAMs and {len(sensors)} sensor found by master")
    grid = db.getTech().getManufacturingGrid()
    astray = []
    for inst in macros:
        box = box_of(inst.getBBox(), dbu)
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        on_grid = all(v % grid == 0 for v in inst.getLocation())
        if not (inside and on_grid and inst.isFixed()):
            astray.append(inst.getName())
    check(not astray, "macros fixed inside the core on the manufacturing grid" + listed(astray))
    crossing = [f"{a.getName()} and {b.getName()}" for n, a in enumerate(macros) for b in macros[n + 1:]
                if overlaps(box_of(a.getBBox(), dbu), box_of(b.getBBox(), dbu))]
    check(not crossing, "macros clear of each other" + listed(crossing))

    # SRAM pin edges face a channel
    keepouts = [grow(box_of(s.getBBox(), dbu), SENSOR_HALO) for s in sensors]
    turned, walled, off_track = [], [], []
    for inst in srams:
        orient = inst.getOrient()
        box = box_of(inst.getBBox(), dbu)
        if orient not in ("R0", "MY"):
            turned.append(f"{inst.getName()} {orient}")
        if orient in ("R0", "MX"):
            front = (box[0] - CHANNEL, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + CHANNEL, box[3])
        others = [box_of(o.getBBox(), dbu) for o in srams if o.getName() != inst.getName()]
        blocked = [o for o in others + keepouts if overlaps(front, o)]
        if blocked or front[0] < core[0] or front[2] > core[2]:
            walled.append(inst.getName())
        if not pins_on_tracks(inst, block, dbu):
            off_track.append(inst.getName())
    check(not turned, "SRAMs in R0 or MY, pins on the west or east edge" + listed(turned))
    check(not walled, f"SRAM pin edges face {CHANNEL:.0f} um of open channel" + listed(walled))
    check(not off_track, "SRAM signal pins on their layer's tracks" + listed(off_track))

    # sensor keep-out
    for sensor in sensors:
        box = box_of(sensor.getBBox(), dbu)
        halo = grow(box, SENSOR_HALO)
        clipped = (max(halo[0], die[0]), max(halo[1], die[1]), min(halo[2], die[2]), min(halo[3], die[3]))
        intruders = [i.getName() for i in insts if i.getName() != sensor.getName() and i.isPlaced()
                     and overlaps(box_of(i.getBBox(), dbu), halo)]
        check(not intruders, f"sensor halo of {SENSOR_HALO:.0f} um free of cells" + listed(intruders))
        for layer in BLOCKED_LAYERS:
            covered = any(o.getBBox().getTechLayer().getName() == layer
                          and contains(box_of(o.getBBox(), dbu), clipped)
                          for o in block.getObstructions())
            check(covered, f"{layer} routing blockage over sensor and halo")
        contexts = [i for i in srams if CONTEXT_WORD in i.getName()]
        reach = min(distance(box, box_of(c.getBBox(), dbu)) for c in contexts) if contexts else None
        check(reach is not None and reach <= SENSOR_REACH,
              f"sensor within {SENSOR_REACH:.0f} um of the parent context ({reach} um)")
        vdda = block.findNet("VDDA")
        pin = sensor.findITerm("VDDA")
        check(vdda is not None and pin.getNet() is not None and pin.getNet().getName() == "VDDA"
              and vdda.getBTerms() and vdda.getSWires(),
              "sensor VDDA on its own net, with straps and a bump pin")

    # pins
    counts = {edge: 0 for edge in EDGES}
    misplaced = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        wanted = [edge for edge, prefixes in EDGES.items() if any(name.startswith(p) for p in prefixes)]
        shapes = [shape for pin in term.getBPins() for shape in pin.getBoxes()]
        edges = {edge_of(box_of(shape, dbu), die) for shape in shapes}
        layers = {shape.getTechLayer().getName() for shape in shapes}
        if len(wanted) == 1 and edges == {wanted[0]} and layers <= set(SIGNAL_LAYERS):
            counts[wanted[0]] += 1
        else:
            misplaced.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'} {'/'.join(sorted(layers))}")
    check(not misplaced, "pins on their edges and on M1 to M7: "
          + ", ".join(f"{n} {edge}" for edge, n in counts.items())
          + (f" ({len(misplaced)} wrong: {', '.join(misplaced[:4])})" if misplaced else ""))

    # signal wires stay on M1 to M7
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes():
            if not shape.isVia() and shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                high.add(net.getName())
    check(not high, f"signal wires only on M1 to M7 ({len(high)} nets above)")

    # scan
    flops = [i for i in insts if i.getMaster().isSequential() and not i.getMaster().isBlock()
             and not i.getMaster().getName().startswith("ICG") and not i.getMaster().getName().startswith(LOCKUP_PREFIX)]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("SDF")]
    check(flops and not plain, f"{len(flops)} flops, all mux-scan ({len(plain)} plain)")
    sources = {}
    loose = [i.getName() for i in flops if i.getMaster().getName().startswith("SDF")
             and source_port(i.findITerm("SE").getNet(), sources) != "scan_en"]
    check(not loose, f"every scan enable driven from scan_en ({len(loose)} not)")
    gates = [i for i in insts if i.getMaster().getName().startswith("ICG")]
    tied = [i.getName() for i in gates
            if source_port(i.findITerm("SE").getNet(), sources) not in ("scan_en", "scan_mode")]
    check(not tied, f"{len(gates)} clock gates opened by scan_en or scan_mode ({len(tied)} not)")

    # scan chains
    traced = trace_chains(block)
    if traced is None:
        check(False, f"{CHAINS} scan chains from scan_in[i] to scan_out[i]")
    else:
        chained = [cell[0] for chain in traced for cell in chain if cell[1] == "flop"]
        lengths = [sum(1 for cell in chain if cell[1] == "flop") for chain in traced]
        check(sorted(chained) == sorted(i.getName() for i in flops if i.getMaster().getName().startswith("SDF")),
              f"every scan flop on exactly one chain, lengths {', '.join(map(str, lengths))}")
        check(max(lengths) - min(lengths) <= 1, "chain lengths balanced within one flop")
        unlocked = []
        for index, chain in enumerate(traced):
            for before, after in zip(chain, chain[1:]):
                if before[1] == "flop" and after[1] == "flop" and before[2] != after[2]:
                    unlocked.append(f"chain {index} at {after[0]}")
                if before[1] == "lockup" and after[1] == "flop" and before[2] == after[2]:
                    unlocked.append(f"chain {index} lockup {before[0]} inside {after[2]}")
        check(not unlocked, "a lockup latch at every change of clock domain" + listed(unlocked))
        ends = [chain[-1][0] for chain in traced if chain and FIRST_STAGE.search(chain[-1][0])]
        check(not ends, "no chain ends on a synchronizer's first stage" + listed(ends))

    # flow settings
    if config_path:
        flow = settings(config_path)
        check(flow.get("MAX_ROUTING_LAYER") == "M7", "flow routes signals up to M7")
        check(flow.get("POST_FLOORPLAN_TCL", "").endswith("scan_swap.tcl"), "flow swaps in the scan flops")

    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


def pins_on_tracks(inst, block, dbu):
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        layer = term.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
        origin, _, step = block.findTrackGrid(layer).getGridPatternY(0)
        box = term.getBBox()
        if ((box.yMin() + box.yMax()) // 2 - origin) % step:
            return False
    return True


def source_port(net, known):
    """The port behind a net, through any buffers that repair put in."""
    start = net
    trail = []
    while net is not None:
        if net.getName() in known:
            break
        trail.append(net.getName())
        terms = list(net.getBTerms())
        if terms:
            known[net.getName()] = terms[0].getName()
            break
        driver = net.getFirstOutput()
        master = driver.getInst().getMaster().getName() if driver else ""
        if not master.startswith(("BUF", "HB")):
            known[net.getName()] = None
            break
        net = driver.getInst().findITerm("A").getNet()
    if start is None:
        return None
    found = known.get(net.getName()) if net is not None else None
    for name in trail:
        known[name] = found
    return found


def clock_port(net, known):
    """The clock port behind a clock pin, through buffers and clock gates."""
    trail = []
    while net is not None and net.getName() not in known:
        trail.append(net.getName())
        terms = list(net.getBTerms())
        if terms:
            known[net.getName()] = terms[0].getName()
            break
        driver = net.getFirstOutput()
        master = driver.getInst().getMaster().getName() if driver else ""
        if master.startswith("ICG"):
            net = driver.getInst().findITerm("CLK").getNet()
        elif master.startswith(("BUF", "CKINV", "HB")):
            net = driver.getInst().findITerm("A").getNet()
        else:
            known[net.getName()] = None
            break
    found = known.get(net.getName()) if net is not None else None
    for name in trail:
        known[name] = found
    return found


def scan_loads(net):
    """Scan inputs, lockup latches and scan outputs reached from a net through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for term in current.getBTerms():
            if term.getIoType() == "OUTPUT":
                found.append(("port", term.getName()))
        for term in current.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            pin = term.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif master.startswith(LOCKUP_PREFIX) and pin == "D":
                found.append(("lockup", inst))
            elif master.startswith(("BUF", "HB")) and inst.findITerm("Y").getNet() is not None:
                pending.append(inst.findITerm("Y").getNet())
    return found


def trace_chains(block):
    """Each chain as (name, kind, clock) from scan_in[i] to scan_out[i], or None if one breaks."""
    clocks = {}
    chains = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None:
            return None
        net = port.getNet()
        chain = []
        while True:
            loads = scan_loads(net) if net is not None else []
            if len(loads) != 1:
                return None
            kind, target = loads[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    return None
                break
            if len(chain) > len(block.getInsts()):
                return None
            clock = clock_port(target.findITerm("CLK").getNet(), clocks)
            chain.append((target.getName(), kind, clock))
            net = target.findITerm("QN" if kind == "flop" else "Q").getNet()
        chains.append(chain)
    return chains


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return round((dx * dx + dy * dy) ** 0.5, 2)


def edge_of(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else None))
