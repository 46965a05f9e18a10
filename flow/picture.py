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

# cells named in an optional file, one a line, are marked by a blue square of 40 um
if len(sys.argv) > 3:
    marked = {line.split()[0].replace("\\", "") for line in open(sys.argv[3]) if line.strip()}
    places = {}
    inside = False
    for line in open(definition):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            name = words[1].replace("\\", "")
            if name in marked and "(" in words:
                at = words.index("(")
                places[name] = (int(words[at + 1]), int(words[at + 2]))
    missing = marked - set(places)
    if missing:
        sys.exit(f"cells to mark that the DEF does not place: {' '.join(sorted(missing)[:5])}")
    scale = layout.dbu
    half = int(20 / scale)
    markers = []
    for x, y in places.values():
        marker = pya.Marker(view)
        markers.append(marker)
        marker.set(pya.DBox(pya.Box(x - half, y - half, x + half, y + half)) * scale)
        marker.color = 0x0000FF
        marker.frame_color = 0x0000FF
        marker.line_width = 3

view.save_image(picture, 1600, 1600)
