# Routed layout picture

import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"picture: {message}")
    sys.exit(1)


def words(text):
    return [item for item in (text or "").split() if item]


def setting(name, default=None):
    value = globals().get(name) or default
    if value is None:
        fail(f"no {name} given (-rd {name}=...)")
    return value


# Settings from the command line
start = time.time()
def_path = setting("def_path")
png_path = setting("png_path")
block_paths = words(setting("block_def", ""))
lef_paths = [os.path.abspath(path) for path in words(setting("lefs"))]
image_width = int(setting("width", "1600"))
marker_size = float(setting("marker", "1.0"))
oversampling = int(setting("oversampling", "2"))
size_limit = int(setting("limit", "300000"))
for path in [def_path] + block_paths + lef_paths:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# Collect the output pins of every macro
outputs = set()
for path in lef_paths:
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 2:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN":
                pin = fields[1]
            elif fields[0] == "DIRECTION" and fields[1] == "OUTPUT" and macro and pin:
                outputs.add((macro, pin))
if not outputs:
    fail("no output pins in the abstracts")


def design_name(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) > 1 and fields[0] == "DESIGN":
                return fields[1]
    fail(f"no design name in {path}")


def clock_tree(path, blocks):
    """Trunk nets, leaf nets and driving cells of the clock tree of a DEF.

    A clock net has USE CLOCK or a name that starts with clknet. It belongs to
    the trunk when each of its sinks is another clock cell or a hardened block.
    """
    masters = {}
    nets = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = None
    name = None
    pins = []
    in_header = clock = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-":
                    masters[fields[1].replace("\\", "")] = fields[2]
                continue
            if section != "NETS":
                continue

            # Connections come first in a net, ahead of its first property
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                pins = []
                in_header = True
                clock = name.startswith("clknet")
            if in_header:
                pins += [(inst.replace("\\", ""), pin) for inst, pin in connection.findall(text.split("+")[0])]
                in_header = "+" not in text and not text.endswith(";")
            if "USE CLOCK" in text:
                clock = True
            if text.endswith(";") and name:
                if clock:
                    nets[name] = pins
                name = None
    if not masters:
        fail(f"no components in {path}")

    drivers = set()
    for pins in nets.values():
        drivers |= {inst for inst, pin in pins if (masters.get(inst), pin) in outputs}
    trunk = set()
    for net, pins in nets.items():
        sinks = [inst for inst, pin in pins if inst != "PIN" and (masters.get(inst), pin) not in outputs]
        if all(inst in drivers or masters.get(inst) in blocks for inst in sinks):
            trunk.add(net)
    return trunk, set(nets) - trunk, drivers


def layer(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return layout.layer(db.LayerInfo(name))


def marker(center, size):
    return db.Box(center.x - size // 2, center.y - size // 2, center.x + size // 2, center.y + size // 2)


def read_def(path, blocks, prefix=""):
    """Read a routed DEF on its abstracts and derive the layers to draw."""
    trunk, leaves, drivers = clock_tree(path, blocks)

    # Read cells as outlines and wires with their net names
    # The kit's cell abstracts name a foreign layout, which the reader would
    # leave as empty ghost cells, so their LEF outlines are forced.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_inst_names = True
    config.instance_property_name = "inst"
    config.special_routing_suffix = ".POWER"
    config.special_routing_datatype = 9
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    print(f"picture: read {path} as {top.name}, clock tree of {len(trunk)} trunk nets, {len(leaves)} leaf nets "
          f"and {len(drivers)} cells ({time.time() - start:.0f} s)")

    # Sort the outlines into cells, filler, SRAMs and die
    outline = layer(layout, "OUTLINE")
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            kind = "DIE"
        elif cell.name.startswith("fakeregfile"):
            kind = "SRAM"
        elif re.match(r"(FILLER|TAPCELL|DECAP)", cell.name):
            kind = "FILL"
        else:
            kind = "CELL"
        cell.shapes(layer(layout, kind)).insert(cell.shapes(outline))
        cell.shapes(outline).clear()

    # Mark the clock cells
    # A clock buffer is a few pixels wide in the picture, so each one is drawn
    # at least one marker wide to stay visible.
    size = int(round(marker_size / layout.dbu))
    clock_cells = top.shapes(layer(layout, prefix + "CLOCK_CELL"))
    for instance in top.each_inst():
        if instance.property("inst") in drivers:
            box = instance.bbox()
            clock_cells.insert(box + marker(box.center(), size))
    if clock_cells.size() != len(drivers):
        fail(f"found {clock_cells.size()} of {len(drivers)} clock cells in {path}")

    # Copy the clock nets' wires
    trunk_wires = top.shapes(layer(layout, prefix + "CLOCK_TRUNK"))
    leaf_wires = top.shapes(layer(layout, prefix + "CLOCK_LEAF"))
    for index in layout.layer_indexes():
        if not re.fullmatch(r"M\d", layout.get_info(index).name):
            continue
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net in trunk:
                trunk_wires.insert(shape)
            elif net in leaves:
                leaf_wires.insert(shape)
    if (trunk or leaves) and trunk_wires.is_empty() and leaf_wires.is_empty():
        fail(f"no clock wires in {path}")

    # Mark the signal pins
    supplies = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".POWER"):
            supplies |= {shape.property("net") for shape in top.shapes(index).each()}
    pins = top.shapes(layer(layout, "PIN"))
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                if shape.property("net") not in supplies:
                    pins.insert(marker(shape.bbox().center(), size))
    bands = sum(top.shapes(index).size() for index in layout.layer_indexes()
                if layout.get_info(index).name == "M6.BLK")
    print(f"picture: {trunk_wires.size()} trunk and {leaf_wires.size()} leaf wires, {pins.size()} pins, "
          f"{bands} M6 blockages")
    return layout


blocks = {path: design_name(path) for path in block_paths}
layout = read_def(def_path, set(blocks.values()))
top = layout.top_cell()

# Draw each block's own layout into its instances
for path, name in blocks.items():
    target = layout.cell(name)
    if target is None:
        fail(f"{def_path} places no {name}")
    block = read_def(path, set(), "BLOCK_")
    target.clear()
    target.copy_tree(block.top_cell())
    print(f"picture: drew {path} into every {name}")

# Keep the top's M6 wires over the blocks
crossing = db.Region()
for instance in top.each_inst():
    if instance.cell.name in blocks.values():
        crossing.insert(instance.bbox())
crossing &= db.Region(top.shapes(layer(layout, "M6")))
top.shapes(layer(layout, "TOP_M6")).insert(crossing)

# Set up the view
view = lay.LayoutView()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false",
                   "inst-visible": "false", "drawing-workers": "2"}.items():
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Stack the layers, the last on top
styles = [
    ("FILL", "#e4e9ef", "#e4e9ef", 0, 0),
    ("CELL", "#8199bb", "#6d86a8", 0, 0),
    ("SRAM", "#f2dfae", "#6b5312", 0, 2),
    ("M6.BLK", "#1d8a7a", "#1d8a7a", 5, 1),
    ("TOP_M6", "#1d8a7a", "#1d8a7a", 0, 0),
    ("DIE", "#303030", "#303030", 1, 2),
    ("BLOCK_CLOCK_TRUNK", "#ee8a84", "#ee8a84", 0, 1),
    ("BLOCK_CLOCK_CELL", "#ee8a84", "#c85a55", 0, 1),
    ("CLOCK_LEAF", "#f59a93", "#f59a93", 0, 1),
    ("CLOCK_TRUNK", "#d0101a", "#d0101a", 0, 2),
    ("CLOCK_CELL", "#d0101a", "#7a0008", 0, 1),
    ("PIN", "#6a1b9a", "#6a1b9a", 0, 1),
]
for name, fill, frame, pattern, line_width in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer(layout, name)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

# Render the die with a small margin
box = top.dbbox(layer(layout, "DIE")).enlarged(1.0, 1.0)
height = int(round(image_width * box.height() / box.width()))
pixels = view.get_pixels_with_options(image_width, height, 0, oversampling, 0, box)
colors = [pixels.pixel(x, y) & 0xffffff for y in range(height) for x in range(image_width)]

# Reduce the colors to a palette
# The renderer's own PNG takes four bytes a pixel and runs past 300 kB for the
# top, while the picture holds only a few hundred colors. Low bits are dropped
# until 256 remain.
for mask in (0xffffff, 0xfefefe, 0xfcfcfc, 0xf8f8f8, 0xf0f0f0):
    palette = sorted({color & mask for color in colors})
    if len(palette) <= 256:
        break
else:
    fail(f"{len(palette)} colors left after reduction, lower the oversampling")
index = {color: number for number, color in enumerate(palette)}
rows = bytearray()
for y in range(height):
    rows.append(0)
    rows += bytes(index[color & mask] for color in colors[y * image_width:(y + 1) * image_width])


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


# Write an indexed PNG that names its generator
comment = f"Generated by scripts/layout_routed_png.py from the routed {top.name}"
if blocks:
    comment += " with " + " and ".join(sorted(set(blocks.values()))) + " drawn in place"
with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, height, 8, 3, 0, 0, 0)))
    handle.write(chunk(b"PLTE", b"".join(color.to_bytes(3, "big") for color in palette)))
    handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
    handle.write(chunk(b"IEND", b""))
size = os.path.getsize(png_path)
print(f"picture: wrote {png_path}, {image_width} x {height}, {len(palette)} colors, {size // 1024} kB "
      f"({time.time() - start:.0f} s)")
if size > size_limit:
    os.remove(png_path)
    fail(f"{png_path} is over {size_limit} bytes, lower the width or the oversampling")
