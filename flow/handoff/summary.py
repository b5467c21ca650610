"""The engine as chip integration places it: pins, clock, supply bumps and
current, from the hand-off abstract and the sign-off results.

    python3 flow/handoff/summary.py OUT LEF REPORT_JSON POWER_TOML IR_LOG CLOCK_TREE_RPT
"""
import collections
import json
import re
import sys
import tomllib

INSERTION_LIMIT_PS = 595.0


def read_abstract(path):
    """Die size and each pin's direction and shapes, from a LEF macro."""
    text = open(path).read()
    width, height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups())
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\S+)", body).group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[name] = (direction, shapes)
    return width, height, pins


def edge(width, height, x, y):
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(gaps, key=gaps.get)


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def latest_arrivals(path):
    """Latest flop arrival by mode and corner, and the check's verdict."""
    latest = collections.defaultdict(float)
    verdict = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("func", "shift") and fields[1] in ("SS", "TT", "FF"):
            latest[fields[0], fields[1]] = max(latest[fields[0], fields[1]], float(fields[5]))
        if line.startswith("clock_tree:"):
            verdict = line.split(":", 1)[1].strip()
    if not latest or verdict is None:
        sys.exit(f"summary: {path} has no arrival table or verdict")
    return latest, verdict


def main():
    out, lef, report_json, power_toml, ir_log, clock_rpt = sys.argv[1:]
    width, height, pins = read_abstract(lef)
    report = json.load(open(report_json))
    figures = report["figures"]
    sources = tomllib.load(open(power_toml, "rb"))["power"]["sources"]
    supply = float(re.search(r"Supply voltage\s*:\s*(\S+)", open(ir_log).read()).group(1))
    latest, clock_verdict = latest_arrivals(clock_rpt)

    groups = collections.Counter()
    for name, (direction, shapes) in pins.items():
        layer, x0, y0, x1, y1 = shapes[0]
        side = edge(width, height, (x0 + x1) / 2, (y0 + y1) / 2)
        groups[side, layer, group(name), direction.lower()] += 1

    lines = [f"# {report['name']}: the engine as chip integration places it", ""]
    lines.append(f"die {width:.3f} x {height:.3f} um, sign-off {report['verdict']}")
    lines.append("")
    lines.append(f"pins: {len(pins)} signal pins, by edge, layer and group")
    lines.append(f"{'edge':6} {'layer':5} {'group':28} {'direction':9} pins")
    for side in ("north", "south", "east", "west"):
        for (edge_name, layer, name, direction), count in sorted(groups.items()):
            if edge_name == side:
                lines.append(f"{side:6} {layer:5} {name:28} {direction:9} {count}")
    for side in ("north", "south", "east", "west"):
        total = sum(count for key, count in groups.items() if key[0] == side)
        lines.append(f"{side} edge: {total} pins")

    layer, x0, y0, x1, y1 = pins["clk"][1][0]
    lines.append("")
    lines.append(f"clock port clk: {layer} at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) um, "
                 f"{edge(width, height, (x0 + x1) / 2, (y0 + y1) / 2)} edge")
    lines.append(f"insertion delay from clk, latest flop over both levels, at most {INSERTION_LIMIT_PS:.0f} ps "
                 f"(flat clock-tree check, {clock_verdict}):")
    for (mode, corner), value in sorted(latest.items()):
        lines.append(f"  {mode} {corner}: {value:.1f} ps, {INSERTION_LIMIT_PS - value:.1f} ps under the limit")
    for corner in ("SS", "TT", "FF"):
        key = f"clock_arrival_clk_func_{corner}_ns"
        if key in figures:
            lines.append(f"  mean arrival at the top's own flops, func {corner}: {figures[key] * 1000:.1f} ps (sign-off)")

    power_mw = figures["power_mw"]
    lines.append("")
    lines.append("supply bumps (power.sources of the sign-off configuration):")
    for net, points in sources.items():
        layers = sorted({point[0] for point in points})
        lines.append(f"  {net}: {len(points)} feed points on {', '.join(layers)}")
    lines.append(f"supply {supply:.3f} V; power at the workload {power_mw:.1f} mW, "
                 f"so {power_mw / supply:.0f} mA is drawn, "
                 f"{power_mw / supply / len(sources['VDD']):.2f} mA per VDD feed point")
    lines.append(f"IR drop {figures['ir_drop_mv']:.1f} mV ({figures['ir_drop_pct']:.2f}%)")

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
