# usage: draw_table.py SEED=RUN_FOLDER...
# each check's verdict per seed, from the runs' own reports, as an RST table

import json
import os
import sys


def main(entries):
    runs = []
    for entry in entries:
        seed, folder = entry.split("=", 1)
        path = os.path.join(folder, "report.json")
        if not os.path.exists(path):
            sys.exit(f"{folder}: no report.json")
        report = json.load(open(path))
        runs.append((seed, report))
    names = list(runs[0][1]["checks"])
    for seed, report in runs:
        if list(report["checks"]) != names:
            sys.exit(f"seed {seed}: its checks differ from the first run's")
    short = {"pass": "pass", "fail": "FAIL", "n/a": "n/a", "pending": "open"}
    header = ["check"] + [f"seed {seed}" for seed, _ in runs]
    rows = []
    for name in names:
        row = [name]
        for seed, report in runs:
            status = report["checks"][name]["status"]
            if status not in short:
                sys.exit(f"seed {seed}: check {name} has status {status!r}")
            row.append(short[status])
        rows.append(row)
    rows.append(["verdict"] + [report["verdict"] for _, report in runs])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
