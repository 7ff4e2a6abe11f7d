# Picture of the routed layout for the README and the run records: signal metal M3 to M7 from the
# final GDS with the platform's layer colours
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

# Routing layers only; the M2 rails, the grid on M8 and M9 and the cells' own layers would hide
# the wires
shown = re.compile(r"\bM[3-7] drawing")
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    layer.visible = bool(shown.search(layer.name or ""))
    node.next()
view.zoom_fit()
view.save_image(png_file, 480, 600)
