"""Picture of a placed or routed iosm layout, drawn by KLayout from its DEF and LEFs.

klayout -zz -r flow/picture.py -rd layout=LAYOUT.def -rd lefs="A.lef B.lef" -rd png=OUT.png [-rd wires=1] [-rd marked=CELLS.txt]

LEF paths must be absolute, because KLayout reads them from the DEF's folder.
"""

import pya

MACROS = ("fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")
SENSOR = "thermal_sensor"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
options.lefdef_config = config
database = pya.Layout()
database.read(layout, options)
top = database.top_cell()

# one layer for cells, one for SRAMs, one for the sensor
cells = database.layer(1000, 0, "cells")
srams = database.layer(1001, 0, "srams")
sensor = database.layer(1002, 0, "sensor")
outline = database.layer(1003, 0, "die")
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA"):
        continue
    target = srams if name in MACROS else sensor if name == SENSOR else cells
    top.shapes(target).insert(inst.bbox())
top.shapes(outline).insert(top.bbox())

# Marked cells, one "name master x0 y0 x1 y1" line each in um, drawn 1 um
# larger so that a single gate shows at this scale.
highlight = database.layer(1004, 0, "marked")
if globals().get("marked"):
    for line in open(marked):
        fields = line.split()
        if len(fields) == 6:
            x0, y0, x1, y1 = map(float, fields[2:])
            top.shapes(highlight).insert(pya.DBox(x0 - 1, y0 - 1, x1 + 1, y1 + 1))
top.prune_subcells()

drawing = layout + ".oas"
database.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

styles = {
    (1000, 0): (0x9fb8d8, 0x9fb8d8, 0),
    (1001, 0): (0x1f3a68, 0x5b7fb5, 0),
    (1002, 0): (0xc01818, 0xe04040, 0),
    (32, 0): (0xe08000, 0xe08000, 5),
    (20, 4): (0xc01818, 0xc01818, 9),
    (1003, 0): (0x000000, 0xffffff, 1),
    (1004, 0): (0xd00000, 0xff2020, 0),
}
# Signal layers of a routed layout, as the LEF/DEF reader numbers them. The
# cells are left out there, since with fill they cover the whole core.
if globals().get("wires"):
    del styles[(1000, 0)]
    styles.update({
        (16, 0): (0xb0c8b0, 0xb0c8b0, 0),
        (18, 0): (0x70a070, 0x70a070, 0),
        (20, 0): (0xd0a040, 0xd0a040, 0),
        (22, 0): (0xa060c0, 0xa060c0, 0),
        (24, 0): (0x4080c0, 0x4080c0, 0),
    })
shown = view.cellview(0).layout()
for layer in view.each_layer():
    info = shown.get_info(layer.layer_index())
    style = styles.get((info.layer, info.datatype))
    layer.visible = style is not None
    if style:
        layer.frame_color, layer.fill_color, layer.dither_pattern = style
        layer.width = 1

view.zoom_fit()
view.save_image(png, 900, 1400)
