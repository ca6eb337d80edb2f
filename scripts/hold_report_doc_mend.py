#!/usr/bin/env python3
"""Hold report of a grade laid out again with the mends, with the elastic buffer's read margin."""

import argparse
import math
import os
import re
import sys

import hold_report_doc
import hold_report_doc_g13
from hold_report_doc import BadReport, field, heading, load, not_older, paragraph, same_file, table

NOT_COVERED = "What is not covered"
MISSES = "Figures that miss their limit:"
EBUF_CORNERS = ("SS", "FF")
MENDS = "the mends of the elastic buffer, the ``clk_half`` reset, the abort and the bus assertion"
SLIP = "the slip check's falling-edge rule mended"
TREE = "the top's clock tree built with leaves of a set cluster size and a leaf of its own for each lane clock pin"
# Rounding of the figures in the JSON
TOLERANCE_PS = 0.05


# Release, its grade's generator, the document's title and subject, and the make prefix of its grade
GRADES = {
    "1.2": (hold_report_doc, "Hold report, release 1.2", "Thionville-ACQ",
            f"release 1.2, which is release 1.1's design with {MENDS}, with both levels laid out again "
            "in release 1.0's flow",
            "r12"),
    "H8-1.1": (hold_report_doc, "H8 hold report, release 1.1", "Thionville-ACQ's derivative H8",
               f"H8 release 1.1, which is the derivative H8 with {MENDS}, with both levels laid out again "
               "and the routed top after its hold round in shift mode",
               "h8r11"),
    "G13-1.1": (hold_report_doc_g13, "G13 hold report, release 1.1", "Thionville-ACQ's speed grade G13",
                f"G13 release 1.1, which is speed grade G13 with {MENDS}, with both levels laid out again "
                "and after their hold round on the routed wires, timed with G13's own constraints",
                "g13r11"),
    "1.3": (hold_report_doc, "Hold report, release 1.3", "Thionville-ACQ",
            f"release 1.3, which is release 1.2's design with {SLIP}, with both levels laid out again "
            "in release 1.0's flow",
            "r13"),
    "H8-1.2": (hold_report_doc, "H8 hold report, release 1.2", "Thionville-ACQ's derivative H8",
               f"H8 release 1.2, which is H8 release 1.1's design with {SLIP}, with both levels laid out again "
               "and the routed top after its hold round in shift mode",
               "h8r12"),
    "G13-1.2": (hold_report_doc_g13, "G13 hold report, release 1.2", "Thionville-ACQ's speed grade G13",
                f"G13 release 1.2, which is G13 release 1.1's design with {SLIP}, with both levels laid out again "
                "and after their hold round on the routed wires, timed with G13's own constraints",
                "g13r12"),
    "1.4": (hold_report_doc, "Hold report, release 1.4", "Thionville-ACQ",
            f"release 1.4, which is release 1.3's design with both levels laid out again in release 1.0's "
            f"flow, except for {TREE}",
            "r14"),
    "G13-1.3": (hold_report_doc_g13, "G13 hold report, release 1.3", "Thionville-ACQ's speed grade G13",
                f"G13 release 1.3, which is G13 release 1.2's design with both levels laid out again in its flow, "
                f"except for {TREE}, and after their hold round on the routed wires, timed with G13's own constraints",
                "g13r13"),
}


def number(report, where, key):
    value = field(report, where, key, float)
    if not math.isfinite(value):
        raise BadReport(f"{where}: {key} is {value}")
    return value


def read_arrival(group, where):
    figures = {key: number(group, where, key)
               for key in ("arrival", "launch_latency", "data", "capture_latency", "check")}
    for key in ("startpoint", "endpoint"):
        figures[key] = field(group, where, key, str)
    total = figures["launch_latency"] + figures["data"] - figures["capture_latency"] + figures["check"]
    if abs(total - figures["arrival"]) > 4 * TOLERANCE_PS:
        raise BadReport(f"{where}: arrival {figures['arrival']} is not launch + data - capture + check ({total:.2f})")
    return figures


def read_margin(path, lane, corner, database):
    report = load(path)
    for key, expected in (("level", lane), ("corner", corner), ("mode", "func"), ("unit", "ps")):
        if field(report, path, key, str) != expected:
            raise BadReport(f"{path}: {key} {report[key]}, {expected} wanted")
    same_file(path, "database", field(report, path, "database", str), database)
    parasitics = field(report, path, "parasitics", str)
    constraints = field(report, path, "constraints", str)
    not_older(path, (database, parasitics, constraints))
    period = number(report, path, "period")
    limit = number(report, path, "limit")
    if period <= 0 or limit <= 0:
        raise BadReport(f"{path}: period {period} and limit {limit} must be positive")
    field(report, path, "limit_rule", str)
    field(report, path, "pointer_bound", float, allow_none=True)
    field(report, path, "pointer_bound_slack", float, allow_none=True)
    groups = {}
    for name in ("pointer", "entry"):
        group = field(report, path, name, dict)
        if field(group, f"{path}, {name}", "paths", int) < 2:
            raise BadReport(f"{path}, {name}: fewer than two paths")
        groups[name] = {side: read_arrival(field(group, f"{path}, {name}", side, dict), f"{path}, {name} {side}")
                        for side in ("latest", "earliest")}
    skew = field(report, path, "skew", dict)
    for side in ("early", "late"):
        pair = field(skew, f"{path}, skew", side, list)
        if len(pair) != 2 or not all(isinstance(value, (int, float)) and not isinstance(value, bool)
                                     and math.isfinite(value) for value in pair):
            raise BadReport(f"{path}: skew {side} is {pair!r}, two figures wanted")
    clearance = field(report, path, "clearance", dict)
    write = number(clearance, f"{path}, clearance", "write")
    rewrite = number(clearance, f"{path}, clearance", "rewrite")
    expected = {"write": 2 * period + groups["pointer"]["earliest"]["arrival"] - groups["entry"]["latest"]["arrival"],
                "rewrite": period - groups["pointer"]["latest"]["arrival"] + groups["entry"]["earliest"]["arrival"]}
    for kind, value in (("write", write), ("rewrite", rewrite)):
        if abs(value - expected[kind]) > 4 * TOLERANCE_PS:
            raise BadReport(f"{path}: clearance from the {kind} {value} does not follow from its arrivals "
                            f"({expected[kind]:.2f})")
    faults = field(report, path, "faults", list)
    if not all(isinstance(text, str) for text in faults):
        raise BadReport(f"{path}: faults are not all text")
    if field(report, path, "pass", bool) == bool(faults):
        raise BadReport(f"{path}: pass is {report['pass']} with {len(faults)} faults")
    return report


def read_margins(folder, lane, database):
    margins = {corner: read_margin(os.path.join(folder, f"ebuf_margin_{corner}.json"), lane, corner, database)
               for corner in EBUF_CORNERS}
    periods = {margins[corner]["period"] for corner in EBUF_CORNERS}
    if len(periods) != 1:
        raise BadReport(f"{folder}: the corners give periods {sorted(periods)}")
    return margins


def ps(value):
    return f"{value:.1f}"


def clearance_misses(margins):
    misses = []
    for corner in EBUF_CORNERS:
        report = margins[corner]
        for kind in ("write", "rewrite"):
            value = report["clearance"][kind]
            if value < report["limit"]:
                misses.append((corner, kind, value, report["limit"]))
    return misses


def margin_section(margins, prefix, misses):
    first = margins[EBUF_CORNERS[0]]
    period = first["period"]
    out = heading("Elastic buffer read margin", "-")
    out += paragraph(
        "Each lane takes its ADC samples through a four-entry elastic buffer. The read register",
        "(``u_ebuf/read_data*`` and ``u_ebuf/read_lap_good``) takes entry k at the second ``clk_smp``",
        "edge after the first stage of the rising-edge pointer synchronizer",
        "(``u_ebuf/u_pointer_sync/stage1*``) has taken the Gray write pointer, and sample k+4 writes",
        "the entry again four ADC edges after sample k. Both paths cross from the ADC clock, whose",
        "phase is unknown, so the sign-off times them against their bounds only, and the read's",
        "margin against both writes is measured here.")
    out += paragraph(
        "Let w be the ADC edge that writes entry k, E1 the ``clk_smp`` edge at which the first stage",
        "takes its pointer, and T the period. E1 - w lies between the pointer's effective arrival",
        "P and T + P, the read comes at E1 + 2T and the rewrite at w + 4T. The read therefore",
        "clears the write by 2T + P(earliest) - E(latest) and the rewrite by T - P(latest) +",
        "E(earliest), where E is the entries' effective arrival at the read register.")
    out += paragraph(
        "An effective arrival is the launch clock latency plus the data path, less the capture",
        "clock latency, plus the capture flop's setup time (or less its hold time, for the entries'",
        "earliest arrival). The latencies are those of the propagated clocks in the routed lane,",
        "late against early for the latest arrival and early against late for the earliest. The",
        "crossing's exceptions are taken out of the measuring session, and the clock uncertainty",
        "is not counted. The pointer's earliest arrival counts against the setup time, because",
        "the first stage takes a new pointer only once it arrives a setup time ahead of the edge.")
    rows = []
    for corner in EBUF_CORNERS:
        report = margins[corner]
        pointer, entry = report["pointer"], report["entry"]
        skew = report["skew"]
        low = min(skew["early"][0], skew["late"][0])
        high = max(skew["early"][1], skew["late"][1])
        passed = all(report["clearance"][kind] >= report["limit"] for kind in ("write", "rewrite"))
        rows.append([corner, ps(pointer["latest"]["arrival"]), ps(pointer["earliest"]["arrival"]),
                     ps(entry["latest"]["arrival"]), ps(entry["earliest"]["arrival"]),
                     f"{ps(low)} to {ps(high)}", ps(report["clearance"]["write"]),
                     ps(report["clearance"]["rewrite"]), ps(report["limit"]), "pass" if passed else "FAIL"])
    out += table(["Corner", "Pointer, latest (ps)", "Pointer, earliest (ps)", "Entry, latest (ps)",
                  "Entry, earliest (ps)", "Skew, read register less first stage (ps)",
                  "Clearance from the write (ps)", "Clearance from the rewrite (ps)", "Limit (ps)", "Result"], rows)
    example = margins["SS"]
    rule = first["limit_rule"]
    if rule == "EBUF_CLEARANCE_MIN":
        rule = "set by ``EBUF_CLEARANCE_MIN``"
    rule = re.sub(r"\b(clk_\w+)", r"``\1``", rule)
    out += paragraph(
        f"For example, at SS the rewrite is cleared by {ps(period)} - {ps(example['pointer']['latest']['arrival'])}",
        f"+ {ps(example['entry']['earliest']['arrival'])} = {ps(example['clearance']['rewrite'])} ps. The skew column",
        "gives the spread of the read register's clock latency less the first stage's, early and",
        f"late together. The limit of both clearances is {rule} ({ps(first['limit'])} ps).")
    rows = []
    for corner in EBUF_CORNERS:
        report = margins[corner]
        for group in ("pointer", "entry"):
            for side in ("latest", "earliest"):
                path = report[group][side]
                rows.append([corner, f"{group}, {side}", ps(path["launch_latency"]), ps(path["data"]),
                             ps(path["capture_latency"]), ps(path["check"]),
                             f"``{path['startpoint']}``", f"``{path['endpoint']}``"])
    out += table(["Corner", "Arrival", "Launch latency (ps)", "Data path (ps)", "Capture latency (ps)",
                  "Setup or hold (ps)", "Startpoint", "Endpoint"], rows)
    bounds = [(corner, margins[corner]["pointer_bound"], margins[corner]["pointer_bound_slack"])
              for corner in EBUF_CORNERS]
    if all(bound is not None for _, bound, _ in bounds):
        text = [f"The lane's constraints bound the pointer's data path to {ps(bounds[0][1])} ps without clock",
                "latency, so that the sign-off holds any later layout to it. Its worst slack against that bound is",
                " and ".join(f"{ps(slack)} ps at {corner}" for corner, _, slack in bounds) + "."]
        missed = [corner for corner, _, slack in bounds if slack < 0]
        if missed:
            text += [f"The layout tool reads the bound missed at {' and '.join(missed)}, and the sign-off's setup",
                     "check at that corner decides it. The clearances above use the measured arrival all the same."]
        out += paragraph(*text)
    out += paragraph(
        f"Measured by ``scripts/ebuf_margin.tcl`` (``make {prefix}-ebuf-margin``), one session a corner",
        f"in ``func`` mode, on ``{first['database']}`` with ``{first['parasitics']}`` and",
        f"``{first['constraints']}``. TT is not measured.")
    found = clearance_misses(margins)
    for corner, kind, value, limit in found:
        misses.append(f"elastic buffer clearance from the {kind} at {corner} {value:.1f} ps below {limit:.1f} ps")
    if found:
        out += paragraph(*[f"The clearance from the {kind} at {corner}, {ps(value)} ps, is below its limit of {ps(limit)} ps."
                           for corner, kind, value, limit in found])
    for corner in EBUF_CORNERS:
        for text in margins[corner]["faults"]:
            if not text.startswith("clearance from the "):
                misses.append(f"elastic buffer measurement at {corner}: {text}")
                out += paragraph(f"The measurement at {corner} failed: {text}.")
    return out


def insert_before(path, marker, section):
    with open(path) as handle:
        lines = handle.read().split("\n")
    at = [number for number, line in enumerate(lines[:-1])
          if line == marker and lines[number + 1] == "-" * len(marker)]
    if len(at) != 1:
        raise SystemExit(f"hold report: {path} has {len(at)} sections {marker!r}, 1 wanted")
    lines[at[0]:at[0]] = section
    text = "\n".join(lines).replace("scripts/hold_report_doc.py", "scripts/hold_report_doc_mend.py")
    with open(path, "w") as handle:
        handle.write(text)


# The last section's list of misses, with the margin's added
def name_misses(path, misses):
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    at = [number for number, line in enumerate(lines) if line.startswith(MISSES)]
    if at:
        end = at[0]
        while end < len(lines) and lines[end]:
            end += 1
        lines[at[0]:end] = paragraph(MISSES, ", ".join(misses) + ".")[:-1]
    else:
        lines += [""] + paragraph(MISSES, ", ".join(misses) + ".")[:-1]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The grade's document, with the margin's section ahead of its limits
def write_with_margin(margins, prefix):
    base_write = hold_report_doc.write

    def write(args, holds, shares, stream):
        misses = base_write(args, holds, shares, stream)
        section_misses = []
        section = margin_section(margins, prefix, section_misses)
        insert_before(args.out, NOT_COVERED, section)
        if section_misses:
            name_misses(args.out, misses + section_misses)
        return misses + section_misses
    return write


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--release")
    parser.add_argument("--lane-database")
    parser.add_argument("--out")
    parser.add_argument("--lane", default=os.environ.get("LANE") or "acq_lane")
    known, _ = parser.parse_known_args()
    if known.release not in GRADES:
        print(f"hold report: release {known.release!r} is not one of {', '.join(GRADES)}", file=sys.stderr)
        return 2
    generator, title, design, subject, prefix = GRADES[known.release]
    folder = os.environ.get("HOLD_EBUF_DIR")
    if not folder or not known.lane_database:
        print("hold report: HOLD_EBUF_DIR or --lane-database not given, so the read margin can't be read",
              file=sys.stderr)
        return 2
    try:
        margins = read_margins(folder, known.lane, known.lane_database)
    except BadReport as error:
        print(f"hold report: {error}; {known.out} not written", file=sys.stderr)
        return 2

    def grade(release):
        return title, design, subject, f"{prefix}-hold-report"

    hold_report_doc.grade = grade
    hold_report_doc_g13.grade = grade
    hold_report_doc.write = write_with_margin(margins, prefix)
    return generator.main()


if __name__ == "__main__":
    sys.exit(main())
