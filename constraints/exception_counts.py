#!/usr/bin/env python3
"""Endpoints that each timing exception covers in a sign-off run.

Reads the audit of every mode (timing/MODE/SS/audit.tsv) and report.json
of a sign-off folder, prints one row an exception with its reason from the
SDC, and fails unless the rows add up to the run's own figures
(excepted_endpoints, timed_endpoints).
"""

import argparse
import json
import pathlib
import sys


def fail(message):
    print(f"exception_counts: {message}", file=sys.stderr)
    sys.exit(1)


def read_audit(path):
    covers = {}
    timed = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "covers":
            if len(fields) != 4 or not fields[3].isdigit() or ":" not in fields[2]:
                fail(f"{path}:{number}: unread covers line: {line}")
            covers[(fields[1], fields[2])] = int(fields[3])
        elif fields[0] == "timed":
            if len(fields) != 2:
                fail(f"{path}:{number}: unread timed line: {line}")
            timed.add(fields[1])
    return covers, timed


def reason(constraints, site):
    name, line = site.rsplit(":", 1)
    path = constraints / pathlib.Path(name).name
    if not path.exists():
        fail(f"{site}: no {path}")
    lines = path.read_text().splitlines()
    index = int(line) - 1
    if index >= len(lines):
        fail(f"{site}: {path} has {len(lines)} lines")
    comment = []
    for previous in range(index - 1, -1, -1):
        text = lines[previous].strip()
        if not text.startswith("#"):
            if comment or not text.startswith("set_"):
                break
            continue
        comment.insert(0, text.lstrip("# "))
    return lines[index].strip(), " ".join(comment)


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except KeyError:
        fail(f"report.json has no figure {check}/{name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=pathlib.Path, help="a sign-off output folder")
    parser.add_argument("--constraints", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent)
    arguments = parser.parse_args()

    report_path = arguments.signoff / "report.json"
    if not report_path.exists():
        fail(f"no {report_path}")
    report = json.loads(report_path.read_text())
    audits = sorted(arguments.signoff.glob("timing/*/SS/audit.tsv"))
    if not audits:
        fail(f"no timing/*/SS/audit.tsv under {arguments.signoff}")

    modes = [audit.parts[-3] for audit in audits]
    rows = {}
    timed_total = 0
    for mode, audit in zip(modes, audits):
        covers, timed = read_audit(audit)
        if not timed:
            fail(f"{audit}: no timed endpoint")
        timed_total += len(timed)
        for key, count in covers.items():
            rows.setdefault(key, {})[mode] = count

    print(f"{report.get('name', arguments.signoff.name)}: {len(rows)} path exceptions")
    print("line | command | " + " | ".join(modes) + " | total | reason")
    excepted_total = 0
    for (command, site), counts in sorted(rows.items(), key=lambda row: int(row[0][1].rsplit(":", 1)[1])):
        text, why = reason(arguments.constraints, site)
        total = sum(counts.values())
        excepted_total += total
        cells = " | ".join(str(counts.get(mode, "-")) for mode in modes)
        print(f"{pathlib.Path(site).name} | {text} | {cells} | {total} | {why}")

    excepted = figure(report, "exceptions", "excepted_endpoints")
    timed = figure(report, "constrained", "timed_endpoints")
    print(f"excepted {excepted_total} of {timed_total} timed endpoints (sign-off: {excepted} of {timed})")
    if excepted_total != excepted or timed_total != timed:
        fail("the rows do not add up to sign-off's figures")


if __name__ == "__main__":
    main()
