"""Clock branches of clk from a clock_arrivals.csv: spread, and gates and leaves by mean arrival."""
import csv
import statistics
import sys


def main(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{path}: no registers")
    arrivals = sorted(float(row["arrival_ps"]) for row in rows)
    mean = statistics.fmean(arrivals)
    count = len(arrivals)
    low = arrivals[int(0.05 * (count - 1))]
    high = arrivals[int(0.95 * (count - 1))]
    print(f"{count} registers, arrival {arrivals[0]:.1f} to {arrivals[-1]:.1f} ps, "
          f"spread {arrivals[-1] - arrivals[0]:.1f} ps, mean {mean:.1f}, "
          f"5th to 95th percentile {high - low:.1f} ps")

    for key, title in (("gate", "clock gate"), ("leaf", "leaf buffer"), ("unit", "unit")):
        groups = {}
        for row in rows:
            name = row["register"].split(".")[0] if key == "unit" else row[key] or "(ungated)"
            groups.setdefault(name, []).append(float(row["arrival_ps"]))
        ranked = sorted(groups.items(), key=lambda item: statistics.fmean(item[1]))
        print(f"\n{title}s by mean arrival against the mean ({len(ranked)} in all)")
        shown = ranked if key == "unit" else ranked[:6] + ranked[-6:]
        for name, values in shown:
            print(f"  {statistics.fmean(values) - mean:+7.1f} ps  {min(values) - mean:+7.1f} to "
                  f"{max(values) - mean:+7.1f}  {len(values):5d}  {name}")


if __name__ == "__main__":
    main(sys.argv[1])
