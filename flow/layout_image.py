import pya

# klayout -z -r flow/layout_image.py -rd gds=GDS -rd layers=LYP -rd png=PNG -rd width=W -rd height=H
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# routing layers only, since the cell layers and outlines fill the picture
shown = {"Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing", "TopMetal1.drawing"}
for node in view.each_layer():
    node.visible = node.name.split(" ")[0] in shown

view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
