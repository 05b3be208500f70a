"""XOR of two layouts' base layers, every layer below Metal1's routing.

    $PYTHON_EXE scripts/gds_xor.py NEW.gds REFERENCE.gds [TOP]

A metal-only revision may change Metal1 to Metal5, TopMetal1 and TopMetal2
with their vias and pin and text datatypes; every other layer is a base
layer. Each base layer of the two top cells is XORed in deep mode, and the
script fails on any difference or on a layer that only one side has.
"""
import sys

import klayout.db as db

# Metal1 8, Via1 19, Metal2 10, Via2 29, Metal3 30, Via3 49, Metal4 50,
# Via4 66, Metal5 67, TopVia1 125, TopMetal1 126, TopVia2 133, TopMetal2 134
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds_xor: no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_xor: {len(tops)} top cells, name one")
    return tops[0]


def base_layers(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METAL_LAYERS:
            layers[(info.layer, info.datatype)] = index
    return layers


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    name = sys.argv[3] if len(sys.argv) == 4 else None
    new = load(sys.argv[1])
    reference = load(sys.argv[2])
    new_top = top_cell(new, name)
    reference_top = top_cell(reference, name or new_top.name)
    new_layers = base_layers(new)
    reference_layers = base_layers(reference)
    store_new = db.DeepShapeStore()
    store_reference = db.DeepShapeStore()
    failures = 0
    for key in sorted(set(new_layers) | set(reference_layers)):
        if key not in new_layers or key not in reference_layers:
            print(f"layer {key[0]}/{key[1]} is only in {'the new layout' if key in new_layers else 'the reference'}")
            failures += 1
            continue
        region_new = db.Region(new_top.begin_shapes_rec(new_layers[key]), store_new)
        region_reference = db.Region(reference_top.begin_shapes_rec(reference_layers[key]), store_reference)
        difference = region_new ^ region_reference
        count = difference.count()
        if count:
            box = difference.bbox()
            print(f"layer {key[0]}/{key[1]}: {count} shapes differ, within {box}")
            failures += 1
        else:
            print(f"layer {key[0]}/{key[1]}: equal")
    print(f"Base layers: {len(set(new_layers) | set(reference_layers))} compared, {failures} differ")
    if failures:
        print("FAIL: base layers differ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
