#!/usr/bin/env python3
"""Hold report of one run, written as reStructuredText from the report scripts' JSON."""

import argparse
import json
import os
import re
import sys
import textwrap

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLASSES = ("cross-domain", "macro", "scan", "other")
STREAM_CORNER = "FF"

# As the report scripts name hold cells
HOLD_BUFFER_NAME = re.compile(r"hold[0-9]")
DELAY_CELL_MASTER = re.compile(r"HB[0-9]")


class BadReport(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise BadReport(f"{path} is missing")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise BadReport(f"{path} can't be parsed: {error}")


def field(report, path, key, kind, allow_none=False):
    if not isinstance(report, dict) or key not in report:
        raise BadReport(f"{path}: no {key}")
    value = report[key]
    if value is None and allow_none:
        return None
    if kind is float and isinstance(value, int) and not isinstance(value, bool):
        value = float(value)
    if not isinstance(value, kind) or (kind is not bool and isinstance(value, bool)):
        raise BadReport(f"{path}: {key} is {value!r}, not a {kind.__name__}")
    return value


def not_older(path, sources):
    for source in sources:
        if not os.path.isfile(source):
            raise BadReport(f"{source}, which {path} was written from, is missing")
        if os.path.getmtime(path) < os.path.getmtime(source):
            raise BadReport(f"{path} is older than {source}")


def same_file(path, key, written, expected):
    if os.path.normpath(written) != os.path.normpath(expected):
        raise BadReport(f"{path}: {key} {written}, but this report is for {expected}")


def read_hold(path, level, corner, mode, database, parasitics, top):
    report = load(path)
    for key, expected in (("level", level), ("corner", corner), ("mode", mode)):
        if field(report, path, key, str) != expected:
            raise BadReport(f"{path}: {key} {report[key]}, {expected} wanted")
    same_file(path, "database", field(report, path, "database", str), database)
    same_file(path, "parasitics", field(report, path, "parasitics", str), parasitics)
    not_older(path, (database, parasitics))
    field(report, path, "pass", bool)
    field(report, path, "listed_below", float)
    classes = field(report, path, "classes", dict)
    for name in CLASSES:
        if name not in classes:
            raise BadReport(f"{path}: no class {name}")
        entry = classes[name]
        where = f"{path}, class {name}"
        endpoints = field(entry, where, "endpoints", int)
        field(entry, where, "below", int)
        worst = field(entry, where, "worst", float, allow_none=True)
        if worst is None and endpoints:
            raise BadReport(f"{where}: {endpoints} endpoints but no worst slack")
        field(entry, where, "tns", float)
        field(entry, where, "hold_cells", int)
        field(entry, where, "hold_cell_area_um2", float)
    cells = field(report, path, "hold_cells", dict)
    where = f"{path}, hold cells"
    total = field(cells, where, "total", int)
    field(cells, where, "area_um2", float)
    field(cells, where, "shared", int)
    untimed = field(cells, where, "untimed", int)
    field(cells, where, "untimed_area_um2", float)
    field(cells, where, "untraced", int)
    attributed = sum(classes[name]["hold_cells"] for name in CLASSES) + untimed
    if attributed != total:
        raise BadReport(f"{where}: {attributed} attributed of {total}")
    stream = report.get("stream", "absent")
    if stream == "absent":
        raise BadReport(f"{path}: no stream")
    if level == top and mode == "func":
        where = f"{path}, stream"
        if stream is None:
            raise BadReport(f"{where}: no lane stream paths")
        if field(stream, where, "endpoints", int) == 0:
            raise BadReport(f"{where}: no endpoints")
        field(stream, where, "below", int)
        field(stream, where, "worst", float)
    return report


def read_share(path, level, database):
    report = load(path)
    if field(report, path, "level", str) != level:
        raise BadReport(f"{path}: level {report['level']}, {level} wanted")
    same_file(path, "database", field(report, path, "database", str), database)
    not_older(path, (database,))
    for key in ("hold_buffers", "buffers", "delay_cells", "repair_delay_cells"):
        field(report, path, key, int)
    for key in ("cell_area_um2", "hold_buffer_area_um2", "buffer_area_um2", "delay_cell_area_um2",
                "repair_delay_cell_area_um2", "share_pct", "delay_cell_share_pct", "limit_pct"):
        field(report, path, key, float)
    field(report, path, "pass", bool)
    if report["cell_area_um2"] <= 0:
        raise BadReport(f"{path}: no standard-cell area")
    return report


def read_stream(path, sources):
    report = load(path)
    for key, expected in (("view", "flat"), ("corner", STREAM_CORNER), ("mode", "func")):
        if field(report, path, key, str) != expected:
            raise BadReport(f"{path}: {key} {report[key]}, {expected} wanted")
    for key, expected in sources.items():
        same_file(path, key, field(report, path, key, str), expected)
    not_older(path, sources.values())
    endpoints = field(report, path, "endpoints", int)
    if endpoints == 0:
        raise BadReport(f"{path}: no stream endpoints")
    field(report, path, "below", int)
    field(report, path, "worst", float)
    field(report, path, "listed_below", float)
    field(report, path, "pass", bool)
    field(report, path, "capture", str)
    field(report, path, "launch", str)
    lanes = field(report, path, "lanes", dict)
    if len(lanes) != 8:
        raise BadReport(f"{path}: {len(lanes)} lanes, 8 wanted")
    for lane, entry in lanes.items():
        field(entry, f"{path}, {lane}", "worst", float)
        field(entry, f"{path}, {lane}", "endpoint", str)
    checks = field(field(report, path, "paths", dict), path, "checks", list)
    if len(checks) != min(10, endpoints):
        raise BadReport(f"{path}: {len(checks)} detailed paths, {min(10, endpoints)} wanted")
    for number, check in enumerate(checks, 1):
        where = f"{path}, path {number}"
        for key in ("startpoint", "endpoint", "source_clock", "target_clock"):
            field(check, where, key, str)
        for key in ("data_arrival_time", "required_time", "slack", "crpr"):
            field(check, where, key, float)
        for key in ("source_clock_path", "target_clock_path", "source_path"):
            if not field(check, where, key, list):
                raise BadReport(f"{where}: {key} is empty")
            for point in check[key]:
                field(point, f"{where}, {key}", "arrival", float)
                field(point, f"{where}, {key}", "pin", str)
    return report


# Text

def ps(seconds):
    return seconds * 1e12


def slack_text(value):
    return "none" if value is None else f"{value:+.1f}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append((("   * - " if number == 0 else "     - ") + str(cell)).rstrip())
    return lines + [""]


# Inline literals are kept on one line.
def paragraph(*parts):
    text = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), " ".join(parts))
    lines = textwrap.wrap(text, 88, break_on_hyphens=False, break_long_words=False)
    return [line.replace("\0", " ") for line in lines] + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def count_area(count, area):
    return f"{count:,} / {area:.2f}"


def hold_cells_on(check):
    names = set()
    for point in check["source_path"]:
        instance = point.get("instance") or point["pin"].rsplit("/", 1)[0]
        leaf = instance.rsplit("/", 1)[-1]
        if HOLD_BUFFER_NAME.match(leaf) or DELAY_CELL_MASTER.match(point.get("cell", "")):
            names.add(instance)
    return len(names)


# H8 is a grade of its own, which keeps release 1.0's ports, clocks and constraints.
def grade(release):
    if release == "H8":
        return ("H8 hold report", "Thionville-ACQ's derivative H8",
                "derivative H8, with its routed top after its hold round in shift mode, timed with "
                "release 1.0's constraints",
                "h8-hold-report")
    if release == "1.0":
        top_kind = "release 1.0's routed top"
    else:
        top_kind = f"the routed top of release {release}, the ECO on release 1.0's"
    return "Hold report", "Thionville-ACQ", f"release {release}, with {top_kind}", "hold-report"


def write(args, holds, shares, stream):
    misses = []
    lane, top = args.lane, args.top
    levels = (lane, top)
    title, design, subject, target = grade(args.release)
    report_dir = os.path.dirname(os.path.normpath(args.lane_reports))
    out = heading(title, "=")
    out += [".. Generated by scripts/hold_report_doc.py: edit the scripts, not this file.", ""]
    out += paragraph(
        f"Hold is checked on both levels of {design}, the lane (``{lane}``) and the top",
        f"(``{top}``) with its eight lanes, at the SS, TT and FF corners in the functional",
        "(``func``) and scan shift (``shift``) modes. It binds at FF, where the lanes' stream,",
        "launched on eight ``clk_smp`` branches, is captured on the divided ``clk_half`` at the top.")
    out += paragraph(
        f"This report is of {subject}. It was generated from run",
        f"{args.run} by ``scripts/hold_report_doc.py`` (``make {target} RUN={args.run}``), from",
        "the routed databases below, with parasitics",
        "extracted from each level's final DEF as the sign-off extracts them. The top is timed with",
        "each lane as a block with its timing view at the same corner, except for the lanes'",
        "stream, which is timed flat.")
    out += table(["Level", "Database", "Parasitics", "Lane view"], [
        [f"``{lane}``", f"``{args.lane_database}``", f"``{args.lane_parasitics}``", "(none)"],
        [f"``{top}``", f"``{args.top_database}``", f"``{args.top_parasitics}``",
         f"``{args.lane_view}/{lane}_<corner>.lib``"],
    ])
    out += paragraph(
        "Slacks are in ps, with the 10 ps hold uncertainty and the on-chip variation that the",
        "constraints of each mode set. The memories have typical timing views only, which the",
        "constraints derate twice as far as the cells, so the macro rows are estimates. So are the",
        "top's rows, in as far as they rest on the lane's timing view.")
    out += paragraph(
        "The constraints count each port delay from a register clock pin, and the reports take",
        "the pin that the sign-off takes: the rising-edge register clock pin nearest the clock's",
        "mean arrival over all its register clock pins (memories and lanes left out), measured",
        "with the parasitics read. Run by the layout tool, the sign-off's helper would pick",
        "another pin by a rule of its own, and the same path would get another figure in the two",
        f"reports. The report files in ``{report_dir}/`` name the pin that each session takes.",
        "With the layout tool's timer set as",
        "the sign-off's (``tools/report_timer.tcl``), a path from an input port has the sign-off's",
        "figure within 1 ps. Where two pins lie equally near the mean, to a few hundredths of a",
        "ps, the two timers can still take different ones. Paths to output ports are timed",
        "stricter than by the sign-off, because the layout tool's timer takes the reference pin's",
        "early arrival for setup and its late one for hold, with the common clock path credited.")

    # Summary
    out += heading("Summary", "-")
    out += paragraph("Worst hold slack of each level over all classes:")
    rows = []
    for level in levels:
        for mode in MODES:
            row = [f"``{level}``", mode]
            for corner in CORNERS:
                report = holds[level, corner, mode]
                worsts = [entry["worst"] for entry in report["classes"].values() if entry["worst"] is not None]
                row.append(slack_text(min(worsts)) if worsts else "none")
                if not report["pass"]:
                    misses.append(f"{level} {mode} {corner} hold")
            rows.append(row)
    out += table(["Level", "Mode"] + [f"{corner} (ps)" for corner in CORNERS], rows)
    rows = []
    for level in levels:
        share = shares[level]
        if not share["pass"]:
            misses.append(f"{level} hold-cell share {share['share_pct']:.2f}% not under {share['limit_pct']:g}%")
        rows.append([f"``{level}``", f"{share['cell_area_um2']:,.1f}",
                     count_area(share["buffers"], share["buffer_area_um2"]),
                     count_area(share["delay_cells"], share["delay_cell_area_um2"]),
                     count_area(share["hold_buffers"], share["hold_buffer_area_um2"]),
                     f"{share['share_pct']:.2f}", f"under {share['limit_pct']:g}",
                     "pass" if share["pass"] else "FAIL"])
    worst = stream["worst"]
    if not stream["pass"]:
        misses.append(f"lane stream hold at {STREAM_CORNER}")
    out += paragraph(
        f"The lanes' stream into the top has {slack_text(worst)} ps at {STREAM_CORNER}, timed flat",
        f"over {stream['endpoints']:,} endpoints (see `Lane stream at {STREAM_CORNER}`_).")

    # Budget
    out += heading("Hold cells", "-")
    out += paragraph(
        "Hold buffers are the buffers that hold repair placed (named ``hold1``, ``hold2`` and so",
        "on), and delay cells are the ``HB*`` cells, whichever repair placed them. Together they",
        "count against the specification's hold-cell budget, as a share of each level's",
        "standard-cell area without taps, fillers and blocks. A lane's cells therefore count in",
        "the lane, once, and not again at the top.")
    out += table(["Level", "Cell area (um2)", "Hold buffers (cells / um2)", "Delay cells (cells / um2)",
                  "Together (cells / um2)", "Share (%)", "Limit (%)", "Result"], rows)
    for level in levels:
        share = shares[level]
        others = share["delay_cells"] - share["repair_delay_cells"]
        if others:
            out += paragraph(
                f"Of the {share['delay_cells']:,} delay cells in ``{level}``,",
                f"{share['repair_delay_cells']:,} were placed by hold repair and {others:,} by the",
                "buffering of later repair steps, for which the delay cells are free once hold repair",
                "has run. They are counted all the same.")

    # Classes
    out += heading("Classes", "-")
    out += paragraph(
        "Each endpoint with a hold check is counted once, by its worst hold path, in the first of",
        "these classes that the path fits:")
    out += [
        "- scan: the path starts or ends at a scan pin (``SI``, ``SE``, a lockup latch, or a",
        "  ``scan_*`` port of the level or of a lane),",
        "- cross-domain: its launch and capture clocks differ, or it starts or ends at a lane's",
        "  pin at the top,",
        "- macro: it starts or ends at a memory pin,",
        "- other: every other path.",
        "",
    ]
    out += paragraph(
        "Each hold buffer and delay cell is followed forward, through buffers and logic, to the",
        "register, memory and lane pins and the output ports that it reaches. The cell is counted",
        "whole in the class of the endpoint with the least hold slack among them, since that is",
        "the endpoint that repair was most likely serving. A cell whose endpoints have no hold",
        "check in the mode (such as a synchronizer's first stage or a constant test input) is",
        "counted as untimed. The attribution is made anew at every corner and mode, so the split",
        "can differ a little between tables, while the totals always match the level's count",
        "above. An endpoint's class can also change with the corner, when another path becomes",
        "its worst.")

    for level in levels:
        out += heading(f"``{level}``", "-")
        for mode in MODES:
            out += heading(f"``{level}``, ``{mode}`` mode", "~")
            rows = []
            shared = []
            for corner in CORNERS:
                report = holds[level, corner, mode]
                below = f"{report['listed_below']:g}"
                for name in CLASSES:
                    entry = report["classes"][name]
                    rows.append([corner, name, f"{entry['endpoints']:,}", slack_text(entry["worst"]),
                                 f"{entry['below']:,}",
                                 count_area(entry["hold_cells"], entry["hold_cell_area_um2"])])
                cells = report["hold_cells"]
                rows.append([corner, "untimed", "", "", "",
                             count_area(cells["untimed"], cells["untimed_area_um2"])])
                shared.append(f"{cells['shared']} at {corner}")
            out += table(["Corner", "Class", "Endpoints", "Worst (ps)", f"Below {below} ps",
                          "Hold cells (cells / um2)"], rows)
            failed = [corner for corner in CORNERS if not holds[level, corner, mode]["pass"]]
            verdict = "Every corner meets hold." if not failed else \
                "Hold is missed at " + ", ".join(failed) + "."
            out += paragraph(verdict, "Hold cells that serve endpoints of more than one class:",
                             ", ".join(shared) + ".")

    # Stream
    capture = stream["capture"].rstrip("/*")
    top_view = holds[top, STREAM_CORNER, "func"]["stream"]
    out += heading(f"Lane stream at {STREAM_CORNER}", "-")
    out += paragraph(
        f"The stream paths start at a ``{stream['launch']}`` register inside a lane (``u_lane0`` to",
        f"``u_lane7``) and end at the D pin of a ``{capture}`` register on ``clk_half``. They are",
        f"timed flat at {STREAM_CORNER} in ``func`` mode, with both routed netlists",
        f"(``{args.top_netlist}`` and ``{args.lane_netlist}``) and both levels' extracted",
        "parasitics, the lane's read under each lane instance. The launch register, the lane's",
        "clock branch and its output wiring are then the real ones rather than the lane's timing",
        "view. The top's own figure with that view is given for comparison.")
    out += table(["View", "Endpoints", f"Below {stream['listed_below']:g} ps", "Worst (ps)"], [
        ["flat, both netlists and parasitics", f"{stream['endpoints']:,}", f"{stream['below']:,}",
         slack_text(stream["worst"])],
        ["top, with the lane's timing view", f"{top_view['endpoints']:,}", f"{top_view['below']:,}",
         slack_text(top_view["worst"])],
    ])
    out += paragraph("The worst stream endpoint of each lane, flat:")
    out += table(["Lane", "Worst (ps)", "Endpoint"],
                 [[f"``{lane}``", slack_text(entry["worst"]), f"``{entry['endpoint']}``"]
                  for lane, entry in sorted(stream["lanes"].items())])
    checks = stream["paths"]["checks"]
    out += paragraph(
        f"The {len(checks)} worst stream endpoints, flat. Launch and capture are the clock arrivals",
        "at the two registers' clock pins. The required time adds the uncertainty and the capture",
        "register's hold time to the capture arrival, less the common-path pessimism removal",
        "(CRPR). The last column counts the hold buffers and delay cells on the data path.")
    rows = []
    for number, check in enumerate(checks, 1):
        rows.append([number, f"``{check['startpoint']}``", f"``{check['endpoint']}``",
                     f"{ps(check['source_clock_path'][-1]['arrival']):.1f}",
                     f"{ps(check['target_clock_path'][-1]['arrival']):.1f}",
                     f"{ps(check['data_arrival_time']):.1f}", f"{ps(check['required_time']):.1f}",
                     f"{ps(check['crpr']):.1f}", slack_text(ps(check["slack"])), hold_cells_on(check)])
    out += table(["Rank", "Startpoint", "Endpoint", "Launch (ps)", "Capture (ps)", "Arrival (ps)",
                  "Required (ps)", "CRPR (ps)", "Slack (ps)", "Hold cells"], rows)

    # Limits of this report
    out += heading("What is not covered", "-")
    out += paragraph(
        "The stream is timed flat at FF in ``func`` mode only. At SS and TT, and for the paths",
        "that cross the lane boundary in ``shift`` mode, the top's figures rest on the lane's",
        "timing view. Paths inside a lane are reported with the lane, and the top's tables count",
        "the top's own endpoints and the lanes' pins.")
    if misses:
        out += paragraph("Figures that miss their limit:", ", ".join(misses) + ".")
    text = "\n".join(out).rstrip("\n") + "\n"
    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.out)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True)
    parser.add_argument("--release", required=True, help="release that the routed top belongs to, such as 1.1")
    parser.add_argument("--lane-reports", required=True)
    parser.add_argument("--top-reports", required=True)
    parser.add_argument("--stream", required=True)
    parser.add_argument("--lane-database", required=True)
    parser.add_argument("--lane-parasitics", required=True)
    parser.add_argument("--lane-view", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--top-parasitics", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    # A grade of its own names its levels in LANE and TOP, as for the report scripts.
    parser.add_argument("--lane", default=os.environ.get("LANE") or "acq_lane")
    parser.add_argument("--top", default=os.environ.get("TOP") or "acq_top")
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", args.run):
        print(f"hold report: run name {args.run!r} is not a plain name", file=sys.stderr)
        return 2

    try:
        databases = {args.lane: (args.lane_database, args.lane_parasitics, args.lane_reports),
                     args.top: (args.top_database, args.top_parasitics, args.top_reports)}
        holds = {}
        shares = {}
        for level, (database, parasitics, folder) in databases.items():
            for mode in MODES:
                for corner in CORNERS:
                    path = os.path.join(folder, f"hold_{mode}_{corner}.json")
                    holds[level, corner, mode] = read_hold(path, level, corner, mode, database, parasitics,
                                                           args.top)
            shares[level] = read_share(os.path.join(folder, "hold_buffers.json"), level, database)
            for mode in MODES:
                for corner in CORNERS:
                    total = holds[level, corner, mode]["hold_cells"]["total"]
                    if total != shares[level]["hold_buffers"]:
                        raise BadReport(f"{level} {mode} {corner}: {total} hold cells attributed, "
                                        f"{shares[level]['hold_buffers']} counted in hold_buffers.json")
        for corner in CORNERS:
            view = os.path.join(args.lane_view, f"{args.lane}_{corner}.lib")
            for mode in MODES:
                not_older(os.path.join(args.top_reports, f"hold_{mode}_{corner}.json"), (view,))
        stream = read_stream(args.stream, {
            "top_netlist": args.top_netlist, "lane_netlist": args.lane_netlist,
            "top_parasitics": args.top_parasitics, "lane_parasitics": args.lane_parasitics})
    # A missing or incomplete report writes nothing and exits 2, so that make
    # can tell it from a written report with a figure over its limit (1).
    except BadReport as error:
        print(f"hold report: {error}; {args.out} not written", file=sys.stderr)
        return 2

    misses = write(args, holds, shares, stream)
    print(f"hold report: {args.out} written from run {args.run}")
    if misses:
        print("hold report: FAIL " + "; ".join(misses), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
