# Renders a small PNG of a block from its DEF, for the run records.
# klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd lefs="A.lef B.lef" -rd out=Y.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()

# Only the upper routing layers and the outlines are shown, so the picture shows the floorplan
shown = globals().get("layers", "M4 M5 M6 M7 OUTLINE").split()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source.split("@")[0].split("/")[0].split(".")[0].strip()
    node.visible = any(name.startswith(layer) for layer in shown) or "PLACEMENT" in node.source.upper()
    iterator.next()
view.max_hier()
view.zoom_fit()

box = view.cellview(index).cell.dbbox()
width = 640
height = max(160, int(width * box.height() / box.width()))
view.save_image(out, width, height)
