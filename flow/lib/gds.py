import os
import re
import sys

import klayout.db as db

block = os.environ["BLOCK"]
block_dir = os.environ["BLOCK_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.join(block_dir, "6_final.def")
gds_file = os.path.join(block_dir, "6_final.gds")

# Cells that may stay empty: the bank macro ships no layout, so it is streamed as its outline
# and pins and the checks treat it as a black box.
allow_empty = re.compile(r"fakeregfile_.*")

# TECHNOLOGY
# A run-time copy of the platform's technology file names the LEFs. KLayout resolves them from
# the DEF's folder, and a DEF read with other paths loses its vias with no more than a warning.
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += os.environ["MACRO_LEFS"].split()
reference = os.path.realpath(os.path.dirname(def_file))
lef_entries = "".join(
    f"<lef-files>{os.path.relpath(os.path.realpath(lef), reference)}</lef-files>" for lef in lefs
)
with open(os.path.join(platform_dir, "KLayout", "asap7.lyt")) as template:
    technology_text = template.read()
technology_text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: lef_entries, technology_text)
technology_text = re.sub(
    r"<base-path>.*?</base-path>",
    f"<base-path>{os.path.join(platform_dir, 'KLayout')}</base-path>",
    technology_text,
)
technology_file = os.path.join(block_dir, "klayout.lyt")
with open(technology_file, "w") as copy:
    copy.write(technology_text)
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# DEF WITH CELL LAYOUTS
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(block).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
# Hardened blocks bring their own layout, with copies of the cells inside them. Those copies are
# cleared again, so that every cell's layout is read once, from the kit.
macro_gds = os.environ.get("MACRO_GDS", "").split()
for path in macro_gds:
    layout.read(path)
if macro_gds:
    for cell in layout.each_cell():
        if re.search(r"_ASAP7_75t_(R|L|SL)$", cell.name):
            cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(block)
top.copy_tree(layout.cell(block))

# CHECKS
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != block and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
if vias == 0:
    print("ERROR no via cells, the LEF paths were not resolved")
    errors += 1
print(f"{final.cells()} cells, {vias} via cells")

if errors:
    sys.exit(1)
final.write(gds_file)
print(f"wrote {gds_file}")
