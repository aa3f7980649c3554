#!/usr/bin/env python3
"""Wire estimate against extraction"""

import argparse
import collections
import math
import os
import sys

import numpy

MIN_LENGTH_UM = 40.0
DELAY_TOLERANCE = 0.10
DELAY_SHARE = 0.95
CAP_TOLERANCE = 0.05

# Nets whose pins the ECO changed are left out, up to this share of the
# compared nets, so that a large ECO cannot hide the estimate's misses
ECO_SHARE = 0.05

# A net counts as running on one layer when this share of its routed length is there
LAYER_SHARE = 0.80

# SPEF units against fF, kohm and ps
CAP_UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1e-3, "KOHM": 1.0}

Net = collections.namedtuple("Net", "total pins caps resistors")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted=None, headers_only=False, seen=None):
    """Nets of a SPEF file: total capacitance, pins with direction, grounded
    node capacitance (coupling included) and resistors, in fF and kohm. The
    names of all nets in the file go to seen."""
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                head = words[0]
                if head == "*C_UNIT":
                    cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                elif head == "*R_UNIT":
                    res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
                elif head == "*NAME_MAP":
                    section = "map"
                elif head == "*PORTS":
                    section = None
                elif section == "map" and head.startswith("*") and len(words) == 2:
                    names[head] = unescape(words[1])
                elif head == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        raise InputError(f"{path}: no units before the first net")
                    section = None
                    name = names.get(words[1], unescape(words[1]))
                    if seen is not None:
                        seen.add(name)
                    if wanted is not None and name not in wanted:
                        net = None
                        continue
                    total = float(words[2]) * cap_scale
                    if headers_only:
                        nets[name] = total
                        net = None
                    else:
                        net = Net(total, [], collections.defaultdict(float), [])
                        nets[name] = net
                elif net is None:
                    continue
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    net = None
                    section = None
                elif section == "*CONN" and head in ("*I", "*P"):
                    pin = node_name(words[1], names)
                    direction = words[2]
                    # A port's input drives the net from outside
                    if head == "*P":
                        direction = {"I": "O", "O": "I"}.get(direction, direction)
                    net.pins.append((pin, direction))
                elif section == "*CAP":
                    node = node_name(words[1], names)
                    # A coupling capacitor may name the other net's node first
                    if len(words) == 4 and not owned(node, name, net):
                        node = node_name(words[2], names)
                        if not owned(node, name, net):
                            raise InputError(f"{path}:{number}: no node of {name} in '{line.strip()}'")
                    net.caps[node] += float(words[-1]) * cap_scale
                elif section == "*RES":
                    net.resistors.append((node_name(words[1], names), node_name(words[2], names),
                                          float(words[3]) * res_scale))
            except (ValueError, IndexError, KeyError) as error:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    return nets


def node_name(word, names):
    if ":" in word:
        owner, _, suffix = word.rpartition(":")
        return names.get(owner, unescape(owner)) + ":" + suffix
    return names.get(word, unescape(word))


def owned(node, name, net):
    owner, _, suffix = node.rpartition(":")
    return (owner == name and suffix.isdigit()) or any(node == pin for pin, _ in net.pins)


def read_table(path):
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, wants {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


def read_rc(path):
    """Layer resistance and capacitance of an rc.tcl."""
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if "-layer" in options:
                try:
                    layers[options["-layer"]] = (float(options.get("-resistance", 0.0)),
                                                 float(options.get("-capacitance", 0.0)))
                except ValueError:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
    if not layers:
        raise InputError(f"{path}: no set_layer_rc lines")
    return layers


def read_wire_rc(path):
    """set_wire_rc figures of an rc.tcl, in kohm/um and fF/um, by kind."""
    wires = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 1 and words[0] == "set_wire_rc":
                options = dict(zip(words[2::2], words[3::2]))
                try:
                    wires[words[1].lstrip("-")] = (float(options["-resistance"]), float(options["-capacitance"]))
                except (KeyError, ValueError):
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
    for kind in ("signal", "clock"):
        if kind not in wires:
            raise InputError(f"{path}: no set_wire_rc -{kind}")
    return wires


def quantiles(values, points=(0.1, 0.25, 0.5, 0.75, 0.9)):
    if not values:
        return [math.nan] * len(points)
    return [float(numpy.quantile(values, point)) for point in points]


def read_via_rc(path):
    """Cut resistance of an rc.tcl, in kohm per cut."""
    vias = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            options = dict(zip(words[1::2], words[2::2]))
            if words and words[0] == "set_layer_rc" and "-via" in options:
                vias[options["-via"]] = float(options.get("-resistance", "nan"))
    return vias


def elmore(net, loads, restore_pin_caps):
    """Elmore delay in ps from the driver to the slowest load, with the loads'
    Liberty capacitance. Returns None when the network has no single driver."""
    drivers = [pin for pin, direction in net.pins if direction == "O"]
    sinks = [pin for pin, direction in net.pins if direction != "O"]
    if len(drivers) != 1 or not sinks:
        return None
    caps = collections.defaultdict(float, net.caps)

    # Restore the pin nodes' share that the estimate's SPEF leaves out, in
    # proportion to the resistance of each pin's segment
    if restore_pin_caps:
        missing = net.total - sum(net.caps.values())
        pins = {pin for pin, _ in net.pins}
        segment = collections.defaultdict(float)
        for first, second, resistance in net.resistors:
            for node in (first, second):
                if node in pins:
                    segment[node] += resistance
        weight = sum(segment.values())
        if missing > 1e-6 and weight > 0:
            for pin, resistance in segment.items():
                caps[pin] += missing * resistance / weight

    for pin in sinks:
        caps[pin] += loads.get(pin, 0.0)
    adjacent = collections.defaultdict(list)
    for first, second, resistance in net.resistors:
        adjacent[first].append((second, resistance))
        adjacent[second].append((first, resistance))

    # Walk the tree from the driver, or solve the network where it has a loop
    driver = drivers[0]
    order, parent = [driver], {driver: (None, 0.0)}
    looped = False
    for node in order:
        for other, resistance in adjacent[node]:
            if other not in parent:
                parent[other] = (node, resistance)
                order.append(other)
            elif parent[node][0] != other:
                looped = True
    unreached = [pin for pin in sinks if pin not in parent]
    if unreached:
        raise InputError(f"load {unreached[0]} not connected to driver {driver}")
    if looped:
        index = {node: at for at, node in enumerate(order[1:])}
        conductance = numpy.zeros((len(index), len(index)))
        for first, second, resistance in net.resistors:
            if first not in parent:
                continue
            value = 1.0 / max(resistance, 1e-9)
            for node, other in ((first, second), (second, first)):
                if node in index:
                    conductance[index[node], index[node]] += value
                    if other in index:
                        conductance[index[node], index[other]] -= value
        charge = numpy.array([caps[node] for node in order[1:]])
        delay = dict(zip(order[1:], numpy.linalg.solve(conductance, charge)))
    else:
        downstream = {node: caps[node] for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        delay = {driver: 0.0}
        for node in order[1:]:
            above, resistance = parent[node]
            delay[node] = delay[above] + resistance * downstream[node]
    return max(delay[pin] for pin in sinks)


def shown(value, width, digits):
    return f"{'-':>{width}}" if math.isnan(value) else f"{value:{width}.{digits}f}"


def fit(rows, target):
    """Least-squares factors, one per column, none below zero. A column with
    next to nothing in it gets no factor (NaN)."""
    matrix = numpy.array(rows)
    values = numpy.array(target)
    totals = matrix.sum(axis=0)
    columns = [column for column in range(len(rows[0])) if totals[column] > 1e-4 * totals.max()]
    while True:
        solution = numpy.linalg.lstsq(matrix[:, columns], values, rcond=None)[0]
        if (solution >= 0).all():
            factors = [math.nan] * len(rows[0])
            for column, value in zip(columns, solution):
                factors[column] = float(value)
            return factors
        columns.pop(int(numpy.argmin(solution)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--data", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    report_path = args.report or os.path.join(args.data, "correlation.rpt")
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        layers = read_rc(args.rc)
        nets = read_table(os.path.join(args.data, "nets.tsv"))
        loads = {unescape(row["pin"]): float(row["cap_ff"])
                 for row in read_table(os.path.join(args.data, "loads.tsv"))}
        routed = collections.defaultdict(dict)
        for row in read_table(os.path.join(args.data, "routed.tsv")):
            routed[unescape(row["net"])][row["layer"]] = float(row["length_um"])

        # Signal nets over the length limit, by routed length on the layers
        length = {name: sum(value for key, value in by_layer.items() if not key.endswith(":cut"))
                  for name, by_layer in routed.items()}
        chosen = {unescape(row["net"]) for row in nets
                  if row["type"] == "SIGNAL" and length.get(unescape(row["net"]), 0.0) > MIN_LENGTH_UM}
        if not chosen:
            raise InputError(f"no signal net over {MIN_LENGTH_UM:.0f} um in {args.data}/routed.tsv")
        print(f"correlation: {len(chosen)} signal nets over {MIN_LENGTH_UM:.0f} um routed")

        # Leave out the nets whose pins differ between the global-route and
        # final checkpoints, which the ECO changed
        pins = {}
        for kind in ("grt", "final"):
            pins[kind] = {unescape(row["net"]): row["pins"]
                          for row in read_table(os.path.join(args.data, f"pins_{kind}.tsv"))}
        if not pins["final"]:
            raise InputError(f"{args.data}/pins_final.tsv lists no nets")
        changed = sorted(name for name in chosen if pins["grt"].get(name) != pins["final"].get(name))
        chosen_count = len(chosen)
        chosen -= set(changed)
        print(f"correlation: {len(changed)} of them changed by the ECO")

        # Clock nets without a rule, for the placement fit
        rules = {unescape(row["net"]): row["rule"] for row in nets}
        clocks = {unescape(row["net"]) for row in nets
                  if row["type"] == "CLOCK" and not row["rule"] and length.get(unescape(row["net"]), 0.0) > 0
                  and pins["grt"].get(unescape(row["net"])) == pins["final"].get(unescape(row["net"]))}
        wire_rc = read_wire_rc(args.rc)

        # Every routed signal and clock net must be in each SPEF
        wired = {unescape(row["net"]) for row in nets
                 if row["type"] in ("SIGNAL", "CLOCK") and unescape(row["net"]) in routed}
        print(f"correlation: reading {args.extracted}")
        seen = set()
        extracted = read_spef(args.extracted, chosen | clocks, seen=seen)
        spef_nets = {"extraction": seen}
        estimates = {}
        for kind, name in (("global_route", "global_route.spef"), ("placement", "placement.spef")):
            path = os.path.join(args.data, name)
            print(f"correlation: reading {path}")
            spef_nets[kind] = set()
            estimates[kind] = read_spef(path, chosen | clocks, seen=spef_nets[kind])
        for kind, found in spef_nets.items():
            absent = sorted(wired - found)
            if absent:
                raise InputError(f"{len(absent)} routed nets missing from the {kind}, first {absent[0]}")

        # Estimated length by layer, where the unit-RC estimates were written
        layer_names = sorted({key for by_layer in routed.values() for key in by_layer
                              if not key.endswith(":cut")} | {"M1"}, key=lambda name: int(name[1:]))
        estimated_length = {}
        for layer in layers:
            path = os.path.join(args.data, f"length_{layer}.spef")
            if os.path.exists(path):
                estimated_length[layer] = read_spef(path, chosen, headers_only=True)
        if estimated_length and set(layer_names) - set(estimated_length):
            raise InputError(f"no estimated length for {sorted(set(layer_names) - set(estimated_length))}")

        # Delay and capacitance of every chosen net
        results = {}
        for name in sorted(chosen):
            try:
                figures = {"extracted": (extracted[name].total, elmore(extracted[name], loads, False),
                                         sum(r for _, _, r in extracted[name].resistors))}
                for kind, found in estimates.items():
                    figures[kind] = (found[name].total, elmore(found[name], loads, kind == "global_route"),
                                     sum(r for _, _, r in found[name].resistors))
            except (InputError, numpy.linalg.LinAlgError) as error:
                raise InputError(f"net {name}: {error}")
            results[name] = figures
        undriven = sorted(name for name, figures in results.items()
                          if any(value[1] is None for value in figures.values()))
        for name in undriven:
            del results[name]
        if not results:
            raise InputError("no net with one driver to compare")
        # The timer's own wire delay on both parasitic sets
        timer = {unescape(row["net"]): (float(row["estimate_ps"]), float(row["extracted_ps"]))
                 for row in read_table(os.path.join(args.data, "timer.tsv"))}
    except (InputError, ValueError, KeyError) as error:
        print(f"correlation: FAIL {error}")
        return 2

    # Share within the delay tolerance and the capacitance ratio
    say(f"Correlation of {args.level}: {args.data} against {args.extracted}")
    say(f"Pre-route RC: {args.rc}")
    say("Length is the routed wire of the final checkpoint. Delay is the Elmore delay from the driver to")
    say("the slowest load of each SPEF network, loads at their Liberty capacitance, coupling grounded.")
    say(f"Nets: {len(results)} signal nets over {MIN_LENGTH_UM:.0f} um of routed length, "
        f"{len(undriven)} more without a single driver left out")
    say(f"Nets changed by the ECO (other pins at the final checkpoint than at global route), left out: "
        f"{len(changed)} of {chosen_count}, at most {ECO_SHARE * 100:.0f}% may be"
        + (f" (first {', '.join(changed[:3])})" if changed else ""))
    say()
    say(f"{'estimate':14} {'delay within':>12} {'median':>8} {'mean':>8} {'cap ratio':>10} {'R ratio':>8}")
    summary = {}
    for kind in estimates:
        errors = [figures[kind][1] / figures["extracted"][1] - 1.0 for figures in results.values()
                  if figures["extracted"][1] > 0]
        within = sum(abs(error) <= DELAY_TOLERANCE for error in errors) / len(errors)
        cap_ratio = (sum(figures[kind][0] for figures in results.values())
                     / sum(figures["extracted"][0] for figures in results.values()))
        res_ratio = (sum(figures[kind][2] for figures in results.values())
                     / sum(figures["extracted"][2] for figures in results.values()))
        summary[kind] = (within, cap_ratio)
        say(f"{kind:14} {within * 100:11.1f}% {numpy.median(errors) * 100:+7.1f}% "
            f"{numpy.mean(errors) * 100:+7.1f}% {cap_ratio:10.3f} {res_ratio:8.3f}")
    say()

    # The timer's wire delay decides the check, since repair and sign-off time
    # every path with it. A compared net that the timer does not reach counts
    # as a miss.
    timer_errors = {name: timer[name][0] / timer[name][1] - 1.0 for name in results
                    if name in timer and timer[name][1] > 0}
    untimed = len(results) - len(timer_errors)
    timer_within = sum(abs(error) <= DELAY_TOLERANCE for error in timer_errors.values()) / len(results)
    timer_values = list(timer_errors.values()) or [math.nan]
    say("Timer's wire delay, driver pin to the slowest load pin, global-route estimate against extraction:")
    say(f"  {timer_within * 100:.1f}% of {len(results)} nets within {DELAY_TOLERANCE * 100:.0f}%, "
        f"median error {numpy.median(timer_values) * 100:+.1f}%, {untimed} nets not timed")
    for bound in (-0.2, -0.1, -0.05, 0.0, 0.05, 0.1, 0.2):
        share = sum(error <= bound for error in timer_errors.values()) / max(len(timer_errors), 1)
        say(f"  {bound * 100:+5.0f}%  {share * 100:5.1f}%")
    say()

    # Spread of the global-route estimate's delay error
    errors = sorted(results[name]["global_route"][1] / results[name]["extracted"][1] - 1.0
                    for name in results if results[name]["extracted"][1] > 0)
    say("Global-route delay error, share of nets at or below:")
    for bound in (-0.2, -0.1, -0.05, 0.0, 0.05, 0.1, 0.2):
        share = sum(error <= bound for error in errors) / len(errors)
        say(f"  {bound * 100:+5.0f}%  {share * 100:5.1f}%")

    # Scaling every resistance scales each Elmore delay by the same factor
    ratios = numpy.array(errors) + 1.0
    scales = numpy.arange(0.5, 2.0, 0.005)
    shares = [(numpy.abs(scale * ratios - 1.0) <= DELAY_TOLERANCE).mean() for scale in scales]
    best = int(numpy.argmax(shares))
    say(f"Resistance scale with the largest share within {DELAY_TOLERANCE * 100:.0f}%: "
        f"{scales[best]:.3f} ({shares[best] * 100:.1f}%), median ratio {numpy.median(ratios):.3f}")
    say()

    # Layers: routed and estimated length, set-up figures and fitted factors
    names = sorted(results)
    cut_names = sorted({key for by_layer in routed.values() for key in by_layer if key.endswith(":cut")},
                       key=lambda name: int(name[1:-4]))
    routed_rows = [[routed[name].get(layer, 0.0) for layer in layer_names]
                   + [sum(value for key, value in routed[name].items() if key.endswith(":cut"))]
                   for name in names]
    cut_rows = [[routed[name].get(cut, 0.0) for cut in cut_names] for name in names]
    extracted_cap = [results[name]["extracted"][0] for name in names]
    extracted_res = [results[name]["extracted"][2] for name in names]
    effective_cap = fit([row[:-1] for row in routed_rows], extracted_cap)
    effective_res = fit(routed_rows, extracted_res)
    effective_cut = fit([row[:-1] + cuts for row, cuts in zip(routed_rows, cut_rows)], extracted_res)
    say("Layers, over the compared nets (length in um, r in ohm/um, c in fF/um):")
    header = (f"{'layer':6} {'routed':>10} {'estimated':>10} {'set-up r':>9} {'fit r':>7}"
              f" {'set-up c':>9} {'fit c':>7}")
    if estimated_length:
        header += f" {'r factor':>9} {'c factor':>9}"
        estimated_rows = [[estimated_length[layer].get(name, 0.0) for layer in layer_names] for name in names]
        cap_rows = [[length * layers[layer][1] for length, layer in zip(row, layer_names)]
                    for row in estimated_rows]
        cap_factor = fit(cap_rows, extracted_cap)
        wire_res = [[length * layers[layer][0] for length, layer in zip(row, layer_names)]
                    for row in estimated_rows]
        cut_res = [results[name]["global_route"][2] - sum(row) for name, row in zip(names, wire_res)]
        res_factor = fit([row + [cut] for row, cut in zip(wire_res, cut_res)], extracted_res)
    say(header)
    for at, layer in enumerate(layer_names):
        routed_total = sum(row[at] for row in routed_rows)
        line = f"{layer:6} {routed_total:10.1f}"
        line += f" {sum(row[at] for row in estimated_rows):10.1f}" if estimated_length else f" {'':>10}"
        line += (f" {layers[layer][0] * 1e3:9.2f} {shown(effective_res[at] * 1e3, 7, 2)}"
                 f" {layers[layer][1]:9.4f} {shown(effective_cap[at], 7, 4)}")
        if estimated_length:
            line += f" {shown(res_factor[at], 9, 3)} {shown(cap_factor[at], 9, 3)}"
        say(line)
    cut_total = sum(row[-1] for row in routed_rows)
    line = f"{'cuts':6} {cut_total:10.0f} {'':>10} {'':>9} {shown(effective_res[-1] * 1e3, 7, 2)} {'':>9} {'':>7}"
    if estimated_length:
        line += f" {shown(res_factor[-1], 9, 3)}"
    say(line)
    # Each cut layer on its own, below the wire layer of the same number
    for at, cut in enumerate(cut_names):
        via = f"V{int(cut[1:-4])}"
        count = sum(row[at] for row in cut_rows)
        set_up = read_via_rc(args.rc).get(via, math.nan) * 1e3
        say(f"{via:6} {count:10.0f} {'':>10} {shown(set_up, 9, 2)} {shown(effective_cut[len(layer_names) + at] * 1e3, 7, 2)}")
    say("Cuts are counted, and their fit r is in ohm per cut.")
    say("Fit r and c are the extraction's own figures per um of routed length, by least squares over")
    say("the nets. The factors scale the set-up's figures so that the estimate, with its own lengths,")
    say("best matches each net's extracted total resistance and capacitance. They fit totals, not delay.")
    say()

    # Spread of the per-net ratios, and the nets by layer and rule
    say("Per-net spread over the compared nets, global-route estimate against extraction (10%, 25%,")
    say("50%, 75% and 90% points):")
    estimated_total = {name: sum(estimated_length[layer].get(name, 0.0) for layer in estimated_length)
                       for name in names} if estimated_length else {}
    spreads = [("cap ratio", [results[name]["global_route"][0] / results[name]["extracted"][0]
                              for name in names if results[name]["extracted"][0] > 0]),
               ("R ratio", [results[name]["global_route"][2] / results[name]["extracted"][2]
                            for name in names if results[name]["extracted"][2] > 0])]
    if estimated_total:
        spreads.insert(0, ("length ratio", [estimated_total[name] / length[name] for name in names]))
    for label, values in spreads:
        say(f"  {label:13} " + " ".join(f"{value:6.3f}" for value in quantiles(values)))
    if estimated_total:
        close = sum(abs(estimated_total[name] / length[name] - 1.0) <= 0.05 for name in names)
        say(f"  estimated length within 5% of routed: {close} of {len(names)} nets")
    single = sum(sum(direction != "O" for _, direction in extracted[name].pins) == 1 for name in names)
    say(f"  nets with one load: {single} of {len(names)}")
    say()
    say(f"Nets with {LAYER_SHARE * 100:.0f}% of their routed length on one layer, by layer and rule: extracted")
    say("capacitance per um of routed length, and the timer's delay error")
    say(f"{'layer':6} {'rule':12} {'nets':>5} {'set-up c':>9} {'c 10%':>7} {'c 25%':>7} {'c 50%':>7} {'c 75%':>7}"
        f" {'c 90%':>7} {'err 25%':>8} {'err 75%':>8} {'within':>7}")
    groups = collections.defaultdict(list)
    for name in names:
        layer, share = max(((key, value / length[name]) for key, value in routed[name].items()
                            if not key.endswith(":cut")), key=lambda item: item[1])
        if share >= LAYER_SHARE:
            groups[layer, rules.get(name, "")].append(name)
    for (layer, rule), members in sorted(groups.items(), key=lambda item: (int(item[0][0][1:]), item[0][1])):
        per_um = [results[name]["extracted"][0] / length[name] for name in members]
        member_errors = [timer_errors[name] for name in members if name in timer_errors]
        inside = sum(abs(error) <= DELAY_TOLERANCE for error in member_errors)
        low, high = quantiles(member_errors, (0.25, 0.75))
        say(f"{layer:6} {rule or '-':12} {len(members):5d} {layers[layer][1]:9.4f} "
            + " ".join(f"{value:7.4f}" for value in quantiles(per_um))
            + f" {low * 100:+7.1f}% {high * 100:+7.1f}% {inside:7d}")
    say()

    # Placement estimate: set_wire_rc against each net's extracted totals,
    # over its estimated length
    say("Placement RC (set_wire_rc), fitted on the extraction over each net's estimated length:")
    say(f"{'wires':7} {'nets':>5} {'length um':>10} {'set-up r':>9} {'fit r':>7} {'set-up c':>9} {'fit c':>7}")
    placement_fit = {}
    for kind, members in (("signal", names), ("clock", sorted(clocks))):
        set_res, set_cap = wire_rc[kind]
        members = [name for name in members if name in estimates["placement"]
                   and estimates["placement"][name].total > 0 and name in extracted]
        if not members:
            say(f"{kind:7} {0:5d}")
            continue
        lengths = [estimates["placement"][name].total / set_cap for name in members]
        fitted_res = fit([[value] for value in lengths], [sum(r for _, _, r in extracted[name].resistors)
                                                          for name in members])[0]
        fitted_cap = fit([[value] for value in lengths], [extracted[name].total for name in members])[0]
        placement_fit[kind] = (fitted_res, fitted_cap)
        say(f"{kind:7} {len(members):5d} {sum(lengths):10.0f} {set_res * 1e3:9.2f} {fitted_res * 1e3:7.2f}"
            f" {set_cap:9.4f} {fitted_cap:7.4f}")
    say("r in ohm/um and c in fF/um. Signal wires are the compared nets, clock wires every routed clock")
    say("net without a rule.")
    say()

    # Worst nets of the global-route estimate
    say("Worst nets of the global-route estimate:")
    say(f"{'net':44} {'um':>7} {'ext ps':>7} {'est ps':>7} {'error':>7} {'ext fF':>7} {'est fF':>7}")
    worst = sorted(results, key=lambda name: -abs(results[name]["global_route"][1]
                                                  / max(results[name]["extracted"][1], 1e-9) - 1.0))
    for name in worst[:15]:
        extracted_figures, estimate = results[name]["extracted"], results[name]["global_route"]
        say(f"{name[-44:]:44} {length[name]:7.1f} {extracted_figures[1]:7.2f} {estimate[1]:7.2f} "
            f"{(estimate[1] / max(extracted_figures[1], 1e-9) - 1.0) * 100:+6.1f}% "
            f"{extracted_figures[0]:7.2f} {estimate[0]:7.2f}")
    say()

    elmore_within, cap_ratio = summary["global_route"]
    within = timer_within
    say(f"Elmore delay of the global-route estimate, for information: {elmore_within * 100:.1f}% within "
        f"{DELAY_TOLERANCE * 100:.0f}%")
    placement_within, placement_ratio = summary["placement"]
    say(f"placement estimate, for information: delay {placement_within * 100:.1f}% within "
        f"{DELAY_TOLERANCE * 100:.0f}%, capacitance ratio {placement_ratio:.3f}")
    failures = []
    if within < DELAY_SHARE:
        failures.append(f"delay share {within * 100:.1f}% below {DELAY_SHARE * 100:.0f}%")
    if abs(cap_ratio - 1.0) > CAP_TOLERANCE:
        failures.append(f"capacitance ratio {cap_ratio:.3f} outside 1 +/- {CAP_TOLERANCE}")
    if len(changed) > ECO_SHARE * chosen_count:
        failures.append(f"the ECO changed {len(changed)} of {chosen_count} compared nets, over the "
                        f"{ECO_SHARE * 100:.0f}% that may be left out")
    say(f"correlation: {args.level} delay {within * 100:.1f}% of {len(results)} nets within "
        f"{DELAY_TOLERANCE * 100:.0f}%, capacitance ratio {cap_ratio:.3f}")
    for failure in failures:
        say(f"correlation: FAIL {failure}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"correlation: wrote {report_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
