#!/usr/bin/env python3
"""Area table by unit from the statistics of scripts/area_units.tcl."""

import json
import re
import sys

# Unit instances that the table must hold, by path below the top
EXPECTED = [
    "u_sched_if", "u_issue", "u_issue.u_grants", "u_idtab", "u_hazard",
    "u_hazard.u_cam", "u_hazard.u_replay", "u_group", "u_group.u_done_queue",
    "u_resp", "u_resp.u_fifo0", "u_resp.u_fifo1", "u_cmd_if", "u_ring",
    "u_ring.u_node", "u_ring.u_handshake", "u_ring.u_regs",
]
EXPECTED += [f"u_issue.g_dimm[{d}].u_queue" for d in range(4)]
EXPECTED += [f"u_issue.g_dimm[{d}].u_ids" for d in range(4)]
EXPECTED += [f"u_idtab.g_table[{d}].u_buffer" for d in range(4)]
EXPECTED += [f"u_group.g_persist[{d}].u_persist" for d in range(4)]


def fail(message):
    sys.exit(f"area_units: {message}")


def load(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    # stat prints its Liberty reads ahead of the JSON
    start = re.search(r"^\{", text, re.MULTILINE)
    if not start:
        fail(f"no statistics in {path}")
    try:
        return json.loads(text[start.start():])["modules"]
    except (ValueError, KeyError) as error:
        fail(f"cannot parse {path}: {error}")


def path_of(module):
    name = module.lstrip("\\")
    if name == "wct":
        return "wct"
    match = re.fullmatch(r"\w+\$wct\.(\S+)", name)
    if not match:
        fail(f"module name not understood: {module}")
    return match.group(1)


def figure(figures, key, module, kind=float):
    try:
        return kind(figures[key])
    except (KeyError, TypeError, ValueError):
        fail(f"no {key} for {module}")


def flat_total(path):
    cells = area = None
    macro_cells = 0
    try:
        with open(path) as handle:
            for line in handle:
                match = re.fullmatch(r"\s*(\d+)\s+\S+\s+cells\s*", line)
                if match:
                    cells = int(match.group(1))
                match = re.fullmatch(r"\s*(\d+)\s+\S+\s+fake\w+\s*", line)
                if match:
                    macro_cells += int(match.group(1))
                match = re.fullmatch(r"\s*Chip area for module '\\wct': ([0-9.]+)\s*", line)
                if match:
                    area = float(match.group(1))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if cells is None or area is None or macro_cells == 0:
        fail(f"cell count, macro count or chip area not found in {path}")
    return cells - macro_cells, area


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: area_units.py ALL_JSON FLOPS_JSON MACROS_JSON FLAT_STAT OUTPUT")
    every = load(sys.argv[1])
    flops = load(sys.argv[2])
    macros = load(sys.argv[3])

    # Own figures of each unit, standard cells only
    rows = {}
    for module, figures in every.items():
        path = path_of(module)
        macro_area = figure(macros[module], "area", module) if module in macros else 0.0
        macro_count = figure(macros[module], "num_cells", module, int) if module in macros else 0
        # A module's area takes in its submodules, its cell count does not
        children = [f"\\{name}" for name in figures.get("num_cells_by_type", {}) if "$wct." in name]
        for child in children:
            if child not in every:
                fail(f"submodule {child} of {module} has no statistics")
        own_area = figure(figures, "area", module) - sum(figure(every[child], "area", child) for child in children)
        rows[path] = {
            "module": re.sub(r"\$.*", "", module.lstrip("\\")),
            "cells": figure(figures, "num_cells", module, int) - macro_count,
            "area": own_area - macro_area,
            "flops": figure(flops[module], "area", module) if module in flops else 0.0,
            "macros": macro_count,
            "macro_area": macro_area,
        }
    for path in EXPECTED + ["wct"]:
        if path not in rows:
            fail(f"unit {path} missing from the statistics")

    # Totals of a unit with the units below it
    def below(path):
        if path == "wct":
            return list(rows)
        return [p for p in rows if p == path or p.startswith(path + ".")]

    flat_cells, flat_area = flat_total(sys.argv[4])
    cells = sum(row["cells"] for row in rows.values())
    area = sum(row["area"] for row in rows.values())
    flop_area = sum(row["flops"] for row in rows.values())
    macro_area = sum(row["macro_area"] for row in rows.values())
    macro_count = sum(row["macros"] for row in rows.values())
    flat_cell_area = flat_area - macro_area

    lines = [
        "Standard-cell area by unit, SS, flow settings, units kept as their own level",
        "",
        f"{'Instance':<34} {'Module':<22} {'Cells':>7} {'Area um2':>10} {'Flops um2':>10} {'With sub-units um2':>19}",
    ]
    for path in sorted(rows, key=lambda p: (p != "wct", p)):
        row = rows[path]
        total = sum(rows[p]["area"] for p in below(path)) if path != "wct" else area
        lines.append(
            f"{path:<34} {row['module']:<22} {row['cells']:>7} {row['area']:>10.1f} "
            f"{row['flops']:>10.1f} {total:>19.1f}"
        )
    lines += [
        "",
        f"{'Total, units kept':<57} {cells:>7} {area:>10.1f} {flop_area:>10.1f}",
        f"{'Total, flat synthesis':<57} {flat_cells:>7} {flat_cell_area:>10.1f}",
        f"{'Kept levels over flat':<57} {cells - flat_cells:>7} {area - flat_cell_area:>10.1f}",
        "",
        f"Macros: {macro_count}, {macro_area:.1f} um2, outside every figure above.",
        "The top row (wct) holds the clock muxes, reset synchronizers and glue.",
        "",
    ]
    if macro_count != 14:
        fail(f"{macro_count} macros in the statistics, 14 expected")
    with open(sys.argv[5], "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
