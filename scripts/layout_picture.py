# ============================================================================
# layout_picture.py  PNG picture of a placed or routed DEF
# ============================================================================
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd png=X.png
#        -rd lefs="tech.lef cells.lef ..." [-rd layers="M2 M3 ..."]
#        [-rd width=1000] [-rd power=1]
import os
import sys

import pya

def_path = globals().get("def")
png_path = globals().get("png")
lef_files = [os.path.abspath(name) for name in globals().get("lefs", "").split()]
shown = globals().get("layers", "M2 M3 M4 M5 M6 M7").split()
width = int(globals().get("width", "1000"))

# LEF and DEF
# Every LEF of the kit, the fakeram views and the partition abstract name a
# FOREIGN cell. KLayout then waits for that cell from a GDS file and draws
# each instance as an empty placeholder, so the LEF geometry is forced here.
# Relative LEF paths would be taken from the folder of the DEF, hence the
# absolute paths above.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_obstructions = False
lefdef.produce_via_geometry = False
lefdef.produce_special_routing = globals().get("power", "0") == "1"

view = pya.LayoutView()
view.load_layout(def_path, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Master without geometry
vias = lefdef.via_cellname_prefix
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.bbox().empty()
               and not cell.name.startswith(vias))
if empty:
    print("FAIL layout_picture: no LEF geometry for " + " ".join(empty[:10]))
    sys.exit(1)

# Die, macro and partition outlines
# Anything taller than four rows is drawn as a block in its own colour.
row_height = 0.27
top.shapes(layout.layer(pya.LayerInfo("DIE"))).insert(top.bbox())
macro_layer = layout.layer(pya.LayerInfo("MACRO"))
for instance in top.each_inst():
    if instance.dbbox().height() > 4 * row_height:
        top.shapes(macro_layer).insert(instance.bbox())

# Layer styles
# The last entry of the list is drawn on top.
wire_colours = {"M1": 0x9e9e9e, "M2": 0x4f81bd, "M3": 0xc0504d, "M4": 0x9bbb59,
                "M5": 0x8064a2, "M6": 0xf79646, "M7": 0x2c8c99, "M8": 0xb0a060,
                "M9": 0x707070}
styles = [("OUTLINE", 0xb8b8b8, 0xe4e4e4, 0, 1), ("MACRO", 0x303030, 0xdce6f2, 0, 1)]
for name in shown:
    styles.append((name, wire_colours.get(name, 0x000000), wire_colours.get(name, 0x000000), 0, 1))
styles.append(("MACRO", 0x202020, 0xffffff, 1, 2))
styles.append(("DIE", 0x000000, 0xffffff, 1, 2))

view.clear_layers()
for name, frame, fill, pattern, line_width in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.split(".")[0] != name or info.name.endswith("LABEL"):
            continue
        node = pya.LayerPropertiesNode()
        if info.layer < 0:
            node.source = info.name + "@1"
        else:
            node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = pattern
        node.width = line_width
        view.insert_layer(view.end_layers(), node)

# Picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
die = top.dbbox()
height = int(width * die.height() / die.width())
view.resize(width, height)
view.zoom_box(die.enlarged(die.width() / 100))
view.save_image(png_path, width, height)
