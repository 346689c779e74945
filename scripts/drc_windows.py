# usage: drc_windows.py [EARLIER.txt] RUN_FOLDER...
# EARLIER.txt is an earlier output of this script, whose windows count as covered.

import collections
import glob
import json
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db

WORKERS = int(os.environ.get("DRC_WINDOW_WORKERS", "4"))


def window_count(run):
    report = json.load(open(os.path.join(run, "report.json")))
    for note in report["checks"]["drc"]["notes"]:
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2))
    sys.exit(f"{run}: the drc notes give no window count")


def grid_shape(windows, width, height):
    # the grid whose windows are closest to square
    shapes = [(nx, windows // nx) for nx in range(1, windows + 1) if windows % nx == 0]
    return min(shapes, key=lambda s: abs(math.log((width / s[0]) / (height / s[1]))))


def clip_window(path, nx, ny):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    die = top.bbox()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == 235:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            centre = polygon.bbox().center()
            column = min(nx - 1, int((centre.x - die.left) * nx / die.width()))
            row = min(ny - 1, int((centre.y - die.bottom) * ny / die.height()))
            votes[(column, row)] += 1
    if not votes:
        return None, die
    return votes.most_common(1)[0][0], die


def earlier_windows(path):
    lines = open(path).read().splitlines()
    runs = [line for line in lines if re.match(r"\S+: \d+ of \d+ windows, grid \d+ x \d+", line)]
    missing = [line for line in lines if line.startswith("not checked (column, row from the south-west): ")]
    if not runs or len(missing) != 1:
        sys.exit(f"{path}: not an output of this script")
    shape = {tuple(map(int, re.search(r"grid (\d+) x (\d+)", line).groups())) for line in runs}
    totals = {int(re.search(r"of (\d+) windows", line).group(1)) for line in runs}
    if len(shape) != 1 or len(totals) != 1:
        sys.exit(f"{path}: runs on different grids")
    (nx, ny), = shape
    listed = missing[0].split(": ", 1)[1].split()
    absent = set() if listed == ["none"] else {tuple(map(int, item.split(","))) for item in listed}
    covered = {(x, y) for x in range(nx) for y in range(ny)} - absent
    return runs, (nx, ny), totals.pop(), covered


def main(runs):
    union = set()
    total = None
    earlier_grid = None
    if runs and runs[0].endswith(".txt"):
        lines, earlier_grid, total, union = earlier_windows(runs[0])
        for line in lines:
            print(f"earlier, {line}")
        runs = runs[1:]
    for run in runs:
        ran, windows = window_count(run)
        clips = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if len(clips) != ran:
            sys.exit(f"{run}: {len(clips)} clips, but the report says {ran} windows ran")
        layout = db.Layout()
        layout.read(clips[0])
        box = layout.top_cells()[0].dbbox()
        grid = grid_shape(windows, box.width(), box.height())
        if earlier_grid not in (None, grid):
            sys.exit(f"{run}: grid {grid} against the earlier runs' {earlier_grid}")
        with multiprocessing.Pool(WORKERS) as pool:
            placed = pool.starmap(clip_window, [(clip, *grid) for clip in clips])
        seen = set()
        for clip, (window, _) in zip(clips, placed):
            if window is None:
                sys.exit(f"{clip}: no shapes to place the clip by")
            seen.add(window)
        # A clip over a sparse window can draw most of its shapes from a
        # neighbour's margin, so two clips may land on one window; the count
        # is then a lower bound, and the line says so.
        shared = ran - len(seen)
        if shared < 0 or shared > ran // 50:
            sys.exit(f"{run}: {ran} clips matched {len(seen)} distinct windows")
        if total not in (None, windows):
            sys.exit(f"{run}: a die of {windows} windows among runs of {total}")
        total = windows
        union |= seen
        note = f", {shared} clips placed on a window already counted" if shared else ""
        print(f"{run}: {ran} of {windows} windows, grid {grid[0]} x {grid[1]}{note}")
    print(f"together: at least {len(union)} of {total} distinct windows")
    missing = sorted(set((x, y) for x in range(grid[0]) for y in range(grid[1])) - union)
    print("not checked (column, row from the south-west):", " ".join(f"{x},{y}" for x, y in missing) or "none")


if __name__ == "__main__":
    main(sys.argv[1:])
