"""Per-layer comparison of two GDS files of one design, a base and a changed layout.

Every cell is compared by name, its own shapes layer by layer and its
instances with their transformations. An instance that is added or removed
counts on every layer that its cell holds. Prints one line per layer with
the shapes added and removed, and which layers changed and which held.
"""
import argparse
import collections
import sys

import klayout.db as db

# the kit's stream layers (the platform's KLayout technology)
LAYER_NAMES = {
    (19, 0): "M1", (20, 0): "M2", (30, 0): "M3", (40, 0): "M4", (50, 0): "M5",
    (60, 0): "M6", (70, 0): "M7", (80, 0): "M8", (90, 0): "M9",
    (18, 0): "V0", (21, 0): "V1", (25, 0): "V2", (35, 0): "V3", (45, 0): "V4",
    (55, 0): "V5", (65, 0): "V6", (75, 0): "V7", (85, 0): "V8", (95, 0): "V9",
}


def layer_name(info):
    key = (info.layer, info.datatype)
    if key in LAYER_NAMES:
        return LAYER_NAMES[key]
    base = LAYER_NAMES.get((info.layer, 0))
    if base and info.datatype == 251:
        return base + ".PIN"
    if base and info.datatype == 2:
        return base + ".LABEL"
    return f"{info.layer}/{info.datatype}"


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        items = collections.Counter(str(shape) for shape in cell.shapes(index).each())
        if items:
            shapes[layer_name(layout.get_info(index))] = items
    return shapes


def cell_instances(cell):
    return collections.Counter(
        f"{instance.cell.name} {instance.cplx_trans} {instance.na} {instance.nb} {instance.a} {instance.b}"
        for instance in cell.each_inst())


def cell_layers(layout, cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            layers.add(layer_name(layout.get_info(index)))
    for child in cell.each_child_cell():
        layers |= cell_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = layers
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="write the table here as well")
    args = parser.parse_args()

    base = load(args.base)
    final = load(args.final)
    for layout, path in ((base, args.base), (final, args.final)):
        if layout.cell(args.top) is None:
            sys.exit(f"FAIL compare_layers: no cell {args.top} in {path}")

    added = collections.Counter()
    removed = collections.Counter()
    notes = []
    base_names = {cell.name for cell in base.each_cell()}
    final_names = {cell.name for cell in final.each_cell()}
    for name in sorted(final_names - base_names):
        notes.append(f"new cell {name}")
    for name in sorted(base_names - final_names):
        notes.append(f"lost cell {name}")

    memo_base, memo_final = {}, {}
    for name in sorted(base_names & final_names):
        base_cell = base.cell(name)
        final_cell = final.cell(name)
        base_shapes = cell_shapes(base, base_cell)
        final_shapes = cell_shapes(final, final_cell)
        for layer in set(base_shapes) | set(final_shapes):
            before = base_shapes.get(layer, collections.Counter())
            after = final_shapes.get(layer, collections.Counter())
            added[layer] += sum((after - before).values())
            removed[layer] += sum((before - after).values())
        base_instances = cell_instances(base_cell)
        final_instances = cell_instances(final_cell)
        if base_instances == final_instances:
            continue
        for text, count in (final_instances - base_instances).items():
            for layer in cell_layers(final, final.cell(text.split()[0]), memo_final):
                added[layer] += count
        for text, count in (base_instances - final_instances).items():
            for layer in cell_layers(base, base.cell(text.split()[0]), memo_base):
                removed[layer] += count

    all_layers = set()
    for layout in (base, final):
        for index in layout.layer_indexes():
            all_layers.add(layer_name(layout.get_info(index)))
    lines = [f"{'layer':<10} {'added':>8} {'removed':>8}  state"]
    changed = []
    for layer in sorted(all_layers, key=lambda name: (name.split('.')[0][0], int(''.join(c for c in name.split('.')[0][1:] if c.isdigit()) or 0), name) if name[0] in "MV" else ("Z", 0, name)):
        state = "changed" if added[layer] or removed[layer] else "held"
        if state == "changed":
            changed.append(layer)
        lines.append(f"{layer:<10} {added[layer]:>8} {removed[layer]:>8}  {state}")
    lines += notes
    lines.append("changed layers: " + (" ".join(changed) if changed else "none"))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
