#!/usr/bin/env python3
"""Cell counts of the top level, by unit at synthesis and by origin through the layout stages.

Run as:
  python3 scripts/cell_accounting.py [--output FILE] units STAT.json NETLIST.v
  openroad -python -no_splash -exit scripts/cell_accounting.py [--output FILE] growth NETLIST.v DATABASE.odb [...]
"""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOP = "kpc_engine"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLIP_FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^BUF")
YOSYS_NAME = re.compile(r"^_\d+_$")
GATE_COPY = re.compile(r"_copy\d+$")

UNITS = [
    (re.compile(r"^u_correlate$"), "correlation"),
    (re.compile(r"^u_result_fifo$"), "result buffer"),
    (re.compile(r"^u_regfile$"), "register file"),
    (re.compile(r"^u_reduce$"), "reduction"),
    (re.compile(r"^u_stream_in$"), "stream input"),
    (re.compile(r"^u_feed\d+$"), "column feeders"),
    (re.compile(r"^u_sequencer$"), "sequencer"),
    (re.compile(r"^u_weight_load$"), "weight load"),
    (re.compile(r"^u_cfg_port$"), "register port"),
    (re.compile(r"^u_reset_sync$"), "reset synchronizer"),
    (re.compile(r"^u_(feat\d+|coord|weight\d+)$"), "memory wrappers"),
]
# blocks below a unit that are listed on their own rows
PART_MIN_CELLS = 1000

# origin of a layout instance, by the name that the flow's commands give it
NAMED = [
    ("port buffers", "``input*``, ``output*``", re.compile(r"^(input|output)\d+$")),
    ("placement buffers", "``place*``", re.compile(r"^place\d+$")),
    ("slew and wire repair", "``load_slew*``, ``wire*``, ``max_length*``",
     re.compile(r"^(load_slew|wire|max_length)\d+$")),
    ("setup repair", "``rebuffer*``, ``split*``, ``clone*``", re.compile(r"^(rebuffer|split|clone)\d+$")),
    ("hold buffers", "``hold*``", re.compile(r"^hold\d+$")),
    ("clock tree builder", "``clkbuf_*``, ``clkload*``, ``delaybuf_*``",
     re.compile(r"^(clkbuf_|clkload\d|delaybuf_)")),
    ("tree stage branches and pads",
     "``tile_clock_*``, ``register_clock_pad_*``, ``gate_clock_pad_*``, ``port_clock_pad_*``, ``sram_clock_*``, "
     "``trunk_leaf_*``, ``far_leaf_*``",
     re.compile(r"^(tile_clock_|register_clock_pad_|gate_clock_pad_|port_clock_pad_|sram_clock_|trunk_leaf_|far_leaf_)")),
    ("clock gate enable copies", "``*_enableN``", re.compile(r".*_enable\d+$")),
    ("scan chain ends", "``scan_out_buffer*``", re.compile(r"^scan_out_buffer")),
]
CLASSES = [
    ("logic from synthesis", "``_N_``, not a buffer"),
    ("synthesis buffers", "``_N_`` buffers"),
    ("flip-flops", "``DFF*``, ``SDF*`` masters"),
    ("clock gates from synthesis", "``ICG*`` masters"),
    ("clock gate copies", "``ICG*`` masters, ``*_copyN``"),
    ("tie cells", "``TIEHI*``, ``TIELO*`` masters"),
] + [(label, patterns) for label, patterns, _ in NAMED] + [("others", "any other name")]
OUTSIDE = [
    ("taps and end caps", "``TAP_*``, ``PHY_EDGE_ROW_*`` (``TAPCELL*``)"),
    ("fill", "``FILLER*``"),
]


class AccountingError(Exception):
    pass


def number(value):
    return f"{value:,}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def unit_of(instance):
    for pattern, label in UNITS:
        if pattern.match(instance):
            return label
    return instance


def read_stat(path):
    with open(path) as handle:
        text = handle.read()
    # Yosys prints its Liberty messages into the same file ahead of the JSON.
    start = text.find("\n{")
    if not text.startswith("{"):
        if start < 0:
            raise AccountingError(f"{path}: no statistics")
        text = text[start + 1:]
    modules = json.loads(text).get("modules")
    if not modules:
        raise AccountingError(f"{path}: no modules")
    return modules


def units_table(stat_path, netlist_path):
    modules = read_stat(stat_path)
    units = collections.defaultdict(lambda: {"instances": set(), "cells": 0, "flip-flops": 0, "clock gates": 0})
    parts = collections.defaultdict(lambda: {"instances": 0, "cells": 0})
    found_top = False
    for name, module in modules.items():
        name = name.lstrip("\\")
        if name == TOP:
            path = []
            found_top = True
        elif "$" in name and name.split("$", 1)[1].startswith(TOP + "."):
            path = name.split("$", 1)[1].split(".")[1:]
        else:
            raise AccountingError(f"{stat_path}: module {name} has no instance path, synthesis was not hierarchical")
        cells = module.get("num_cells_by_type", {})
        standard = sum(count for cell, count in cells.items() if STANDARD_CELL.search(cell))
        unit = unit_of(path[0]) if path else "top level"
        units[unit]["instances"].add(path[0] if path else TOP)
        units[unit]["cells"] += standard
        units[unit]["flip-flops"] += sum(count for cell, count in cells.items() if FLIP_FLOP.match(cell))
        units[unit]["clock gates"] += sum(count for cell, count in cells.items() if CLOCK_GATE.match(cell))
        if len(path) >= 2 and standard >= PART_MIN_CELLS:
            part = (unit, re.sub(r"\[\d+\]", "", path[-1]))
            parts[part]["instances"] += 1
            parts[part]["cells"] += standard
    if not found_top:
        raise AccountingError(f"{stat_path}: no module {TOP}")

    rows = []
    total = collections.Counter()
    for unit, figures in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        rows.append([unit, len(figures["instances"]), number(figures["cells"]), number(figures["flip-flops"]),
                     figures["clock gates"]])
        for key in ("cells", "flip-flops", "clock gates"):
            total[key] += figures[key]
        for (owner, part), figures in sorted(parts.items()):
            if owner == unit:
                rows.append([f"{unit}, ``{part}``", figures["instances"], number(figures["cells"]), "", ""])
    rows.append(["all units", "", number(total["cells"]), number(total["flip-flops"]), total["clock gates"]])
    flat = netlist_classes(netlist_path)
    rows.append([f"flat netlist ({os.path.basename(netlist_path)})", "", number(sum(flat.values())),
                 number(flat["flip-flops"]), flat["clock gates from synthesis"]])
    return list_table(["unit", "instances", "cells", "flip-flops", "clock gates"], rows)


def class_of(name, master, kind, block):
    if block:
        return None
    if kind == "CORE_WELLTAP" or master.startswith("TAPCELL"):
        return "taps and end caps"
    if kind == "CORE_SPACER" or master.startswith(("FILLER", "DECAP")):
        return "fill"
    if not STANDARD_CELL.search(master):
        return "others"
    for label, _, pattern in NAMED:
        if pattern.match(name):
            return label
    if FLIP_FLOP.match(master):
        return "flip-flops"
    if CLOCK_GATE.match(master):
        return "clock gate copies" if GATE_COPY.search(name) else "clock gates from synthesis"
    if TIE.match(master):
        return "tie cells"
    if YOSYS_NAME.match(name):
        return "synthesis buffers" if BUFFER.match(master) else "logic from synthesis"
    return "others"


def netlist_classes(path):
    modules = netlist.read_verilog([path])
    if TOP not in modules:
        raise AccountingError(f"{path}: no module {TOP}")
    counts = collections.Counter()
    for instance in modules[TOP].instances:
        if not STANDARD_CELL.search(instance.cell):
            continue
        counts[class_of(instance.name, instance.cell, "CORE", False)] += 1
    if not counts:
        raise AccountingError(f"{path}: no standard cells in {TOP}")
    return counts


def database_classes(path):
    import odb

    if not os.path.isfile(path):
        raise AccountingError(f"missing {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise AccountingError(f"{path}: no block")
    counts = collections.Counter()
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        label = class_of(inst.getName(), master.getName(), master.getType(), master.isBlock())
        if label:
            counts[label] += 1
    odb.dbDatabase.destroy(db)
    return counts


def growth_table(netlist_path, databases):
    columns = [(os.path.basename(netlist_path), netlist_classes(netlist_path))]
    for path in databases:
        columns.append((os.path.basename(path), database_classes(path)))
    for name, counts in columns:
        if not sum(counts.values()):
            raise AccountingError(f"{name}: no standard cells")
    rows = []
    for label, patterns in CLASSES:
        rows.append([label, patterns] + [number(counts[label]) for _, counts in columns])
    rows.append(["standard cells", ""] + [number(sum(counts[label] for label, _ in CLASSES))
                                          for _, counts in columns])
    for label, patterns in OUTSIDE:
        rows.append([label, patterns] + [number(counts[label]) for _, counts in columns])
    return list_table(["class", "names or masters"] + [name for name, _ in columns], rows)


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    units = modes.add_parser("units")
    units.add_argument("stat")
    units.add_argument("netlist")
    growth = modes.add_parser("growth")
    growth.add_argument("netlist")
    growth.add_argument("databases", nargs="+")
    # OpenROAD prints its own messages on the standard output.
    parser.add_argument("--output", help="file for the table instead of the standard output")
    args = parser.parse_args()
    try:
        if args.mode == "units":
            table = units_table(args.stat, args.netlist)
        else:
            table = growth_table(args.netlist, args.databases)
        if args.output:
            with open(args.output, "w") as handle:
                handle.write(table + "\n")
        else:
            print(table)
    except (AccountingError, OSError, ValueError, netlist.ParseError) as error:
        print(f"cell accounting: {error}", file=sys.stderr)
        sys.exit(1)


main()
