"""Writes a merged GDS with each cell's repeated shapes removed.

The stream merge reads a hardened block's GDS into the level's layout, and every library
cell and via that both hold then carries its shapes twice. The copy keeps one of each
identical shape in every cell; the geometry is unchanged. The output is replaced only
when its content changes, so that later steps are not redone for a new date alone.

usage: gds_unique.py INPUT OUTPUT
"""
import filecmp
import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    removed = 0
    cells = 0
    for cell in layout.each_cell():
        repeated = 0
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            seen = set()
            extra = []
            for shape in shapes.each():
                key = str(shape)
                if key in seen:
                    extra.append(shape)
                else:
                    seen.add(key)
            for shape in extra:
                shapes.erase(shape)
            repeated += len(extra)
        if repeated:
            cells += 1
            removed += repeated
    root, extension = os.path.splitext(target)
    temporary = root + ".new" + extension
    # no time stamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(temporary, options)
    if os.path.exists(target) and filecmp.cmp(temporary, target, shallow=False):
        os.remove(temporary)
        state = "unchanged"
    else:
        os.replace(temporary, target)
        state = "written"
    print(f"gds_unique: {removed} repeated shapes removed in {cells} cells; {target} {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
