#!/usr/bin/env python3
"""Write the top level's own layout: the assembled block with each tile left as an empty cell."""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: spine_gds.py ASSEMBLED.gds TILE_CELL OUT.gds')
    source, tile, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(tile)
    if cell is None:
        sys.exit(f'spine_gds: {source} has no cell {tile}')
    placements = sum(1 for _ in cell.each_parent_inst())
    if placements == 0:
        sys.exit(f'spine_gds: {tile} is not placed in {source}')
    cell.clear()
    layout.cleanup()
    layout.write(target)
    print(f'spine_gds: {tile} emptied in its {placements} placements, written to {target}')


main()
