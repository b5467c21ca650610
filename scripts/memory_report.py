#!/usr/bin/env python3
"""Counts the memories and hardened blocks of each level's final netlist, DEF
and GDS, and fails if a withdrawn memory is among them or a file is missing.

    memory_report.py REPORT WITHDRAWN_LIST LEVEL=FOLDER..."""

import os
import re
import sys

import klayout.db as db

from check_report import Report

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")


def read_names(path):
    with open(path) as handle:
        return [line.split("#")[0].strip() for line in handle if line.split("#")[0].strip()]


def count_netlist(path, names):
    counts = dict.fromkeys(names, 0)
    with open(path, errors="replace") as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match[1] in counts:
                counts[match[1]] += 1
    return counts


def count_def(path, names):
    counts = dict.fromkeys(names, 0)
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match[2] in counts:
                    counts[match[2]] += 1
    return counts


def count_gds(path, top_name, names, report):
    """Placements of each named cell under the level's top cell, through
    every level of the hierarchy, and the names of all cells."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        report.fault(f"{path} has no cell {top_name}")
        return None, []
    placed = {top.cell_index(): 1}

    def under_top(index):
        if index not in placed:
            placed[index] = sum(under_top(parent.parent_cell_index()) * parent.child_inst().size()
                                for parent in layout.cell(index).each_parent_inst())
        return placed[index]

    counts = {}
    for name in names:
        cell = layout.cell(name)
        counts[name] = None if cell is None else under_top(cell.cell_index())
    return counts, [layout.cell(index).name for index in range(layout.cells())]


def main(argv):
    if len(argv) < 4 or not all("=" in argument for argument in argv[3:]):
        print(__doc__)
        return 2
    report = Report("memory_report", argv[1])
    withdrawn = read_names(argv[2])
    if not withdrawn:
        report.fault(f"{argv[2]} names no memory")
    levels = dict(argument.split("=", 1) for argument in argv[3:])

    names = []
    for level, folder in levels.items():
        memories = os.path.join(folder, "memories.txt")
        if os.path.isfile(memories):
            names += read_names(memories)
        else:
            report.fault(f"{memories} does not exist")
    names = sorted(set(names) - set(withdrawn)) + withdrawn + list(levels)

    rows = []
    absent = []
    for level, folder in levels.items():
        for kind, count in (("final.v", count_netlist), ("final.def", count_def), ("final.gds", None)):
            path = os.path.join(folder, kind)
            if not os.path.isfile(path):
                report.fault(f"{path} does not exist")
                continue
            if count:
                counts = count(path, names)
                cells = []
            else:
                counts, cells = count_gds(path, level, names, report)
                if counts is None:
                    continue
                absent += [(path, name) for name in names if counts[name] is None]
            row = [level, kind]
            for name in names:
                row.append("-" if name == level else counts[name] or 0)
            rows.append(row)
            for name in withdrawn:
                if counts[name]:
                    report.fault(f"{path} holds {counts[name]} of the withdrawn {name}")
                for cell in cells:
                    if name in cell:
                        report.fault(f"{path} has a cell {cell}")

    # A level is a column only where another level places it.
    shown = [column for column, name in enumerate(names)
             if name not in levels or any(row[2 + column] not in (0, "-") for row in rows)]
    report.table(["level", "file"] + [names[column] for column in shown],
                 [row[:2] + [row[2 + column] for column in shown] for row in rows])
    absent = [(path, name) for path, name in absent if names.index(name) in shown]
    if absent:
        report.line()
        for path, name in absent:
            report.line(f"{path} has no cell {name}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main(sys.argv))
