#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per rail, from their sign-off reports."""

import argparse
import json
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
TOTAL_PCT = 2.0


def share(limits_file):
    with open(limits_file, "rb") as stream:
        return tomllib.load(stream)["limits"]["ir_drop_pct"]


def drops(report_file):
    """Drop per rail in percent and where it is worst, or a reason why there is none."""
    try:
        with open(report_file) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        return None, f"report {report_file} is missing; run the sign-off tool on the final database first"
    except (OSError, json.JSONDecodeError) as error:
        return None, f"report {report_file} cannot be read: {error}"

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        return None, f"report {report_file} holds no ir check (verdict {report.get('verdict')}, not run: ir)"

    found, faults = {}, []
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"\s*([-+0-9.eE]+) %", item["text"])
        if item["status"] == "error" or not match:
            faults.append(f"{rail}: {item['text']}")
            continue
        where = item["text"].split("), ", 1)[-1]
        found[rail] = (float(match.group(1)), where)
    if faults:
        return None, f"report {report_file} has no drop for " + "; ".join(faults)
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        return None, f"report {report_file} has no drop for {', '.join(missing)} (ir check {ir.get('status')})"
    return found, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", default="build/signoff/rop_part/report.json")
    parser.add_argument("--top", default="build/signoff/rop_top/report.json")
    parser.add_argument("--part-limits", default="signoff/rop_part.limits.toml")
    parser.add_argument("--top-limits", default="signoff/rop_top.limits.toml")
    arguments = parser.parse_args()

    levels = {
        "partition": (arguments.part, share(arguments.part_limits)),
        "top": (arguments.top, share(arguments.top_limits)),
    }
    failures = 0
    found = {}
    for level, (report_file, limit) in levels.items():
        result, reason = drops(report_file)
        if result is None:
            print(f"FAIL {level} report: {reason}")
            failures += 1
            continue
        found[level] = result
        for rail in RAILS:
            value, where = result[rail]
            verdict = "PASS" if value <= limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {level} {rail}: {value:.3f}% (at most {limit}%), {where}")

    if len(found) < len(levels):
        print(f"FAIL sum: needs both levels' drops, {len(levels) - len(found)} missing")
        failures += 1
    else:
        for rail in RAILS:
            part, top = found["partition"][rail][0], found["top"][rail][0]
            total = part + top
            verdict = "PASS" if total <= TOTAL_PCT else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} sum {rail}: {part:.3f}% + {top:.3f}% = {total:.3f}% (at most {TOTAL_PCT}%)")

    print(f"IR drop check: {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
