#!/usr/bin/env python3
"""Scan shift set-up: chain lengths, cell wrappers and the level's harness."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w\\\[\]$.]+)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
KIT_MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;")
KIT_DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL)$")


class SetupError(Exception):
    pass


def read_report(path):
    """Chain lengths from a scan_chains.rpt, checked against its own rows."""
    chains = None
    lengths = None
    flops = None
    summary = {}
    rows = Counter()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        key = fields[0]
        if key == "scan_flops" and len(fields) == 2:
            flops = int(fields[1])
        elif key == "other_clock_flops" and len(fields) == 2:
            pass
        elif key == "chains" and len(fields) == 2:
            chains = int(fields[1])
        elif key == "lengths":
            lengths = [int(value) for value in fields[1:]]
        elif key == "chain" and len(fields) > 2:
            summary[int(fields[1])] = read_chain_line(fields, where)
        elif key.isdigit() and len(fields) == 6:
            chain, position = int(fields[0]), int(fields[1])
            wanted = "inverted" if position % 2 else "true"
            if position != rows[chain] or fields[2] != wanted:
                raise SetupError(f"{where}: row out of order or with polarity {fields[2]}")
            rows[chain] += 1
        else:
            raise SetupError(f"{where}: unparsed line '{line.strip()}'")

    # Check the summary against the rows
    if chains is None or lengths is None or flops is None:
        raise SetupError(f"{path}: no 'chains', 'lengths' or 'scan_flops' line")
    if len(lengths) != chains or sorted(summary) != list(range(chains)):
        raise SetupError(f"{path}: {chains} chains, {len(lengths)} lengths, chain lines {sorted(summary)}")
    for chain in range(chains):
        line = summary[chain]
        polarity = "inverted" if lengths[chain] % 2 else "true"
        if line["length"] != lengths[chain] or rows[chain] != lengths[chain]:
            raise SetupError(f"{path}: chain {chain} length {line['length']}, "
                             f"'lengths' gives {lengths[chain]}, {rows[chain]} rows")
        if line.get("scan_out_polarity", polarity) != polarity:
            raise SetupError(f"{path}: chain {chain} of length {lengths[chain]} "
                             f"listed as {line['scan_out_polarity']}")
        if lengths[chain] < 1:
            raise SetupError(f"{path}: chain {chain} is empty")
    if flops != sum(lengths):
        raise SetupError(f"{path}: scan_flops {flops}, chains hold {sum(lengths)}")
    return {"lengths": lengths, "clocks": [summary[chain].get("clock", "clk") for chain in range(chains)]}


def read_chain_line(fields, where):
    chain = int(fields[1])
    line = {}
    tokens = iter(fields[2:])
    for token in tokens:
        if token in ("clock", "length", "scan_out_polarity"):
            value = next(tokens, None)
            if value is None:
                raise SetupError(f"{where}: '{token}' without a value")
            line[token] = int(value) if token == "length" else value
        elif token not in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            raise SetupError(f"{where}: unexpected '{token}'")
    if "length" not in line:
        raise SetupError(f"{where}: chain {chain} has no length")
    return line


def read_netlist(path, module):
    """Ports of the netlist's module and the count of each cell type."""
    ports = {}
    cells = Counter()
    found = False
    with open(path) as handle:
        for line in handle:
            if not found:
                found = re.match(rf"^\s*module\s+{module}\b", line) is not None
                continue
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports[name] = (direction, width)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
            elif line.startswith("endmodule"):
                break
    if not found:
        raise SetupError(f"{path}: no module {module}")
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise SetupError(f"{path}: module {module} has no port {name}")
    return ports, cells


def read_kit(files):
    """Port order and declarations of every module in the kit's model files."""
    modules = {}
    for path in files:
        current = None
        for line in Path(path).read_text().splitlines():
            match = KIT_MODULE.match(line)
            if match:
                current = match.group(1)
                names = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
                modules[current] = {"ports": names, "declarations": []}
                continue
            if current is None:
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = KIT_DIRECTION.match(line)
            if match:
                modules[current]["declarations"].append(f"{match.group(1)} {match.group(2).strip()};")
    return modules


def write_flavours(path, used, kit):
    """Wrap each LVT or SLVT cell around the kit's RVT model of the same cell."""
    lines = ["// Low and super-low Vt cells on the kit's regular-Vt models", ""]
    wrapped = 0
    for cell in sorted(used):
        match = FLAVOUR.match(cell)
        if not match or cell in kit:
            continue
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base not in kit:
            continue
        ports = kit[base]["ports"]
        lines.append(f"module {cell} ({', '.join(ports)});")
        lines += [f"  {declaration}" for declaration in kit[base]["declarations"]]
        if ports:
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {base} model ({connections});")
        lines += ["endmodule", ""]
        wrapped += 1
    Path(path).write_text("\n".join(lines))
    return wrapped


def write_harness(path, level, ports, chains):
    """The level with its scan ports brought out and every other input held."""
    fixed = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "1'b1", "ring_rst_n": "1'b1",
             "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for name, (direction, width) in ports.items():
        if name in fixed:
            connections.append(f".{name}({fixed[name]})")
        elif direction == "input":
            connections.append(f".{name}({width}'b0)")
        else:
            connections.append(f".{name}()")
    text = [
        "// Scan shift harness",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_dut (",
        "  input clk,",
        "  input ring_clk,",
        f"  input [{chains - 1}:0] scan_in,",
        f"  output [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {level} u_level (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-report")
    parser.add_argument("--kit", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the level's chains and check them against its netlist
    report = read_report(args.report)
    ports, cells = read_netlist(args.netlist, args.level)
    chains = len(report["lengths"])
    for name in ("scan_in", "scan_out"):
        if ports[name][1] != chains:
            raise SetupError(f"{args.netlist}: {name} has {ports[name][1]} bits, the report {chains} chains")
    print(f"scan_shift: {args.level} netlist {args.netlist}, {sum(cells.values())} cells")
    print(f"scan_shift: {args.level} report {args.report}, {chains} chains")

    # Add the copies' share to each chain that runs through them
    expected = list(report["lengths"])
    share = [0] * chains
    copies = cells.get("cr_slice", 0)
    if copies:
        if not (args.slice_netlist and args.slice_report):
            raise SetupError(f"{args.netlist}: {copies} copies of cr_slice and no slice netlist or report")
        slice_report = read_report(args.slice_report)
        slice_ports, slice_cells = read_netlist(args.slice_netlist, "cr_slice")
        if slice_ports["scan_in"][1] != len(slice_report["lengths"]):
            raise SetupError(f"{args.slice_netlist}: scan_in has {slice_ports['scan_in'][1]} bits, "
                             f"its report {len(slice_report['lengths'])} chains")
        print(f"scan_shift: {args.level} holds {copies} copies of cr_slice "
              f"({sum(slice_cells.values())} cells, {len(slice_report['lengths'])} chains each)")
        for chain, slice_length in enumerate(slice_report["lengths"][:chains]):
            share[chain] = copies * slice_length
            expected[chain] += share[chain]
        cells.update({cell: count * copies for cell, count in slice_cells.items()})

    # Write the lengths for the testbench, one line a chain
    (out / "lengths.txt").write_text("".join(f"{length}\n" for length in expected))
    for chain in range(chains):
        parts = f"{share[chain]} in the copies + {report['lengths'][chain]} own = " if share[chain] else ""
        print(f"scan_shift: {args.level} chain {chain} on {report['clocks'][chain]}: "
              f"{parts}{expected[chain]} flops, scan_out "
              f"{'inverted' if expected[chain] % 2 else 'true'}")

    # Write the cell wrappers and the harness
    kit = read_kit(args.kit)
    wrapped = write_flavours(out / "cell_flavours.v", set(cells), kit)
    write_harness(out / "scan_shift_dut.sv", args.level, ports, chains)
    print(f"scan_shift: {args.level} {len(set(cells))} cell types, {wrapped} wrapped on RVT models")
    (out / "chains.txt").write_text(f"{chains}\n")


if __name__ == "__main__":
    try:
        main()
    except (SetupError, OSError, ValueError) as error:
        print(f"scan_shift: error: {error}")
        sys.exit(1)
