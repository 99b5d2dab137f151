# Hand-off GDS merge
# usage: handoff_gds.py merge TOP_GDS PARTITION_GDS OUT_GDS
#        handoff_gds.py verify TOP_GDS PARTITION_GDS

import sys

import klayout.db as db

PARTITION = "nse_partition"
TOP = "nse_top"


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# shapes on each layer and child instances of every cell in a tree
def census(layout, root_name):
    root = layout.cell(root_name)
    if root is None:
        return None
    found = {}
    for index in [root.cell_index()] + list(root.called_cells()):
        cell = layout.cell(index)
        layers = {}
        for layer in layout.layer_indexes():
            count = cell.shapes(layer).size()
            if count:
                info = layout.get_info(layer)
                layers[(info.layer, info.datatype)] = count
        found[cell.name] = (layers, cell.child_instances(), cell.dbbox().to_s())
    return found


def instances_of(layout, parent_name, child_name):
    parent = layout.cell(parent_name)
    child = layout.cell(child_name)
    if parent is None or child is None:
        return 0
    return sum(1 for instance in parent.each_inst() if instance.cell_index == child.cell_index())


def own_shapes(layout, name):
    cell = layout.cell(name)
    return {layout.get_info(layer).to_s(): cell.shapes(layer).size()
            for layer in layout.layer_indexes() if cell.shapes(layer).size()}


# compare the merged partition tree with the partition's own GDS, and the top's shapes with those it came with
def verify(merged, partition, original=None):
    misses = []
    wanted = census(partition, PARTITION)
    got = census(merged, PARTITION)
    shapes = sum(sum(layers.values()) for layers, _, _ in wanted.values())
    if got is None:
        misses.append(f"the top has no cell {PARTITION}")
    else:
        absent = sorted(set(wanted) - set(got))
        differing = [name for name in wanted if name in got and got[name] != wanted[name]]
        extra = sorted(set(got) - set(wanted))
        if absent:
            misses.append(f"{len(absent)} of {len(wanted)} cells of the partition GDS are not under {PARTITION} "
                          f"({', '.join(absent[:4])})")
        if differing:
            misses.append(f"{len(differing)} of {len(wanted)} cells under {PARTITION} differ from the partition GDS "
                          f"({', '.join(sorted(differing)[:4])})")
        if extra:
            misses.append(f"{len(extra)} cells under {PARTITION} are not in the partition GDS ({', '.join(extra[:4])})")
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [TOP]:
        misses.append(f"top cells are {', '.join(tops)}, not {TOP} alone")
    copies = instances_of(merged, TOP, PARTITION)
    if copies != 8:
        misses.append(f"{TOP} places {copies} copies of {PARTITION}, not 8")
    if original is not None and own_shapes(merged, TOP) != own_shapes(original, TOP):
        misses.append(f"the shapes of {TOP} itself changed in the merge")
    for miss in misses:
        print(f"handoff gds: FAIL {miss}")
    if not misses:
        print(f"handoff gds: PASS {PARTITION} merged, {len(wanted)} cells and {shapes} shapes equal to the partition GDS, "
              f"{copies} copies placed")
    return not misses


def main():
    action = sys.argv[1]
    top_path, partition_path = sys.argv[2:4]

    print(f"handoff gds: reading {partition_path}")
    partition = read(partition_path)
    if [cell.name for cell in partition.top_cells()] != [PARTITION]:
        sys.exit(f"handoff gds: FAIL {partition_path} has top cells "
                 f"{', '.join(cell.name for cell in partition.top_cells())}, not {PARTITION} alone")

    if action == "verify":
        print(f"handoff gds: reading {top_path}")
        sys.exit(0 if verify(read(top_path), partition) else 1)

    # Empty the partition cell before the read, so nothing of an older partition survives, and let the read overwrite
    # the standard cells that both files carry instead of doubling their shapes.
    out_path = sys.argv[4]
    print(f"handoff gds: reading {top_path}")
    original = read(top_path)
    merged = read(top_path)
    cell = merged.cell(PARTITION)
    if cell is None:
        sys.exit(f"handoff gds: FAIL {top_path} has no cell {PARTITION}")
    before = sum(1 for _ in cell.each_inst())
    cell.clear()
    print(f"handoff gds: {PARTITION} held {before} instances in the top GDS, emptied")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    merged.read(partition_path, options)

    # drop cells that only the old partition used
    orphans = [cell for cell in merged.top_cells() if cell.name != TOP]
    for orphan in orphans:
        merged.prune_cell(orphan.cell_index(), -1)
    print(f"handoff gds: merged {partition_path}, {len(orphans)} orphan cells dropped")

    merged.write(out_path)
    print(f"handoff gds: wrote {out_path}")
    sys.exit(0 if verify(read(out_path), partition, original) else 1)


if __name__ == "__main__":
    main()
