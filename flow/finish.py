import os
import re
import subprocess
import sys

import pya

build = os.environ["BUILD"]
kit = os.environ["KIT"]
platform = os.environ["PLATFORM"]
tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
top = "arnprior"
die_size = float(os.environ["DIE_SIZE"])

lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["IO_LEF"], os.environ["BONDPAD_LEF"]]
lefs += os.environ["SRAM_LEFS"].split()
cell_layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
]
for lef in os.environ["SRAM_LEFS"].split():
    name = os.path.splitext(os.path.basename(lef))[0]
    cell_layouts.append(os.path.join(kit, "sg13g2_sram", "gds", name + ".gds"))

# layout from the DEF, every cell taken from its own GDS
# The kit's map puts pin shapes on datatype 2 and their labels on 25, which the decks read.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(tech, "sg13g2.map")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_layouts
lefdef.macro_resolution_mode = 2
lefdef.dbu = 0.001
layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)

top_cell = layout.top_cell()
if top_cell is None or top_cell.name != top:
    sys.exit(f"the DEF gave no top cell named {top}")
# the kit's SRAM layouts hold a few empty cells of their own
kit_empty = re.compile(r"RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != top and not kit_empty.fullmatch(cell.name)]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")

merged = os.path.join(build, "final_merged.gds")
layout.write(merged)

# seal ring and fill, by the kit's own scripts, which need its technology loaded
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout"))
scripts = os.path.join(tech, "scripts")
sealed = os.path.join(build, "final_sealed.gds")
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
                "-rd", f"width={die_size}", "-rd", f"height={die_size}",
                "-rd", f"input={merged}", "-rd", f"output={sealed}"],
               env=environment, check=True)

# Fill is drawn by the flow's own script: the kit's Activ and GatPoly step takes far too long on a die of this size.
subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "fill.py"),
                "--top", top, sealed, os.path.join(build, "final.gds")],
               check=True)
