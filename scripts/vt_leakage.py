"""Tables of threshold mix, leakage and slack before and after Vt recovery, from scripts/vt_leakage.tcl."""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("kpc_tile", "kpc_engine")
STATES = ("before", "after")
CORNERS = ("TT", "SS", "FF")
FLAVORS = ("RVT", "LVT", "SLVT")
REASONS = ("clock", "twin", "margin", "costly", "restored", "fits")


class ReportError(Exception):
    pass


def parse_session(path, level, state, corner):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    figures = {"cells": {}, "leakage": {}, "reason": {}, "macros": {}, "endpoint": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        try:
            key = words[0]
            if key in ("level", "corner", "state", "database", "parasitics") and len(words) == 2:
                figures[key] = words[1]
            elif key == "cells" and len(words) == 3:
                figures["cells"][words[1]] = int(words[2])
            elif key == "leakage" and len(words) == 3:
                figures["leakage"][words[1]] = float(words[2])
            elif key == "macros" and len(words) == 3:
                figures["macros"][words[1]] = int(words[2])
            elif key == "reason" and len(words) == 4:
                figures["reason"][words[1]] = {"LVT": int(words[2]), "SLVT": int(words[3])}
            elif key in ("setup", "tns", "hold", "margin", "trial") and len(words) == 2:
                figures[key] = float(words[1])
            elif key == "near" and len(words) == 4:
                figures["near"] = (float(words[1]), int(words[2]), int(words[3]))
            elif key == "endpoint" and len(words) == 4:
                figures["endpoint"].append((words[1], float(words[2]), int(words[3])))
            else:
                raise ReportError(f"{where}: unexpected line: {line}")
        except (IndexError, ValueError):
            raise ReportError(f"{where}: unreadable line: {line}")
    for key, value in (("level", level), ("state", state), ("corner", corner)):
        if figures.get(key) != value:
            raise ReportError(f"{path}: {key} is {figures.get(key)}, expected {value}")

    needed = {"TT": ["database", "parasitics"], "SS": ["setup", "tns", "margin", "near"], "FF": ["hold"]}[corner]
    for key in needed:
        if key not in figures:
            raise ReportError(f"{path}: no {key}")
    if corner == "TT":
        for flavor in FLAVORS + ("other",):
            if flavor not in figures["cells"] or flavor not in figures["leakage"]:
                raise ReportError(f"{path}: no cell count or leakage for {flavor}")
        for group in ("sram", "tile"):
            if group not in figures["leakage"]:
                raise ReportError(f"{path}: no {group} leakage")
        for group in ("sram", "tile"):
            if group not in figures["macros"]:
                raise ReportError(f"{path}: no {group} count")
    if corner == "SS" and state == "after":
        if "trial" not in figures:
            raise ReportError(f"{path}: no setup slack after the trial pass")
        for reason in REASONS:
            if reason not in figures["reason"]:
                raise ReportError(f"{path}: no count for reason {reason}")
    return figures


def parse_log(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    text = path.read_text()
    recovery = re.findall(r"^\[INFO FLW-0083\] Vt recovery: (\d+) of (\d+) LVT and SLVT cells with slack swapped to RVT, "
                          r"setup slack (-?[\d.]+) ps$", text, re.M)
    leakage = dict(re.findall(r"^\[INFO FLW-0082\] (\S+): leakage ([\d.]+) uW at TT$", text, re.M))
    if len(recovery) != 1:
        raise ReportError(f"{path}: {len(recovery)} Vt recovery lines (FLW-0083), expected one")
    if len(leakage) != 2:
        raise ReportError(f"{path}: {len(leakage)} leakage lines (FLW-0082), expected two")
    swapped, candidates, slack = recovery[0]
    before, after = leakage.values()
    return {"swapped": int(swapped), "candidates": int(candidates), "slack": float(slack),
            "leakage": (float(before), float(after)), "short": "FLW-0084" in text}


def level_figures(sessions, level, state):
    tt, ss, ff = (sessions[level, state, corner] for corner in CORNERS)
    return {
        "database": tt["database"],
        "cells": {flavor: tt["cells"][flavor] for flavor in FLAVORS + ("other",)},
        "leakage": {flavor: tt["leakage"][flavor] for flavor in FLAVORS + ("other",)},
        "sram": tt["leakage"]["sram"],
        "srams": tt["macros"]["sram"],
        "tiles": tt["macros"]["tile"],
        "setup": ss["setup"],
        "tns": ss["tns"],
        "hold": ff["hold"],
    }


def engine_figures(tile, top):
    copies = top["tiles"]
    if copies == 0:
        raise ReportError("the top holds no tile instances")
    return {
        "database": f"{copies} x tile + top",
        "cells": {flavor: copies * tile["cells"][flavor] + top["cells"][flavor] for flavor in top["cells"]},
        "leakage": {flavor: copies * tile["leakage"][flavor] + top["leakage"][flavor] for flavor in top["leakage"]},
        "sram": top["sram"] + copies * tile["sram"],
        "srams": top["srams"] + copies * tile["srams"],
        "setup": min(tile["setup"], top["setup"]),
        "tns": copies * tile["tns"] + top["tns"],
        "hold": min(tile["hold"], top["hold"]),
    }


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def micro(watts):
    return f"{watts * 1e6:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--log", action="append", default=[], help="LEVEL=PATH of the final stage's log")
    parser.add_argument("--run", default="", help="name of the run that made the databases")
    args = parser.parse_args()

    try:
        logs = dict(entry.split("=", 1) for entry in args.log)
        if sorted(logs) != sorted(LEVELS):
            raise ReportError(f"logs given for {sorted(logs)}, expected {list(LEVELS)}")
        recovery = {level: parse_log(Path(logs[level])) for level in LEVELS}
        sessions = {}
        for level in LEVELS:
            for state in STATES:
                for corner in CORNERS:
                    path = args.dir / f"{level}.{state}.{corner}.txt"
                    sessions[level, state, corner] = parse_session(path, level, state, corner)

        figures = {}
        for state in STATES:
            for level in LEVELS:
                figures[level, state] = level_figures(sessions, level, state)
                cells = figures[level, state]["cells"]
                if sum(cells.values()) == 0:
                    raise ReportError(f"{level} {state}: no standard cells")
            if figures["kpc_tile", state]["tiles"] != 0:
                raise ReportError("the tile holds tile instances")
            figures["engine", state] = engine_figures(figures["kpc_tile", state], figures["kpc_engine", state])
        for level in LEVELS:
            reasons = sessions[level, "after", "SS"]["reason"].values()
            for flavor in ("LVT", "SLVT"):
                sorted_cells = sum(counts[flavor] for counts in reasons)
                left = figures[level, "after"]["cells"][flavor]
                if sorted_cells != left:
                    raise ReportError(f"{level}: {sorted_cells} {flavor} cells sorted by reason, {left} left on {flavor}")
    except ReportError as error:
        print(f"vt leakage: {error}", file=sys.stderr)
        return 1

    names = {"kpc_tile": "kpc_tile", "kpc_engine": "kpc_engine", "engine": "whole engine"}
    databases = ", ".join(f"``{figures[level, state]['database']}``" for level in LEVELS for state in STATES)
    source = f"{args.run}, " if args.run else ""
    out = [f"Figures of {source}written by ``make vt-leakage`` from {databases} with their SPEF.\n"]

    rows = []
    for level in names:
        for state in STATES:
            item = figures[level, state]
            total = sum(item["cells"].values())
            row = [names[level], state]
            row += [f"{item['cells'][flavor]:,} ({100.0 * item['cells'][flavor] / total:.1f}%)" for flavor in FLAVORS]
            row.append(f"{total:,}")
            rows.append(row)
            if item["cells"]["other"]:
                rows[-1][-1] += f" ({item['cells']['other']:,} of no flavor)"
    out.append(list_table("Standard cells by threshold flavor", ["level", "recovery", "RVT", "LVT", "SLVT", "cells"],
                          rows))

    rows = []
    for level in names:
        for state in STATES:
            item = figures[level, state]
            cell_total = sum(item["leakage"].values())
            row = [names[level], state]
            row += [micro(item["leakage"][flavor]) for flavor in FLAVORS]
            sram = f"{micro(item['sram'])} ({item['srams']})" if item["srams"] else "none"
            row += [micro(cell_total), sram,
                    f"{item['setup']:.1f}", f"{item['tns']:.1f}", f"{item['hold']:.1f}"]
            rows.append(row)
    out.append(list_table("Leakage at TT (uW) and worst slack (ps)",
                          ["level", "recovery", "RVT", "LVT", "SLVT", "standard cells", "SRAM macros",
                           "setup at SS", "TNS at SS", "hold at FF"], rows))

    rows = []
    for level in LEVELS:
        log = recovery[level]
        rows.append([level, f"{log['swapped']:,} of {log['candidates']:,}", f"{log['slack']:.1f}",
                     f"{log['leakage'][0]:.2f} to {log['leakage'][1]:.2f}"])
    out.append(list_table("Vt recovery in the final stage's log",
                          ["level", "cells swapped to RVT", "setup slack at the end (ps)",
                           "leakage at TT with SRAM macros (uW)"], rows))

    labels = {"clock": "drives a clock net", "twin": "no RVT twin", "margin": "slack at or below the margin",
              "costly": "its RVT twin breaks the margin", "restored": "given back with a path below the limit",
              "fits": "stays on RVT in a further pass"}
    rows = []
    for reason in REASONS:
        row = [labels[reason]]
        for level in LEVELS:
            counts = sessions[level, "after", "SS"]["reason"][reason]
            row.append(f"{counts['LVT']:,} / {counts['SLVT']:,}")
        rows.append(row)
    rows.append(["left in total"] + [f"{figures[level, 'after']['cells']['LVT']:,} / "
                                     f"{figures[level, 'after']['cells']['SLVT']:,}" for level in LEVELS])
    rows.append(["setup at SS after a further pass (ps)"]
                + [f"{sessions[level, 'after', 'SS']['trial']:.1f}" for level in LEVELS])
    out.append(list_table("LVT / SLVT cells left after recovery, by reason (SS)", ["reason"] + list(LEVELS), rows))

    rows = []
    counts = []
    for level in LEVELS:
        session = sessions[level, "after", "SS"]
        window, near, near_low = session["near"]
        counts.append(f"After recovery {near:,} endpoints of {level} end below {window:.1f} ps at SS, and {near_low:,} "
                      f"of them have LVT or SLVT data cells on their worst path.")
        for endpoint, slack, low in session["endpoint"]:
            rows.append([level, f"``{endpoint}``", f"{slack:.1f}", str(low)])
    out.append(" ".join(counts) + "\n")
    out.append(list_table("Worst endpoints with LVT or SLVT cells after recovery (SS)",
                          ["level", "endpoint", "slack (ps)", "LVT and SLVT data cells on the path"], rows))

    print("\n".join(out), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
