#!/usr/bin/env python3
"""Cells and flops of one level by unit, from a netlist that keeps every unit
as a module of its own.

    unit_split.py LEVEL NETLIST REPORT --blocks NAME... --libs LIBERTY...

A cell counts in the row of its nearest enclosing instance that a row names,
and flops are the cells with an ff group in the libraries. Blocks (register
files, slices) are left out. A row instance that is missing or found another
number of times than expected, a module instance at the level's top that no
row names, a cell of no library or block, and a netlist statement of no known
form are faults."""

import gzip
import re
import sys

from check_report import Report

# (unit, [(instance path below the level's top, module, count)]); the path
# "" is the level's top itself, whose row takes only the top's own cells
ROWS = {
    "sawatch_rnf": [
        ("line stages, 8 of 2 lines of 2 beats of 278 bits", [("u_return_merge/g_slice[*].u_lines", "rnf_line_stage", 8)]),
        ("cluster response queues, 8 of 4 x 43 bits", [("u_return_merge/g_slice[*].u_responses", "rnf_queue", 8)]),
        ("return arbiters, cl_rdat and cl_rdat_rsp registers, delivery reports", [("u_return_merge", "rnf_return_merge", 1)]),
        ("TXREQ queues, 8 of 4 x 94 bits", [("u_txreq_merge/g_slice[*].u_queue", "rnf_queue", 8)]),
        ("TXREQ arbiter and port register", [("u_txreq_merge", "rnf_txreq_merge", 1)]),
        ("CompAck queues, 8 of 4 x 30 bits", [("u_txrsp_merge/g_slice[*].u_queue", "rnf_queue", 8)]),
        ("snoop response queue, 2 x 26 bits", [("u_txrsp_merge/u_snoop_queue", "rnf_queue", 1)]),
        ("TXRSP arbiter and port register", [("u_txrsp_merge", "rnf_txrsp_merge", 1)]),
        ("protocol-credit pool, 16 rows and 8 pending questions", [("u_pcrd_pool", "rnf_pcrd_pool", 1)]),
        ("snoop slots (8 of 91 bits), cl_snp register, responses", [("u_snoop_path", "rnf_snoop_path", 1)]),
        ("snoop release queues, 8 of 2 x 3 bits", [("u_snoop_path/g_release[*].u_queue", "rnf_queue", 8)]),
        ("RX port registers, broadcast, waiting snoops", [("u_rx_demux", "rnf_rx_demux", 1)]),
        ("request head and skid, hashes, entry credits", [("u_ingress", "rnf_ingress", 1)]),
        ("AHB-Lite registers", [("u_regs", "rnf_regs", 1)]),
        ("link activation and link credits", [("u_link", "rnf_link", 1)]),
        ("reset synchronizers, slice resets", [("u_sync", "rnf_sync", 1), ("", "", 1)]),
    ],
    "rnf_slice": [
        ("entry control (state and response fields of 64 entries, free list)", [("u_entry", "rnf_entry", 1)]),
        ("conflict CAM", [("u_cam", "rnf_cam", 1)]),
        ("retry (keys of 64 entries, pool questions)", [("u_retry", "rnf_retry", 1)]),
        ("read-data buffer, beside its 4 macros", [("u_rdb", "rnf_rdb", 1)]),
        ("input registers, configuration, response and CompAck lanes", [("", "", 1)]),
        ("issue arbiter and TXREQ flit register", [("u_issue", "rnf_issue", 1)]),
        ("tracker, beside its 4 macros", [("u_tracker", "rnf_tracker", 1)]),
        ("snoop decision", [("u_snoop", "rnf_snoop", 1)]),
    ],
}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>\(\*|\*\)|[()\[\]{}:;,.#=])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


class NetlistError(Exception):
    pass


def tokens(text, path):
    at = 0
    line = 1
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text '{text[at:at + 40].splitlines()[0]}'")
        if match.lastgroup != "space":
            yield match[0], line
        line += match[0].count("\n")
        at = match.end()


def read_netlist(path):
    """{module: [(cell or module, instance name)]} of a structural netlist."""
    with open(path, errors="replace") as handle:
        stream = tokens(handle.read(), path)
    modules = {}

    def take():
        try:
            return next(stream)
        except StopIteration:
            raise NetlistError(f"{path}: ends inside a statement") from None

    def skip_to(end):
        while take()[0] != end:
            pass

    def skip_group():
        depth = 1
        while depth:
            token = take()[0]
            depth += {"(": 1, ")": -1}.get(token, 0)

    for token, line in stream:
        if token == "(*":
            skip_to("*)")
            continue
        if token != "module":
            raise NetlistError(f"{path}:{line}: unparsed statement at '{token}'")
        name = take()[0]
        skip_to(";")
        instances = modules.setdefault(name, [])
        while True:
            token, line = take()
            if token == "endmodule":
                break
            if token == "(*":
                skip_to("*)")
                continue
            if token in DECLARATIONS:
                skip_to(";")
                continue
            if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", token):
                raise NetlistError(f"{path}:{line}: unparsed statement at '{token}'")
            following = take()[0]
            if following == "#":
                if take()[0] != "(":
                    raise NetlistError(f"{path}:{line}: unparsed parameters of {token}")
                skip_group()
                following = take()[0]
            instance = following
            if take()[0] != "(":
                raise NetlistError(f"{path}:{line}: unparsed instance of {token}")
            skip_group()
            if take()[0] != ";":
                raise NetlistError(f"{path}:{line}: unparsed end of instance {instance}")
            instances.append((token.lstrip("\\"), instance.lstrip("\\")))
    return modules


def read_libraries(paths):
    """{cell: is a flop} of the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        found = 0
        cell = None
        with opener(path, "rt", errors="replace") as handle:
            for text in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", text)
                if match:
                    cell = match[1]
                    cells.setdefault(cell, False)
                    found += 1
                elif cell and re.match(r"\s*ff\s*\(", text):
                    cells[cell] = True
        if not found:
            raise NetlistError(f"{path} holds no cell")
    return cells


def pattern(path):
    return re.compile("/".join(re.escape(part).replace(r"\*", "[^/]*") for part in path.split("/")) if path else "")


def main(argv):
    arguments = {"--blocks": [], "--libs": []}
    positional = []
    current = None
    for argument in argv[1:]:
        if argument in arguments:
            current = arguments[argument]
        elif current is not None:
            current.append(argument)
        else:
            positional.append(argument)
    if len(positional) != 3 or positional[0] not in ROWS or not arguments["--libs"]:
        print(__doc__)
        return 2
    level, netlist, out = positional
    report = Report("unit_split", out)
    blocks = set(arguments["--blocks"])

    try:
        cells = read_libraries(arguments["--libs"])
        modules = read_netlist(netlist)
    except (NetlistError, OSError) as error:
        report.fault(str(error))
        return report.finish()
    if level not in modules:
        report.fault(f"{netlist} has no module {level}")
        return report.finish()

    # every module instance below the level's top, by path
    hierarchy = {"": level}
    leaves = []
    unknown = {}

    def walk(path, module):
        for kind, name in modules[module]:
            below = f"{path}/{name}" if path else name
            if kind in modules:
                hierarchy[below] = kind
                walk(below, kind)
            elif kind in blocks:
                leaves.append((path, "block", kind))
            elif kind in cells:
                leaves.append((path, "flop" if cells[kind] else "cell", kind))
            else:
                unknown.setdefault(kind, below)

    walk("", level)
    for kind, where in sorted(unknown.items()):
        report.fault(f"{kind} is in no library or block ({where})")

    # the row that names each instance
    owner = {}
    for number, (unit, paths) in enumerate(ROWS[level]):
        for path, module, expected in paths:
            form = pattern(path)
            found = [instance for instance in hierarchy if form.fullmatch(instance)]
            if not found:
                report.fault(f"{path} ({module}) is not in the netlist")
            elif len(found) != expected:
                report.fault(f"{path} ({module}) has {len(found)} instances, not {expected}")
            for instance in found:
                owner[instance] = number
    for instance, module in hierarchy.items():
        if instance and "/" not in instance and instance not in owner:
            report.fault(f"{instance} ({module}) is in no row")

    counts = [[0, 0] for _ in ROWS[level]]
    left_out = {}
    for path, kind, cell in leaves:
        if kind == "block":
            left_out[cell] = left_out.get(cell, 0) + 1
            continue
        while path not in owner:
            path = path.rpartition("/")[0]
        row = counts[owner[path]]
        row[0] += 1
        row[1] += kind == "flop"

    total = [sum(row[0] for row in counts), sum(row[1] for row in counts)]

    report.line(f"level {level}")
    report.line(f"netlist {netlist}")
    report.line()
    rows = []
    for (unit, paths), (cell_count, flops) in zip(ROWS[level], counts):
        instances = ", ".join(path or "top" for path, _, _ in paths)
        rows.append([unit, instances, f"{cell_count:,}", f"{flops:,}"])
    rows.append(["total", "", f"{total[0]:,}", f"{total[1]:,}"])
    report.table(["unit", "instances", "cells", "flops"], rows)
    report.line()
    report.line("left out: " + (", ".join(f"{count} {cell}" for cell, count in sorted(left_out.items())) or "none"))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main(sys.argv))
