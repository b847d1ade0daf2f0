#!/usr/bin/env python3
# Targets that sign-off does not measure

import argparse
import glob
import json
import re
import sys
import time
import tomllib
from pathlib import Path

LEVELS = ("ltssm_tile", "ltssm_top")

# The specification's limits that no locked file holds
RELOCK_LIMIT_NS = 1000.0
IR_LIMIT_PCT = 3.0
IR_POWER_SCALE = 1.25
RAILS = ("VDD", "VSS")

# Skew between spine and tile registers around the mean clock arrival, as the tile budgets of the
# implementation guide assume. Sign-off holds each level's port registers to 50 ps, which is looser.
SKEW_BUDGET_PS = 30.0

# Clock latency, hold buffers and run time (release 1.1 on), and power below release 1.2's
# signed-off figures (release 1.3)
MEAN_ARRIVAL_LIMIT_PS = {"ltssm_tile": 170.0, "ltssm_top": 330.0}
HOLD_BUFFER_LIMIT = {"ltssm_tile": 2000, "ltssm_top": 5200}
RELEASE_POWER_MW = {"ltssm_tile": 12.8910, "ltssm_top": 123.0678}
POWER_RELEASE = "1.2"
SIGNOFF_HOURS = 5.0
SIGNOFF_JOBS = 12

# Synthesized cells within the ceilings, and the change against release 1.2's signed-off figures
# (runs/release-1.2.rst, Closing run)
SYNTH_CELL_CEILING = {"ltssm_tile": 50000, "ltssm_top": 28000}
COVERAGE_PCT = 90.0
BASE_RELEASE = "1.2"
BASE_FIGURES = {
    "ltssm_tile": {"synth_cells": 35039, "cell_area_um2": 5352.26, "power_mw": 12.891, "utilisation_pct": 70.50,
                   "setup_ps": {"SS": 30.1, "TT": 294.8, "FF": 355.2},
                   "hold_ps": {"SS": 30.0, "TT": 18.1, "FF": 8.7}},
    "ltssm_top": {"synth_cells": 27138, "cell_area_um2": 5355.64, "power_mw": 123.068, "utilisation_pct": 79.31,
                  "setup_ps": {"SS": 51.7, "TT": 159.7, "FF": 213.9},
                  "hold_ps": {"SS": 22.7, "TT": 11.5, "FF": 4.9}},
}
CORNERS = ("SS", "TT", "FF")


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, limit, figure, source, verdict):
        self.rows.append((target, limit, figure, source, verdict))
        print(f"check_targets: {verdict:7} {target}: {figure}")

    def missing(self, target, limit, reason):
        self.add(target, limit, "-", reason, "NOT RUN")

    def info(self, target, figure, source):
        self.add(target, "reported", figure, source, "INFO")

    def bound(self, target, value, limit, unit, source, most=True):
        passed = value <= limit if most else value >= limit
        self.add(target, f"{'at most' if most else 'at least'} {limit:g}{unit}", f"{value:g}{unit}", source,
                 "PASS" if passed else "FAIL")


def read_goals(path):
    goals = {}
    with open(path, "rb") as file:
        for goal in tomllib.load(file).get("goal", []):
            goals[goal["figure"]] = goal
    return goals


def bench_figures(table, paths, goals):
    """FIGURE lines of the bench, the worst over all runs"""
    figures = {}
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
            if match:
                try:
                    value = float(match.group(2))
                except ValueError:
                    raise ValueError(f"{path}: unreadable figure line {line!r}")
                figures.setdefault(match.group(1), []).append((value, path))
    print(f"check_targets: {len(paths)} bench logs, {sum(len(values) for values in figures.values())} figures")

    def worst(name, most):
        values = figures.get(name)
        if not values:
            return None, None
        value, path = (max if most else min)(values)
        return value, f"{path} (worst of {len(values)})"

    value, source = worst("relock_ns", True)
    target = "relock after the first exit set at a new rate"
    if value is None:
        table.missing(target, f"at most {RELOCK_LIMIT_NS:g} ns", "no FIGURE relock_ns")
    else:
        table.bound(target, value, RELOCK_LIMIT_NS, " ns", source)

    for name, target in (("records_per_cycle", "sustained record rate of the peak workload"),
                         ("records_lost", "records lost while record_ready is high")):
        goal = goals.get(f"bench_{name}")
        if goal is None:
            raise ValueError(f"the limits hold no goal bench_{name}")
        most = "max" in goal
        limit = goal["max"] if most else goal["min"]
        value, source = worst(name, most)
        if value is None:
            table.missing(target, f"{'at most' if most else 'at least'} {limit:g}", f"no FIGURE {name}")
        else:
            table.bound(target, value, limit, "", source, most)


FLOORPLAN = {
    "ltssm_tile": (
        ("utilization", r"utilization ([\d.]+)% \(target (.*)\)", "tile utilization", "%"),
        ("aspect", r"core .* aspect ([\d.]+) \(target (.*)\)", "tile core aspect, width to height", ""),
        ("slvt", r"SLVT share ([\d.]+)% of \d+ cells \((.*)\)", "tile SLVT share of cells", "%"),
    ),
    "ltssm_top": (
        ("channel", r"widest channel ([\d.]+) um \((.*)\)", "top channels between tiles", " um"),
        ("slvt", r"SLVT share ([\d.]+)% of \d+ cells \((.*)\)", "top SLVT share of cells", "%"),
    ),
}


def floorplan_figures(table, paths):
    """Lines of the floorplan check, one log for each level"""
    logs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        match = re.search(r"^Settings flow/(\w+)\.tcl$", text, re.M)
        if not match or match.group(1) not in LEVELS:
            raise ValueError(f"{path} is no floorplan check log of {' or '.join(LEVELS)}")
        database = re.search(r"^Database (\S+)$", text, re.M)
        logs[match.group(1)] = (path, text, database.group(1) if database else "unknown database")
    for level, checks in FLOORPLAN.items():
        for key, pattern, target, unit in checks:
            if level not in logs:
                table.missing(target, "-", f"no floorplan check log of {level}")
                continue
            path, text, database = logs[level]
            match = re.search(r"^(ok|FAIL)\s+" + pattern, text, re.M)
            if not match:
                table.add(target, "-", "unparsed", path, "FAIL")
                continue
            verdict = "PASS" if match.group(1) == "ok" else "FAIL"
            table.add(target, match.group(3), f"{match.group(2)}{unit}", f"{database} ({path})", verdict)


def timestamp_figure(table, path):
    target = "timestamp register stages to every tile"
    if path is None or not Path(path).exists():
        table.missing(target, "equal for all tiles", "no timestamp check log")
        return
    text = Path(path).read_text(errors="replace")
    netlist = re.search(r"^check_timestamp: reading (\S+)", text, re.M)
    source = f"{netlist.group(1) if netlist else 'unknown netlist'} ({path})"
    verdict = re.search(r"^check_timestamp: (PASS|FAIL) \((.*)\)$", text, re.M)
    if not verdict:
        table.add(target, "equal for all tiles", "no verdict", source, "FAIL")
        return
    depths = sorted(set(re.findall(r"through ([\d or]+) register stages$", text, re.M)))
    table.add(target, "equal for all tiles", " / ".join(depths) or verdict.group(2), source, verdict.group(1))


def report_figures(table, folder):
    """Figures of each level's whole sign-off run"""
    reports = {}
    for level in LEVELS:
        path = Path(folder) / level / "report.json"
        if path.exists():
            reports[level] = (path, json.loads(path.read_text()).get("figures", {}))

    # Static drop is linear in current, so each rail's drops of the two levels add, and scale with power
    limit = f"at most {IR_LIMIT_PCT:g}%"
    for rail in RAILS:
        target = f"static IR drop on {rail} of both levels at {IR_POWER_SCALE:g} times peak power"
        drops = {}
        for level in LEVELS:
            log = Path(folder) / level / "ir" / f"{rail}.log"
            match = re.search(r"Percentage drop\s*:\s*(\S+)\s*%", log.read_text()) if log.exists() else None
            if match:
                drops[level] = float(match.group(1))
        absent = [level for level in LEVELS if level not in drops]
        if absent:
            table.missing(target, limit, f"no {rail} drop in {', '.join(f'{folder}/{level}/ir/{rail}.log' for level in absent)}")
            continue
        total = IR_POWER_SCALE * sum(drops.values())
        sources = ", ".join(f"{level} {drops[level]:g}%" for level in LEVELS)
        table.bound(target, round(total, 3), IR_LIMIT_PCT, "%", f"{sources} at the peak window's power ({folder}/*/ir/{rail}.log)")

    for level in LEVELS:
        target = f"{level} port registers around their mean clock arrival"
        if level not in reports or "port_skew_ns" not in reports[level][1]:
            table.missing(target, f"at most {SKEW_BUDGET_PS:g} ps", f"no port_skew_ns from {level}")
            continue
        path, figures = reports[level]
        table.bound(target, round(1000 * figures["port_skew_ns"], 1), SKEW_BUDGET_PS, " ps", str(path))


def flat_figures(table, folder):
    """Flat timing of the final netlists: slack and the tiles' clock arrival against the spine's"""
    results = []
    for path in sorted(glob.glob(f"{folder}/*.log")):
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"flat_timing: result (\S+) (\S+) setup (\S+) hold (\S+) .*clock_offset (\S+)", line)
            if match:
                results.append((match.groups(), path))
    checks = (
        ("flat setup slack, every mode and corner", 2, "at least 0 ps"),
        ("flat hold slack, every mode and corner", 3, "at least 0 ps"),
    )
    for target, index, limit in checks:
        if not results:
            table.missing(target, limit, f"no final flat timing in {folder}")
            continue
        value, path = min((float(groups[index]), path) for groups, path in results)
        table.bound(target, value, 0.0, " ps", f"{path} (worst of {len(results)})", most=False)
    target = "tile registers' mean clock arrival against the spine's"
    offsets = [(abs(float(groups[4])), path) for groups, path in results if groups[4] not in ("ideal", "none")]
    if not offsets:
        table.missing(target, f"at most {SKEW_BUDGET_PS:g} ps", f"no final flat timing in {folder}")
    else:
        value, path = max(offsets)
        table.bound(target, value, SKEW_BUDGET_PS, " ps", f"{path} (worst of {len(offsets)})")


def read_census(path):
    """A census figures file: one name and one value a line"""
    figures = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: unreadable figure line {line!r}")
        figures[fields[0]] = fields[1]
    return figures


def latency_figures(table, folder, views):
    """Mean clock arrival at SS: the top's as sign-off counts it, the tile's as its views carry it"""
    target = "ltssm_top mean clock arrival at SS"
    limit = f"at most {MEAN_ARRIVAL_LIMIT_PS['ltssm_top']:g} ps"
    path = Path(folder) / "ltssm_top" / "report.json"
    figures = json.loads(path.read_text()).get("figures", {}) if path.exists() else {}
    if "clock_arrival_line_clk_func_SS_ns" not in figures:
        table.missing(target, limit, f"no clock_arrival_line_clk_func_SS_ns in {path}")
    else:
        value = round(1000 * figures["clock_arrival_line_clk_func_SS_ns"], 1)
        table.bound(target, value, MEAN_ARRIVAL_LIMIT_PS["ltssm_top"], " ps", str(path))

    # The tile's figure is the mean over its registers from its clock pin, which the top adds to its
    # trunk; sign-off's tile figure also counts the driving cell on the tile's clock port (about 22 ps)
    target = "ltssm_tile mean clock arrival at SS, from its clock pin"
    limit = f"at most {MEAN_ARRIVAL_LIMIT_PS['ltssm_tile']:g} ps"
    path = Path(views) / "ltssm_tile_SS.latency"
    if not path.exists():
        table.missing(target, limit, f"no {path}")
        return
    lines = path.read_text().splitlines()
    values = [line.split() for line in lines if line.startswith("line_clk")]
    if len(values) != 1 or len(values[0]) != 2:
        raise ValueError(f"{path}: no single line_clk latency line")
    # Views of the placed tile, as continuous integration writes them, don't count
    if "source 6_final" not in lines:
        table.missing(target, limit, f"{path} is not written from the final database")
        return
    table.bound(target, float(values[0][1]), MEAN_ARRIVAL_LIMIT_PS["ltssm_tile"], " ps", str(path))


def hold_buffer_figures(table, census):
    """Hold buffers of each level's final database, as the clock census counts them"""
    for level in LEVELS:
        target = f"{level} hold buffers (cells named hold<N>)"
        limit = f"at most {HOLD_BUFFER_LIMIT[level]}"
        path = Path(census) / f"{level}.figures"
        if not path.exists():
            table.missing(target, limit, f"no clock census {path}")
            continue
        figures = read_census(path)
        database = figures.get("database")
        if "hold_buffers" not in figures or database is None:
            table.missing(target, limit, f"no hold_buffers or database in {path}")
            continue
        if not Path(database).exists() or Path(database).stat().st_mtime > path.stat().st_mtime:
            table.missing(target, limit, f"{path} is older than {database} or that is missing")
            continue
        table.bound(target, int(figures["hold_buffers"]), HOLD_BUFFER_LIMIT[level], "", f"{database} ({path})")


def power_figures(table, folder):
    """Power at the peak window against the release named, with the saving"""
    for level in LEVELS:
        target = f"{level} power at the peak window"
        limit = f"below {RELEASE_POWER_MW[level]:.4f} mW (release {POWER_RELEASE})"
        path = Path(folder) / level / "report.json"
        figures = json.loads(path.read_text()).get("figures", {}) if path.exists() else {}
        if "power_mw" not in figures:
            table.missing(target, limit, f"no power_mw in {path}")
            continue
        value = round(figures["power_mw"], 4)
        saving = RELEASE_POWER_MW[level] - value
        verdict = "PASS" if value < RELEASE_POWER_MW[level] else "FAIL"
        figure = f"{value:.4f} mW, saving {saving:.4f} mW ({100 * saving / RELEASE_POWER_MW[level]:.1f}%)"
        table.add(target, limit, figure, str(path), verdict)


def cell_figures(table, folder):
    """Coverage, synthesized cells against the ceilings, and the change against the base release"""
    for level in LEVELS:
        path = Path(folder) / level / "report.json"
        figures = json.loads(path.read_text()).get("figures", {}) if path.exists() else {}
        for name, label in (("lines_percent", "lines"), ("branches_percent", "branches")):
            target = f"{level} bench coverage of {label}"
            if name not in figures:
                table.missing(target, f"at least {COVERAGE_PCT:g}%", f"no {name} in {path}")
            else:
                table.bound(target, round(figures[name], 2), COVERAGE_PCT, "%", str(path), most=False)

        target = f"{level} synthesized cells"
        if "synth_cells" not in figures:
            table.missing(target, f"at most {SYNTH_CELL_CEILING[level]}", f"no synth_cells in {path}")
        else:
            table.bound(target, int(figures["synth_cells"]), SYNTH_CELL_CEILING[level], "", str(path))

        # Change against the base release, reported
        before = BASE_FIGURES[level]
        for name, label, unit, scale in (("synth_cells", "synthesized cells", "", 1),
                                         ("cell_area_um2", "cell area", " um2", 1),
                                         ("utilisation_pct", "routed utilization", "%", 1),
                                         ("power_mw", "power at the peak window", " mW", 1)):
            if name not in figures:
                table.missing(f"{level} {label} against release {BASE_RELEASE}", "reported", f"no {name} in {path}")
                continue
            value = round(figures[name] * scale, 2)
            change = value - before[name]
            table.info(f"{level} {label} against release {BASE_RELEASE}",
                       f"{value:g}{unit} ({change:+.4g}{unit}, {100 * change / before[name]:+.1f}%)", str(path))
        for kind in ("setup", "hold"):
            modes = ("func",) if kind == "setup" else ("func", "shift")
            for corner in CORNERS:
                keys = [f"{kind}_slack_{mode}_{corner}_ns" for mode in modes]
                absent = [key for key in keys if key not in figures]
                target = f"{level} {kind} slack at {corner} against release {BASE_RELEASE}"
                if absent:
                    table.missing(target, "reported", f"no {', '.join(absent)} in {path}")
                    continue
                value = round(1000 * min(figures[key] for key in keys), 1)
                table.info(target, f"{value:+g} ps ({value - before[f'{kind}_ps'][corner]:+.1f} ps)", str(path))


def changed_logic_figure(table, path):
    """Mutants of the changed logic and the new bench runs on release 1.1's RTL"""
    target = "mutants of the changed logic killed, new bench runs failing on release 1.1"
    limit = "every one"
    if not Path(path).exists():
        table.missing(target, limit, f"no {path}")
        return
    text = Path(path).read_text(errors="replace")
    verdict = re.search(r"^check_changed_logic: (PASS|FAIL) \((.*)\)$", text, re.M)
    if not verdict:
        table.add(target, limit, "no verdict", path, "FAIL")
        return
    table.add(target, limit, verdict.group(2), path, verdict.group(1))


def views_optimism_figure(table, path):
    """Hold through the tile's FF view against flat timing, both ways across the tiles' edge"""
    target = "views' hold optimism within the ECO allowance and the repair derate"
    limit = "every boundary path"
    if not Path(path).exists():
        table.missing(target, limit, f"no {path}")
        return
    text = Path(path).read_text(errors="replace")
    verdict = re.search(r"^views_optimism: (PASS|FAIL) \((.*)\)$", text, re.M)
    figures = re.search(r"^views_optimism: (into tiles up to .*)$", text, re.M)
    if not verdict:
        table.add(target, limit, "no verdict", path, "FAIL")
        return
    table.add(target, limit, figures.group(1) if figures else verdict.group(2), path, verdict.group(1))


def runtime_figure(table, started):
    """Run time of make signoff from its start file to this check, the last step of the run"""
    target = "make signoff from an empty build/"
    limit = f"within {SIGNOFF_HOURS:g} h at SIGNOFF_JOBS={SIGNOFF_JOBS}"
    path = Path(started)
    if not path.exists():
        table.missing(target, limit, f"no {path} (written when make signoff starts)")
        return
    match = re.fullmatch(r"started (\d+) jobs (\d+)\s*", path.read_text())
    if not match:
        raise ValueError(f"{path}: unreadable start line")
    start, jobs = int(match.group(1)), int(match.group(2))
    if jobs != SIGNOFF_JOBS:
        table.missing(target, limit, f"{path}: run with SIGNOFF_JOBS={jobs}")
        return
    # Both levels must have been synthesized by this run, so that it started from nothing built
    stale = [netlist for netlist in ("build/ltssm_tile/1_synth.v", "build/ltssm_top/1_synth.v")
             if not Path(netlist).exists() or Path(netlist).stat().st_mtime < start]
    if stale:
        table.missing(target, limit, f"{', '.join(stale)} not synthesized by the run of {path}")
        return
    hours = (time.time() - start) / 3600
    table.bound(target, round(hours, 2), SIGNOFF_HOURS, " h", f"{path} to this check")


def main():
    parser = argparse.ArgumentParser(description="Gather the targets that sign-off does not measure into one table.")
    parser.add_argument("--bench", default="build/signoff/*/bench/*.log", help="bench logs (a pattern or a folder)")
    parser.add_argument("--floorplan", nargs="*", default=None, help="floorplan check logs")
    parser.add_argument("--timestamp", default="build/checks/timestamp.log", help="timestamp check log")
    parser.add_argument("--reports", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--flat", default="build/checks/flat/final", help="folder of the final flat timing logs")
    parser.add_argument("--census", default="build/checks/census", help="folder of the clock census of both levels")
    parser.add_argument("--views", default="build/ltssm_tile/views", help="folder of the tile's views")
    parser.add_argument("--started", default="build/checks/signoff/started", help="start file of make signoff")
    parser.add_argument("--changed", default="build/checks/changed_logic.log", help="log of the changed-logic check")
    parser.add_argument("--views-optimism", default="build/checks/views_optimism/FF.txt", help="report of the views' optimism check")
    parser.add_argument("--limits", default="signoff/ltssm_top.limits.toml")
    parser.add_argument("--output", default="build/checks/targets.txt")
    parser.add_argument("--partial", action="store_true", help="let targets without a figure pass as NOT RUN")
    arguments = parser.parse_args()

    table = Table()
    try:
        goals = read_goals(arguments.limits)
        pattern = f"{arguments.bench}/*.log" if Path(arguments.bench).is_dir() else arguments.bench
        bench_figures(table, sorted(glob.glob(pattern)), goals)
        floorplans = arguments.floorplan if arguments.floorplan is not None else sorted(glob.glob("build/checks/floorplan.*.log"))
        floorplan_figures(table, floorplans)
        timestamp_figure(table, arguments.timestamp)
        report_figures(table, arguments.reports)
        flat_figures(table, arguments.flat)
        latency_figures(table, arguments.reports, arguments.views)
        hold_buffer_figures(table, arguments.census)
        power_figures(table, arguments.reports)
        cell_figures(table, arguments.reports)
        changed_logic_figure(table, arguments.changed)
        views_optimism_figure(table, arguments.views_optimism)
        runtime_figure(table, arguments.started)
    except (OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"check_targets: FAIL (the check could not run: {error})")
        return 1

    # Write the table
    header = ("target", "limit", "figure", "source run", "verdict")
    widths = [max(len(str(row[column])) for row in table.rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + table.rows]
    text = "\n".join(lines) + "\n"
    print()
    print(text)
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)

    failed = sum(row[4] == "FAIL" for row in table.rows)
    missing = sum(row[4] == "NOT RUN" for row in table.rows)
    summary = f"{len(table.rows)} targets, {failed} failed, {missing} not run"
    if failed or (missing and not arguments.partial):
        print(f"check_targets: FAIL ({summary})")
        return 1
    print(f"check_targets: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
