# Hash of each base layer of each level's GDS, taken per cell definition and placement
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
           "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


def fail(message):
    print(f"FAIL fingerprint: {message}")
    sys.exit(1)


# Layer names and the routing layer numbers from the kit's layer properties
def read_layer_properties(path):
    names = {}
    routing = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if not name or not source:
            continue
        layer = (int(source.group(1)), int(source.group(2)))
        names[layer] = name
        stem = name.split(".")[0]
        if stem in ROUTING:
            routing.setdefault(stem, set()).add(layer[0])
    missing = sorted(ROUTING - set(routing))
    if missing:
        fail(f"{path} names no layer for {', '.join(missing)}")
    return names, set().union(*routing.values())


def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    raise ValueError(f"shape of unknown kind: {shape}")


def placement_text(instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    text = str(trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


def level_lines(level, path, names, routing):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{path}: top cells {tops}, expected {level} alone")
    top = layout.top_cell()
    base = sorted((info.layer, info.datatype, index) for index, info in
                  ((index, layout.get_info(index)) for index in layout.layer_indexes())
                  if info.layer not in routing)
    if not base:
        fail(f"{path}: no base layers")

    # Which cells hold each base layer, themselves or below
    used = set(top.called_cells()) | {top.cell_index()}
    holds = {}
    for index in layout.each_cell_bottom_up():
        if index not in used:
            continue
        cell = layout.cell(index)
        children = list(cell.each_child_cell())
        holds[index] = {layer for _, _, layer in base
                        if not cell.shapes(layer).is_empty() or any(layer in holds[child] for child in children)}

    # Placements of each child in each parent, one digest per pair, skipping via cells and others without base layers
    placements = {}
    for index in used:
        groups = {}
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            if holds[child]:
                groups.setdefault(child, []).append(placement_text(instance))
        placements[index] = {child: hashlib.sha256("\n".join(sorted(texts)).encode()).hexdigest()
                             for child, texts in groups.items()}

    # Each layer: own shapes and child placements of every cell that holds it, cells by name
    cells = sorted(used, key=lambda index: layout.cell_name(index))
    lines = []
    for number, datatype, layer in base:
        digest = hashlib.sha256()
        for index in cells:
            if layer not in holds[index]:
                continue
            cell = layout.cell(index)
            digest.update(f"cell {cell.name}\n".encode())
            for text in sorted(shape_text(shape) for shape in cell.shapes(layer).each()):
                digest.update(f"{text}\n".encode())
            children = sorted((layout.cell_name(child), placement) for child, placement in placements[index].items()
                              if layer in holds[child])
            for name, placement in children:
                digest.update(f"place {name} {placement}\n".encode())
        name = names.get((number, datatype), "unnamed")
        lines.append(f"layer {level} {number}/{datatype} {name} {digest.hexdigest()}")
    print(f"{level}: {len(base)} base layers, {len(used)} cells from {path}")
    return lines


if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
    fail("usage: fingerprint_gds.py LAYER_PROPERTIES OUTPUT LEVEL GDS [LEVEL GDS ...]")
properties, output = sys.argv[1:3]
names, routing = read_layer_properties(properties)
lines = []
for level, path in zip(sys.argv[3::2], sys.argv[4::2]):
    try:
        lines += level_lines(level, path, names, routing)
    except Exception as error:
        fail(f"{level}: {error}")
with open(output, "w") as file:
    file.write("\n".join(lines) + "\n")
