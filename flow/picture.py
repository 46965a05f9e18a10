import os
import sys

import pya

definition, picture = sys.argv[1], sys.argv[2]
tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(tech, "sg13g2.map")
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["IO_LEF"],
                    os.environ["BONDPAD_LEF"]] + os.environ["SRAM_LEFS"].split()
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(definition, options)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.show_layout(layout, True)
view.active_cellview_index = index
view.load_layer_props(os.path.join(tech, "sg13g2.lyp"))
view.max_hier()

# signal wires on Metal2 to Metal4 only; the rails and the straps would hide them
shown = {(10, 0), (30, 0), (50, 0)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in shown
    layer.next()
view.zoom_fit()
view.save_image(picture, 1600, 1600)
