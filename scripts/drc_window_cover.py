# Counts which of the die's windows sign-off's drc draws have run the deck on, for the run records.
#
#   $PYTHON_EXE scripts/drc_window_cover.py --windows 1870 DRAW_DIR [DRAW_DIR ...]
#
# Each DRAW_DIR is the drc folder of one `signoff run ... --only drc --seed N` (or of a whole sign-off
# run), holding one windowK.gds a window. A window file carries the window's clip of the layout and the
# whole die outline (layer 235/0), so its place is read from the box of its vias (V1 to V8; the supply
# grid's vias stand in every window): the die is cut into columns and rows of at most 10 um, and the
# window is the cell that holds the box's upper-right corner less 1 um (the boxes stand up to about
# 0.6 um beyond their cell; at the top's lower edge its vias begin at 10.08 um).
# The script stops with an error, and no figure, when a file has no via, when the grid's size differs
# from --windows, or when two files of one draw fall in one cell.
import argparse
import glob
import math
import os
import sys

import klayout.db as db

OUTLINE = (235, 0)
VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def load(path):
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(*OUTLINE), 0)
    for number, via in enumerate(VIAS, 1):
        options.layer_map.map(db.LayerInfo(*via), number)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    outline = None
    vias = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if (info.layer, info.datatype) == OUTLINE:
            outline = None if region.is_empty() else region.bbox().to_dtype(layout.dbu)
        else:
            vias += region
    return outline, None if vias.is_empty() else vias.bbox().to_dtype(layout.dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, required=True, help="window count that sign-off reports")
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()

    die = None
    cols = rows = None
    cells = {}
    for draw in args.draws:
        files = sorted(glob.glob(os.path.join(draw, "window*.gds")))
        if not files:
            sys.exit(f"error: no window files in {draw}")
        seen = {}
        for path in files:
            outline, box = load(path)
            if outline is None or box is None:
                sys.exit(f"error: {path} has no die outline or no via")
            if die is None:
                die = outline
                cols = math.ceil(die.width() / 10.0 - 1e-9)
                rows = math.ceil(die.height() / 10.0 - 1e-9)
                if cols * rows != args.windows:
                    sys.exit(f"error: {cols} x {rows} windows, not {args.windows}")
            elif outline != die:
                sys.exit(f"error: {path} has another die outline")
            col = int((box.right - 1.0 - die.left) // (die.width() / cols))
            row = int((box.top - 1.0 - die.bottom) // (die.height() / rows))
            if not (0 <= col < cols and 0 <= row < rows):
                sys.exit(f"error: {path} lies outside the die")
            if (col, row) in seen:
                sys.exit(f"error: {path} and {seen[(col, row)]} fall in one window")
            seen[(col, row)] = os.path.basename(path)
        cells[draw] = set(seen)
        print(f"draw {draw}: {len(seen)} windows")

    names = list(cells)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            print(f"shared {first} {second}: {len(cells[first] & cells[second])}")
    every = set.intersection(*cells.values())
    union = set.union(*cells.values())
    print(f"in every draw: {len(every)}")
    print(f"union: {len(union)} of {args.windows} windows ({100.0 * len(union) / args.windows:.1f}%)")


if __name__ == "__main__":
    main()
