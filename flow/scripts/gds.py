# Stream a routed block from its DEF
import os
import re
import sys

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
streams = [os.path.join(pdk, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for name in macros.split():  # noqa: F821, set by klayout -rd
    lefs.append(os.path.join(pdk, "sg13g2_sram", "lef", name + ".lef"))
    streams.append(os.path.join(pdk, "sg13g2_sram", "gds", name + ".gds"))
for name in blocks.split():  # noqa: F821
    lefs.append(os.path.join("build", name, "views", name + ".lef"))
    streams.append(os.path.join("build", name, "6_final.gds"))

# Read the DEF with absolute LEF and map paths, since the layer file's own paths count from the DEF's folder
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
print(f"gds: read {def_file}")  # noqa: F821

# Replace the abstracts of cells and macros with their layouts
top = layout.cell(block)  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in streams:
    layout.read(os.path.abspath(path))
    print(f"gds: merged {path}")

# Keep the top's tree alone and check that no cell stayed empty
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(block).copy_tree(top)  # noqa: F821
placeholders = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not placeholders.match(cell.name)]
if empty:
    print(f"gds: error, cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"gds: {vias} via cells")
if vias == 0:
    print("gds: error, the layout has no vias")
    sys.exit(1)
result.write(out)  # noqa: F821
print(f"gds: wrote {out}")  # noqa: F821
