# Picture of the routed layout for the README and the run records: signal metal M4 to M7 from the
# final GDS
#   klayout -zz -rd gds=build/final/ringstop.gds -rd lyp=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp \
#     -rd png_file=runs/p9_routed.png -r scripts/routed_picture.py
import re

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Signal layers M4 to M7 in solid colours of their own; the M2 rails, M3, the grid on M8 and M9
# and the cells' own layers would hide the wires
colours = {"M4": 0xe08020, "M5": 0x30a030, "M6": 0xd03030, "M7": 0x3050d0}
layer_name = re.compile(r"\b(M[4-7]) drawing")
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    found = layer_name.search(layer.name or "")
    layer.visible = bool(found)
    if found:
        colour = colours[found.group(1)]
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
        layer.transparent = False
    node.next()
view.set_config("bitmap-oversampling", "2")
view.zoom_fit()
view.save_image(png_file, 480, 600)
