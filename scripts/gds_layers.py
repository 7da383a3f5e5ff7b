#!/usr/bin/env python3
# ============================================================================
# gds_layers.py : two GDS files compared layer by layer
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_NAME = re.compile(r"^(M[1-9]|V[0-9])$")
METAL_PURPOSES = {"drawing", "pin", "label"}
TILE_UM = 50.0


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names of the platform
# ----------------------------------------------------------------------------

# The layer properties give most names ("19   / 251   M1 pin", trimmed to
# "M1 pin"). The LEF/DEF layer map of the technology names the few that
# they leave out, such as DIEAREA on 235/0.
def read_layer_names(platform):
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    names = {}
    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
            if name and source:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
        layer_map = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map")
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer map of {platform}: {error}")
    if not names or not layer_map:
        raise Failure(f"no layer names in {properties} or {technology}")

    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map):
        stem, _, purpose = name.partition(".")
        name = f"{stem} {purpose.lower()}".strip()
        names.setdefault((int(layer), int(datatype)), name)
    return names


def is_metal(name):
    words = name.split()
    purpose = words[1].lower() if len(words) > 1 else "drawing"
    return bool(METAL_NAME.match(words[0])) and purpose in METAL_PURPOSES


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, exactly one is expected")
    if top_name and tops[0].name != top_name:
        raise Failure(f"{path} has top cell {tops[0].name}, not {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


# ----------------------------------------------------------------------------
# Hierarchical digest per layer
# ----------------------------------------------------------------------------

# Equal digests mean equal flat geometry and texts, because a digest holds
# every shape of the cell and every placement of every child that reaches
# the layer, with the child known by its own digest. Unequal digests prove
# nothing (a box may have become a polygon), so those layers go to the XOR.
def shape_key(shape):
    if shape.is_text():
        return "text " + shape.text.to_s()
    if shape.is_box():
        return "box " + shape.box.to_s()
    if shape.is_path():
        return "path " + shape.path.to_s()
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + shape.polygon.to_s()
    if shape.is_edge():
        return "edge " + shape.edge.to_s()
    return "other " + shape.to_s()


def placement_key(instance):
    key = instance.cplx_trans.to_s()
    if instance.is_regular_array():
        key += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return key


def layer_digests(layout, top, layers):
    used = set(top.called_cells()) | {top.cell_index()}
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in used:
            continue
        cell = layout.cell(cell_index)

        placements = collections.defaultdict(list)
        for instance in cell.each_inst():
            placements[instance.cell_index].append(placement_key(instance))
        children = {}
        for child, keys in placements.items():
            children[child] = hashlib.sha256("\n".join(sorted(keys)).encode()).hexdigest()

        digests[cell_index] = {}
        for layer, index in layers.items():
            own = sorted(shape_key(shape) for shape in cell.shapes(index).each())
            below = sorted(digests[child][layer] + " " + placed
                           for child, placed in children.items() if digests[child][layer])
            if own or below:
                text = "\n".join(own) + "\n--\n" + "\n".join(below)
                digests[cell_index][layer] = hashlib.sha256(text.encode()).hexdigest()
            else:
                digests[cell_index][layer] = ""
    return digests[top.cell_index()]


# ----------------------------------------------------------------------------
# Flat comparison
# ----------------------------------------------------------------------------

def xor_polygons(before, after, layer, threads):
    (layout_a, top_a, layers_a), (layout_b, top_b, layers_b) = before, after
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_UM, TILE_UM)

    # The frame is set because a layer that holds texts only gets no tile
    # otherwise, and the script then stops on a nil _tile
    processor.frame = top_a.dbbox() + top_b.dbbox()
    processor.input("a", top_a.begin_shapes_rec(layers_a[layer]))
    processor.input("b", top_b.begin_shapes_rec(layers_b[layer]))
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, (a & _tile) ^ (b & _tile))")
    processor.execute(f"XOR {layer[0]}/{layer[1]}")
    difference.merge()
    return difference.count(), difference.area() * layout_a.dbu ** 2


def flat_texts(side, layer):
    layout, top, layers = side
    iterator = top.begin_shapes_rec(layers[layer])
    iterator.shape_flags = db.Shapes.STexts
    texts = collections.Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def text_difference(before, after, layer):
    texts = flat_texts(before, layer)
    texts.subtract(flat_texts(after, layer))
    return sum(abs(count) for count in texts.values())


def layer_contents(side, layer):
    layout, top, layers = side
    store = db.DeepShapeStore()
    polygons = db.Region(top.begin_shapes_rec(layers[layer]), store)
    texts = db.Texts(top.begin_shapes_rec(layers[layer]), store)
    return polygons.count(), polygons.area() * layout.dbu ** 2, texts.count()


def compare_layer(before, after, layer, digests, args):
    if layer not in after[2]:
        return "only in before", layer_contents(before, layer)
    if layer not in before[2]:
        return "only in after", layer_contents(after, layer)
    if digests[0][layer] == digests[1][layer] and not args.xor_all:
        return "same", (0, 0.0, 0)
    polygons, area = xor_polygons(before, after, layer, args.threads)
    texts = text_difference(before, after, layer)
    return ("differs" if polygons or texts else "same"), (polygons, area, texts)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

HEADING = f"{'layer':<17} {'gds':<8} {'kind':<6} {'state':<15} {'polygons':>9} {'area_um2':>12} {'texts':>8}"


def layer_line(name, layer, kind, state, figures):
    polygons, area, texts = figures
    return (f"{name:<17} {layer[0]:>3}/{layer[1]:<4} {kind:<6} {state:<15} "
            f"{polygons:>9} {area:>12.4f} {texts:>8}")


def finish(lines, verdict, report):
    print(verdict)
    if report:
        with open(report, "w") as file:
            file.write("\n".join(([HEADING] if lines else []) + lines + [verdict]) + "\n")
    return 0 if verdict.startswith("PASS") else 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the flat geometry of two GDS files layer by layer.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", choices=["none", "metal"], default="none",
                        help="layers that may differ: none, or metal and via layers with their pins and labels")
    parser.add_argument("--top", help="top cell name that both files must have")
    parser.add_argument("--report", help="file for the layers that differ and the verdict")
    parser.add_argument("--platform", help="platform folder with the layer map, $FLOW_HOME/platforms/asap7 by default")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--xor-all", action="store_true", help="XOR every layer, equal digests or not")
    args = parser.parse_args()

    # Inputs
    platform = args.platform
    if platform is None and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    try:
        if platform is None:
            raise Failure("FLOW_HOME is not set and no --platform is given")
        names = read_layer_names(platform)
        before = read_layout(args.before, args.top)
        after = read_layout(args.after, args.top)
    except Failure as failure:
        return finish([], f"FAIL  {failure}", args.report)
    if before[1].name != after[1].name:
        return finish([], f"FAIL  top cells differ: {before[1].name} and {after[1].name}", args.report)
    if abs(before[0].dbu - after[0].dbu) > 1e-12:
        return finish([], f"FAIL  database units differ: {before[0].dbu} and {after[0].dbu}", args.report)

    # Layer by layer
    all_layers = sorted(set(before[2]) | set(after[2]))
    common = [layer for layer in all_layers if layer in before[2] and layer in after[2]]
    print(HEADING)
    differing = []
    refused = []
    unnamed = []
    try:
        digests = [layer_digests(side[0], side[1], {layer: side[2][layer] for layer in common})
                   for side in (before, after)]
        for layer in all_layers:
            name = names.get(layer)
            if name is None:
                unnamed.append(f"{layer[0]}/{layer[1]}")
                name = "unnamed"
            kind = "metal" if is_metal(name) else "base"
            state, figures = compare_layer(before, after, layer, digests, args)

            line = layer_line(name, layer, kind, state, figures)
            print(line, flush=True)
            if state != "same":
                differing.append(line)
                if kind == "base" or args.allow == "none":
                    refused.append(f"{name} {layer[0]}/{layer[1]}")
    except RuntimeError as error:
        return finish(differing, f"FAIL  comparison stopped: {error}", args.report)

    # Verdict
    if unnamed:
        return finish(differing, f"FAIL  layers missing from the layer map: {', '.join(unnamed)}", args.report)
    if refused and args.allow == "metal":
        return finish(differing, f"FAIL  base layers differ: {', '.join(refused)}", args.report)
    if refused:
        return finish(differing, f"FAIL  layers differ: {', '.join(refused)}", args.report)
    allowed = " (metal and via only)" if differing else ""
    return finish(differing, f"PASS  {len(differing)} of {len(all_layers)} layers differ{allowed}", args.report)


if __name__ == "__main__":
    sys.exit(main())
