#!/usr/bin/env python3
"""Excerpts of the worst setup and hold path of each mode and corner of a sign-off run.

Reads OUT/timing/MODE/CORNER/setup.rpt and hold.rpt, as the sign-off command writes them, and
prints, for each, the path with the least slack over all its path groups: start, end, group,
the clock pin arrivals, every pin of the data path with its cell, the data arrival, and the slack. A report that is missing, or one in
which no path with a slack can be read, is an error (exit 1), never an empty excerpt.

    python3 scripts/path_excerpts.py build/signoff_full > runs/V002-paths.txt

The output is generated: it is committed with this script and names the run folder it read.
"""
import pathlib
import re
import sys


def paths(text):
    for chunk in text.split("Startpoint: ")[1:]:
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", chunk, re.M)
        if not slack:
            continue
        yield float(slack.group(1)), "Startpoint: " + chunk


def data_path(lines, start):
    # the launch point is the startpoint's clock pin or its input port, and every pin after it up
    # to the data arrival belongs to the data path
    first = None
    for index, line in enumerate(lines):
        if "data arrival time" in line:
            if first is None:
                raise ValueError(f"no launch point of {start} before the data arrival")
            return [line.strip() for line in lines[first:index] if re.search(r"\S+ \([^()]+\)\s*$", line)]
        words = line.split()
        if line.strip().startswith(("Startpoint:", "Endpoint:")):
            continue
        if first is None and any(word == start or word.startswith(start + "/") for word in words):
            first = index
    raise ValueError("no data arrival time in the path")


def summary(path):
    lines = path.splitlines()
    start = lines[0].split()[1]
    keep = []
    launch = data_path(lines, start)
    in_launch = False
    for line in lines:
        s = line.strip()
        if s.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")):
            keep.append(s)
        elif launch and s == launch[0] and not in_launch:
            in_launch = True
            keep += ["   " + re.sub(r"\s+", " ", pin) for pin in launch]
        elif re.search(r"/CLK \(|/clk \(", s) and not in_launch:
            keep.append("   " + re.sub(r"\s+", " ", s))
        elif "data arrival time" in s:
            in_launch = False
            keep.append("   " + re.sub(r"\s+", " ", s))
        elif in_launch:
            continue
        elif re.search(r"/CLK \(|/clk \(", s) or "data required time" in s \
                or "slack (" in s or "clock reconvergence" in s or "uncertainty" in s or "library" in s:
            keep.append("   " + re.sub(r"\s+", " ", s))
    out, seen = [], set()
    for line in keep:
        if line in seen and "required" in line:
            continue
        seen.add(line)
        out.append(line)
    return out


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_excerpts.py SIGNOFF_OUT")
    root = pathlib.Path(sys.argv[1]) / "timing"
    modes = sorted(p for p in root.iterdir() if p.is_dir()) if root.is_dir() else []
    if not modes:
        sys.exit(f"path excerpts: no timing folder under {root}")
    print(f"Worst setup and hold path of each mode and corner, read from {root} by scripts/path_excerpts.py (generated).")
    failed = False
    for mode in modes:
        for corner in sorted(p for p in mode.iterdir() if p.is_dir()):
            for kind in ("setup", "hold"):
                report = corner / f"{kind}.rpt"
                if not report.is_file():
                    print(f"\n== {mode.name} {corner.name} {kind}: MISSING {report}")
                    failed = True
                    continue
                found = list(paths(report.read_text()))
                if not found:
                    print(f"\n== {mode.name} {corner.name} {kind}: no path with a slack in {report}")
                    failed = True
                    continue
                slack, worst = min(found, key=lambda item: item[0])
                print(f"\n== {mode.name} {corner.name} {kind}: worst slack {slack:.4f} ns over {len(found)} paths in the report")
                for line in summary(worst):
                    print("  " + line)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
