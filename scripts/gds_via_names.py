"""Give a partition's via cells names of their own in its GDS.

The flow's GDS names each via of the DEF 'VIA_' and the via's name, such as
VIA_VIA56_3_2_66_58, and both partitions generate vias of the same name with
different shapes (that one has an M6 enclosure of 103 nm in the stage and
123 nm in the front end). When the top merges both GDS files, cells of one
name are united, so the stage's copy took the front end's larger M6, which
left it not drawn as in its own GDS and bent M6 wires near stage 3's north
edge (run t10). Each partition's via cells are therefore renamed
'<design>_VIA_...' before its sign-off, so that no via cell of one level is
shared with another.

    $PYTHON_EXE scripts/gds_via_names.py DESIGN GDS

The file is rewritten only when a via cell still has the flow's name, and
without time stamps, so a second call leaves it as it is. The script fails
when the top cell is not DESIGN, when a renamed cell would meet an existing
name, or when a flow-named via cell is left.
"""
import sys

import klayout.db as db


def main(design, path):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        sys.exit(f"gds_via_names: {path} has top cells {tops}, not [{design}]")
    prefix = f"{design}_"
    flow_named = [cell for cell in layout.each_cell()
                  if cell.name.startswith("VIA_")]
    if not flow_named:
        print(f"gds_via_names: {path}: no flow-named via cell, left as it is")
        return
    names = {cell.name for cell in layout.each_cell()}
    for cell in flow_named:
        new = prefix + cell.name
        if new in names:
            sys.exit(f"gds_via_names: {new} exists already in {path}")
        cell.name = new
    left = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    if left:
        sys.exit(f"gds_via_names: flow-named via cells left: {left[:5]}")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path + ".tmp", options)
    import os
    os.replace(path + ".tmp", path)
    print(f"gds_via_names: {path}: {len(flow_named)} via cells renamed with prefix {prefix}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
