#!/usr/bin/env python3
# =============================================================================
# mask_layers.py  Mask layers in which two revisions differ
# =============================================================================

import argparse
import collections
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class MaskError(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit layer map
# -----------------------------------------------------------------------------
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


def read_kit_layers(kit_dir):
    properties = os.path.join(kit_dir, "asap7.lyp")
    technology = os.path.join(kit_dir, "asap7.lyt")
    names      = {}

    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = entry.findtext("source") or ""
            text   = (entry.findtext("name") or "").strip()
            match  = re.match(r"(\d+)/(\d+)@", source)
            title  = re.match(r"\d+\s*/\s*\d+\s+(.+)$", text)
            if not match or not title:
                continue
            words = title.group(1).split()
            if len(words) > 1 and words[-1].lower() in PURPOSES:
                name = words[0] + PURPOSES[words[-1].lower()]
            else:
                name = " ".join(words)
            names.setdefault((int(match.group(1)), int(match.group(2))), name)

        # Numbers named only in the DEF reader's map
        root = ElementTree.parse(technology).getroot()
        for mapping in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
                names.setdefault((int(layer), int(datatype)), name.strip())
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the kit's layer map in {kit_dir}: {error}")

    if not names:
        raise MaskError(f"no layers in the kit's layer map in {kit_dir}")
    return names


def mask_of(name):
    return name.split(".")[0]


# M1 counts as metal, because the rails and some top-level wires are drawn in
# it. A via counts as metal only where it joins two metals. V0 lands on the
# local interconnect inside the cells and V9 on the pad layer, so both stay
# with the base layers.
def metal_masks(names):
    metals = {mask_of(name) for name in names.values() if re.fullmatch(r"M[1-9]\d*", mask_of(name))}
    levels = {int(metal[1:]) for metal in metals}
    vias   = {f"V{level}" for level in levels if level + 1 in levels}
    return metals | vias


def stack_order(mask):
    return (int(mask[1:]), mask[0] == "V")


# -----------------------------------------------------------------------------
# Revisions
# -----------------------------------------------------------------------------
class Revision:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise MaskError(f"no file {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise MaskError(f"cannot read {path}: {error}")
        if not self.layout.has_cell(top_name):
            raise MaskError(f"no cell {top_name} in {path}")

        self.top    = self.layout.cell(top_name)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # Flat shape counts
        placements = collections.Counter({self.top.cell_index(): 1})
        for index in self.layout.each_cell_top_down():
            if index not in placements:
                continue
            for instance in self.layout.cell(index).each_inst():
                placements[instance.cell_index] += placements[index] * instance.size()

        self.shape_counts = collections.Counter()
        self.text_layers  = set()
        for index, count in placements.items():
            cell = self.layout.cell(index)
            for key, layer in self.layers.items():
                shapes = cell.shapes(layer)
                self.shape_counts[key] += count * shapes.size()
                if not shapes.is_empty() and any(True for _ in shapes.each(db.Shapes.STexts)):
                    self.text_layers.add(key)

    def cell_layers(self, cell_index):
        cell = self.layout.cell(cell_index)
        return [(key, layer) for key, layer in self.layers.items() if not cell.bbox(layer).empty()]


# -----------------------------------------------------------------------------
# Difference windows
# -----------------------------------------------------------------------------
class Windows:
    FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.NoTextDetails | db.LayoutDiff.DontSummarizeMissingLayers)

    def __init__(self, revision_a, revision_b):
        self.revisions   = {"a": revision_a, "b": revision_b}
        self.boxes       = collections.defaultdict(list)
        self.changed     = set()
        self.cell_name   = None
        self.in_top      = False
        self.layer       = None
        self.layer_cache = {"a": {}, "b": {}}
        self.errors      = []

        diff = db.LayoutDiff()
        diff.on_begin_cell  = lambda cell_a, cell_b: self.guarded(self.begin_cell, cell_a)
        diff.on_begin_layer = lambda info, index_a, index_b: self.guarded(self.begin_layer, info)
        for side in ("a", "b"):
            setattr(diff, f"on_instance_in_{side}_only",
                    lambda instance, properties, side=side: self.guarded(self.add_instance, side, instance))
            for kind in ("box", "polygon", "path", "text"):
                setattr(diff, f"on_{kind}_in_{side}_only",
                        lambda shape, properties: self.guarded(self.add_shape, shape.bbox()))
        diff.compare(revision_a.top, revision_b.top, self.FLAGS)
        if self.errors:
            sys.stderr.write(self.errors[0])
            raise MaskError("the layout comparison stopped on " + self.errors[0].strip().splitlines()[-1])

        self.add_changed_cells()

    # KLayout turns an exception in an event handler into a warning and goes
    # on, so the handlers keep their errors and the comparison fails after it.
    # The handlers name their arguments, because KLayout passes only as many
    # as a handler declares.
    def guarded(self, action, *arguments):
        try:
            action(*arguments)
        except Exception:
            self.errors.append(traceback.format_exc())

    def begin_cell(self, cell_a):
        self.cell_name = cell_a.name
        self.in_top    = cell_a.cell_index() == self.revisions["a"].top.cell_index()

    def begin_layer(self, info):
        self.layer = (info.layer, info.datatype)

    def add_instance(self, side, instance):
        if not self.in_top:
            self.changed.add(self.cell_name)
            return
        revision = self.revisions[side]
        layers   = self.layer_cache[side].get(instance.cell_index)
        if layers is None:
            layers = self.layer_cache[side][instance.cell_index] = revision.cell_layers(instance.cell_index)
        for key, layer in layers:
            self.boxes[key].append(instance.bbox_per_layer(revision.layout, layer))

    def add_shape(self, box):
        if not self.in_top:
            self.changed.add(self.cell_name)
            return
        self.boxes[self.layer].append(box)

    # A changed cell definition opens a window at every placement of the top
    # cell's children that use it, in both revisions.
    def add_changed_cells(self):
        for side, revision in self.revisions.items():
            top_index = revision.top.cell_index()
            affected  = set()
            for name in self.changed:
                if revision.layout.has_cell(name):
                    cell = revision.layout.cell(name)
                    affected.add(cell.cell_index())
                    affected.update(cell.caller_cells())
            affected.discard(top_index)

            for index in affected:
                for parent in revision.layout.cell(index).each_parent_inst():
                    if parent.parent_cell_index() == top_index:
                        for key, layer in revision.cell_layers(index):
                            self.boxes[key].append(parent.child_inst().bbox(layer))


# -----------------------------------------------------------------------------
# Exact comparison in the windows
# -----------------------------------------------------------------------------
THREADS   = 4
TILE_SIZE = 25.0


def window_iterator(revision, key, window):
    return db.RecursiveShapeIterator(revision.layout, revision.top, revision.layers[key], window, False)


def compare_layer(revision_a, revision_b, key, boxes):
    if not boxes:
        return 0.0, 0

    # Windows grow by one unit, so that a text at a corner or a shape's edge
    # lies inside them.
    window = db.Region()
    for box in boxes:
        window.insert(box.enlarged(1, 1))
    window.merge()

    inputs = {}
    for name, revision in (("a", revision_a), ("b", revision_b)):
        inputs[name] = window_iterator(revision, key, window) if key in revision.layers else db.Region()

    # XOR in tiles
    processor = db.TilingProcessor()
    processor.dbu     = revision_a.layout.dbu
    processor.threads = THREADS
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    processor.input("a", inputs["a"])
    processor.input("b", inputs["b"])
    processor.input("w", window)
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, (a ^ b) & w, true)")
    processor.execute("Mask layer XOR")
    area = difference.area() * revision_a.layout.dbu ** 2

    # Texts in the windows
    labels = []
    for name, revision in (("a", revision_a), ("b", revision_b)):
        texts = db.Texts(window_iterator(revision, key, window)) if key in revision.text_layers else db.Texts()
        labels.append(collections.Counter((text.string, text.trans) for text in texts.each()))
    texts = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
    return area, texts


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
COLUMNS = ("Layer", "GDS", "Class", "Shapes A", "Shapes B", "XOR um2", "Texts", "Result")


def format_table(rows):
    widths = [max(len(str(row[column])) for row in rows + [COLUMNS]) for column in range(len(COLUMNS))]
    lines  = []
    for row in [COLUMNS] + rows:
        cells = [str(value).ljust(width) if column in (0, 1, 2, 7) else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def write_csv(path, rows):
    with open(path, "w") as output:
        output.write(",".join(COLUMNS) + "\n")
        for row in rows:
            output.write(",".join(str(value) for value in row) + "\n")


def measure(arguments, lines):
    names = read_kit_layers(arguments.kit)
    for extra in arguments.layer:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", extra)
        if not match:
            raise MaskError(f"cannot parse --layer {extra}")
        key = (int(match.group(1)), int(match.group(2)))
        if key in names:
            raise MaskError(f"--layer {extra} renames the kit's layer {names[key]}")
        names[key] = match.group(3)
    metals = metal_masks(names)

    start      = time.time()
    revision_a = Revision(arguments.revision_a, arguments.top)
    revision_b = Revision(arguments.revision_b, arguments.top)
    if revision_a.layout.dbu != revision_b.layout.dbu:
        raise MaskError(f"database units differ: {revision_a.layout.dbu} and {revision_b.layout.dbu}")

    keys    = sorted(key for key in revision_a.layers.keys() | revision_b.layers.keys()
                     if revision_a.shape_counts[key] or revision_b.shape_counts[key])
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unknown:
        raise MaskError("layers not in the kit's layer map: " + ", ".join(unknown))

    windows = Windows(revision_a, revision_b)

    rows     = []
    geometry = {"metal": set(), "base": set()}
    labels   = {"metal": set(), "base": set()}
    for key in keys:
        area, texts = compare_layer(revision_a, revision_b, key, windows.boxes.get(key, []))
        mask        = mask_of(names[key])
        category    = "metal" if mask in metals else "base"
        if area > 0:
            result = "differs"
            geometry[category].add(mask)
        elif texts:
            result = "texts differ"
            labels[category].add(mask)
        else:
            result = "same"
        rows.append((names[key], f"{key[0]}/{key[1]}", category, revision_a.shape_counts[key],
                     revision_b.shape_counts[key], f"{area:.4f}", texts, result))

    lines.append(f"Revision A     {arguments.revision_a}")
    lines.append(f"Revision B     {arguments.revision_b}")
    lines.append(f"Top cell       {arguments.top}")
    lines.append(f"Metal layers   {', '.join(sorted(metals, key=stack_order))}")
    lines.append(f"Changed cells  {len(windows.changed)}")
    lines.append(f"Runtime        {time.time() - start:.1f} s")
    lines.append("")
    lines.extend(format_table(rows))
    lines.append("")
    if arguments.csv:
        write_csv(arguments.csv, rows)

    # A mask whose layers differ only in their texts needs no new plate, but
    # it is still listed, since the labels are part of the hand-off view.
    order = {mask_of(names[key]): key for key in reversed(keys)}

    def listing(category, sort_key):
        masks = sorted(geometry[category] | labels[category], key=sort_key)
        return ", ".join(mask if mask in geometry[category] else f"{mask} (texts only)" for mask in masks)

    metal_list = listing("metal", stack_order) or "none"
    if geometry["base"] or labels["base"]:
        lines.append("Metal layers that differ: " + metal_list)
        lines.append("MASKS FAIL: base layers differ: " + listing("base", order.get))
        return 1
    lines.append("MASKS metal-only: " + metal_list)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Mask layers in which revision B differs from revision A")
    parser.add_argument("revision_a", help="GDS of revision A")
    parser.add_argument("revision_b", help="GDS of revision B")
    parser.add_argument("top", help="top cell")
    parser.add_argument("report", help="report to write")
    parser.add_argument("--csv", help="table as CSV")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout"),
                        help="directory of the kit's asap7.lyp and asap7.lyt")
    parser.add_argument("--layer", action="append", default=[], metavar="L/D=NAME",
                        help="name a layer that the flow writes and the kit does not map")
    arguments = parser.parse_args()

    for output in (arguments.report, arguments.csv):
        if output:
            os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
            if os.path.exists(output):
                os.remove(output)

    lines = []
    try:
        status = measure(arguments, lines)
    except MaskError as error:
        lines.append(f"MASKS FAIL: {error}")
        status = 2
    except Exception:
        lines.append(traceback.format_exc().rstrip())
        lines.append("MASKS FAIL: the comparison stopped on an error")
        status = 3

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(arguments.report, "w") as output:
        output.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
