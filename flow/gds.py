import os
import re
import sys

import klayout.db as db

# the macros come with no layout, so they stay empty cells that the checks take as black boxes
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile)_.*")


def main():
    def_path, gds_path = sys.argv[1:3]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
    cell_gds = sorted(os.path.join(platform, "gds", name) for name in os.listdir(os.path.join(platform, "gds"))
                      if name.startswith("asap7sc7p5t_28_") and name.endswith(".gds"))

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    # cells stay placeholders that the cell libraries' GDS fills by name
    options.lefdef_config.macro_resolution_mode = 2

    design = db.Layout()
    design.read(def_path, options)
    top_name = design.top_cell().name
    for path in cell_gds:
        design.read(path)

    merged = db.Layout()
    merged.dbu = design.dbu
    top = merged.create_cell(top_name)
    top.copy_tree(design.cell(top_name))

    missing = sorted(cell.name for cell in merged.each_cell()
                     if cell.name != top_name and cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name))
    if missing:
        sys.exit("gds: no layout for %s" % ", ".join(missing))
    empty = sorted({cell.name for cell in merged.each_cell() if cell.name != top_name and cell.is_empty()})
    merged.write(gds_path)
    print("gds: %s with %d cells, %s left empty" % (gds_path, merged.cells(), ", ".join(empty) or "none"))


if __name__ == "__main__":
    main()
