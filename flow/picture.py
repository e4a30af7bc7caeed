import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# the technology LEF first, then cells and macros
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
lefs += [os.path.join(lef_dir, f"{name}.lef") for name in (
    "fakeram_256x64", "fakeram_256x128", "fakeram7_64x28", "fakeregfile_128x64", "fakeram7_256x32", "fakeregfile_32x46")]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.add_missing_layers()

# cell outlines, macro obstructions and pins only; the supply mesh would hide the placement
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    name = props.source
    props.visible = "OUTLINE" in name or "235/0" in name or ".BLK" in name or "OBS" in name or ".PIN" in name
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 1240)
print(f"wrote {png_file}")
