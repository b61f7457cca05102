#!/usr/bin/env python3
"""Merge the partitions' GDS into a level's GDS.

Usage: merge_gds.py LEVEL_GDS OUTPUT_GDS PARTITION_GDS...
"""

import os
import sys
import tempfile

import klayout.db as db


def drawn(layout, cell):
    """Shapes of a cell by layer, for comparing two cells of one name."""
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append((info.layer, info.datatype, str(shape.bbox())))
    return sorted(shapes)


def main(arguments):
    if len(arguments) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    level_path, output_path, partition_paths = arguments[0], arguments[1], arguments[2:]
    layout = db.Layout()
    layout.read(level_path)
    top = layout.top_cell()

    # Each partition's GDS replaces the empty cell of its name. Cells that the level already holds (the kit's
    # cells) are kept as they are.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in partition_paths:
        partition = db.Layout()
        partition.read(path)
        name = partition.top_cell().name
        empty = layout.cell(name)
        if empty is None:
            print(f"FAIL  {name} of {path} is not placed in {level_path}", flush=True)
            return 1
        empty.name = f"{name}_abstract"

        # Rename each cell of the partition that the level also has, drawn differently, because the merge keeps
        # the level's cell of a shared name. Run 40's top drew its own VIA_VIA23_1_2_36_36, and the slices in
        # the merged GDS then took it in place of their own.
        renamed = 0
        for cell in list(partition.each_cell()):
            other = layout.cell(cell.name)
            if cell.name != name and other is not None and drawn(layout, other) != drawn(partition, cell):
                cell.name = f"{cell.name}_{name}"
                renamed += 1
        with tempfile.TemporaryDirectory() as folder:
            renamed_path = os.path.join(folder, f"{name}.gds")
            partition.write(renamed_path)
            layout.read(renamed_path, options)
        placed = 0
        for instance in top.each_inst():
            if instance.cell_index == empty.cell_index():
                instance.cell_index = layout.cell(name).cell_index()
                placed += 1
        layout.delete_cell(empty.cell_index())
        print(f"merged {name} from {path}: {placed} instances, {renamed} cells renamed", flush=True)

    layout.write(output_path)
    print(f"wrote {output_path}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
