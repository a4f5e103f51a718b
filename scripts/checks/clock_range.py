#!/usr/bin/env python3
# Clock arrivals of a changed top against the release's range
"""Every register clock pin of the changed top must see its early and late clock arrival at SS within the range of the
release's own registers (or the range given), so that the change moves no register outside the skew that the
release was signed off with. Reads the arrival tables of the clock tree check."""
import argparse
import csv
import sys


def read(path):
    try:
        with open(path) as channel:
            rows = list(csv.DictReader(channel, delimiter="\t"))
    except OSError as error:
        sys.exit(f"clock_range: cannot read {path}: {error}\nCLOCK_RANGE FAIL")
    arrivals = {}
    for row in rows:
        try:
            arrivals[row["pin"]] = (float(row["min_ps"]), float(row["max_ps"]))
        except (KeyError, TypeError, ValueError):
            sys.exit(f"clock_range: cannot read the line {row} of {path}\nCLOCK_RANGE FAIL")
    if not arrivals:
        sys.exit(f"clock_range: {path} lists no register\nCLOCK_RANGE FAIL")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="arrivals.tsv of the released top")
    parser.add_argument("changed", help="arrivals.tsv of the changed top")
    parser.add_argument("--range", nargs=2, type=float, metavar=("EARLIEST", "LATEST"),
                        help="range in ps, instead of the released top's own")
    options = parser.parse_args()
    released = read(options.released)
    changed = read(options.changed)
    def span(arrivals):
        return min(a[0] for a in arrivals.values()), max(a[1] for a in arrivals.values())

    earliest, latest = options.range if options.range else span(released)
    print(f"clock_range: released {len(released)} pins %.1f to %.1f ps, changed {len(changed)} pins %.1f to %.1f ps, "
          f"range {earliest:.1f} to {latest:.1f} ps" % (span(released) + span(changed)))

    # Show the new registers and the registers that moved most
    new = sorted(pin for pin in changed if pin not in released)
    gone = sorted(pin for pin in released if pin not in changed)
    print(f"clock_range: {len(new)} new pins, {len(gone)} pins gone")
    if new:
        print("clock_range: new pins %.1f to %.1f ps" % span({pin: changed[pin] for pin in new}))
    shifts = sorted(((changed[pin][1] - released[pin][1], pin) for pin in changed if pin in released), reverse=True)
    if shifts:
        print(f"clock_range: kept pins' late arrival moved {shifts[-1][0]:+.1f} to {shifts[0][0]:+.1f} ps, latest move at {shifts[0][1]}")
    outside = sorted((value, pin) for pin, value in changed.items()
                     if value[0] < earliest - 0.05 or value[1] > latest + 0.05)
    for value, pin in outside[:20]:
        print(f"clock_range: outside {pin} {value[0]:.1f} to {value[1]:.1f} ps")
    if outside:
        print(f"clock_range: {len(outside)} pins outside {earliest:.1f} to {latest:.1f} ps")
        print("CLOCK_RANGE FAIL")
        sys.exit(1)
    print("CLOCK_RANGE PASS")


if __name__ == "__main__":
    main()
