# Draws the routed top into a small PNG (klayout -zz -rd gds= -rd layers= -rd png=)
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()

# Partitions reduced to outline and macros
partitions = [instance for instance in top.each_inst() if instance.bbox().area() > die.area() / 100]
if not partitions:
    raise RuntimeError("no partition instance in %s" % top.name)
partitions.sort(key=lambda instance: instance.bbox().left)

outline_layer = layout.layer(pya.LayerInfo("partition"))
macro_layer = layout.layer(pya.LayerInfo("macro"))
for cell_index in {instance.cell_index for instance in partitions}:
    cell = layout.cell(cell_index)
    outline = cell.bbox()
    macros = [instance.bbox() for instance in cell.each_inst()
              if min(instance.bbox().width(), instance.bbox().height()) * dbu > 50]
    cell.clear()
    cell.shapes(outline_layer).insert(outline)
    for box in macros:
        cell.shapes(macro_layer).insert(box)

# Instance names, west to east as the floorplan places them
# The built-in font has capitals only, so the names print as U_CH0 and so on.
label_layer = layout.layer(pya.LayerInfo("label"))
font = pya.TextGenerator.default_generator()
for index, instance in enumerate(partitions):
    text = font.text("u_ch%d" % index, dbu)
    text = text.transformed(pya.ICplxTrans(70.0 / (text.bbox().height() * dbu)))
    box = instance.bbox()
    center = pya.Point(box.center().x, box.bottom + box.height() // 3)
    top.shapes(label_layer).insert(text.moved(center - text.bbox().center()))

die_layer = layout.layer(pya.LayerInfo("die"))
top.shapes(die_layer).insert(die)

# Kit layer numbers by name
view = pya.LayoutView()
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.load_layer_props(layers, False)
kit = {}
node = view.begin_layers()
while not node.at_end():
    kit[node.current().name] = "%d/%d" % (node.current().source_layer, node.current().source_datatype)
    node.next()
view.clear_layers()


def show(source, fill, frame=None, width=0, dither=0):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.width = width
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


# Strip cells and routing without frames, so dense wiring stays light
show(kit["Activ.drawing"], 0xe3c89c)
show(kit["Metal3.drawing"], 0xf2bcbc)
show(kit["Metal2.drawing"], 0xadc6ea)
show(kit["TopMetal1.drawing"], 0xa8a8a8)
show(kit["TopMetal2.drawing"], 0xa8a8a8)

# Partitions drawn last, on top
show("partition", 0xd3ddef, frame=0x24324d, width=2)
show("macro", 0x6a82b5, frame=0x24324d, width=1)
show("label", 0x1c2333)
show("die", 0xffffff, frame=0x404040, width=1, dither=1)

view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")

area = die.to_dtype(dbu).enlarged(20.0, 20.0)
width = 1600
height = round(width * area.height() / area.width())
view.save_image_with_options(png, width, height, 0, 2, 0, area, False)
