#!/usr/bin/env python3
"""Compare the pfc_channel view's timing with flat timing of the partition at one corner."""

import math
import os
import sys

# A lane's flat slack includes the credit for the clock path that its launch flop and txc share
# inside the partition. The view has no inner clock path, so its lanes are held to the flat
# slack less that credit, and the credit is reported on its own.

LABELS = {
    "output": "clock to output",
    "clock": "core_clk to txc",
    "input": "input setup and hold",
    "lane": "tx lane against txc",
}


def stop(message):
    print("FAIL " + message)
    print("VIEW CHECK FAIL")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        stop("%s is not a number, in %s" % (text, where))
    return value


def read(path):
    """Figures and lane credits of one session, and the lanes that it found no path to."""
    figures = {}
    credits = {}
    untimed = []
    ended = False
    if not os.path.exists(path):
        stop("%s was not written; see the log beside it" % path)
    with open(path) as file:
        for line in file:
            fields = line.split()
            where = "%s: %s" % (path, line.strip())
            if not fields:
                continue
            if ended:
                stop("a line after the end line, in %s" % where)
            if fields == ["end"]:
                ended = True
            elif fields[0] in ("output", "clock", "input") and len(fields) == 6:
                kind, name, edge, side, rf, value = fields
                figures[(kind, name, edge, side, rf)] = number(value, where)
            elif fields[0] == "lane" and len(fields) == 7:
                kind, name, edge, side, rf, value, credit = fields
                figures[(kind, name, edge, side, rf)] = number(value, where)
                credits[(kind, name, edge, side, rf)] = abs(number(credit, where))
            elif fields[0] == "untimed" and len(fields) == 3:
                untimed.append("%s %s" % (fields[1], fields[2]))
            else:
                stop("unparsed line, in %s" % where)
    if not ended:
        stop("%s has no end line, so its session stopped; see the log beside it" % path)
    kinds = {key[0] for key in figures}
    for kind in LABELS:
        if kind not in kinds:
            stop("no %s figures in %s" % (LABELS[kind], path))
    return figures, credits, untimed


def main():
    if len(sys.argv) != 4:
        stop("usage: views_compare.py FLAT VIEW TOLERANCE_PS")
    flat, credits, flat_untimed = read(sys.argv[1])
    view, _, view_untimed = read(sys.argv[2])
    tolerance = number(sys.argv[3], "the tolerance")
    if tolerance < 0:
        stop("tolerance %s ps is negative" % sys.argv[3])

    failures = []
    for lane in flat_untimed:
        failures.append("no timed path to %s in flat timing" % lane)
    for lane in view_untimed:
        failures.append("no timed path to %s through the view" % lane)
    missing = sorted(set(flat) - set(view))
    extra = sorted(set(view) - set(flat))
    for key in missing:
        failures.append("missing in the view: %s" % " ".join(key))
    for key in extra:
        failures.append("not in flat timing: %s" % " ".join(key))

    worst = {}
    for key in sorted(set(flat) & set(view)):
        kind, name, edge, side, rf = key
        reference = flat[key] - credits.get(key, 0.0)
        difference = view[key] - reference
        label = (kind, side)
        if label not in worst or abs(difference) > abs(worst[label][0]):
            worst[label] = (difference, name, edge, rf, flat[key], view[key])
        if abs(difference) > tolerance:
            failures.append("%s %s %s %s %s: flat %.2f, view %.2f, difference %.2f ps, tolerance %.1f ps"
                            % (LABELS[kind], side, name, edge, rf, reference, view[key], difference, tolerance))

    print("%-22s %-4s %8s  %s" % ("figure", "side", "worst ps", "where (flat, view)"))
    for (kind, side), (difference, name, edge, rf, flat_value, view_value) in sorted(worst.items()):
        print("%-22s %-4s %8.2f  %s %s %s (%.2f, %.2f)"
              % (LABELS[kind], side, difference, name, edge, rf, flat_value, view_value))
    if credits:
        largest = max(credits.values())
        print("inner clock reconvergence credit on the lanes, left out of the view: up to %.2f ps"
              % largest)
    compared = len(set(flat) & set(view))
    print("%d figures compared, %d missing, tolerance %.1f ps" % (compared, len(missing) + len(extra), tolerance))
    for failure in failures[:40]:
        print("FAIL " + failure)
    if len(failures) > 40:
        print("FAIL ... and %d more" % (len(failures) - 40))
    if failures:
        print("VIEW CHECK FAIL: %d figures" % len(failures))
        sys.exit(1)
    print("VIEW CHECK PASS")


if __name__ == "__main__":
    main()
