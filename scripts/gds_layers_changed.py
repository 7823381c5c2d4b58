# ==============================================================================
# gds_layers_changed.py    GDS layers and instances changed between two layouts
# ==============================================================================

# Run by KLayout with -rd before=A.gds -rd after=B.gds -rd report=R.txt, and
# optionally -rd require_change=0, -rd threads=N, -rd layer_file=TECH.lyt.

import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS    = {f"M{level}" for level in range(1, 10)}
VIA_LAYERS      = {f"V{level}" for level in range(0, 9)}
TILE_UM         = 20.0
LISTED_CHANGES  = 20
CHANGE_KINDS    = ("moved", "swapped", "removed", "added")
NAME_PROPERTY   = 1


class Stop(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer map
# ------------------------------------------------------------------------------

# The flow's own technology file names the layer properties of the kit. Its
# LEF/DEF map names the layers that the properties leave without a name, such
# as the die area that the DEF reader draws.
def layer_names(layer_file):
    names = {}
    order = []
    try:
        technology = ElementTree.parse(layer_file).getroot()
        properties_file = os.path.join(os.path.dirname(layer_file),
                                       technology.findtext("layer-properties_file", ""))
        for node in ElementTree.parse(properties_file).getroot().iter("properties"):
            source = re.match(r"(\d+)/(\d+)", node.findtext("source", ""))
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name", "") or "").strip()
            if source and label:
                names[(int(source.group(1)), int(source.group(2)))] = label
                order.append(kit_layer(label))
        lefdef_map = technology.findtext("reader-options/lefdef/layer-map", "")
        for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef_map):
            names.setdefault((int(number), int(datatype)), name)
    except (OSError, ElementTree.ParseError) as error:
        raise Stop(f"cannot read the layer map {layer_file}: {error}")
    if not names:
        raise Stop(f"no layer names in {layer_file}")
    return names, order


def kit_layer(name):
    return re.split(r"[ .]", name)[0]


def layer_class(name):
    if kit_layer(name) in METAL_LAYERS:
        return "metal"
    if kit_layer(name) in VIA_LAYERS:
        return "via"
    return "base"


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Stop(f"{path} has {len(tops)} top cells, not one: {' '.join(cell.name for cell in tops[:5])}")
    return layout, tops[0]


def present_layers(layout, top):
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            present[(info.layer, info.datatype)] = index
    return present


def shapes(layout, top, present, key, flags):
    index = present[key] if key in present else layout.layer(key[0], key[1])
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = flags
    return iterator


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def xor_areas(before, after, layers, thread_count):
    processor = db.TilingProcessor()
    processor.threads = thread_count
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = before[0].dbu
    differences = {}
    script = []
    for number, key in enumerate(layers):
        processor.input(f"before{number}", shapes(*before, key, db.Shapes.SRegions))
        processor.input(f"after{number}", shapes(*after, key, db.Shapes.SRegions))
        differences[key] = db.Region()
        processor.output(f"xor{number}", differences[key])
        script.append(f"_output(xor{number}, before{number} ^ after{number})")
    processor.queue(";\n".join(script))
    processor.execute("gds_layers_changed xor")
    dbu = before[0].dbu
    return {key: (region.area() * dbu * dbu, region.bbox().to_dtype(dbu)) for key, region in differences.items()}


# Texts are compared apart from the shapes, because a merged region drops
# them. Only layers that hold a text in some cell are walked.
def text_layers(layout):
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(db.Shapes.STexts)):
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
    return found


def texts(side, key):
    flat = db.Texts(shapes(*side, key, db.Shapes.STexts))
    return collections.Counter((text.string, text.x, text.y) for text in flat.each())


def text_changes(before, after, layers):
    walked = text_layers(before[0]) | text_layers(after[0])
    changes = {}
    for key in layers:
        if key in walked:
            before_texts, after_texts = texts(before, key), texts(after, key)
            changes[key] = sum(((before_texts - after_texts) + (after_texts - before_texts)).values())
        else:
            changes[key] = 0
    return changes


# ------------------------------------------------------------------------------
# Instances of the top cell
# ------------------------------------------------------------------------------

# A cell whose own tree holds only metal and via layers is a via. Any other
# child, an empty macro abstract included, belongs to the base layers.
def cell_classes(layout, names):
    classes = {}
    for cell in layout.each_cell():
        held = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                held.add(layer_class(names.get((info.layer, info.datatype), "unknown")))
        classes[cell.name] = "via" if held and held <= {"metal", "via"} else "base"
    return classes


def place(transformation):
    orientation, magnification, _ = str(transformation).split()
    return (transformation.disp.x, transformation.disp.y, orientation, magnification)


def instances(top):
    table = collections.Counter()
    for instance in top.each_inst():
        array = None
        if instance.is_regular_array():
            array = (str(instance.a), str(instance.b), instance.na, instance.nb)
        table[(instance.property(NAME_PROPERTY), instance.cell.name, place(instance.cplx_trans), array)] += 1
    return table


def where(spot, dbu):
    x, y, orientation, magnification = spot
    scale = "" if magnification == "*1" else f" {magnification}"
    return f"({x * dbu:.3f}, {y * dbu:.3f}) {orientation}{scale}"


def instance_changes(before_top, after_top, dbu):
    before_instances = instances(before_top)
    after_instances = instances(after_top)
    removed = before_instances - after_instances
    added = after_instances - before_instances
    changes = []

    # Instances pair by name, and those without a name, the vias among them,
    # pair by place only.
    removed_groups = collections.defaultdict(list)
    added_groups = collections.defaultdict(list)
    for table, groups in ((removed, removed_groups), (added, added_groups)):
        for name, cell, spot, array in table.elements():
            group = ("name", name) if name is not None else ("place", spot, array)
            groups[group].append((name, cell, spot))

    for group in sorted(set(removed_groups) | set(added_groups), key=str):
        old, new = removed_groups.get(group, []), added_groups.get(group, [])
        while old and new:
            (name, old_cell, old_spot), (_, new_cell, new_spot) = old.pop(), new.pop()
            label = name or "unnamed"
            if old_cell == new_cell:
                changes.append(("moved", {old_cell},
                                f"{label} ({old_cell}) moved from {where(old_spot, dbu)} to {where(new_spot, dbu)}"))
            else:
                changes.append(("swapped", {old_cell, new_cell}, f"{label} swapped from {old_cell} at "
                                f"{where(old_spot, dbu)} to {new_cell} at {where(new_spot, dbu)}"))
        for name, cell, spot in old:
            changes.append(("removed", {cell}, f"{name or 'unnamed'} ({cell}) removed from {where(spot, dbu)}"))
        for name, cell, spot in new:
            changes.append(("added", {cell}, f"{name or 'unnamed'} ({cell}) added at {where(spot, dbu)}"))
    return changes


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def option(name, default):
    value = globals().get(name)
    return default if value is None or value == "" else str(value)


def compare(before_file, after_file, thread_count, require_change, lines, findings):
    layer_file = option("layer_file", "")
    if not layer_file:
        query = "source flow/settings.tcl\nputs $gds_layer_file\n"
        try:
            layer_file = subprocess.run(["tclsh"], input=query, capture_output=True, text=True,
                                        check=True).stdout.strip()
        except (OSError, subprocess.CalledProcessError) as error:
            raise Stop(f"cannot read gds_layer_file from flow/settings.tcl: {error}")
    names, order = layer_names(layer_file)

    started = time.time()
    before_layout, before_top = read(before_file)
    after_layout, after_top = read(after_file)
    if before_top.name != after_top.name:
        raise Stop(f"the top cells differ: {before_top.name} in {before_file}, {after_top.name} in {after_file}")
    if before_layout.dbu != after_layout.dbu:
        raise Stop(f"the database units differ: {before_layout.dbu} and {after_layout.dbu} um")
    dbu = before_layout.dbu

    before_layers = present_layers(before_layout, before_top)
    after_layers = present_layers(after_layout, after_top)
    if not before_layers or not after_layers:
        raise Stop(f"no shapes in {before_file if not before_layers else after_file}")
    layers = sorted(set(before_layers) | set(after_layers))
    unknown = [layer_text(key) for key in layers if key not in names]
    if unknown:
        raise Stop(f"{'layer' if len(unknown) == 1 else 'layers'} {' '.join(unknown)} not in the layer properties "
                   f"or the LEF/DEF map of {layer_file}")
    before = (before_layout, before_top, before_layers)
    after = (after_layout, after_top, after_layers)

    xor_started = time.time()
    differences = xor_areas(before, after, layers, thread_count)
    xor_seconds = time.time() - xor_started

    texts_started = time.time()
    differing_texts = text_changes(before, after, layers)
    texts_seconds = time.time() - texts_started

    instances_started = time.time()
    classes = cell_classes(before_layout, names)
    for name, value in cell_classes(after_layout, names).items():
        classes[name] = "base" if classes.get(name) == "base" else value
    changes = instance_changes(before_top, after_top, dbu)
    base_changes = [change for change in changes if any(classes.get(cell, "base") == "base" for cell in change[1])]
    base_changes.sort(key=lambda change: CHANGE_KINDS.index(change[0]))
    via_changes = len(changes) - len(base_changes)
    instances_seconds = time.time() - instances_started

    # Report
    lines.append(f"before  {before_file} ({before_top.name})")
    lines.append(f"after   {after_file} ({after_top.name})")
    lines.append(f"layers  {len(layers)} compared, names from {layer_file}")
    lines.append(f"time    {time.time() - started:.0f} s in all, {xor_seconds:.0f} s of it for the XOR on "
                 f"{thread_count} threads, {texts_seconds:.0f} s for texts and {instances_seconds:.0f} s for instances")
    lines.append("")
    lines.append("Layer classes")
    lines.append(f"{'layer':<9} {'name':<20} class")
    for key in layers:
        lines.append(f"{layer_text(key):<9} {names[key]:<20} {layer_class(names[key])}")

    lines.append("")
    lines.append("Changed layers")
    lines.append(f"{'layer':<9} {'name':<20} {'class':<6} {'xor_um2':>14} {'texts':>8}  extent_um")
    changed = []
    for key in layers:
        area, extent = differences[key]
        if area == 0 and differing_texts[key] == 0:
            continue
        changed.append(key)
        lines.append(f"{layer_text(key):<9} {names[key]:<20} {layer_class(names[key]):<6} {area:>14.6f} "
                     f"{differing_texts[key]:>8}  {extent if area else '-'}")
    if not changed:
        lines.append("none")

    counts = collections.Counter(change[0] for change in base_changes)
    lines.append("")
    lines.append(f"instances: {counts['moved']} moved, {counts['swapped']} swapped, {counts['added']} added, "
                 f"{counts['removed']} removed of cells and macros, {via_changes} of vias")

    for key in changed:
        if layer_class(names[key]) == "base":
            findings.append(f"base layer {layer_text(key)} {names[key]} changed")
    for change in base_changes[:LISTED_CHANGES]:
        findings.append(f"instance {change[2]}")
    if len(base_changes) > LISTED_CHANGES:
        findings.append(f"and {len(base_changes) - LISTED_CHANGES} more instance changes")
    if require_change and not changed and not changes:
        findings.append("no layer changed, so the layout holds no change to hand off")

    def stack_position(layer):
        return (order.index(layer) if layer in order else len(order), layer)

    masks = sorted({kit_layer(names[key]) for key in changed}, key=stack_position)
    return f"masks: {' '.join(masks) or 'none'}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

# The masks line closes the report only when the comparison ran to its end,
# so that a report cut short cannot be read as a list of masks.
def main():
    before_file = option("before", "")
    after_file = option("after", "")
    report_file = option("report", "")
    require_change = option("require_change", "1") not in ("0", "no", "false")
    lines = []
    findings = []
    masks_line = None

    try:
        if not before_file or not after_file or not report_file:
            raise Stop("give -rd before=GDS -rd after=GDS -rd report=FILE")
        masks_line = compare(before_file, after_file, int(option("threads", "4")), require_change, lines, findings)
    except Stop as error:
        findings.append(str(error))
    except Exception as error:
        findings.append(f"the comparison stopped: {type(error).__name__}: {error}")

    findings = [f"gds_layers_changed: FAIL {finding}" for finding in findings]
    for finding in findings:
        print(finding)
    if report_file:
        try:
            with open(report_file, "w") as handle:
                handle.write("\n".join(lines + findings + ([masks_line] if masks_line else [])) + "\n")
        except OSError as error:
            print(f"gds_layers_changed: FAIL cannot write {report_file}: {error}")
            sys.exit(1)
    if masks_line:
        print(masks_line)
    if findings:
        sys.exit(1)
    print("gds_layers_changed: PASS")


main()
