# -----------------------------------------------------------------------------
# layout_png.py : render a placed or routed DEF to a PNG
# -----------------------------------------------------------------------------
# Usage: klayout -zz -r scripts/layout_png.py -rd layout=IN.def -rd png=OUT.png
#        [-rd width=1200] [-rd hide="M8 M9"]
# hide names layers left out of the picture, such as a top's supply straps.

import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
]
lefs += [name for name in globals().get("lefs_extra", "").split() if name]
lefs += [name for name in os.environ.get("LAYOUT_LEFS", "").split() if name]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
hidden = globals().get("hide", "").split()
if hidden:
    found = 0
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        name = node.source.split("@")[0].split(" ")[0]
        base = name.split(".")[0].split("/")[0]
        if base in hidden:
            node.visible = False
            view.set_layer_properties(layers, node)
            found += 1
        layers.next()
    if not found:
        raise SystemExit(f"layout_png: no layer matches {hidden}")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

size = int(globals().get("width", "1200"))
box = view.active_cellview().cell.dbbox()
height = max(200, int(size * box.height() / max(box.width(), 1e-3)))
view.save_image(png, size, height)
print(f"layout_png: wrote {png} ({size} x {height})")
