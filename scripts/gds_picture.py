# Picture of a GDS with the kit's layer colours, for runs/layout.png.
# klayout -zz -r gds_picture.py -rd gds_in=GDS -rd lyp_in=LYP -rd png_out=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds_in, True)
view.load_layer_props(lyp_in)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_out, 1200, 1200)
