#!/usr/bin/env python3
"""Release power targets from the summary of make power-reports.

Full load may not exceed release 1.2's 27.931 mW (run record 20), and half load
and idle must stay at most 57% and 10% of full load, the aims of release 1.2.
"""

import sys

FULL_LOAD_CEILING_MW = 27.931
RATIO_AIMS = {"half load": 0.57, "idle": 0.10}
TITLES = ("full load", "half load", "idle")


def read_summary(path):
    rows = {}
    for line in open(path):
        for title in TITLES:
            if line.startswith(title + " "):
                fields = line[len(title):].split()
                # activity, cells, clock, leakage, SRAMs, ratio to full load
                rows[title] = float(fields[1])
    missing = [title for title in TITLES if title not in rows]
    if missing:
        sys.exit(f"power targets: FAIL {path} has no row for {', '.join(missing)}")
    return rows


def main():
    rows = read_summary(sys.argv[1])
    full = rows["full load"]
    failed = full > FULL_LOAD_CEILING_MW
    print(f"power targets: full load {full:.3f} mW (at most {FULL_LOAD_CEILING_MW:.3f}, margin "
          f"{FULL_LOAD_CEILING_MW - full:+.3f} mW) {'FAIL' if failed else 'pass'}")
    for title, aim in RATIO_AIMS.items():
        ratio = rows[title] / full
        missed = ratio > aim
        failed |= missed
        print(f"power targets: {title} {rows[title]:.3f} mW, {100 * ratio:.2f}% of full load (at most "
              f"{100 * aim:.0f}%, margin {100 * (aim - ratio):+.2f} points) {'FAIL' if missed else 'pass'}")
    print("power targets: FAIL" if failed else "power targets: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
