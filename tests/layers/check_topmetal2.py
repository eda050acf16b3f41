# ==============================================================================
# check_topmetal2.py  No block shape on TopMetal2
# ==============================================================================

import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def kit_layers(properties_file):
    """Layer names by (layer, datatype) from the kit's layer properties."""
    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        if layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    return names


def layer_number(names, metal):
    numbers = {layer for (layer, _), name in names.items() if name.split(".")[0] == metal}
    if len(numbers) != 1:
        raise SystemExit(f"FAIL the kit's layer properties give {metal} as {sorted(numbers) or 'nothing'}")
    return numbers.pop()


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_topmetal2.py GDS")
    gds = sys.argv[1]
    properties_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(gds):
        raise SystemExit(f"FAIL cannot read {gds}")

    names = kit_layers(properties_file)
    top_metal1 = layer_number(names, "TopMetal1")
    top_metal2 = layer_number(names, "TopMetal2")
    top_via2 = layer_number(names, "TopVia2")
    print(f"layers from {properties_file}: TopMetal1 {top_metal1}, TopVia2 {top_via2}, TopMetal2 {top_metal2}")

    layout = db.Layout()
    layout.read(gds)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise SystemExit(f"FAIL {gds} has {len(tops)} top cells, expected one")
    top = tops[0]

    # Every layer that holds a shape in any cell must be the kit's
    unknown = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        drawn = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if drawn and (info.layer, info.datatype) not in names:
            unknown.append(f"{info.layer}/{info.datatype} ({drawn} shapes)")

    # Shapes of the whole hierarchy, each placement counted
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in (top_metal1, top_via2, top_metal2):
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            counts[(info.layer, info.datatype)] = shapes

    def on_layer(number):
        return sum(shapes for (layer, _), shapes in counts.items() if layer == number)

    failures = []
    metal2_shapes = on_layer(top_metal2)
    metal1_shapes = on_layer(top_metal1)
    print(f"top cell               {top.name}")
    print(f"TopMetal1 shapes       {metal1_shapes}")
    print(f"TopVia2 shapes         {on_layer(top_via2)}")
    print(f"TopMetal2 shapes       {metal2_shapes}")
    if metal2_shapes:
        region = db.Region(top.begin_shapes_rec(layout.layer(top_metal2, 0)))
        for (layer, datatype), shapes in sorted(counts.items()):
            if layer == top_metal2:
                print(f"  {names.get((layer, datatype), 'unknown')} {layer}/{datatype}: {shapes} shapes")
        if not region.is_empty():
            box = region.bbox()
            print(f"  TopMetal2.drawing extent {box.to_dtype(layout.dbu)} um")
        failures.append(f"TopMetal2 holds {metal2_shapes} shapes, and that layer belongs to the chip")
    if metal1_shapes == 0:
        failures.append("no shape on TopMetal1, so the layout holds no supply grid")
    if unknown:
        failures.append(f"layers that the kit does not define: {', '.join(unknown)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"TOPMETAL2 FAIL {os.path.basename(gds)}")
        sys.exit(1)
    print(f"TOPMETAL2 PASS {os.path.basename(gds)}: no TopMetal2, {metal1_shapes} TopMetal1 shapes")


if __name__ == "__main__":
    main()
