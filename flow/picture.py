import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

WIDTH = 1000
HEIGHT = 520
# signal layers in their own colours, the macros as outlines; the rails, the cells' insides and the
# supply mesh above M7 would hide the rest
COLOURS = {
    "20/0": 0x4d7fd0,
    "30/0": 0x44aa66,
    "40/0": 0xd05050,
    "50/0": 0xe0a020,
    "60/0": 0x9060c0,
    "70/0": 0x30b0c0,
}
DIE = db.LayerInfo(1000, 0)
MACROS = db.LayerInfo(1001, 0)


def main():
    def_path, png_path = sys.argv[1:3]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    # cells from their LEF, whose outlines give the macros' extent
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_path, options)

    # the die and the macros as outlines of their own
    top = layout.top_cell()
    top.shapes(layout.layer(DIE)).insert(top.bbox())
    for instance in top.each_inst():
        if instance.cell.name.startswith("fake"):
            top.shapes(layout.layer(MACROS)).insert(instance.bbox())

    # the view draws only what it loads from a file
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "layout.oas")
        layout.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.load_layout(path, True)
        view.clear_layers()
        view.max_hier()
        for source, dither in (("1000/0", 1), ("1001/0", 0)):
            outline = lay.LayerPropertiesNode()
            outline.source = "%s@%d" % (source, index + 1)
            outline.frame_color = 0x202020
            outline.fill_color = 0xb8b8b8
            outline.dither_pattern = dither
            view.insert_layer(view.end_layers(), outline)
        for source, colour in COLOURS.items():
            node = lay.LayerPropertiesNode()
            node.source = "%s@%d" % (source, index + 1)
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.zoom_fit()
        view.save_image(png_path, WIDTH, HEIGHT)
    print("picture: %s, %d bytes" % (png_path, os.path.getsize(png_path)))


if __name__ == "__main__":
    main()
