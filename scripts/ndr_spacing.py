# Spacing of non-default rule nets
import fnmatch
import math
import os
import re
import sys
import textwrap
import time
import traceback

import odb

RECT_OPCODE = 14
OPCODE_MASK = 0x1F
CELL_UM = 2.0
LISTED = 20

started = time.time()


class CheckFailed(Exception):
    pass


def say(text):
    print(f"ndr_spacing: {text}", flush=True)


def um(value):
    return value / dbu_per_um


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rule_list(names):
    if len(names) == 1:
        return f"Rule {names[0]} sets"
    return f"{len(names)} rules ({names[0]} ... {names[-1]}) set"


def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


# Read the settings
level = os.environ.get("LEVEL", "")
level_dir = os.environ.get("LEVEL_DIR", f"build/{level}")
odb_path = os.environ.get("NDR_ODB") or (f"{level_dir}/6_final.odb" if level else "")
patterns = os.environ.get("NDR_RULES", "").split()
report_path = os.environ.get("NDR_REPORT") or (f"build/ndr_check/{level}/ndr_spacing.rpt" if level else "")
lines = []
dbu_per_um = 1000


def write_report(verdict):
    if not report_path:
        return
    os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines + ["", verdict]) + "\n")


# Collect the metal of a via once, relative to its origin
via_cache = {}


def via_boxes(via):
    key = (isinstance(via, odb.dbTechVia), via.getId())
    if key not in via_cache:
        boxes = []
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        via_cache[key] = boxes
    return via_cache[key]


def placed_via(via, x, y, layers, shapes):
    for name, x0, y0, x1, y1 in via_boxes(via):
        if name in layers:
            shapes.append((name, x + x0, y + y0, x + x1, y + y1))


# Find the patches of a wire. The path iterator skips them and the decoder
# cannot hand back their offsets in Python, so the offsets are read from the
# wire's own opcodes and placed at the decoder's current point.
def wire_patches(wire, layers, shapes):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            offsets.append([wire.getData(index + step) for step in range(4)])
    if not offsets:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    found = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            name = decoder.getLayer().getName()
            if found < len(offsets) and name in layers:
                dx0, dy0, dx1, dy1 = offsets[found]
                shapes.append((name, x + dx0, y + dy0, x + dx1, y + dy1))
            found += 1
    if found != len(offsets):
        raise CheckFailed(f"net {wire.getNet().getName()} has {len(offsets)} patches in its wire "
                          f"but the decoder found {found}")


# Shapes of a routed wire on the given layers: segments, via metal and
# patches, with the segment length per layer when asked for
def wire_shapes(wire, layers, lengths=None):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        x, y = path.point.x(), path.point.y()
        while paths.getNextShape(step):
            shape = step.shape
            next_x, next_y = step.point.x(), step.point.y()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                via_x, via_y = shape.getViaXY()
                placed_via(via, via_x, via_y, layers, shapes)
            else:
                name = shape.getTechLayer().getName()
                if name in layers:
                    shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    if lengths is not None:
                        lengths[name] = lengths.get(name, 0) + abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y
    wire_patches(wire, layers, shapes)
    return shapes


# Shapes of a net's special wires and block pins on the given layers
def special_shapes(net, layers):
    shapes = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layers:
                    shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                via_x, via_y = box.getViaXY()
                placed_via(via, via_x, via_y, layers, shapes)
            else:
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layers:
                    shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def run():
    global dbu_per_um

    # Check the inputs
    if not odb_path or not report_path:
        raise CheckFailed("LEVEL is not set")
    lines.extend(["NDR spacing check", "", f"level     {level or '-'}", f"database  {odb_path}"])
    if not os.path.isfile(odb_path):
        raise CheckFailed(f"missing {odb_path}")

    # Leave a failing report behind in case OpenROAD itself stops, since a
    # damaged database aborts the process rather than raising an exception
    write_report("ndr_spacing: FAIL, the check stopped before its verdict, see its log")

    # Open the database
    say(f"reading {odb_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckFailed(f"{odb_path} holds no block")
    block = chip.getBlock()
    tech = db.getTech()
    dbu_per_um = block.getDbUnitsPerMicron()
    routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    say(f"block {block.getName()}, {len(block.getNets())} nets, read in {time.time() - started:.1f} s")

    # Group the nets by rule, keeping the rules that NDR_RULES names
    rule_nets = {}
    rules = {}
    left_out = {}
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None:
            continue
        if patterns and not any(fnmatch.fnmatchcase(rule.getName(), pattern) for pattern in patterns):
            left_out[rule.getName()] = left_out.get(rule.getName(), 0) + 1
            continue
        rules[rule.getName()] = rule
        rule_nets.setdefault(rule.getName(), []).append(net)
    if left_out:
        text = ", ".join(f"{name} ({count})" for name, count in sorted(left_out.items(), key=lambda item: natural(item[0])))
        lines.append(f"not judged, outside NDR_RULES: {text}")
        say(f"{len(left_out)} rules outside NDR_RULES left out")
    if not rule_nets:
        raise CheckFailed(f"no net of {block.getName()} has a non-default rule"
                          + (f" named by NDR_RULES ({' '.join(patterns)})" if patterns else ""))
    say(f"{plural(sum(len(nets) for nets in rule_nets.values()), 'net')} with "
        f"{plural(len(rule_nets), 'rule')}")

    # Take each rule's layers whose spacing is above the layer's own
    spacing = {}
    width = {}
    at_default = {}
    for name, rule in sorted(rules.items(), key=lambda item: natural(item[0])):
        for layer in routing:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None or layer_rule.getSpacing() <= 0:
                continue
            if layer_rule.getSpacing() > layer.getSpacing():
                spacing[name, layer.getName()] = layer_rule.getSpacing()
                width[name, layer.getName()] = layer_rule.getWidth()
            else:
                at_default.setdefault(name, []).append(layer.getName())
        if not any(rule_name == name for rule_name, _ in spacing):
            raise CheckFailed(f"rule {name} sets no spacing above the layers' own on any layer")
    layers = sorted({layer for _, layer in spacing}, key=lambda name: tech.findLayer(name).getNumber())
    settings = {}
    for name in sorted(rules, key=natural):
        setting = " ".join(f"{layer} {um(value):.3f}" for (rule_name, layer), value in
                           sorted(spacing.items(), key=lambda item: layers.index(item[0][1])) if rule_name == name)
        settings.setdefault(setting, []).append(name)
    for setting, names in sorted(settings.items()):
        say(f"{plural(len(names), 'rule')} ({names[0]}{', ...' if len(names) > 1 else ''}) at {setting} um")

    # Index the rule nets' shapes
    cell = int(CELL_UM * dbu_per_um)
    grid = {}
    rule_shapes = []
    lengths = {}
    unrouted = []
    net_rule = {}
    metal_nets = {}
    for name, nets in sorted(rule_nets.items()):
        own = {layer for rule_name, layer in spacing if rule_name == name}
        for net in nets:
            net_rule[net.getId()] = name
            wire = net.getWire()
            if wire is None:
                unrouted.append(net.getName())
                continue
            net_lengths = {}
            for layer, x0, y0, x1, y1 in wire_shapes(wire, own, net_lengths):
                metal_nets.setdefault((name, layer), set()).add(net.getId())
                index = len(rule_shapes)
                rule_shapes.append((name, layer, net.getId(), net.getName(), (x0, y0, x1, y1)))
                for ix in range(x0 // cell, x1 // cell + 1):
                    for iy in range(y0 // cell, y1 // cell + 1):
                        grid.setdefault((layer, ix, iy), []).append(index)
            for layer, value in net_lengths.items():
                lengths[name, layer] = lengths.get((name, layer), 0) + value
    if unrouted:
        raise CheckFailed(f"{plural(len(unrouted), 'net')} with a rule not routed, "
                          f"{', '.join(sorted(unrouted)[:5])}")
    if not rule_shapes:
        raise CheckFailed("the rule nets have no metal on any layer where their rule sets a spacing")
    say(f"indexed {len(rule_shapes)} shapes of rule nets in {len(grid)} cells")

    # Search twice the spacing, so the smallest gap is known on a clean layer
    reach = {}
    for (name, layer), value in spacing.items():
        reach[layer] = max(reach.get(layer, 0), 2 * value)
    smallest = {}
    violations = {}
    checked = {}

    def measure(net_id, net_name, layer, x0, y0, x1, y1):
        checked[layer] = checked.get(layer, 0) + 1
        window = reach[layer]
        seen = set()
        for ix in range((x0 - window) // cell, (x1 + window) // cell + 1):
            for iy in range((y0 - window) // cell, (y1 + window) // cell + 1):
                for index in grid.get((layer, ix, iy), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    name, _, rule_net, rule_net_name, box = rule_shapes[index]
                    if rule_net == net_id:
                        continue
                    # Count a pair of two nets of one rule once, from the lower id
                    if net_rule.get(net_id) == name and net_id < rule_net:
                        continue
                    dx = max(x0 - box[2], box[0] - x1, 0)
                    dy = max(y0 - box[3], box[1] - y1, 0)
                    gap = math.hypot(dx, dy)
                    if gap > window:
                        continue
                    overlap_x = min(x1, box[2]) - max(x0, box[0])
                    overlap_y = min(y1, box[3]) - max(y0, box[1])
                    low_x, high_x = sorted((max(x0, box[0]), min(x1, box[2])))
                    low_y, high_y = sorted((max(y0, box[1]), min(y1, box[3])))
                    where = ((low_x + high_x) // 2, (low_y + high_y) // 2)
                    if dx == 0 and dy == 0:
                        kind = "overlap"
                    elif overlap_x > 0 or overlap_y > 0:
                        kind = "side"
                    else:
                        kind = "corner"
                    record = (gap, rule_net_name, net_name, where, kind)
                    key = (name, layer)
                    if key not in smallest or record < smallest[key]:
                        smallest[key] = record
                    if gap < spacing[key]:
                        group = violations.setdefault(key, {}).setdefault((rule_net, net_id), [])
                        group.append((record, (low_x, low_y, high_x, high_y)))

    # Measure every net's wires, special wires and block pins against the index
    nets = list(block.getNets())
    layer_set = {layer for _, layer in metal_nets}
    say(f"measuring the shapes of {len(nets)} nets on {' '.join(sorted(layer_set, key=layers.index))}")
    for count, net in enumerate(nets, 1):
        shapes = special_shapes(net, layer_set)
        wire = net.getWire()
        if wire is not None:
            shapes.extend(wire_shapes(wire, layer_set))
        for layer, x0, y0, x1, y1 in shapes:
            measure(net.getId(), net.getName(), layer, x0, y0, x1, y1)
        if count % 10000 == 0:
            close = sum(len(group) for found in violations.values() for group in found.values())
            say(f"{count} of {len(nets)} nets, {sum(checked.values())} shapes, {close} close shape pairs, "
                f"{time.time() - started:.0f} s")
    say(f"measured {sum(checked.values())} shapes in {time.time() - started:.1f} s")

    # Merge the close shapes of two nets whose gaps touch into one pair
    for key, found in violations.items():
        pairs = []
        for group in found.values():
            merged = []
            for record, region in group:
                while True:
                    touching = next((entry for entry in merged if touches(entry[1], region)), None)
                    if touching is None:
                        break
                    merged.remove(touching)
                    record = min(record, touching[0])
                    region = (min(region[0], touching[1][0]), min(region[1], touching[1][1]),
                              max(region[2], touching[1][2]), max(region[3], touching[1][3]))
                merged.append((record, region))
            pairs.extend(record for record, _ in merged)
        violations[key] = sorted(pairs, key=lambda record: (record[0], record[3]))

    # Count the shapes that are not checked
    not_checked = []
    master_counts = {}
    instances = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_counts:
            counts = {}
            boxes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes.extend(mpin.getGeometry())
            for box in boxes:
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layer_set:
                    counts[layer.getName()] = counts.get(layer.getName(), 0) + 1
            master_counts[master.getName()] = counts
        for layer, value in master_counts[master.getName()].items():
            shapes, names = instances.setdefault(layer, [0, []])
            instances[layer][0] = shapes + value
            names.append(inst.getName())
    for layer in layers:
        if layer in instances:
            shapes, names = instances[layer]
            not_checked.append(f"  {layer}: {shapes} instance pin and obstruction shapes in {len(names)} "
                               f"instances ({', '.join(sorted(names)[:5])}{', ...' if len(names) > 5 else ''})")
    fills = {}
    for fill in block.getFills():
        layer = fill.getTechLayer()
        if layer is not None and layer.getName() in layer_set:
            fills[layer.getName()] = fills.get(layer.getName(), 0) + 1
    for layer, value in sorted(fills.items()):
        not_checked.append(f"  {layer}: {value} fill shapes")
    if not not_checked:
        not_checked.append("  no instance pin, obstruction or fill shapes on the checked layers")

    # Write the summary of each rule and layer that holds metal of its nets
    total = sum(len(found) for found in violations.values())
    metal = sorted(metal_nets, key=lambda key: (natural(key[0]), layers.index(key[1])))
    net_count = sum(len(members) for members in rule_nets.values())
    lines.extend([f"rules     {len(rule_nets)}, with {plural(net_count, 'net')}",
                  f"layers    {' '.join(layers)}", "", "Summary", ""])
    column = max(len(name) for name in [*rule_nets, "rule"])
    lines.append(f"{'rule':<{column}} {'layer':<5} {'nets':>5} {'width_um':>8} {'spacing_um':>10} {'wire_um':>10} "
                 f"{'pairs':>6} {'smallest_um':>11} {'x_um':>9} {'y_um':>9}  rule net / other net")
    for name, layer in metal:
        row = (f"{name:<{column}} {layer:<5} {len(metal_nets[name, layer]):>5} {um(width[name, layer]):>8.3f} "
               f"{um(spacing[name, layer]):>10.3f} {um(lengths.get((name, layer), 0)):>10.3f} "
               f"{len(violations.get((name, layer), {})):>6}")
        if (name, layer) in smallest:
            gap, rule_net, other, where, kind = smallest[name, layer]
            row += f" {um(gap):>11.3f} {um(where[0]):>9.3f} {um(where[1]):>9.3f}  {rule_net} / {other}"
        else:
            row += f" {'none':>11}"
        lines.append(row)
    lines.append("")
    lines.extend(textwrap.wrap(
        "A pair is metal of a rule net and of another net that lie side by side or corner to corner closer "
        "than the rule's spacing. Close shapes of the same two nets whose gaps touch are one pair. The "
        "smallest gap is looked for within twice the rule's spacing, so 'none' means that no shape of "
        "another net lies that close.", 100))
    empty = {}
    default = {}
    for name in sorted(rule_nets, key=natural):
        layers_left = [layer for rule_name, layer in spacing if rule_name == name and (name, layer) not in metal_nets]
        if layers_left:
            empty.setdefault(" ".join(layers_left), []).append(name)
        if name in at_default:
            default.setdefault(" ".join(at_default[name]), []).append(name)
    for text_layers, names in sorted(empty.items()):
        lines.append(f"{rule_list(names)} a spacing on {text_layers}, where no rule net has metal.")
    for text_layers, names in sorted(default.items()):
        lines.append(f"{rule_list(names)} the layers' own spacing on {text_layers}, which sign-off checks.")

    # List the violations, smallest gap first
    if total:
        lines.extend(["", "Violations", ""])
    for name, layer in metal:
        found = violations.get((name, layer), [])
        if not found:
            continue
        lines.append(f"{name} on {layer}, spacing {um(spacing[name, layer]):.3f} um, "
                     f"{plural(len(found), 'violating pair')}")
        lines.append(f"  {'gap_um':>7}  {'kind':<7}  {'x_um':>9}  {'y_um':>9}  rule net / other net")
        for gap, rule_net, other, where, kind in found[:LISTED]:
            lines.append(f"  {um(gap):>7.3f}  {kind:<7}  {um(where[0]):>9.3f}  {um(where[1]):>9.3f}  "
                         f"{rule_net} / {other}")
        if len(found) > LISTED:
            lines.append(f"  and {len(found) - LISTED} more")
        lines.append("")

    # List the nets of each rule
    if not total:
        lines.append("")
    lines.extend(["Nets", ""])
    for name, members in sorted(rule_nets.items(), key=lambda item: natural(item[0])):
        lines.append(f"{name}: {' '.join(sorted(net.getName() for net in members))}")

    lines.extend(["", "Not checked", ""])
    lines.extend(not_checked)

    # Give the verdict
    length = sum(lengths.values())
    where = sorted({layer for _, layer in metal_nets}, key=layers.index)
    summary = (f"on {' '.join(where)}, {plural(net_count, 'net')} of {plural(len(rule_nets), 'rule')}, "
               f"{um(length):.1f} um of wire")
    if total:
        counts = {}
        for (_, layer), found in violations.items():
            counts[layer] = counts.get(layer, 0) + len(found)
        by_layer = ", ".join(f"{layer} {counts[layer]}" for layer in where if counts.get(layer))
        return f"ndr_spacing: FAIL, {total} violating pairs ({by_layer}) {summary}"
    return f"ndr_spacing: PASS, 0 violating pairs {summary}"


try:
    verdict = run()
except CheckFailed as error:
    verdict = f"ndr_spacing: FAIL, {error}"
except Exception as error:
    traceback.print_exc()
    verdict = f"ndr_spacing: FAIL, {type(error).__name__}: {error}"
try:
    write_report(verdict)
    if report_path:
        say(f"wrote {report_path} in {time.time() - started:.1f} s")
except OSError as error:
    verdict = f"ndr_spacing: FAIL, cannot write {report_path}: {error}"
print(verdict, flush=True)
sys.exit(0 if verdict.startswith("ndr_spacing: PASS") else 1)
