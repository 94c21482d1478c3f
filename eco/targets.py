#!/usr/bin/env python3
"""Power targets of ECO 1 against release 1.1, from the two summaries of make power-reports.

Full load may rise by at most 0.1 mW, and half load and idle must stay at most 57% and 10% of full load,
the figures released in 1.1.
"""

import re
import sys

FULL_LOAD_RISE_MW = 0.1
RATIO_AIMS = {"half load": 0.57, "idle": 0.10}
TITLES = ("full load", "half load", "idle")


def read_summary(folder):
    rows = {}
    for line in open(f"{folder}/summary.rpt"):
        for title in TITLES:
            if line.startswith(title + " "):
                fields = line[len(title):].split()
                # activity, cells, clock, leakage, SRAMs, ratio to full load
                rows[title] = (float(fields[1]), float(fields[5]))
    missing = [title for title in TITLES if title not in rows]
    if missing:
        sys.exit(f"eco targets: FAIL {folder}/summary.rpt has no row for {', '.join(missing)}")
    return rows


def main():
    before = read_summary(sys.argv[1])
    after = read_summary(sys.argv[2])
    failed = False
    for title in TITLES:
        change = after[title][0] - before[title][0]
        print(f"eco targets: {title:9} {before[title][0]:8.3f} mW in 1.1, {after[title][0]:8.3f} mW after ECO 1, "
              f"change {change:+.3f} mW")
    rise = after["full load"][0] - before["full load"][0]
    verdict = "pass" if rise <= FULL_LOAD_RISE_MW else "FAIL"
    failed |= verdict == "FAIL"
    print(f"eco targets: full load rise {rise:+.3f} mW (at most {FULL_LOAD_RISE_MW:.1f}) {verdict}")
    for title, aim in RATIO_AIMS.items():
        ratio = after[title][0] / after["full load"][0]
        verdict = "pass" if ratio <= aim else "FAIL"
        failed |= verdict == "FAIL"
        print(f"eco targets: {title} {ratio:.4f} of full load (at most {aim:.2f}) {verdict}")
    print("eco targets: FAIL" if failed else "eco targets: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
