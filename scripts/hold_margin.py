"""Hold slack of each endpoint as the layout tool and the sign-off read it on one routed level."""

import math
import os
import re

MARGIN_MODES = ("func", "shift")
MARGIN_CORNER = "FF"
BELOW_PS = (10, 15, 20)
# The round's margin is sized from the endpoints that the tool reads below this.
BASIS_BELOW_PS = 20
TOOL_HEADER = "endpoint\tstartpoint\thold_ps"


class BadReading(Exception):
    pass


def lines_of(path):
    if not os.path.isfile(path):
        raise BadReading(f"{path} is missing")
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise BadReading(f"{path} can't be read: {error}")
    # Both writers end every line, so a last line without its end was cut short.
    if not text.endswith("\n"):
        raise BadReading(f"{path} is cut short: its last line has no end")
    return text[:-1].split("\n")


def keep_least(readings, endpoint, slack, startpoint):
    if endpoint not in readings or slack < readings[endpoint][0]:
        readings[endpoint] = (slack, startpoint)


# The round's check after repair: a header, then endpoint, startpoint and
# slack in ps
def read_tool(path):
    lines = lines_of(path)
    if lines[0] != TOOL_HEADER:
        raise BadReading(f"{path}: header {lines[0]!r}, {TOOL_HEADER!r} wanted")
    readings = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 3 or not fields[0]:
                raise ValueError
            slack = float(fields[2])
        except ValueError:
            raise BadReading(f"{path}, line {number} can't be read: {line!r}")
        if not math.isfinite(slack):
            raise BadReading(f"{path}, line {number}: slack {fields[2]}")
        keep_least(readings, fields[0], slack, fields[1])
    if not readings:
        raise BadReading(f"{path}: no endpoints")
    return readings


# The sign-off's timing table. Its min-delay rows (hold, output hold and
# removal) give slack in ns, endpoint and startpoint, and an endpoint can have
# several; the least counts. Every other row is left alone.
def read_signoff(path):
    readings = {}
    checks = {}
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split("\t")
        if fields[:2] != ["slack", "min"]:
            continue
        try:
            if len(fields) != 7 or not fields[5]:
                raise ValueError
            slack = float(fields[4]) * 1000
        except ValueError:
            raise BadReading(f"{path}, line {number} can't be read: {line!r}")
        if not math.isfinite(slack):
            raise BadReading(f"{path}, line {number}: slack {fields[4]}")
        keep_least(readings, fields[5], slack, fields[6])
        checks[fields[2]] = checks.get(fields[2], 0) + 1
    if not readings:
        raise BadReading(f"{path}: no hold rows")
    return readings, checks


def worst(readings, endpoints):
    endpoint = min(endpoints, key=lambda name: (readings[name][0], name))
    return readings[endpoint][0], endpoint


def largest(differences, endpoints):
    if not endpoints:
        return None
    endpoint = max(endpoints, key=lambda name: (differences[name], name))
    return differences[endpoint], endpoint


# One level and mode. Differences are the tool's slack less the sign-off's,
# rounded to the tool's 1 fs so that a whole ps stays whole.
def compare(tool_path, signoff_path):
    tool = read_tool(tool_path)
    signoff, checks = read_signoff(signoff_path)
    common = sorted(set(tool) & set(signoff))
    if not common:
        raise BadReading(f"{tool_path} and {signoff_path} have no endpoint in common")
    differences = {name: round(tool[name][0] - signoff[name][0], 3) for name in common}
    below = {}
    for limit in BELOW_PS:
        near = [name for name in common if tool[name][0] < limit]
        below[limit] = (len(near), largest(differences, near))
    clear = [name for name in common if tool[name][0] >= BASIS_BELOW_PS]
    return {
        "tool_path": tool_path,
        "signoff_path": signoff_path,
        "tool_endpoints": len(tool),
        "signoff_endpoints": len(signoff),
        "signoff_checks": checks,
        "compared": len(common),
        "complete": len(common) == len(tool) == len(signoff),
        "tool_only": sorted(set(tool) - set(signoff)),
        "signoff_only": sorted(set(signoff) - set(tool)),
        "tool_worst": worst(tool, common),
        "signoff_worst": worst(signoff, common),
        "largest": largest(differences, common),
        "mean": round(sum(differences.values()) / len(common), 3),
        "below": below,
        "clear_signoff_worst": worst(signoff, clear) if clear else None,
    }


def read_margin(path):
    if not os.path.isfile(path):
        raise BadReading(f"{path} is missing")
    with open(path) as handle:
        found = re.findall(r"^\s*set\s+routed_hold_margin\s+(\S+)\s*$", handle.read(), re.M)
    if len(found) != 1:
        raise BadReading(f"{path}: {len(found)} settings of routed_hold_margin, 1 wanted")
    try:
        margin = float(found[0])
    except ValueError:
        raise BadReading(f"{path}: routed_hold_margin {found[0]} is not a number")
    if not math.isfinite(margin) or margin < 0:
        raise BadReading(f"{path}: routed_hold_margin {found[0]}")
    return margin


# The margin that a level needs: the smallest whole ps at or above the largest
# difference among the endpoints that the tool reads below 20 ps, in either
# mode. The paths are templates with {level} and {mode}.
def measure(level, tool_template, signoff_template, settings_template):
    modes = {}
    for mode in MARGIN_MODES:
        modes[mode] = compare(tool_template.format(level=level, mode=mode),
                              signoff_template.format(level=level, mode=mode))
    basis = None
    for mode in MARGIN_MODES:
        found = modes[mode]["below"][BASIS_BELOW_PS][1]
        if found and (basis is None or found[0] > basis[0]):
            basis = (found[0], mode, found[1])
    needed = max(0, math.ceil(basis[0])) if basis else 0
    settings = settings_template.format(level=level)
    in_use = read_margin(settings)
    return {
        "modes": modes,
        "basis": basis,
        "needed": needed,
        "settings": settings,
        "in_use": in_use,
        "covers": basis is None or in_use >= basis[0],
    }
