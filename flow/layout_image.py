import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "235/0"
config.produce_labels = False
config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(definition, options, True)
view.load_layer_props(layers)
outline = pya.LayerPropertiesNode()
outline.source = "235/0"
outline.fill_color = 0x3060a0
outline.frame_color = 0x204070
outline.dither_pattern = 5
view.insert_layer(view.begin_layers(), outline)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
width = int(width)
view.save_image(image, width, int(width * box.height() / box.width()))
