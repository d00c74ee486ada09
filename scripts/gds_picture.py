# Picture of a GDS with the kit's layer colours, for runs/layout.png.
# klayout -zz -r gds_picture.py -rd gds_in=GDS -rd lyp_in=LYP -rd png_out=PNG
# A detail: -rd box=X0,Y0,X1,Y1 (um) and -rd layers=L/D,L/D,... to show only those.
import pya

box = globals().get("box", "")
layers = globals().get("layers", "")

view = pya.LayoutView()
view.load_layout(gds_in, True)
view.load_layer_props(lyp_in)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if layers:
    shown = {tuple(int(v) for v in item.split("/")) for item in layers.split(",")}
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        props.visible = (props.source_layer, props.source_datatype) in shown
        view.set_layer_properties(node, props)
        node.next()
if box:
    x0, y0, x1, y1 = (float(v) for v in box.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(png_out, 1200, 1200)
