#!/usr/bin/env python3
"""Latency and throughput of the testbench, from a signoff report, against their budgets."""
import argparse
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a signoff run that ran the bench")
    parser.add_argument("--min-gbytes-per-s", type=float, required=True)
    parser.add_argument("--max-latency-cycles", type=float, required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL can't read {arguments.report}: {error}")
        return 1
    if not isinstance(report, dict):
        print(f"FAIL {arguments.report} holds no report")
        return 1
    for option, bound in (("--min-gbytes-per-s", arguments.min_gbytes_per_s),
                          ("--max-latency-cycles", arguments.max_latency_cycles)):
        if not math.isfinite(bound):
            print(f"FAIL {option} is {bound}, not a finite number")
            return 1

    failures = []
    bench = report.get("checks", {}).get("bench", {})
    status = bench.get("status", "not run")
    print(f"{arguments.report}: {report.get('name')}, bench {status}")
    if status != "pass":
        failures.append(f"the bench check is {status}")

    # The worst run's figure where the report keeps one per run
    figures = report.get("figures", {})
    checks = [
        ("bench_return_gbytes_per_s", "bench_min_return_gbytes_per_s", "GB/s", "at least", arguments.min_gbytes_per_s),
        ("bench_latency_cycles", "bench_max_latency_cycles", "core cycles", "at most", arguments.max_latency_cycles),
    ]
    for name, worst, unit, sense, bound in checks:
        if name not in figures:
            failures.append(f"{name} is missing")
            continue
        value = figures.get(worst, figures[name])
        # A figure that is not a plain number can't be compared, and True would count as 1.
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            failures.append(f"{name} is {value!r}, not a number to hold {sense} {bound} {unit}")
            continue
        met = value >= bound if sense == "at least" else value <= bound
        print(f"{name} {value} {unit}, {sense} {bound}: {'met' if met else 'missed'}")
        if not met:
            failures.append(f"{name} {value} {unit} is not {sense} {bound}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"BENCH FIGURES {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
