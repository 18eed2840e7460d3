import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
styles = {
    "die": (1, 0x000000, 1),
    "cell": (2, 0x7ea6cf, 0),
    "macro": (3, 0x4a525a, 0),
    "pin": (4, 0xd02020, 0),
}
layers = {kind: layout.layer(number, 0) for kind, (number, color, pattern) in styles.items()}

with open(boxes) as file:
    for line in file:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (int(value) for value in corners)
        # pins drawn 12 um long, so that they show
        if kind == "pin":
            middle = (x1 + x2) // 2
            x1, x2 = middle - 6000, middle + 6000
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placement"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (number, color, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
