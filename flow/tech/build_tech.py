#!/usr/bin/env python3
"""ASAP7 technology set-up"""

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

# Vt flavours by use. LVT is planned first, and only repair may reach for
# SLVT, which keeps its share under the 32% target.
VT_TAG = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
SYNTH_VTS = ["LVT"]
REPAIR_VTS = ["LVT", "RVT", "SLVT"]

# Cells barred on top of the platform's own list. DFFHQx4 has no scan twin.
EXTRA_DONT_USE = ["DFFHQx4_ASAP7_75t_*"]

# Routing layers by level, and the top layer of the supply grid
LEVEL_LAYERS = {
    "cr_slice": {"signal": ("M2", "M5"), "clock": ("M4", "M5"), "supply": "M5"},
    "cr_top": {"signal": ("M2", "M7"), "clock": ("M4", "M7"), "supply": "M9"},
}

# Pre-route RC factors on the platform's set_layer_rc figures, by level,
# each fitted on that level's own routed extraction (doc/correlation.rst).
# The copy's set comes from the least-squares fit of r07, with the resistance
# raised by the delay scale of 1.155. The top's set is the fit of r09 times
# the fit of r17 against it, since r17 was routed on the r09 set, except the
# capacitance of M4, M6 and M7. M6 is laid at twice its pitch, where the
# kit's extraction rules give a wire 0.095 fF/um alone, 0.111 with one
# neighbour and 0.127 with two, against 0.267 between two neighbours at the
# default pitch. M6 takes 0.107 fF/um, the median of r28's 514 links at that
# pitch (0.101 to 0.120), and M7, which carries few signals, 0.13, the figure
# of r25's M7 nets. M4 keeps the platform's 0.189 fF/um, the median of r28's
# strip hops there (0.190), which moved up from M2 with its strips closed. A layer
# or cut that the level's compared nets do not use keeps the platform's
# figures. V7 and V8 carry only the supply mesh.
RC_FACTORS = {
    "cr_slice": {
        "M2": (1.04, 0.84), "M3": (1.03, 0.85), "M4": (1.15, 0.77), "M5": (1.14, 0.76),
        "V1": 1.08, "V2": 1.08, "V3": 1.08, "V4": 1.08,
    },
    "cr_top": {
        "M2": (0.65, 0.89), "M3": (0.90, 0.85), "M4": (0.99, 1.00), "M5": (1.01, 0.89),
        "M6": (1.01, 0.61), "M7": (1.17, 0.88),
        "V1": 1.05, "V2": 1.06, "V3": 1.06, "V4": 1.08, "V5": 1.05, "V6": 1.10,
    },
}

# Placement RC (set_wire_rc) in ohm/um and fF/um, by level and kind, fitted
# on the level's routed extraction over each net's estimated length. A level
# or kind not listed keeps the platform's average for signals and the
# level's M5 figures for clocks. The top's signal figures are the fit on
# r28's final extraction, the first top with M6 at twice its pitch. Its
# clock fit (33.0 ohm/um and 0.140 fF/um, mostly the leaf nets' cuts and pin
# access) is not applied: the tree builder spaces its buffers by this
# figure, and the trunk is balanced on the copies' latency with the spaced
# factors below, so a change moves the port registers' skew, which needs a
# rebuild of its own to check.
PLACEMENT_RC = {
    "cr_top": {"signal": (20.6, 0.140)},
}

# Clock nets that the top routes at double spacing (the trunk, its balance
# chain and the long slew repeater nets), as factors on the platform's M5.
# Fitted on r19's extraction of its 181 such nets over their routed length
# (6,704 um, mostly on M6 and M7): 16.1 ohm/um and 0.118 fF/um. With them the
# estimate of the copies' clock pins at SS came within 2 ps of the extracted
# mean, where the plain clock figures read 32 ps late.
SPACED_CLOCK_FACTORS = {
    "cr_top": (0.832, 0.689),
}

# Setup margins in ps: the slack that each stage's estimate loses by the
# routed and extracted level, measured on the last rebuild of that level.
# The copy gained from every stage in r13 (-10.8, 1.5 and 7.8 ps at
# placement, tree and global route against 14.3 ps routed), so its margins
# are negative. The top's are r31's, the first top whose every stage reads
# the guard on the links into the copies: 79.8, 24.7 and -0.6 ps at
# placement, tree and global route against 44.3 ps routed and extracted
# after the ECO. r28's (69, -20 and -37 ps) were measured without the guard
# and read r31's placement 33.5 ps low.
SETUP_MARGIN = {
    "cr_slice": {"place": -25, "cts": -15, "grt": -5},
    "cr_top": {"place": 36, "cts": -20, "grt": -45},
}

# Setup targets of each stage's repair in ps, set apart from the margins so
# that a new margin does not move the slack it predicts. Each target is the
# margin plus a guard that the routed level kept above zero, 15 ps on the
# copy and 40 ps on the top, whose guard also covers flat timing: in r20 it
# timed eq_valid into u_slice0 48 ps slower than the top's own view with the
# copy's abstract (-12 ps flat without the ECO's hold buffer, +36 ps in the
# top's view). With a guard of 15 ps the tree's repair worked to 8 ps and
# left that link 5.0 ps at the top.
SETUP_TARGET = {
    "cr_slice": {"place": -10, "cts": 0, "grt": 10},
    "cr_top": {"place": 62, "cts": 33, "grt": 24},
}

# Hold margins in ps. The copy lost 2 to 4 ps of fast-corner hold from the
# tree and global route to extraction in r13 (22.8 and 20.5 ps repaired,
# 18.6 ps routed), and flat timing of the top takes another 4 to 6 ps from
# a block's registers. A margin of 20 ps leaves about 14 ps at the copy's
# sign-off, which covers the flat loss twice. At 24 ps the copy took 5,930
# hold buffers and 54.2% utilization (r13), and at 30 ps 7,697 (r11).
HOLD_MARGIN = {
    "cr_slice": {"cts": 20, "grt": 20},
    "cr_top": {"cts": 20, "grt": 18},
}

MACROS = ["fakeregfile_128x64"]
CORNERS = {"SS": "WC", "TT": "TC", "FF": "BC"}


def make_variables(path):
    """Assignments of a platform makefile, continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*(\?=|\+=|=)\s*(.*)", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = value.split("#")[0].split()
        if operator == "+=":
            found[name] = found.get(name, []) + value
        elif operator == "=" or name not in found:
            found[name] = value
    return found


def rc_figures(path):
    """set_layer_rc figures of the platform's setRC.tcl, by layer or cut."""
    layers, vias, wires = {}, {}, {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, vias, wires


def rcx_resistance(path, layer_number):
    """Resistance per um of a layer's narrowest wire, from the OpenRCX rules."""
    lines = open(path).read().splitlines()
    header = f"Metal {layer_number} RESOVER 0"
    for at, line in enumerate(lines):
        if line.strip() == header:
            return float(lines[at + 2].split()[-1])
    raise SystemExit(f"{path}: no '{header}' table")


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = make_variables(os.path.join(PLATFORM, "config.mk"))
    lib_dir = os.path.join(PLATFORM, "lib", "NLDM")

    # Stop unless the set-up only removes cells from the platform's choice or
    # tightens its limits
    platform_dont_use = config["DONT_USE_CELLS"]
    dont_use = platform_dont_use + EXTRA_DONT_USE
    for vt in set(SYNTH_VTS + REPAIR_VTS):
        if vt not in VT_TAG:
            sys.exit(f"{vt} is no flavour of the platform")
    order = ["M%d" % n for n in range(1, 10)]
    platform_top = config["MAX_ROUTING_LAYER"][0]
    for level, layers in LEVEL_LAYERS.items():
        if order.index(layers["signal"][1]) > order.index(platform_top):
            sys.exit(f"{level}: signal layers above the platform's {platform_top}")

    # Liberty by corner and flavour
    libs = {}
    for corner, prefix in CORNERS.items():
        templates = config[f"{prefix}_NLDM_LIB_FILES_T"]
        for vt, tag in VT_TAG.items():
            files = [t.replace("$(LIB_DIR)", lib_dir).replace("PLACEHOLDER", tag) for t in templates]
            missing = [f for f in files if not os.path.exists(f)]
            if missing:
                sys.exit(f"missing Liberty: {missing}")
            # The sequential cells first, so that the session's units are the kit's
            files.sort(key=lambda f: "_SEQ_" not in f)
            libs[corner, vt] = files

    cell_lefs = {vt: os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for vt, tag in VT_TAG.items()}
    macro_lefs = [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in MACROS]
    macro_libs = [os.path.join(lib_dir, f"{name}.lib") for name in MACROS]
    tech_lef = config["TECH_LEF"][0].replace("$(PLATFORM_DIR)", PLATFORM)
    for path in [tech_lef, *cell_lefs.values(), *macro_lefs, *macro_libs]:
        if not os.path.exists(path):
            sys.exit(f"missing {path}")

    primary = VT_TAG[SYNTH_VTS[0]]
    out = []
    emit = out.append
    emit("# ASAP7 set-up, written by flow/tech/build_tech.py from the platform in place")
    emit(f"set tech_platform {PLATFORM}")
    emit(f"set tech_lef {tech_lef}")
    emit("array set tech_cell_lef {" + " ".join(f"{vt} {p}" for vt, p in cell_lefs.items()) + "}")
    emit(f"set tech_macro_lefs {tcl_list(macro_lefs)}")
    emit(f"set tech_macro_libs {tcl_list(macro_libs)}")
    emit(f"set tech_macros {tcl_list(MACROS)}")
    emit("")
    emit("# Vt flavours: name, cell suffix")
    emit("array set tech_vt_tag {" + " ".join(f"{vt} {tag}" for vt, tag in VT_TAG.items()) + "}")
    emit(f"set tech_synth_vts {tcl_list(SYNTH_VTS)}")
    emit(f"set tech_repair_vts {tcl_list(REPAIR_VTS)}")
    emit("")
    emit("# Liberty by corner and flavour, sequential cells first")
    for (corner, vt), files in libs.items():
        emit(f"set tech_libs({corner},{vt}) {tcl_list(files)}")
    emit("")
    emit("# Cells kept out of mapping and repair: the platform's list, then ours")
    emit(f"set tech_dont_use {tcl_list(dont_use)}")
    emit("")
    emit("set tech_site asap7sc7p5t")
    emit("set tech_row_height 0.270")
    emit("set tech_site_width 0.054")
    emit(f"set tech_tap_cell TAPCELL_ASAP7_75t_{primary}")
    emit("set tech_tap_distance 25")
    emit(f"set tech_tie_hi {{TIEHIx1_ASAP7_75t_{primary} H}}")
    emit(f"set tech_tie_lo {{TIELOx1_ASAP7_75t_{primary} L}}")
    emit(f"set tech_min_buffer {{BUFx2_ASAP7_75t_{primary} A Y}}")
    emit(f"set tech_fill_cells {tcl_list([c + primary for c in config['FILL_CELLS_T']])}")
    emit(f"set tech_make_tracks {config['MAKE_TRACKS'][0].replace('$(PLATFORM_DIR)', PLATFORM)}")
    emit("")
    emit("# Routing layers by level")
    for level, layers in LEVEL_LAYERS.items():
        emit(f"set tech_signal_layers({level}) {layers['signal'][0]}-{layers['signal'][1]}")
        emit(f"set tech_clock_layers({level}) {layers['clock'][0]}-{layers['clock'][1]}")
        emit(f"set tech_top_layer({level}) {layers['signal'][1]}")
        emit(f"set tech_supply_layer({level}) {layers['supply']}")
    emit("")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "asap7.tcl"), "w") as handle:
        handle.write("\n".join(out) + "\n")

    # Pre-route RC of each level, sourced after the libraries are read
    layers, vias, wires = rc_figures(os.path.join(PLATFORM, "setRC.tcl"))
    rules = os.path.join(PLATFORM, "rcx_patterns.rules")
    for level, factors in RC_FACTORS.items():
        rc = [f"# Pre-route RC of {level} in kohm/um and fF/um, written by flow/tech/build_tech.py",
              "# M1 to M7 and V1 to V8: the platform's setRC.tcl, scaled by the factors fitted on this",
              "# level's routed extraction"]
        for layer, (resistance, capacitance) in layers.items():
            res_factor, cap_factor = factors.get(layer, (1.0, 1.0))
            rc.append(f"set_layer_rc -layer {layer} -resistance {resistance * res_factor:.6e}"
                      f" -capacitance {capacitance * cap_factor:.6e}")
        rc.append("# M8 and M9 carry only the supply mesh: resistance of the OpenRCX rules, zero spacing")
        for number in (8, 9):
            rc.append(f"set_layer_rc -layer M{number} -resistance {rcx_resistance(rules, number):.6e}")
        for via, resistance in vias.items():
            rc.append(f"set_layer_rc -via {via} -resistance {resistance * factors.get(via, 1.0):.6e}")
        clock_res, clock_cap = factors.get("M5", (1.0, 1.0))
        placement = {
            "signal": ("Signal wires before global route: the platform's average over its layers",
                       wires["signal"]),
            "clock": ("Clock wires run on M5, not at the platform's 51 ohm/um average",
                      (layers["M5"][0] * clock_res, layers["M5"][1] * clock_cap)),
        }
        for kind, (note, (resistance, capacitance)) in placement.items():
            if kind in PLACEMENT_RC.get(level, {}):
                note = f"{kind.capitalize()} wires before global route: fitted on this level's routed extraction"
                resistance, capacitance = PLACEMENT_RC[level][kind]
                resistance *= 1e-3
            rc.append(f"# {note}")
            rc.append(f"set_wire_rc -{kind} -resistance {resistance:.6e} -capacitance {capacitance:.6e}")
        if level in SPACED_CLOCK_FACTORS:
            spaced_res, spaced_cap = SPACED_CLOCK_FACTORS[level]
            rc.append("# Clock nets at double spacing, for the trunk's balance")
            rc.append("set ::tech_spaced_clock_rc {{{:.6e} {:.6e}}}".format(
                layers["M5"][0] * spaced_res, layers["M5"][1] * spaced_cap))
        with open(os.path.join(args.out, f"rc_{level}.tcl"), "w") as handle:
            handle.write("\n".join(rc) + "\n")

        # Repair targets and hold margins of the level, which the stages read
        margins = [f"# Repair targets and hold margins of {level} in ps, written by flow/tech/build_tech.py"]
        margins += [f"set tech_setup_target({stage}) {value}" for stage, value in SETUP_TARGET[level].items()]
        margins += [f"set tech_hold_margin({stage}) {value}" for stage, value in HOLD_MARGIN[level].items()]
        with open(os.path.join(args.out, f"margins_{level}.tcl"), "w") as handle:
            handle.write("\n".join(margins) + "\n")

        # Setup margins of the level in a file of their own, which only the
        # stage-margin check reads, so that a new margin rebuilds nothing
        stage_margins = [f"# Setup margins of {level} in ps, written by flow/tech/build_tech.py"]
        stage_margins += [f"set tech_setup_margin({stage}) {value}" for stage, value in SETUP_MARGIN[level].items()]
        with open(os.path.join(args.out, f"stage_margins_{level}.tcl"), "w") as handle:
            handle.write("\n".join(stage_margins) + "\n")
    print(f"tech: wrote {args.out}/asap7.tcl, and rc and margins of {', '.join(RC_FACTORS)}")


if __name__ == "__main__":
    main()
