# Routed DEF to GDS with the layouts of the kit's cells, pads, bond pads and SRAMs
# klayout -zz -r flow/8_gds_merge.py -rd def=D -rd lefs="L ..." -rd gds_files="G ..." -rd lyt=T -rd output=O
import os
import sys

import pya


def fail(message):
    # KLayout exits 0 on sys.exit with a message, so print it and give a code.
    print(f"8_gds: FAIL, {message}", flush=True)
    sys.exit(1)


for name in ("def", "lefs", "gds_files", "lyt", "output"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), "sg13g2.map")
config.macro_layout_files = [os.path.abspath(path) for path in gds_files.split()]
config.paths_relative_to_cwd = True

layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()

# Every placed master must come with its drawn layout, not a LEF outline.
# A cell that holds no Activ is taken for an abstract, apart from the pad
# fillers, the bond pad and the corner, which are metal only.
activ = layout.find_layer(1, 0)
metal_only = ("sg13g2_Filler", "bondpad_", "sg13g2_Corner", "VIA_")
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith(metal_only) or cell.name.startswith("sg13g2_fill_"):
        continue
    if activ is None or cell.begin_shapes_rec(activ).at_end():
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} placed masters without a drawn layout, such as {', '.join(sorted(missing)[:5])}")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"8_gds: {top.name} with {layout.cells()} cells written to {output}")
