#!/usr/bin/env python3
"""Usage: mask_diff.py [--flat] [--layers LYP] [--threads N] [--tile UM] OLD.gds NEW.gds REPORT"""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as kdb

# A mask is a GDS layer number. The routing metals and vias below are the metal masks, with every
# datatype of their numbers (pin, text and fill lie on the same mask), and every other number that
# the kit's layer table names is a base mask.
METAL_MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Layers that the kit's own cells draw but its layer table does not name: (layer, datatype) to
# (name, class). 235/4 is a box over each cell of the kit's SRAM library that draws it; it is
# not a routing metal or via, so it is a base layer and must stay identical.
EXTRA_LAYERS = {(235, 4): ("L235.sram_outline", "base")}

DEFAULT_LYP = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                           "sg13g2.lyp")

# Shapes of the top cell that are matched by their text form; any other kind is always compared.
MATCHED_SHAPES = ("is_box", "is_polygon", "is_simple_polygon", "is_path", "is_text")


class CannotCompare(Exception):
    pass


def read_layer_table(path):
    """(layer, datatype) -> name from the kit's layer properties; every entry must parse."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise CannotCompare("kit layer table %s: %s" % (path, error))
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if not name or not match:
            raise CannotCompare("kit layer table %s: cannot parse the entry %r %r" % (path, name, source))
        key = (int(match.group(1)), int(match.group(2)))
        if key in names and names[key] != name:
            raise CannotCompare("kit layer table %s: %d/%d is both %s and %s" % (path, *key, names[key], name))
        names[key] = name
    if not names:
        raise CannotCompare("kit layer table %s: no layers" % path)
    return names


def metal_numbers(names, path):
    """Layer number of each routing metal and via, which the table must name once each."""
    numbers = {}
    for mask in METAL_MASKS:
        found = {layer for (layer, _), name in names.items() if name.split(".")[0] == mask}
        if len(found) != 1:
            raise CannotCompare("kit layer table %s: %s has layer numbers %s, not one" % (path, mask, sorted(found)))
        numbers[found.pop()] = mask
    return numbers


def classify(key, names, metals):
    """(name, mask, class) of a layer/datatype; class is metal, base or unknown."""
    layer, datatype = key
    mask_names = {name.split(".")[0] for (number, _), name in names.items() if number == layer}
    if key in EXTRA_LAYERS and not mask_names:
        name, kind = EXTRA_LAYERS[key]
        return (name, name.split(".")[0], kind)
    if len(mask_names) != 1:
        return ("unnamed", "layer %d" % layer, "unknown")
    mask = mask_names.pop()
    name = names.get(key, "%s.datatype_%d" % (mask, datatype))
    return (name, mask, "metal" if layer in metals else "base")


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotCompare("%s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotCompare("%s: %d top cells (%s), not one" % (path, len(tops), " ".join(c.name for c in tops[:5])))
    return layout, tops[0]


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def new_cell(layout, name):
    if layout.has_cell(name):
        raise CannotCompare("a cell named %s is in the layout" % name)
    return layout.create_cell(name)


def instance_key(array, names):
    """Text form of a placement; None for a complex one, which is never matched."""
    if array.is_complex():
        return None
    if array.is_regular_array():
        return (names[array.cell_index], str(array.trans), str(array.a), str(array.b), array.na, array.nb)
    return (names[array.cell_index], str(array.trans))


def shape_key(shape):
    return str(shape) if any(getattr(shape, kind)() for kind in MATCHED_SHAPES) else None


def count_keys(keys):
    counts = {}
    for key in keys:
        if key is not None:
            counts[key] = counts.get(key, 0) + 1
    return counts


def split_common(old, old_top, old_index, new, new_top, new_index, keys):
    """Cells REST_OLD and COMMON in OLD and REST_NEW in NEW: the top cells hold COMMON alike."""
    flags = kdb.LayoutDiff.Silent | kdb.LayoutDiff.DontSummarizeMissingLayers
    new_cells = {cell.name: cell for cell in new.each_cell()}
    alike = set()
    for cell in old.each_cell():
        other = new_cells.get(cell.name)
        if cell.cell_index() != old_top.cell_index() and other is not None \
                and other.cell_index() != new_top.cell_index() and kdb.LayoutDiff().compare(cell, other, flags):
            alike.add(cell.name)
    old_names = {cell.cell_index(): cell.name for cell in old.each_cell()}
    new_names = {cell.cell_index(): cell.name for cell in new.each_cell()}

    def placement(array, names):
        key = instance_key(array, names)
        return key if key is not None and key[0] in alike else None

    new_places = count_keys(placement(inst.cell_inst, new_names) for inst in new_top.each_inst())
    common = new_cell(old, "MASK_DIFF$COMMON")
    rest_old = new_cell(old, "MASK_DIFF$REST")
    rest_new = new_cell(new, "MASK_DIFF$REST")
    stats = {"instances": 0, "shapes": 0}
    old_left = {}
    for inst in old_top.each_inst():
        key = placement(inst.cell_inst, old_names)
        if key is not None and new_places.get(key, 0) > 0:
            new_places[key] -= 1
            old_left[key] = old_left.get(key, 0) + 1
            common.insert(inst.cell_inst)
            stats["instances"] += 1
        else:
            rest_old.insert(inst.cell_inst)
    for inst in new_top.each_inst():
        key = placement(inst.cell_inst, new_names)
        if key is not None and old_left.get(key, 0) > 0:
            old_left[key] -= 1
        else:
            rest_new.insert(inst.cell_inst)
    for key in keys:
        new_counts = count_keys(shape_key(shape) for shape in new_top.shapes(new_index[key]).each())
        old_left = {}
        for shape in old_top.shapes(old_index[key]).each():
            text = shape_key(shape)
            if text is not None and new_counts.get(text, 0) > 0:
                new_counts[text] -= 1
                old_left[text] = old_left.get(text, 0) + 1
                common.shapes(old_index[key]).insert(shape)
                stats["shapes"] += 1
            else:
                rest_old.shapes(old_index[key]).insert(shape)
        for shape in new_top.shapes(new_index[key]).each():
            text = shape_key(shape)
            if text is not None and old_left.get(text, 0) > 0:
                old_left[text] -= 1
            else:
                rest_new.shapes(new_index[key]).insert(shape)
    stats = "%d cells alike in both files; %d instances and %d shapes of the top cell in common; %d instances of OLD " \
            "and %d of NEW compared flat" % (len(alike), stats["instances"], stats["shapes"], rest_old.child_instances(),
                                             rest_new.child_instances())
    return rest_old, rest_new, common, stats


def xor_layers(old, old_cell, old_index, new, new_cell_, new_index, keys, threads, tile_um):
    """XOR region of each layer between the flattened cells, computed in tiles."""
    processor = kdb.TilingProcessor()
    processor.dbu = old.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    outputs = []
    script = []
    for number, key in enumerate(keys):
        processor.input("a%d" % number, old_cell.begin_shapes_rec(old_index[key]))
        processor.input("b%d" % number, new_cell_.begin_shapes_rec(new_index[key]))
        region = kdb.Region()
        processor.output("o%d" % number, region)
        outputs.append(region)
        script.append("_output(o%d, a%d ^ b%d, true)" % (number, number, number))
    processor.queue(";".join(script))
    processor.execute("XOR of %d layers" % len(keys))
    return outputs


def text_counts(layout, cell, index):
    """The flattened texts of a layer under CELL as a multiset of (string, placement)."""
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = kdb.Shapes.STexts
    counts = {}
    for text in kdb.Texts(iterator).each():
        key = (text.string, str(text.trans))
        counts[key] = counts.get(key, 0) + 1
    return counts


def has_texts(layout, index):
    return any(next(iter(cell.shapes(index).each(kdb.Shapes.STexts)), None) is not None for cell in layout.each_cell())


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("report")
    parser.add_argument("--flat", action="store_true", help="flatten and XOR the whole top cells")
    parser.add_argument("--layers", default=DEFAULT_LYP, help="the kit's layer properties")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)
    lines = []
    started = time.time()
    try:
        names = read_layer_table(args.layers)
        metals = metal_numbers(names, args.layers)
        old, old_top = read_layout(args.old)
        new, new_top = read_layout(args.new)
        lines.append("OLD %s: top cell %s, %d cells" % (args.old, old_top.name, old.cells()))
        lines.append("NEW %s: top cell %s, %d cells" % (args.new, new_top.name, new.cells()))
        if old_top.name != new_top.name:
            raise CannotCompare("the top cells differ: %s in OLD, %s in NEW" % (old_top.name, new_top.name))
        if abs(old.dbu - new.dbu) > 1e-9:
            raise CannotCompare("the database units differ: %g um in OLD, %g um in NEW" % (old.dbu, new.dbu))
        old_index, new_index = layer_indexes(old), layer_indexes(new)
        keys = sorted(set(old_index) | set(new_index))
        # A layer that one file lacks is an empty layer there.
        for key in keys:
            old_index.setdefault(key, old.layer(*key))
            new_index.setdefault(key, new.layer(*key))
        if args.flat:
            rest_old, rest_new, common = old_top, new_top, None
            lines.append("MODE flat: the whole top cells flattened and XORed in %g um tiles on %d threads"
                         % (args.tile, args.threads))
        else:
            rest_old, rest_new, common, stats = split_common(old, old_top, old_index, new, new_top, new_index, keys)
            lines.append("MODE alike parts set aside: %s; the rest flattened and XORed in %g um tiles on %d threads"
                         % (stats, args.tile, args.threads))
    except CannotCompare as error:
        lines.append("SUMMARY FAIL: cannot compare: %s" % error)
        write_report(args.report, lines)
        print("mask_diff: %s" % error, file=sys.stderr)
        return 2

    lines.append("LAYERS %d in either file; classes from the kit layer table %s; a mask is a GDS layer number, and every "
                 "datatype of a routing metal or via number, pin and text among them, is metal" % (len(keys), args.layers))
    xors = xor_layers(old, rest_old, old_index, new, rest_new, new_index, keys, args.threads, args.tile)
    area_scale = old.dbu * old.dbu

    differing = {}
    unknown = []
    compared = 0
    for key, xor in zip(keys, xors):
        name, mask, kind = classify(key, names, metals)
        xor.merge()
        if common is not None and not xor.is_empty():
            window = kdb.Region([polygon.bbox() for polygon in xor.each()])
            xor = xor - kdb.Region(kdb.RecursiveShapeIterator(old, common, old_index[key], window, False))
            xor.merge()
        text_diff = 0
        if has_texts(old, old_index[key]) or has_texts(new, new_index[key]):
            old_texts = text_counts(old, rest_old, old_index[key])
            new_texts = text_counts(new, rest_new, new_index[key])
            text_diff = sum(abs(old_texts.get(t, 0) - new_texts.get(t, 0)) for t in set(old_texts) | set(new_texts))
        if xor.is_empty() and text_diff == 0:
            verdict = "identical"
        else:
            verdict = "differs, XOR %.3f um2 in %d shapes, %d texts" % (xor.area() * area_scale, xor.count(), text_diff)
            differing.setdefault((kind, mask), []).append("%d/%d" % key)
        note = ""
        if kind == "unknown":
            unknown.append("%d/%d" % key)
            note = ", not in the kit layer table"
        lines.append("LAYER %d/%d %s: %s, %s (mask %s%s)" % (key[0], key[1], name, verdict, kind, mask, note))
        compared += 1

    base = sorted(mask for kind, mask in differing if kind == "base")
    metal = [mask for mask in METAL_MASKS if ("metal", mask) in differing]
    other = sorted(mask for kind, mask in differing if kind == "unknown")
    for kind, masks in (("base", base), ("metal", metal), ("unknown", other)):
        for mask in masks:
            lines.append("MASK %s %s differs on %s" % (mask, kind, ", ".join(differing[(kind, mask)])))
    failed = bool(base or unknown) or compared != len(keys)
    summary = "SUMMARY %s: %d of %d layers compared in %.0f s; masks that differ: %s; base masks that differ: %s; " \
              "metal masks that differ: %s" % ("FAIL" if failed else "PASS", compared, len(keys), time.time() - started,
                                               ", ".join(base + metal + other) or "none", ", ".join(base) or "none",
                                               ", ".join(metal) or "none")
    if unknown:
        summary += "; unknown layers: %s" % ", ".join(unknown)
    lines.append(summary)
    write_report(args.report, lines)
    print(summary)
    return 1 if failed else 0


def write_report(path, lines):
    with open(path + ".new", "w") as report:
        report.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


if __name__ == "__main__":
    sys.exit(main())
