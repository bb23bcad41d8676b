# =============================================================================
# gds_merge.py -- final DEF and cell layouts merged into one GDS
# =============================================================================
# Run by KLayout with -rd def=, lyt=, lefs=, gds=, top=, out= and
# allow_empty= (a regular expression of cells that have no layout).

import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    # The technology names its LEF relative to the DEF's folder, which loses
    # the vias when the DEF lies elsewhere, so every LEF is given in full.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # Cell views from LEF give way to the cells' own layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for stream in gds.split():
        layout.read(stream)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    empty = re.compile(allow_empty) if allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (empty and empty.match(cell.name)):
            print("gds_merge: cell %s has no layout" % cell.name)
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print("gds_merge: cell %s is placed nowhere" % cell.name)
            errors += 1
    if errors:
        sys.exit(1)

    merged.write(out)
    print("gds_merge: wrote %s with %d cells" % (out, merged.cells()))


def_file = globals()["def"]
main()
