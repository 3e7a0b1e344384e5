import pya

# variables from -rd: layout_def, lefs, lyp, png, width
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_def, options, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(int(width) * 2 / 3))
