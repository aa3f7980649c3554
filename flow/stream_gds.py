# GDS of a routed level

import os
import re
import sys

import pya


def main():
    # Read the DEF with the platform's layer map
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # Give every LEF as an absolute path, because the reader takes relative
    # ones from the DEF's folder and drops unresolved vias with a warning only.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
    # Leave out placement blockages and regions, which the layer map does not
    # name, so the reader would give them a free layer number.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = pya.Layout()
    layout.read(in_def, options)
    if not layout.has_cell(top):
        sys.exit(f"stream_gds: the DEF has no cell {top}")
    top_index = layout.cell(top).cell_index()
    print(f"stream_gds: read {in_def}, {layout.cells()} cells")

    # Empty the LEF abstracts, keeping the DEF's vias
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()

    # Merge the kit's cell layouts into the emptied cells
    for path in cells.split():
        print(f"stream_gds: merging {path}")
        layout.read(path)

    # Copy the top and what it places into a clean layout
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    # Check that every placed cell has a layout
    allowed = re.compile(empty) if empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"stream_gds: {cell.name} stays an empty abstract")
            else:
                print(f"stream_gds: ERROR {cell.name} has no layout in the cell GDS")
                errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"stream_gds: ERROR orphan cell {cell.name}")
            errors += 1

    # Write without time stamps, so that an equal layout gives an equal file
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    result.write(out_gds, save)
    print(f"stream_gds: wrote {out_gds}, {result.cells()} cells, {errors} errors")
    return errors


# in_def, out_gds, top, tech, lefs, cells and empty are set by klayout's -rd
sys.exit(1 if main() else 0)
