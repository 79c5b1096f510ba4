#!/usr/bin/env python3
# =============================================================================
# signoff_figures.py : sign-off figures and integration allowances of a run
# =============================================================================
# Usage: signoff_figures.py [REPORT] [--power TOML] [--limits TOML] [--db ODB]
#        [--measured FILE ...] [--out FILE]
# A figure that the report lacks, or a line that can't be read, is listed,
# and the script then exits with 1.

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

# =============================================================================
# Allowances
# =============================================================================
# The limits are taken from sign-off's own items, so they are the ones that
# the run was judged by.

# Flat top-level timing can read hold 4 to 6 ps worse than the block's own
# sign-off, so the chip is offered the hold slack less the larger figure.
FLAT_HOLD_PS = 6.0

CORNERS = {"slow": "SS", "fast": "FF", "typ": "TT"}

BOUND = re.compile(r"(?P<value>-?[\d.]+(?:e[-+]?\d+)?) ?(?P<unit>\S*) \(at (?:most|least) (?P<bar>-?[\d.]+(?:e[-+]?\d+)?)\)(?:, (?P<where>.*))?")


class Report:
    def __init__(self, path):
        self.path = path
        self.data = json.loads(path.read_text())
        self.missing = []
        self.lines = []

    def emit(self, line=""):
        self.lines.append(line)
        print(line)

    def title(self, text):
        self.emit()
        self.emit("=" * 78)
        self.emit(text)
        self.emit("=" * 78)

    def miss(self, text):
        if text in self.missing:
            return
        self.missing.append(text)
        self.emit(f"MISSING: {text}")

    def figure(self, name):
        value = self.data.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            self.miss(f"figure {name}")
            return None
        return value

    def figures_like(self, pattern):
        found = {}
        for name, value in self.data.get("figures", {}).items():
            if match := re.fullmatch(pattern, name):
                found[match.groups()] = value
        return found

    def items(self, check, pattern):
        result = self.data.get("checks", {}).get(check)
        if result is None:
            self.miss(f"check {check}")
            return {}
        found = {}
        for entry in result.get("items", []):
            if match := re.fullmatch(pattern, entry["name"]):
                found[match.groups()] = entry
        return found

    def bound(self, entry):
        """(value, bar, where) of an 'at most' or 'at least' item, or None."""
        match = BOUND.fullmatch(entry["text"])
        if not match:
            self.miss(f"unread text of {entry['name']}: {entry['text']}")
            return None
        return float(match["value"]), float(match["bar"]), match["where"] or ""


def ps(nanoseconds):
    return f"{nanoseconds * 1e3:+.1f}"


# =============================================================================
# Run
# =============================================================================

def run_header(report, database):
    data = report.data
    report.title("Sign-off run")
    report.emit(f"{'Report':<14} {report.path}")
    report.emit(f"{'Name':<14} {data.get('name')}")
    report.emit(f"{'Version':<14} {data.get('version')}")
    report.emit(f"{'Verdict':<14} SIGNOFF {data.get('verdict')}" + (", release" if data.get("release") else ""))
    if data.get("not_run"):
        report.emit(f"{'Not run':<14} {', '.join(data['not_run'])}")
    if data.get("early"):
        report.miss("an early run judges no slack, clocks or power")
    statuses = {}
    for name, result in data.get("checks", {}).items():
        statuses.setdefault(result["status"], []).append(name)
    for status, names in sorted(statuses.items()):
        report.emit(f"{'Checks ' + status:<14} {', '.join(names)}")

    # The database that sign-off judged must be the one that was measured.
    inputs = {name: digest for name, digest in data.get("inputs", {}).items() if name.endswith(".odb")}
    for name, digest in inputs.items():
        report.emit(f"{'Database':<14} {name} (sha256 {digest[:16]})")
    if database is None:
        return
    if not database.is_file():
        report.miss(f"database {database}")
        return
    digest = hashlib.sha256(database.read_bytes()).hexdigest()
    if not inputs:
        report.miss("the report lists no database among its inputs")
    elif digest not in inputs.values():
        report.miss(f"{database} (sha256 {digest[:16]}) is not the database that sign-off judged")
    else:
        report.emit(f"{'Measured on':<14} {database}, the database that sign-off judged")


# =============================================================================
# Timing
# =============================================================================

def slack(report):
    report.title("Worst slack by mode and corner (ps)")
    worst = report.figures_like(r"(setup|hold)_slack_([^_]+)_([^_]+)_ns")
    if not worst:
        report.miss("figures setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns")
        return {}

    # The worst path of each side, from the items of register and port checks
    paths = {}
    for (kind, mode, corner), entry in report.items("slack", r"(?:output_)?(setup|hold)/([^/]+)/([^/]+)").items():
        if found := report.bound(entry):
            key = (kind, mode, corner)
            if key not in paths or found[0] < paths[key][0]:
                paths[key] = found
    report.emit(f"{'Check':<6} {'Mode':<6} {'Corner':<6} {'Slack':>8}  Worst path")
    for (side, mode, corner), value in sorted(worst.items(), key=lambda pair: (pair[0][1], pair[0][0], pair[0][2])):
        where = paths.get((side, mode, corner), (0, 0, "-"))[2].split(";")[0]
        report.emit(f"{side:<6} {mode:<6} {corner:<6} {ps(value):>8}  {where}")
    return worst


def clocks(report):
    report.title("Clock arrival and port-register skew (ps)")
    means = report.figures_like(r"clock_arrival_clk_([^_]+)_([^_]+)_ns")
    skews = report.items("clocks", r"port_skew/([^/]+)/([^/]+)/clk")
    if not means:
        report.miss("figures clock_arrival_clk_MODE_CORNER_ns")
    if not skews:
        report.miss("items port_skew/MODE/CORNER/clk")
    report.emit(f"{'Mode':<6} {'Corner':<6} {'Mean':>7} {'Skew':>7} {'Limit':>6}  Worst port register")
    worst_skew = {}
    for (mode, corner), entry in sorted(skews.items()):
        found = report.bound(entry)
        if not found:
            continue
        value, bar, where = found
        mean = means.get((mode, corner))
        worst_skew[corner] = max(worst_skew.get(corner, (value, bar)), (value, bar))
        report.emit(f"{mode:<6} {corner:<6} {mean * 1e3 if mean is not None else float('nan'):7.1f} "
                    f"{value * 1e3:7.1f} {bar * 1e3:6.1f}  {where}")

    report.title("Clock slew at the register clock pins (ps)")
    slews = report.items("clocks", r"slew/([^/]+)/([^/]+)")
    if not slews:
        report.miss("items slew/MODE/CORNER of the check clocks")
    worst_slew = None
    for (mode, corner), entry in sorted(slews.items()):
        found = report.bound(entry)
        if not found:
            continue
        value, bar, where = found
        if corner == "TT":
            worst_slew = (value, bar) if worst_slew is None else max(worst_slew, (value, bar))
        report.emit(f"{mode:<6} {corner:<6} {value:7.1f} (limit {bar:.0f})  {where}")
    if worst_slew is None:
        report.miss("clock slew at TT")
    return means, worst_skew, worst_slew


def electrical(report):
    report.title("Slew, capacitance and fanout")
    found = report.items("electrical", r"(slew|capacitance|fanout)/([^/]+)/([^/]+)")
    if not found:
        report.miss("items slew/MODE/CORNER of the check electrical")
    for (kind, mode, corner), entry in sorted(found.items()):
        report.emit(f"{kind:<12} {mode:<6} {corner:<4} {entry['status']:<5} {entry['text']}")


# =============================================================================
# Power and IR drop
# =============================================================================

def power(report, limits):
    report.title("Power at the workload (mW)")
    total = report.figure("power_mw")
    if total is None:
        return
    figures = report.data.get("figures", {})
    for part in ("internal", "switching", "leakage"):
        if f"{part}_power_mw" not in figures:
            report.miss(f"figure {part}_power_mw")
            continue
        report.emit(f"{part.capitalize():<26} {figures[part + '_power_mw']:8.1f}")
    report.emit()

    # Macro share by master, from sign-off's power of each instance with the
    # power that the configuration adds to each macro
    added = {}
    if limits is not None and limits.is_file():
        added = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    else:
        report.miss(f"limits file {limits}")
    table = report.path.parent / "power" / "instances.tsv"
    masters = {}
    if table.is_file():
        with open(table) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                if row["cell"] in added:
                    count, watts = masters.get(row["cell"], (0, 0.0))
                    masters[row["cell"]] = (count + 1, watts + float(row["total_w"]))
    else:
        report.miss(f"power of each instance {table}")
    for master, (count, watts) in sorted(masters.items()):
        report.emit(f"{f'{master} ({count})':<26} {watts * 1e3 + count * added[master]:8.1f}")
    for part in ("macro", "clock", "sequential", "combinational"):
        if f"{part}_power_mw" not in figures:
            report.miss(f"figure {part}_power_mw")
            continue
        report.emit(f"{part.capitalize():<26} {figures[part + '_power_mw']:8.1f}")
    report.emit(f"{'Total':<26} {total:8.1f}")


def mean_drop(report, net, supply_volts):
    """The mean drop over the instance rows of sign-off's voltage file, or None."""
    stem = re.sub(r"[^\w.!-]", "_", net)
    path = report.path.parent / "ir" / f"{stem}.voltage.csv"
    if not path.is_file():
        return None, path
    with open(path) as stream:
        volts = [float(row["Voltage"]) for row in csv.DictReader(stream) if row.get("Instance")]
    if not volts:
        report.miss(f"no instance voltage in {path}")
        return None, path
    average = sum(volts) / len(volts)
    nominal = supply_volts if average > supply_volts / 2 else 0.0
    return sum(abs(value - nominal) for value in volts) / len(volts), path


def ir_drop(report, power_config):
    report.title("Static IR drop")
    drops = report.items("ir", r"drop/(\w+)")
    if not drops:
        report.miss("items drop/NET of the check ir")
    sources = {}
    if power_config is None or not power_config.is_file():
        report.miss(f"power configuration {power_config}")
    else:
        sources = tomllib.loads(power_config.read_text()).get("power", {}).get("sources", {})
        if not sources:
            report.miss(f"no power.sources in {power_config}")
    report.emit(f"{'Rail':<5} {'Drop':>7} {'mV':>6} {'Mean mV':>8} {'Feeds':>6}  Worst place")
    found = {}
    for (net,), entry in sorted(drops.items()):
        bound = report.bound(entry)
        if not bound:
            continue
        share, bar, where = bound
        match = re.fullmatch(r"([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", where)
        if not match:
            report.miss(f"unread place of drop/{net}: {where}")
            continue
        millivolts = float(match[1])
        # The item gives the drop to three digits, so the supply that it implies
        # is rounded to 10 mV.
        supply = round(millivolts / 1e3 / (share / 100), 2)
        mean, path = mean_drop(report, net, supply)
        mean_text = f"{mean * 1e3:8.2f}" if mean is not None else f"{'-':>8}"
        feeds = len(sources.get(net, []))
        if not feeds:
            report.miss(f"no feed points of {net}")
        report.emit(f"{net:<5} {share:6.2f}% {millivolts:6.1f} {mean_text} {feeds:6d}  "
                    f"({float(match[3]):.1f}, {float(match[4]):.1f}) um, {match[2]}")
        found[net] = (share, millivolts, supply, bar)
    for net in sorted(set(sources) - {net for (net,) in drops}):
        report.emit(f"{net:<5} {'-':>7} {'-':>6} {'-':>8} {len(sources[net]):6d}")
    report.emit("The mean is taken over the instance rows of sign-off's voltage file, where it exists.")
    return found


# =============================================================================
# Measured against sign-off
# =============================================================================

def measured(report, files, means):
    if not files:
        return
    report.title("Measured mean arrival against sign-off (ps)")
    report.emit(f"{'Corner':<7} {'Measured':>9} {'Sign-off':>9} {'Diff':>6} {'Port regs':>10} {'Sign-off':>9}")
    port_counts = {}
    for (mode, corner), entry in report.items("clocks", r"port_skew/(func)/([^/]+)/clk").items():
        if match := re.search(r"of (\d+) port registers", entry["text"]):
            port_counts[corner] = int(match[1])
    for path in files:
        if not path.is_file():
            report.miss(f"measured figures {path}")
            continue
        text = path.read_text()
        corner = re.search(r"^Inputs, corner (\w+)$", text, re.M)
        mean = re.search(r"^Mean arrival, all\s+([-\d.]+)$", text, re.M)
        count = re.search(r"^Port registers\s+(\d+)$", text, re.M)
        if not (corner and mean and count):
            report.miss(f"no corner, mean arrival or port-register count in {path}")
            continue
        name = CORNERS.get(corner[1])
        theirs = means.get(("func", name))
        if theirs is None:
            report.miss(f"sign-off's func mean arrival at {name}")
            continue
        report.emit(f"{name:<7} {float(mean[1]):9.1f} {theirs * 1e3:9.1f} {float(mean[1]) - theirs * 1e3:+6.1f} "
                    f"{int(count[1]):10d} {port_counts.get(name, '-'):>9}")


# =============================================================================
# Integration allowances
# =============================================================================

def allowances(report, worst, worst_skew, worst_slew, drops):
    report.title("Integration allowances (ps unless stated)")
    report.emit(f"{'Allowance':<46} {'Figure':>8} {'Limit':>7} {'Left':>8}")
    setup = [value for (side, _, corner), value in worst.items() if side == "setup" and corner == "SS"]
    hold = [value for (side, _, corner), value in worst.items() if side == "hold" and corner == "FF"]
    if setup:
        report.emit(f"{'Setup slack at SS, all modes':<46} {ps(min(setup)):>8} {0:7.1f} {ps(min(setup)):>8}")
    else:
        report.miss("setup slack at SS")
    if hold:
        left = min(hold) * 1e3 - FLAT_HOLD_PS
        report.emit(f"{f'Hold slack at FF, less {FLAT_HOLD_PS:.0f} ps for flat timing':<46} {ps(min(hold)):>8} {0:7.1f} {left:+8.1f}")
    else:
        report.miss("hold slack at FF")
    if worst_slew is not None:
        value, bar = worst_slew
        report.emit(f"{'Clock slew at TT':<46} {value:8.1f} {bar:7.1f} {bar - value:+8.1f}")
    for corner in ("SS", "TT", "FF"):
        if corner not in worst_skew:
            report.miss(f"port-register skew at {corner}")
            continue
        value, bar = (number * 1e3 for number in worst_skew[corner])
        report.emit(f"{f'Port-register skew at {corner}':<46} {value:8.1f} {bar:7.1f} {bar - value:+8.1f}")
    for net, (share, millivolts, supply, bar) in sorted(drops.items()):
        limit_mv = supply * bar * 10
        report.emit(f"{f'IR drop on {net} (%)':<46} {share:8.2f} {bar:7.2f} {bar - share:+8.2f}")
        report.emit(f"{f'IR drop on {net} (mV)':<46} {millivolts:8.1f} {limit_mv:7.1f} {limit_mv - millivolts:+8.1f}")
    if not drops:
        report.miss("IR drop per rail")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Sign-off figures and integration allowances of one run.")
    parser.add_argument("report", nargs="?", type=Path, default=Path("build/signoff/sandperch_mf/report.json"))
    parser.add_argument("--power", type=Path, default=Path("signoff/sandperch_mf.power.toml"))
    parser.add_argument("--limits", type=Path, default=Path("signoff/sandperch_mf.limits.toml"))
    parser.add_argument("--db", type=Path, help="the measured database, held to the one that sign-off judged")
    parser.add_argument("--measured", type=Path, nargs="*", default=[], help="measured_CORNER.txt of measure_figures.tcl")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"signoff_figures.py: no sign-off report {args.report}; run sign-off first", file=sys.stderr)
        return 1
    report = Report(args.report)
    run_header(report, args.db)
    worst = slack(report)
    means, worst_skew, worst_slew = clocks(report)
    electrical(report)
    power(report, args.limits)
    drops = ir_drop(report, args.power)
    measured(report, args.measured, means)
    allowances(report, worst, worst_skew, worst_slew, drops)

    if report.missing:
        report.emit()
        report.emit(f"signoff_figures.py: {len(report.missing)} figures missing or unread")
    if args.out:
        args.out.write_text("\n".join(report.lines) + "\n")
    return 1 if report.missing else 0


if __name__ == "__main__":
    sys.exit(main())
