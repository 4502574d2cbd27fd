import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
placed = pya.Layout()
placed.read(layout_def, options)
top = placed.top_cell()

# KLayout leaves a block's cell empty, so its outline comes from the SIZE in its LEF.
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M | re.S):
            sizes[name] = pya.Box(0, 0, round(float(size_x) / placed.dbu), round(float(size_y) / placed.dbu))

# A picture of outlines: standard cells, macros and hardened blocks, supply straps and pins.
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
cells = picture.layer(1, 0)
blocks = picture.layer(2, 0)
straps = picture.layer(3, 0)
pins = picture.layer(4, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fake") or name.startswith("mbc_"):
        canvas.shapes(blocks).insert(sizes[name].transformed(instance.cplx_trans))
    else:
        canvas.shapes(cells).insert(instance.bbox())
for layer in placed.layer_indexes():
    info = placed.get_info(layer)
    if info.name in ("M6", "M6.PIN", "M8", "M8.PIN"):
        canvas.shapes(straps).insert(top.shapes(layer))
    elif info.name in ("M4.PIN", "M5.PIN"):
        canvas.shapes(pins).insert(top.shapes(layer))

view = pya.LayoutView()
index = view.show_layout(picture, False)
view.clear_layers()
for layer, fill, frame, dither in ((cells, 0xc8c8c8, 0x909090, 0), (straps, 0xf0c890, 0xf0c890, 0),
                                   (blocks, 0x4a6fb5, 0x203060, 0), (pins, 0xd02020, 0xd02020, 0)):
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(layer)
    properties.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.bbox()
view.save_image(image, int(width), round(int(width) * box.height() / box.width()))
