# Draws a DEF with its LEFs into a small PNG (klayout -zz -rd design= -rd lefs= -rd layers= -rd png=)
import pya

options = pya.LoadLayoutOptions()
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lefs.split(",")
config.produce_cell_outlines = False
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(design, options, True)
view.load_layer_props(layers, False)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 700)
