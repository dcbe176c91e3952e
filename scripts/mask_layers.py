#!/usr/bin/env python3
"""Mask layers changed between two GDS"""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# A metal-only change may touch the metal and via masks alone, with their pin and label shapes. V9 is left out
# because the top routes no higher than M9, and blockage and net shapes, which no writer of this flow produces, are
# left out too, so that a change there fails.
METAL_NAME = re.compile(r"^(M[1-9]|V[0-8])$")
METAL_PURPOSES = ("drawing", "pin", "label")


def layer_names(properties, technology):
    # Name each layer/datatype from the kit's layer properties, and the rest from its LEF/DEF layer map
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        words = (entry.findtext("name") or "").split()
        if source and len(words) >= 4:
            names[(int(source.group(1)), int(source.group(2)))] = (words[3], " ".join(words[4:]).lower() or "drawing")
    mapping = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, purpose, layer, datatype in re.findall(r"'(\w+)(?:\.(\w+))? : (\d+)/(\d+)'", mapping):
        names.setdefault((int(layer), int(datatype)), (name, purpose.lower() or "drawing"))
    if not names:
        raise ValueError(f"no layer names in {properties} or {technology}")
    return names


def allowed(names, key):
    name, purpose = names.get(key, ("?", "?"))
    return bool(METAL_NAME.match(name)) and purpose in METAL_PURPOSES


def read(path):
    started = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    print(f"mask layers: read {path}, {layout.cells()} cells under {', '.join(cell.name for cell in tops)}, "
          f"{time.time() - started:.1f} s")
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def cell_layers(layout, cell, indexes):
    # List the layers that a cell holds shapes on, its children included
    return {key for key, index in indexes.items() if not cell.bbox(index).empty()}


def instances(cell):
    # Describe each placement by its cell name, transformation and array, leaving out its name property
    return Counter(instance.to_s(True).split(" props=")[0] for instance in cell.each_inst())


def shapes(cell, indexes, key):
    return cell.shapes(indexes[key]) if key in indexes else db.Shapes()


def texts(found):
    return Counter((shape.text_string, str(shape.text_trans)) for shape in found.each(db.Shapes.STexts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS before the change")
    parser.add_argument("--changed", required=True, help="GDS after the change")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
    args = parser.parse_args()
    started = time.time()

    try:
        names = layer_names(args.layer_properties, args.technology)
        base = read(args.base)
        changed = read(args.changed)
        if abs(base.dbu - changed.dbu) > 1e-12 or base.top_cell().name != changed.top_cell().name:
            raise ValueError("the two files differ in database unit or top cell")
        base_layers = layers_of(base)
        changed_layers = layers_of(changed)
        keys = sorted(set(base_layers) | set(changed_layers))

        # Count every layer of a cell found on one side only
        found = {}
        base_cells = {cell.name for cell in base.each_cell()}
        changed_cells = {cell.name for cell in changed.each_cell()}
        for name in sorted(base_cells ^ changed_cells):
            layout, indexes = (base, base_layers) if name in base_cells else (changed, changed_layers)
            for key in cell_layers(layout, layout.cell(name), indexes):
                found.setdefault(key, []).append(f"{name} only in {'base' if layout is base else 'changed'}")

        # Compare each common cell layer by layer, and its instance list
        common = sorted(base_cells & changed_cells)
        print(f"mask layers: comparing {len(common)} common cells on {len(keys)} layers, "
              f"{len(base_cells ^ changed_cells)} cells on one side only")
        for name in common:
            old, new = base.cell(name), changed.cell(name)
            for key in keys:
                old_shapes, new_shapes = shapes(old, base_layers, key), shapes(new, changed_layers, key)
                if old_shapes.is_empty() and new_shapes.is_empty():
                    continue
                difference = db.Region(old_shapes) ^ db.Region(new_shapes)
                if not difference.is_empty():
                    found.setdefault(key, []).append(f"{name} shapes, {difference.area() * base.dbu ** 2:.4f} um2 of XOR")
                elif texts(old_shapes) != texts(new_shapes):
                    found.setdefault(key, []).append(f"{name} labels")
            if old.child_instances() or new.child_instances():
                old_list, new_list = instances(old), instances(new)
                if old_list != new_list:
                    different = (old_list - new_list) + (new_list - old_list)
                    for child in sorted({entry.split()[0] for entry in different}):
                        layout, indexes = (base, base_layers) if child in base_cells else (changed, changed_layers)
                        placements = sum(number for entry, number in different.items() if entry.split()[0] == child)
                        for key in cell_layers(layout, layout.cell(child), indexes):
                            found.setdefault(key, []).append(f"{name} places {child} differently ({placements} placements)")
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL  mask layers: the comparison did not run, {type(error).__name__}: {error}")
        return 1

    # List every changed layer with its kit name
    print(f"mask layers: {'layer':>7}  {'name':<10} {'purpose':<10} {'kind':<9} where")
    for key in sorted(found):
        name, purpose = names.get(key, ("?", "?"))
        places = found[key]
        print(f"mask layers: {key[0]:>3}/{key[1]:<3}  {name:<10} {purpose:<10} {'metal' if allowed(names, key) else 'BASE':<9} "
              f"{places[0]}" + (f" and {len(places) - 1} more" if len(places) > 1 else ""))
    others = [f"{key[0]}/{key[1]} {' '.join(names.get(key, ('unnamed',)))}" for key in sorted(found) if not allowed(names, key)]
    listed = ", ".join(f"{names.get(key, ('?',))[0]} {key[0]}/{key[1]}" for key in sorted(found))
    passed = bool(found) and not others
    print(f"{'PASS' if passed else 'FAIL'}  mask layers changed: {len(found)} layers ({listed or 'none'})"
          + (f", {len(others)} not metal or via: {', '.join(others)}" if others else "")
          + ("" if found else ", yet a metal revision must change some metal")
          + f", compared in {time.time() - started:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
