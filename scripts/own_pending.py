"""One own report's verdict against the own rows of the pending list."""

import argparse
import json
import os
import sys


class BadInput(Exception):
    pass


# Own rows have keys without a colon: LEVEL/REPORT/CHECK, where CHECK is the
# report's check name with blanks as underscores.
def own_rows(path):
    if not os.path.isfile(path):
        raise BadInput(f"{path} is missing")
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.replace("\t", " ").partition(" ")
            if ":" in key:
                continue
            if len(key.split("/")) != 3 or "" in key.split("/") or not reason.strip():
                raise BadInput(f"{path} line {number}: an own row needs LEVEL/REPORT/CHECK and a reason")
            if key in rows:
                raise BadInput(f"{path} line {number}: {key} is listed twice")
            rows[key] = reason.strip()
    return rows


def read_report(stem):
    for suffix in (".json", ".rpt"):
        if not os.path.isfile(stem + suffix):
            raise BadInput(f"{stem}{suffix} is missing")
    try:
        with open(stem + ".json") as handle:
            report = json.load(handle)
        checks = [(item["check"], item["value"], item["limit"], item["pass"]) for item in report["checks"]]
        passed = report["pass"]
    except (ValueError, KeyError, TypeError) as error:
        raise BadInput(f"{stem}.json can't be read: {error}")
    with open(stem + ".rpt") as handle:
        fail_lines = [line for line in handle if line.startswith("FAIL ")]
    return passed, checks, fail_lines


def judge(status, stem, prefix, pending):
    rows = own_rows(pending)
    mine = {key: reason for key, reason in rows.items() if key.startswith(prefix + "/")}
    passed, checks, fail_lines = read_report(stem)

    if passed != (status == 0):
        raise BadInput(f"{stem}.json says pass {str(passed).lower()} but the report exited with {status}")

    # A fault that stopped the report is a FAIL line without a check behind it.
    failing = [check for check in checks if not check[3]]
    if len(fail_lines) != len(failing):
        raise BadInput(f"{stem}.rpt has {len(fail_lines)} FAIL lines for {len(failing)} failed checks")

    faults = 0
    met = set()
    for name, value, limit, _ in failing:
        key = f"{prefix}/{name.replace(' ', '_')}"
        if key in mine:
            met.add(key)
            print(f"OPEN {key} {value:.1f} ({limit}): {mine[key]}")
        else:
            print(f"FAIL {key} {value:.1f} ({limit}) is not on the pending list")
            faults += 1
    for key in sorted(set(mine) - met):
        print(f"FAIL {key} is listed, but nothing fails under it: remove the row")
        faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--status", type=int, required=True, help="the report's exit status")
    parser.add_argument("--report", required=True, help="the report's path without .json or .rpt")
    parser.add_argument("--key", required=True, help="LEVEL/REPORT of the report's rows")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    try:
        faults = judge(args.status, args.report, args.key, args.pending)
    except BadInput as error:
        print(f"FAIL {args.key}: {error}")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
