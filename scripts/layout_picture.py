# draws the boxes from layout_picture.tcl into a small PNG
import klayout.db as db
import klayout.lay as lay

boxes_file = boxes
image_file = image
width = int(globals().get("width", "600"))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
colors = {"logic": 0x8c8c9c, "flop": 0x30c030, "copy_a": 0xe03030,
          "copy_b": 0x3060e0, "copy_c": 0xe0b020, "macro": 0x804080, "die": 0xffffff}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors, start=1)}

scale = 1.0
with open(boxes_file) as source:
    for line in source:
        fields = line.split()
        kind = fields[0]
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        if kind == "die":
            scale = 1000.0 / int(fields[5])
        box = db.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
        if kind == "die":
            edge = max(1, box.width() // 200)
            for frame in (db.Box(box.left, box.bottom, box.right, box.bottom + edge),
                          db.Box(box.left, box.top - edge, box.right, box.top),
                          db.Box(box.left, box.bottom, box.left + edge, box.top),
                          db.Box(box.right - edge, box.bottom, box.right, box.top)):
                top.shapes(layers[kind]).insert(frame)
        else:
            top.shapes(layers[kind]).insert(box)

# router violations from a detailed-route report (bbox lines), drawn over the cells as 5 um squares
markers_file = globals().get("markers", "")
if markers_file:
    colors["marker"] = 0xff40ff
    layers["marker"] = layout.layer(len(colors), 0)
    half = 2500
    count = 0
    with open(markers_file) as source:
        for line in source:
            if "bbox = (" not in line:
                continue
            numbers = line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()
            x0, y0, x1, y1 = (float(value) for value in numbers[2:6])
            cx, cy = int((x0 + x1) * 500), int((y0 + y1) * 500)
            top.shapes(layers["marker"]).insert(db.Box(cx - half, cy - half, cx + half, cy + half))
            count += 1
    if count == 0:
        raise SystemExit(f"layout_picture: no violation boxes in {markers_file}")
    print(f"layout_picture: {count} violation markers")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colors).index(kind) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = top.bbox()
height = max(100, int(width * die.height() / max(1, die.width())))
view.save_image(image_file, width, height)
