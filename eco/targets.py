#!/usr/bin/env python3
"""Power targets of ECO 2 against the base layout (make final), from the two summaries of make power-reports.

Full load may rise by at most 1% over the base layout, and half load and idle must stay at most 57% and 10% of
full load.
"""

import sys

FULL_LOAD_RISE = 0.01
RATIO_AIMS = {"half load": 0.57, "idle": 0.10}
TITLES = ("full load", "half load", "idle")


def read_summary(folder):
    rows = {}
    for line in open(f"{folder}/summary.rpt"):
        for title in TITLES:
            if line.startswith(title + " "):
                fields = line[len(title):].split()
                # activity, cells, clock, leakage, SRAMs, ratio to full load
                rows[title] = float(fields[1])
    missing = [title for title in TITLES if title not in rows]
    if missing:
        sys.exit(f"eco targets: FAIL {folder}/summary.rpt has no row for {', '.join(missing)}")
    return rows


def main():
    before = read_summary(sys.argv[1])
    after = read_summary(sys.argv[2])
    failed = False
    for title in TITLES:
        print(f"eco targets: {title:9} {before[title]:8.3f} mW in the base, {after[title]:8.3f} mW after ECO 2, "
              f"change {after[title] - before[title]:+.3f} mW")
    limit = before["full load"] * (1 + FULL_LOAD_RISE)
    verdict = "pass" if after["full load"] <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"eco targets: full load {after['full load']:.3f} mW (at most {limit:.3f}, the base plus 1%) {verdict}")
    for title, aim in RATIO_AIMS.items():
        ratio = after[title] / after["full load"]
        verdict = "pass" if ratio <= aim else "FAIL"
        failed |= verdict == "FAIL"
        print(f"eco targets: {title} {ratio:.4f} of full load (at most {aim:.2f}) {verdict}")
    print("eco targets: FAIL" if failed else "eco targets: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
