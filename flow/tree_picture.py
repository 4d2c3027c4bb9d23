"""Picture of the core_clk tree of an iosm database, with its clock gates.

openroad -python -no_splash -exit flow/tree_picture.py DATABASE.odb TREE.json
klayout -zz -r flow/tree_picture.py -rd tree=TREE.json -rd png=OUT.png

The first run traces the tree in the database and writes it as JSON, the
second draws that file. The role follows from which tool runs the script.
"""

import collections
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

CLOCK = "core_clk"
# CKINV cells are the dummy loads that the tree builder adds unless told not to.
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
GATE_CELL = re.compile(r"^ICG")
GATE_COPY = re.compile(r"_part\d+$")


def extract(database_path, tree_path):
    if not os.path.isfile(database_path):
        raise RuntimeError(f"{database_path}: no such database")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{database_path}: no block")
    block = chip.getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()

    def rect(box):
        return [box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale]

    def centre(box):
        return [(box.xMin() + box.xMax()) * scale / 2, (box.yMin() + box.yMax()) * scale / 2]

    port = block.findBTerm(CLOCK)
    if port is None or port.getNet() is None:
        raise RuntimeError(f"{database_path}: no {CLOCK} port or net")
    if not port.getBPins():
        raise RuntimeError(f"{database_path}: {CLOCK} port has no pin shape")

    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.append({"name": inst.getName(), "master": inst.getMaster().getName(),
                           "box": rect(inst.getBBox())})

    # Breadth first from the port, so that depth counts the cells from the
    # root. Everything below a gate that hangs from the ungated trunk belongs
    # to that gate's group, nested gates and split copies included.
    cells = []
    sinks = []
    lines = []
    groups = {}
    modules = collections.defaultdict(collections.Counter)
    others = collections.Counter()
    visited = set()
    todo = collections.deque([(port.getNet(), centre(port.getBBox()), 0, None, 0)])
    while todo:
        net, origin, depth, group, gating = todo.popleft()
        if net.getId() in visited:
            raise RuntimeError(f"{net.getName()}: clock net reached twice")
        visited.add(net.getId())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if not inst.isPlaced():
                raise RuntimeError(f"{database_path}: {inst.getName()} on the {CLOCK} tree is not placed")
            master = inst.getMaster().getName()
            pin = term.getMTerm().getName()
            buffer = not inst.getMaster().isBlock() and TREE_CELL.match(master)
            gate = GATE_CELL.match(master) and pin == "CLK"

            if buffer or gate:
                point = centre(inst.getBBox())
                branch = group
                level = gating
                if gate:
                    branch = group or GATE_COPY.sub("", inst.getName())
                    groups.setdefault(branch, {"name": branch, "gates": 0, "registers": 0, "macros": 0, "other": 0})
                    groups[branch]["gates"] += 1
                    level = gating + 1
                cells.append({"name": inst.getName(), "master": master, "kind": "gate" if gate else "buffer",
                              "point": point, "depth": depth + 1, "group": branch, "gating": level})
                lines.append([origin, point, "cell", branch])
                for other in inst.getITerms():
                    if other.isOutputSignal() and other.getNet() is not None:
                        todo.append((other.getNet(), point, depth + 1, branch, level))
                continue

            if inst.getMaster().isBlock():
                kind = "macros"
            elif pin == "CLK":
                kind = "registers"
            else:
                kind = "other"
                others[f"{master}/{pin}"] += 1
            point = centre(term.getBBox())
            sinks.append({"point": point, "kind": kind, "depth": depth, "group": group})
            lines.append([origin, point, "sink", group])
            if group is not None:
                groups[group][kind] += 1
                name = inst.getName()
                modules[group][name.split(".")[0] if "." in name else "top"] += 1

    if not sinks:
        raise RuntimeError(f"{database_path}: no sinks below {CLOCK}")
    for name, number in sorted(others.items()):
        print(f"tree_picture: {CLOCK} reaches {number} pins {name}, drawn as other sinks")
    for name, entry in groups.items():
        entry["module"] = modules[name].most_common(1)[0][0] if modules[name] else ""

    tree = {
        "database": os.path.join(os.path.basename(os.path.dirname(os.path.abspath(database_path))),
                                 os.path.basename(database_path)),
        "design": block.getName(),
        "clock": CLOCK,
        "die": rect(block.getDieArea()),
        "core": rect(block.getCoreArea()),
        "root": centre(port.getBBox()),
        "macros": macros,
        "cells": cells,
        "sinks": sinks,
        "lines": lines,
        "groups": list(groups.values()),
    }
    with open(tree_path, "w") as stream:
        json.dump(tree, stream)
    gates = sum(1 for cell in cells if cell["kind"] == "gate")
    print(f"tree_picture: {tree['database']} {len(cells) - gates} tree cells, {gates} clock gates, "
          f"{len(sinks)} sinks, {max(cell['depth'] for cell in cells) if cells else 0} levels")


# colors, as 0xRRGGBB
DEPTH_COLORS = (0x440154, 0x482878, 0x3e4989, 0x31688e, 0x26828e, 0x1f9e89,
                0x35b779, 0x6ece58, 0xb5de2b, 0xfde725)
GROUP_COLORS = (0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
                0xe377c2, 0x17becf, 0xbcbd22, 0x393b79, 0xe7ba52, 0x7b4173,
                0x637939, 0x843c39)
UNGATED_COLOR = 0x8a8a8a
TRUNK_COLOR = 0x303030

# picture width, and the legend's character, row and mark pitch, in pixels
WIDTH = 1200
CHARACTER = 8
ROW = 16
STEP = 12

# space around the die, in um
MARGIN = 3.0


def blend(first, second, share):
    mixed = 0
    for shift in (16, 8, 0):
        channel = (first >> shift) & 0xff
        mixed |= round(channel + (((second >> shift) & 0xff) - channel) * share) << shift
    return mixed


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def draw(tree_path, png_path):
    import pya

    with open(tree_path) as stream:
        tree = json.load(stream)
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(tree["design"])
    styles = {}

    # one layer per style, numbered in order of first use, so that later
    # layers are drawn on top
    def layer(frame, fill=None, width=1):
        key = (frame, fill, width)
        if key not in styles:
            styles[key] = layout.layer(len(styles) + 1, 0)
        return styles[key]

    def square(target, x, y, half):
        top.shapes(target).insert(pya.DBox(x - half, y - half, x + half, y + half))

    def diamond(target, x, y, half):
        points = [pya.DPoint(x - half, y), pya.DPoint(x, y + half), pya.DPoint(x + half, y), pya.DPoint(x, y - half)]
        top.shapes(target).insert(pya.DPolygon(points))

    def dot(target, x, y, radius):
        top.shapes(target).insert(pya.DPolygon.ellipse(pya.DBox(x - radius, y - radius, x + radius, y + radius), 8))

    groups = sorted(tree["groups"], key=lambda entry: natural(entry["name"]))
    colors = {entry["name"]: GROUP_COLORS[index % len(GROUP_COLORS)] for index, entry in enumerate(groups)}

    def color(group):
        return colors[group] if group is not None else UNGATED_COLOR

    cells = tree["cells"]
    levels = max([cell["depth"] for cell in cells] + [1])

    def depth_color(depth):
        position = (depth - 1) * (len(DEPTH_COLORS) - 1) / max(levels - 1, 1)
        index = min(int(position), len(DEPTH_COLORS) - 2)
        return blend(DEPTH_COLORS[index], DEPTH_COLORS[index + 1], position - index)

    # outlines
    die = tree["die"]
    top.shapes(layer(0xc0c0c0)).insert(pya.DBox(*die))
    for macro in tree["macros"]:
        if macro["master"].startswith("thermal_sensor"):
            target = layer(0xd08080, 0xfbeaea)
        else:
            target = layer(0xa0a0a0, 0xf2f2f2)
        top.shapes(target).insert(pya.DBox(*macro["box"]))
    top.shapes(layer(0x000000)).insert(pya.DBox(*tree["core"]))

    # wires, lighter towards the sinks
    for start, end, load, group in tree["lines"]:
        if load == "cell":
            target = layer(TRUNK_COLOR if group is None else color(group))
        else:
            target = layer(blend(color(group), 0xffffff, 0.5))
        top.shapes(target).insert(pya.DEdge(start[0], start[1], end[0], end[1]))

    # sinks
    for sink in tree["sinks"]:
        if sink["kind"] == "macros":
            dot(layer(0x000000, color(sink["group"])), *sink["point"], 1.2)
        else:
            dot(layer(color(sink["group"]), color(sink["group"])), *sink["point"], 0.4)

    # tree cells by depth, then nested gates, then the gates on the trunk
    for cell in cells:
        if cell["kind"] == "buffer":
            square(layer(0x000000, depth_color(cell["depth"])), *cell["point"], 0.6)
    for cell in cells:
        if cell["kind"] == "gate" and cell["gating"] > 1:
            diamond(layer(0x000000, color(cell["group"])), *cell["point"], 1.4)
    for cell in cells:
        if cell["kind"] == "gate" and cell["gating"] == 1:
            diamond(layer(0x000000, color(cell["group"]), 2), *cell["point"], 2.2)
    diamond(layer(0x000000, 0xffffff, 2), *tree["root"], 2.5)

    # Legend rows, each some marks and a line of text. A mark is a shape,
    # its frame and fill colors, frame width and size in pixels.
    buffers = [cell for cell in cells if cell["kind"] == "buffer"]
    gates = [cell for cell in cells if cell["kind"] == "gate"]
    nested = sum(1 for cell in gates if cell["gating"] > 1)
    kinds = collections.Counter(sink["kind"] for sink in tree["sinks"])
    masters = collections.Counter(re.match(r"[A-Z]+", cell["master"]).group(0) for cell in buffers)
    mix = ", ".join(f"{number} {name}" for name, number in sorted(masters.items()))
    pins = count(kinds["macros"], "macro clock pin")
    if kinds["other"]:
        pins += f", {count(kinds['other'], 'other pin')}"
    rows = [
        ((), f"{tree['design']} {tree['clock']} tree, {tree['database']}"),
        ((), ""),
        ((), count(len(buffers), "tree cell") + (f" ({mix})" if mix else "")),
        ((), f"{count(len(gates), 'clock gate')}, {nested} below another gate"),
        ((), f"{count(len(tree['sinks']), 'sink')}: {count(kinds['registers'], 'register')},"),
        ((), f"  {pins}"),
        ((), f"{levels} levels of cells below the port"),
        ((), ""),
        (((diamond, 0x000000, 0xffffff, 2, 8),), f"{tree['clock']} port"),
        (((square, 0x000000, depth_color(1), 1, 4),), "tree cell, colored by depth"),
        (((diamond, 0x000000, GROUP_COLORS[0], 2, 8),), "clock gate on the trunk"),
        (((diamond, 0x000000, GROUP_COLORS[0], 1, 5),), "clock gate below a gate"),
        (((dot, GROUP_COLORS[0], GROUP_COLORS[0], 1, 2),), "register clock pin"),
        (((dot, 0x000000, GROUP_COLORS[0], 1, 5),), "macro clock pin"),
        ((), ""),
        ((), f"tree cell depth, 1 to {levels}"),
        (tuple((square, 0x000000, depth_color(depth), 1, 5) for depth in range(1, levels + 1)), ""),
        ((), ""),
        ((), "groups, by the gate on the trunk"),
    ]
    for entry in groups:
        counts = f"{count(entry['gates'], 'gate')}, {count(entry['registers'], 'register')}"
        if entry["macros"]:
            counts += f", {count(entry['macros'], 'macro pin')}"
        if entry["other"]:
            counts += f", {count(entry['other'], 'other pin')}"
        name = entry["name"].replace("\\", "")
        rows.append((((diamond, 0x000000, colors[entry["name"]], 2, 7),), f"{name}  {entry['module']}"))
        rows.append(((), f"  {counts}"))
    ungated = sum(1 for sink in tree["sinks"] if sink["group"] is None)
    rows.append((((diamond, 0x000000, UNGATED_COLOR, 2, 7),), f"not gated, {count(ungated, 'sink')}"))

    # The view writes text in its own font at a fixed pixel size, so the
    # scale follows from the legend's width in pixels.
    def indent(marks):
        return 24 + STEP * max(len(marks) - 1, 0)

    legend = 8 + max(indent(marks) + CHARACTER * len(string) for marks, string in rows)
    scale = (WIDTH - legend) / (die[2] - die[0] + 2 * MARGIN)
    left = die[2] + MARGIN
    row = die[3]
    # The view marks each text origin with a dot in its layer's color, so
    # that color is white here, and the text itself black.
    writing = layer(0xffffff)
    for marks, string in rows:
        row -= ROW / scale
        for index, (shape, frame, fill, width, size) in enumerate(marks):
            shape(layer(frame, fill, width), left + (10 + STEP * index) / scale, row, size / scale)
        if string:
            label = pya.DText(string, left + indent(marks) / scale, row)
            label.halign = pya.DText.HAlignLeft
            label.valign = pya.DText.VAlignCenter
            top.shapes(writing).insert(label)
    bottom = min(die[1], row - ROW / scale) - MARGIN
    extent = pya.DBox(die[0] - MARGIN, bottom, die[0] - MARGIN + WIDTH / scale, die[3] + MARGIN)
    height = round(extent.height() * scale)

    # picture
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.add_missing_layers()
    properties = {index: key for key, index in styles.items()}
    for entry in view.each_layer():
        frame, fill, width = properties[entry.layer_index()]
        entry.frame_color = frame
        entry.fill_color = 0xffffff if fill is None else fill
        entry.dither_pattern = 1 if fill is None else 0
        entry.width = width
    # Drawn twice as large and scaled down, so that the wires come out smooth.
    view.save_image_with_options(png_path, WIDTH, height, 0, 2, 0.5, extent, False)
    print(f"tree_picture: {png_path} {WIDTH} x {height} pixels")


if odb is not None:
    if len(sys.argv) != 3:
        raise RuntimeError("usage: openroad -python -no_splash -exit tree_picture.py DATABASE.odb TREE.json")
    extract(sys.argv[1], sys.argv[2])
else:
    draw(tree, png)
