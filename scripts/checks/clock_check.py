#!/usr/bin/env python3
"""Hold the clock trees to their insertion and skew limits, from the clock reports of each corner."""

import argparse
import csv
import sys

COLUMNS = ["corner", "clock", "sinks", "macros", "insertion_min_ps", "insertion_max_ps", "skew_ps", "earliest_sink",
           "latest_sink"]


def fail(message):
    print(f"clock trees: {message} FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="CSV of the clock report, one per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--core-clock", required=True)
    parser.add_argument("--forwarded", nargs="+", required=True, help="forwarded clocks")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps, every clock")
    parser.add_argument("--max-skew", type=float, required=True, help="ps, the core clock")
    parser.add_argument("--goal-skew", type=float, help="ps, the core clock's skew goal, reported beside the limit")
    parser.add_argument("--database", required=True, help="the layout that was timed, for the summary")
    args = parser.parse_args()

    rows = {}
    for report in args.reports:
        try:
            with open(report, newline="") as handle:
                lines = list(csv.reader(handle))
        except OSError as error:
            fail(f"cannot read {report} ({error.strerror})")
        if not lines or lines[0] != COLUMNS:
            fail(f"{report} does not start with the columns {','.join(COLUMNS)}")
        for number, line in enumerate(lines[1:], start=2):
            try:
                row = dict(zip(COLUMNS, line, strict=True))
                figures = (int(row["sinks"]), int(row["macros"]), float(row["insertion_min_ps"]),
                           float(row["insertion_max_ps"]), float(row["skew_ps"]), row["latest_sink"])
            except ValueError:
                fail(f"line {number} of {report} does not parse: {','.join(line)}")
            key = (row["corner"], row["clock"])
            if key in rows:
                fail(f"{report} repeats {key[1]} at {key[0]}")
            rows[key] = figures

    failures = []
    worst = {}
    print(f"{'corner':6} {'clock':10} {'sinks':>6} {'macros':>6} {'min ps':>8} {'max ps':>8} {'skew ps':>8}")
    for corner in args.corners:
        for clock in [args.core_clock] + args.forwarded:
            if (corner, clock) not in rows:
                failures.append(f"no figures for {clock} at {corner}")
                continue
            sinks, macros, low, high, skew, latest = rows[(corner, clock)]
            print(f"{corner:6} {clock:10} {sinks:6} {macros:6} {low:8.1f} {high:8.1f} {skew:8.1f}")
            if sinks == 0:
                failures.append(f"{clock} reaches no sink at {corner}")
            if clock == args.core_clock and macros == 0:
                failures.append(f"{clock} reaches no memory clock pin at {corner}")
            if high > args.max_insertion:
                failures.append(f"{clock} insertion at {corner} is {high:.1f} ps at {latest}, above {args.max_insertion:g} ps")
            if clock == args.core_clock and skew > args.max_skew:
                failures.append(f"{clock} skew at {corner} is {skew:.1f} ps, above {args.max_skew:g} ps")
            insertion, core_skew = worst.get(clock, (0.0, 0.0))
            worst[clock] = (max(insertion, high), max(core_skew, skew))
    for failure in failures:
        print(f"FAIL: {failure}")

    figures = [f"{args.core_clock} insertion {worst.get(args.core_clock, (0, 0))[0]:.1f} ps"
               f" skew {worst.get(args.core_clock, (0, 0))[1]:.1f} ps"]
    figures += [f"{clock} insertion {worst.get(clock, (0, 0))[0]:.1f} ps" for clock in args.forwarded]
    verdict = "FAIL" if failures else "PASS"
    if args.goal_skew is not None:
        core_skew = worst.get(args.core_clock, (0, 0))[1]
        met = "met" if core_skew <= args.goal_skew else "missed"
        print(f"clock trees: {args.core_clock} skew goal of {args.goal_skew:g} ps {met} ({core_skew:.1f} ps)")
    print(f"clock trees: {', '.join(figures)} (worst of {', '.join(args.corners)}; limits {args.max_insertion:g} ps"
          f" and {args.max_skew:g} ps), {args.database} {verdict}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
