#!/usr/bin/env python3
"""G13 hold report: the releases' hold report with the routed hold round's margin and its basis."""

import os
import sys

import hold_margin
import hold_report_doc
from hold_report_doc import heading, paragraph, table

NOT_COVERED = "What is not covered"


# G13 has constraints of its own for its faster clocks.
def grade(release):
    return ("G13 hold report", "Thionville-ACQ's speed grade G13",
            "speed grade G13, with both levels after their hold round on the routed wires, timed with "
            "G13's own constraints",
            "g13-hold-report")


def signed(value):
    return f"{value:+.2f}"


# The routed hold round's margin and the measurement that it rests on
def margin_section(levels, margins, misses):
    basis_below = hold_margin.BASIS_BELOW_PS
    corner = hold_margin.MARGIN_CORNER
    out = heading("Margin of the routed hold round", "-")
    out += paragraph(
        f"Both levels get a hold round on their routed wires, which repairs every endpoint at {corner}",
        "in both modes to a hold slack of at least a margin, as the layout tool reads it. The tool's",
        "reading is not the sign-off's, so the margin must cover the amount by which the tool reads",
        "an endpoint better than the sign-off does. We measure that amount on the routed levels",
        "themselves.")
    out += paragraph(
        f"The round's check after repair writes the layout tool's worst hold slack of every endpoint at {corner}.",
        f"The sign-off's timing at {corner} gives its own for the same level, the least of the endpoint's hold,",
        "output hold and removal rows. The two are matched by endpoint pin. The difference is the",
        "tool's slack less the sign-off's, so a positive difference is an endpoint that the tool",
        "reads better than the sign-off. The readings compared are these files:")
    rows = []
    for level in levels:
        for mode in hold_margin.MARGIN_MODES:
            reading = margins[level]["modes"][mode]
            rows.append([f"``{level}``", mode, f"``{reading['tool_path']}``", f"``{reading['signoff_path']}``"])
    out += table(["Level", "Mode", "Layout tool", "Sign-off"], rows)

    rows = []
    for level in levels:
        for mode in hold_margin.MARGIN_MODES:
            reading = margins[level]["modes"][mode]
            rows.append([f"``{level}``", mode, f"{reading['compared']:,}", signed(reading["tool_worst"][0]),
                         signed(reading["signoff_worst"][0]), signed(reading["largest"][0]),
                         signed(reading["mean"])])
    out += table(["Level", "Mode", "Endpoints", "Worst, tool (ps)", "Worst, sign-off (ps)",
                  "Largest difference (ps)", "Mean difference (ps)"], rows)
    unmatched = []
    for level in levels:
        for mode in hold_margin.MARGIN_MODES:
            reading = margins[level]["modes"][mode]
            if reading["complete"]:
                continue
            text = [f"In ``{level}``, ``{mode}`` mode, the layout tool reads {reading['tool_endpoints']:,}",
                    f"endpoints and the sign-off {reading['signoff_endpoints']:,}, of which",
                    f"{reading['compared']:,} are in both."]
            for side, names in (("the tool", reading["tool_only"]), ("the sign-off", reading["signoff_only"])):
                if names:
                    text.append(f"{len(names):,} are read by {side} alone (such as ``{names[0]}``).")
            unmatched += paragraph(*text)
            misses.append(f"{level} {mode} margin basis with {reading['tool_endpoints']} endpoints read by the "
                          f"layout tool and {reading['signoff_endpoints']} by the sign-off")
    if unmatched:
        out += unmatched
    else:
        out += paragraph("Every endpoint of each reading is found in the other.")

    out += paragraph("The largest difference among the endpoints that the tool reads close to the limit:")
    rows = []
    for level in levels:
        for mode in hold_margin.MARGIN_MODES:
            reading = margins[level]["modes"][mode]
            for limit in hold_margin.BELOW_PS:
                count, found = reading["below"][limit]
                rows.append([f"``{level}``", mode, f"{limit}", f"{count:,}", signed(found[0]) if found else "none",
                             f"``{found[1]}``" if found else "(none)"])
    out += table(["Level", "Mode", "Tool below (ps)", "Endpoints", "Largest difference (ps)", "Endpoint"], rows)

    out += paragraph(
        "The round repairs each level to the smallest whole ps at or above the largest difference",
        f"among the endpoints that the tool reads below {basis_below} ps, in either mode. Repair only moves",
        f"endpoints that it reads below the margin. Those that it reads at {basis_below} ps or more do not",
        "set the margin, and the table gives the least sign-off slack among them.")
    rows = []
    for level in levels:
        margin = margins[level]
        basis = margin["basis"]
        clear = [margin["modes"][mode]["clear_signoff_worst"] for mode in hold_margin.MARGIN_MODES]
        clear = [found for found in clear if found]
        if basis and not margin["covers"]:
            misses.append(f"{level} routed hold margin {margin['in_use']:g} ps below the measured {basis[0]:.2f} ps")
        rows.append([f"``{level}``", signed(basis[0]) if basis else "none",
                     f"{basis[1]}, ``{basis[2]}``" if basis else "(none)", f"{margin['needed']}",
                     f"{margin['in_use']:g}", signed(min(clear)[0]) if clear else "none",
                     "covers" if margin["covers"] else "FAIL"])
    out += table(["Level", "Basis (ps)", "Mode and endpoint", "Needed (ps)", "In use (ps)",
                  f"Least sign-off slack, tool at {basis_below} ps or more (ps)", "Result"], rows)
    out += paragraph(
        "The margins in use are the ``routed_hold_margin`` settings of",
        " and ".join(f"``{margins[level]['settings']}``" for level in levels) + ".",
        "A margin below its level's basis fails this report.")
    return out


# The releases' document, with the margin's section ahead of its limits
def write_with_margin(margins):
    base_write = hold_report_doc.write

    def write(args, holds, shares, stream):
        misses = base_write(args, holds, shares, stream)
        levels = (args.lane, args.top)
        section = margin_section(levels, margins, misses)
        with open(args.out) as handle:
            lines = handle.read().split("\n")
        at = [number for number, line in enumerate(lines[:-1])
              if line == NOT_COVERED and lines[number + 1] == "-" * len(NOT_COVERED)]
        if len(at) != 1:
            raise SystemExit(f"hold report: {args.out} has {len(at)} sections {NOT_COVERED!r}, 1 wanted")
        lines[at[0]:at[0]] = section
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines))
        return misses
    return write


def main():
    templates = {name: os.environ.get(name) for name in
                 ("HOLD_MARGIN_TOOL_READING", "HOLD_MARGIN_SIGNOFF_READING", "HOLD_MARGIN_SETTINGS")}
    missing = [name for name, value in templates.items() if not value]
    if missing:
        print(f"hold report: {', '.join(missing)} not set, so the margin's basis can't be read", file=sys.stderr)
        return 2
    lane = os.environ.get("LANE") or "acq_lane_g13"
    top = os.environ.get("TOP") or "acq_top_g13"
    if "--lane" in sys.argv[:-1]:
        lane = sys.argv[sys.argv.index("--lane") + 1]
    if "--top" in sys.argv[:-1]:
        top = sys.argv[sys.argv.index("--top") + 1]
    try:
        margins = {level: hold_margin.measure(level, *templates.values()) for level in (lane, top)}
    except hold_margin.BadReading as error:
        print(f"hold report: {error}; the document is not written", file=sys.stderr)
        return 2
    hold_report_doc.grade = grade
    hold_report_doc.write = write_with_margin(margins)
    return hold_report_doc.main()


if __name__ == "__main__":
    sys.exit(main())
