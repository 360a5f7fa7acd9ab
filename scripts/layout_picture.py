# ============================================================================
# layout_picture.py : PNG of a placed or routed DEF, KLayout batch
# ============================================================================
# klayout -zz -rd DEF=design.def -rd OUT=picture.png [-rd LEFS="a.lef b.lef"] [-rd DEPTH=1] -r scripts/layout_picture.py
# DEPTH=1 draws the routing and the cell outlines without the cells' own shapes.
# HIDE="M8 V8 M9" leaves out the named layers, such as a power-only mesh.
import os
import re

import pya

flow = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
defp, out = DEF, OUT
LEFS = globals().get("LEFS", "")
opt = pya.LoadLayoutOptions()
cfg = opt.lefdef_config
cfg.lef_files = [flow + f for f in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_128x64.lef"]] + LEFS.split()
cfg.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(defp, opt, True)
depth = globals().get("DEPTH", "")
if depth:
    view.max_hier_levels = int(depth)
else:
    view.max_hier()
hidden = globals().get("HIDE", "").split()
if hidden:
    for layer in view.each_layer():
        name = re.split(r"[\s.@/]", layer.source.strip())[0]
        if name in hidden:
            layer.visible = False
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out, 700, 700)
