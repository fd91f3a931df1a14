import argparse
import shutil
import sys

import klayout.db as db

NAME = "handoff_gds"


def fail(reason):
    print(f"{NAME} FAIL: {reason}", flush=True)
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def signature(layout, name):
    """Outline, shapes per layer and child instances of a cell: equal for two copies of the same layout."""
    if not layout.has_cell(name):
        return None
    cell = layout.cell(name)
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    children = sorted(layout.cell(instance.cell_index).name for instance in cell.each_inst())
    return {"bbox": str(cell.dbbox()), "shapes": shapes, "instances": len(children),
            "masters": sorted(set(children))}


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's GDS")
parser.add_argument("--engine", required=True, help="the engine's GDS")
parser.add_argument("--cell", default="polar_engine", help="the engine's cell name")
parser.add_argument("--copies", type=int, default=8, help="instances of the engine in the top")
parser.add_argument("--output", required=True)
parser.add_argument("--empty", nargs="*", default=["fakeregfile_64x64", "fakeregfile_128x64"],
                    help="cells that the kit gives as abstracts only, which may stay empty")
args = parser.parse_args()

engine = read(args.engine)
wanted = signature(engine, args.cell)
if wanted is None or not wanted["shapes"]:
    fail(f"{args.engine} has no layout for {args.cell}")
top = read(args.top)
if len(top.top_cells()) != 1:
    fail(f"{args.top} has {len(top.top_cells())} top cells")
top_name = top.top_cells()[0].name
top_bbox = str(top.top_cells()[0].dbbox())
if top.dbu != engine.dbu:
    fail(f"database units differ: top {top.dbu}, engine {engine.dbu}")

# The flow merges the engine's GDS when it writes the top's. A top that holds another version of the cell,
# or only its abstract, gets the engine's cells written over its own.
if signature(top, args.cell) == wanted:
    shutil.copyfile(args.top, args.output)
    print(f"{args.cell} in {args.top} is the engine's layout; copied unchanged", flush=True)
else:
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(args.engine, options)
    top.write(args.output)
    print(f"{args.cell} of {args.engine} merged into {args.output}", flush=True)

# MERGED LAYOUT
merged = read(args.output)
problems = []
if [cell.name for cell in merged.top_cells()] != [top_name]:
    problems.append(f"top cells {[cell.name for cell in merged.top_cells()]}, not {top_name}")
else:
    root = merged.top_cells()[0]
    if str(root.dbbox()) != top_bbox:
        problems.append(f"outline {root.dbbox()} against {top_bbox}")
    copies = sum(1 for instance in root.each_inst() if merged.cell(instance.cell_index).name == args.cell)
    if copies != args.copies:
        problems.append(f"{copies} instances of {args.cell}, not {args.copies}")
found = signature(merged, args.cell)
if found != wanted:
    problems.append(f"{args.cell} differs from the engine's GDS")
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
unexpected = [name for name in empty if name not in args.empty]
if unexpected:
    problems.append(f"empty cells {', '.join(unexpected)}")

print(f"FIGURE gds_cells {merged.cells()}")
print(f"FIGURE gds_top_bbox {top_bbox}")
print(f"FIGURE gds_engine_bbox {wanted['bbox']}")
print(f"FIGURE gds_engine_shapes {sum(wanted['shapes'].values())}")
print(f"FIGURE gds_engine_instances {wanted['instances']}")
if empty:
    print(f"empty cells (abstract only in the kit): {', '.join(empty)}")
if problems:
    fail("; ".join(problems))
print(f"{NAME} PASS: {args.output}, {merged.cells()} cells, {top_name} {top_bbox} um with {args.copies} "
      f"{args.cell} {wanted['bbox']} um of {sum(wanted['shapes'].values())} shapes and {wanted['instances']} instances",
      flush=True)
