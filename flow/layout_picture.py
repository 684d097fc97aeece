# Picture of the streamed layout, every metal and via layer over the cells, for the run records
# klayout -zz -rd gds=FILE -rd layers=FILE.lyp -rd output=FILE.png [-rd width=PIXELS] -r flow/layout_picture.py
import pya

pixels = int(globals().get("width", 900))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.bbox()
view.save_image(output, pixels, int(pixels * box.height() / box.width()))
print(f"{output}: {pixels} pixels wide")
