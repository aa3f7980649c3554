# Check of a hand-off GDS

import re
import sys

import pya


def fail(message):
    print(f"handoff_gds: ERROR {message}")
    return 1


def count_instances(path, master):
    pattern = re.compile(rf"^\s*{re.escape(master)}\s+\S+\s*\(", re.MULTILINE)
    with open(path) as handle:
        return len(pattern.findall(handle.read()))


def main():
    errors = 0
    layout = pya.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"handoff_gds: read {gds}, {layout.cells()} cells, top cells {tops}")
    if tops != [top]:
        return fail(f"the top cell should be {top} alone")

    # Check that every cell but the SRAM abstracts has a layout
    allowed = re.compile(empty) if empty else None
    for cell in layout.each_cell():
        if not cell.is_empty():
            continue
        if allowed and allowed.match(cell.name):
            print(f"handoff_gds: {cell.name} is an empty abstract, its layout comes from its own GDS")
        else:
            errors += fail(f"{cell.name} is empty")
    top_cell = layout.cell(top)
    box = top_cell.dbbox()
    print(f"handoff_gds: {top} is {box.width():.3f} x {box.height():.3f} um")

    # Check the copies against the netlist and against the copy's own GDS
    if copy:
        if not layout.has_cell(copy):
            return fail(f"no {copy} cell in {gds}")
        placed = layout.cell(copy)
        children = placed.child_instances()
        placements = sum(1 for instance in top_cell.each_inst() if instance.cell.name == copy)
        expected = count_instances(netlist, copy)
        print(f"handoff_gds: {copy} placed {placements} times in {top}, {expected} in {netlist}, "
              f"with {children} instances of its own")
        if expected == 0 or placements != expected:
            errors += fail(f"{placements} placements of {copy}, the netlist has {expected}")
        if children == 0:
            errors += fail(f"{copy} has no cells of its own")
        own = pya.Layout()
        own.read(copy_gds)
        if not own.has_cell(copy):
            return fail(f"no {copy} cell in {copy_gds}")
        reference = own.cell(copy)
        if reference.child_instances() != children or reference.dbbox() != placed.dbbox():
            errors += fail(f"{copy} differs from {copy_gds}: {children} against {reference.child_instances()} "
                           f"instances, box {placed.dbbox()} against {reference.dbbox()}")
        else:
            print(f"handoff_gds: {copy} matches {copy_gds}")

    print(f"handoff_gds: {'PASS' if errors == 0 else 'FAIL'}, {errors} errors")
    return errors


# gds, top, empty, copy, copy_gds and netlist are set by klayout's -rd
sys.exit(1 if main() else 0)
