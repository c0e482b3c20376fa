# Routed DEF to GDS with the cells' layouts
#
# Run as: klayout -zz -rd def_path=D -rd gds_path=G -rd platform=P -rd extra_lefs="..."
#   -rd extra_gds="..." -rd allow_empty=REGEX -r flow/def_to_gds.py

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def words(text):
    return [item for item in (text or "").split() if item]


platform_dir = platform
lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")

# Name every abstract with its full path
# The technology file gives LEF paths relative to the DEF's folder, and a DEF
# read from elsewhere would then lose its vias with only a warning.
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(lef_dir, name) for name in ("fakeregfile_64x64.lef", "fakeregfile_128x64.lef")]
lefs += [os.path.abspath(path) for path in words(extra_lefs)]
for path in lefs:
    if not os.path.isfile(path):
        fail(f"missing abstract {path}")

# Read the DEF with the platform's layer map
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: read {def_path} as {top.name} with {layout.cells()} cells")

# Replace each cell's abstract by its layout
# A hardened block's GDS comes first and the kit's cell libraries after, and
# every cell read replaces the one of that name.
sources = [os.path.abspath(path) for path in words(extra_gds)]
sources += [os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in sources:
    if not os.path.isfile(path):
        fail(f"missing layout {path}")
    library = db.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    layout.read(path, merge)
    found |= names
    print(f"gds: merged {path} ({len(names)} cells)")

# Empty the SRAM abstracts and stop on any other macro without a layout
# The kit ships no layout for its register-file macros, and their abstract
# shapes would read as metal. Via cells come from the DEF itself.
macros = set()
for path in lefs:
    with open(path) as handle:
        macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
allowed = re.compile(allow_empty)
empty = []
missing = []
for cell in layout.each_cell():
    if cell.name not in macros or cell.name in found:
        continue
    if allowed.fullmatch(cell.name):
        cell.clear()
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells without a layout, first {missing[0]}")

layout.write(gds_path)
print(f"gds: wrote {gds_path}, {len(empty)} cells left empty ({', '.join(sorted(empty)) or 'none'})")
