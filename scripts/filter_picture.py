#!/usr/bin/env python3
# ============================================================================
# filter_picture.py  PNG picture of the whole routed filter
# ============================================================================
import argparse
import struct
import sys
import zlib

from klayout import db, lay

# Drawing order, bottom first: source layer, fill, frame, dither, frame width
STYLES = [
    ("die",            0xffffff, 0x303030, 1, 2),
    ("partition",      0xe4ebf3, 0x1f3a5f, 0, 2),
    ("slice_cell",     0x9fb4cc, 0x9fb4cc, 0, 0),
    ("top_cell",       0xc9a56a, 0xc9a56a, 0, 0),
    ("wire",           0xc8c8c8, 0xc8c8c8, 0, 0),
    ("sram",           0x2f6f62, 0x17382f, 0, 1),
    ("htree",          0xd0202a, 0xd0202a, 0, 0),
]

# H-tree wires are widened on each side so that they show at picture scale.
HTREE_HALO_UM = 0.8
HTREE_CELL_HALO_UM = 1.2

# Only the top's M6 and M7 wires are drawn, so that the spine stays readable
TOP_WIRE_LAYERS = {"M6", "M7"}


def read_shapes(path):
    shapes = {"slice": [], "top": []}
    partitions = []
    die = slice_die = None
    databases = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            kind = fields[0]
            if kind == "databases":
                databases = fields[1:]
            elif kind == "die":
                die = [float(value) for value in fields[1:5]]
            elif kind == "slice_die":
                slice_die = [float(value) for value in fields[1:5]]
            elif kind == "partition":
                partitions.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
            elif kind == "sram":
                shapes[fields[1]].append(("sram", [float(value) for value in fields[4:8]]))
            elif kind == "cell":
                layer = "slice_cell" if fields[1] == "slice" else "top_cell"
                shapes[fields[1]].append((layer, [float(value) for value in fields[2:6]]))
            elif kind == "htree_cell":
                shapes["top"].append(("htree_cell", [float(value) for value in fields[2:6]]))
            elif kind == "htree":
                shapes["top"].append(("htree", [float(value) for value in fields[2:6]]))
            elif kind == "wire":
                if fields[1] in TOP_WIRE_LAYERS:
                    shapes["top"].append(("wire", [float(value) for value in fields[2:6]]))
            else:
                raise ValueError(f"unknown shape line: {line.strip()}")
    if die is None or slice_die is None or len(partitions) != 4:
        raise ValueError(f"{path}: die, partition outline or the four partitions missing")
    return databases, die, slice_die, partitions, shapes


def build_layout(die, slice_die, partitions, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {name: layout.layer(db.LayerInfo(index + 1, 0, name)) for index, (name, *_) in enumerate(STYLES)}

    def box(values, halo=0.0):
        x0, y0, x1, y1 = values
        return db.DBox(x0 - halo, y0 - halo, x1 + halo, y1 + halo)

    # Partition content, placed by each instance's orientation
    partition = layout.create_cell("tdf_slice")
    partition.shapes(layers["partition"]).insert(box(slice_die))
    for layer, values in shapes["slice"]:
        partition.shapes(layers[layer]).insert(box(values))

    top = layout.create_cell("tdf_top")
    top.shapes(layers["die"]).insert(box(die))
    height = slice_die[3] - slice_die[1]
    for name, orient, (x0, y0, x1, y1) in partitions:
        if orient == "R0":
            placement = db.DCplxTrans(1.0, 0.0, False, x0, y0)
        elif orient == "MX":
            placement = db.DCplxTrans(1.0, 0.0, True, x0, y0 + height)
        else:
            raise ValueError(f"{name}: orientation {orient} is not drawn")
        top.insert(db.DCellInstArray(partition.cell_index(), placement))

    for layer, values in shapes["top"]:
        if layer == "htree":
            top.shapes(layers["htree"]).insert(box(values, HTREE_HALO_UM))
        elif layer == "htree_cell":
            top.shapes(layers["htree"]).insert(box(values, HTREE_CELL_HALO_UM))
        else:
            top.shapes(layers[layer]).insert(box(values))
    return layout, top


def render(layout, top, png, width):
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()

    # The view draws the last entry of its list on top.
    view.clear_layers()
    for number, (name, fill, frame, dither, frame_width) in enumerate(STYLES, 1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)

    view.zoom_box(top.dbbox().enlarged(2.0, 2.0))
    box = view.box()
    height = int(round(width * box.height() / box.width()))
    view.save_image(png, width, height)


def stamp(png, text):
    """Adds a tEXt chunk naming the generator after the PNG header chunk."""
    with open(png, "rb") as source:
        data = source.read()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Software\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(png, "wb") as target:
        target.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description="Draw the routed filter from the shapes of filter_picture.tcl.")
    parser.add_argument("shapes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()
    try:
        databases, *drawing = read_shapes(arguments.shapes)
        layout, top = build_layout(*drawing)
    except (OSError, ValueError) as error:
        print(f"filter_picture: {error}", file=sys.stderr)
        return 1
    render(layout, top, arguments.png, arguments.width)
    stamp(arguments.png, "generated by scripts/filter_picture.py from " + " and ".join(databases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
