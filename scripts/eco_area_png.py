# Picture of a change's area

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"area picture: {message}")
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name) or default
    if value is None:
        fail(f"no {name} given (-rd {name}=...)")
    return value


# Settings from the command line
def_path = setting("def_path")
png_path = setting("png_path")
lef_paths = [os.path.abspath(path) for path in setting("lefs").split()]
cell_pattern = re.compile(setting("cells"))
image_width = int(setting("width", "900"))
margin_um = float(setting("margin", "3.0"))
for path in [def_path] + lef_paths:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# Find the changed cells, their nets and the cells on those nets
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
nets = {}
section = None
name = None
in_header = False
with open(def_path) as handle:
    for line in handle:
        if line.startswith("NETS "):
            section = "NETS"
            continue
        if line.startswith("END NETS"):
            break
        if section != "NETS":
            continue

        # Connections come first in a net, ahead of its first property
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1].replace("\\", "")
            nets[name] = []
            in_header = True
        if name is not None and in_header:
            nets[name] += [inst.replace("\\", "") for inst, pin in connection.findall(text.split("+")[0])]
            in_header = "+" not in text and not text.endswith(";")
        if text.endswith(";"):
            name = None
new_cells = {inst for pins in nets.values() for inst in pins if cell_pattern.fullmatch(inst)}
if not new_cells:
    fail(f"no cell in {def_path} matches {cell_pattern.pattern}")
changed_nets = {net for net, pins in nets.items() if new_cells & set(pins)}
neighbours = {inst for net in changed_nets for inst in nets[net] if inst != "PIN"} - new_cells
print(f"area picture: {len(new_cells)} changed cells on {len(changed_nets)} nets with {len(neighbours)} other cells")

# Read the layout as cell outlines and named wires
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
layout.read(def_path, options)
top = layout.top_cell()


def layer(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return layout.layer(db.LayerInfo(name))


# Sort the cells into changed ones, the cells on their nets, other cells and fill
outline = layer("OUTLINE")
area = db.Box()
for instance in top.each_inst():
    inst = instance.property("inst")
    if inst is None:
        continue
    box = instance.cell.bbox_per_layer(outline).transformed(instance.cplx_trans)
    if inst in new_cells:
        kind = "NEW"
        area += box
    elif inst in neighbours:
        kind = "NEIGHBOUR"
        area += box
    elif re.match(r"(FILLER|TAPCELL|DECAP)", instance.cell.name):
        kind = "FILL"
    else:
        kind = "CELL"
    top.shapes(layer(kind)).insert(box)
if area.empty():
    fail("none of the changed cells is placed")

# Copy the changed nets' wires
wires = top.shapes(layer("CHANGED_WIRE"))
for index in layout.layer_indexes():
    if re.fullmatch(r"M\d", layout.get_info(index).name):
        for shape in top.shapes(index).each():
            if shape.property("net") in changed_nets:
                wires.insert(shape)
print(f"area picture: {wires.size()} wire shapes of the changed nets")

# Set up the view
view = lay.LayoutView()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false",
                   "inst-visible": "false"}.items():
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [
    ("FILL", "#eef1f5", "#d5dbe3", 0, 1),
    ("CELL", "#b9c6d8", "#8199bb", 0, 1),
    ("NEIGHBOUR", "#6d86a8", "#2f4a70", 0, 2),
    ("NEW", "#d0101a", "#7a0008", 0, 2),
    ("CHANGED_WIRE", "#f5a623", "#c07800", 0, 1),
]
for name, fill, frame, pattern, line_width in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer(name)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

# Render the area with its margin
frame = area.to_dtype(layout.dbu).enlarged(margin_um, margin_um)
height = int(round(image_width * frame.height() / frame.width()))
view.save_image_with_options(png_path, image_width, height, 0, 2, 0, frame, False)
print(f"area picture: {frame.left:.2f} {frame.bottom:.2f} to {frame.right:.2f} {frame.top:.2f} um, "
      f"wrote {png_path}, {os.path.getsize(png_path) // 1024} kB")
