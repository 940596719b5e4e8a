# ==============================================================================
# gds.py : routed DEF merged with the cell and memory layouts
# ==============================================================================

import os
import sys

import klayout.db as db


def main(def_file, tech_file, lef_files, gds_files, top_name, out_file):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options

    # The technology's LEF list counts from the DEF's folder, so the LEFs
    # are named here with full paths instead.
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: no cell {top_name} in {def_file}")

    # Cells from the DEF are empty until the GDS files supply their layouts
    for path in gds_files:
        layout.read(path)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.delete()

    # The block's pins are drawn on the pin datatype alone. Wires from above
    # end on them, so the shapes are copied to the drawing datatype as well.
    copied = 0
    for layer in (68, 69, 70, 71, 72):
        pin = layout.find_layer(layer, 16)
        if pin is None:
            continue
        drawing = layout.layer(layer, 20)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1

    layout.write(out_file)
    print(f"gds: {out_file}, {layout.cells()} cells, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    arguments = dict(item.split("=", 1) for item in sys.argv[1:])
    main(arguments["def"], arguments["tech"], arguments["lef"].split(), arguments["gds"].split(),
         arguments["top"], arguments["out"])
