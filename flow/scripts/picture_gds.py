# Draws a GDS into a small PNG (klayout -zz -rd gds= -rd layers= -rd png=)
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers, False)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png, 480, 562)
