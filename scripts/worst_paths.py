#!/usr/bin/env python3
# ======================================================================
# worst_paths.py    Ten worst setup and hold paths per mode and corner
# ======================================================================
"""Usage: worst_paths.py SIGNOFF_OUT [RUN_NAME]
       worst_paths.py --gating SIGNOFF_OUT [RUN_NAME]

Reads setup.rpt and hold.rpt under SIGNOFF_OUT/timing/MODE/CORNER and
prints reStructuredText tables for the slow and fast corners: the ten
worst paths, or with --gating the worst clock-gating check of each mode
and corner."""

import pathlib
import re
import sys

MODES = ("beam", "standalone", "shift")
CORNERS = ("slow", "fast")


def read_paths(report):
    text = report.read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"\nEndpoint: (\S+)", block)
        group = re.search(r"\nPath Group: ([^\n]+)", block)
        slack = re.search(r"\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            sys.exit(f"worst_paths: unparsed path in {report}: {block[:200]!r}")
        paths.append((float(slack.group(1)), group.group(1).strip(), start, end.group(1)))
    if not paths:
        sys.exit(f"worst_paths: no path in {report}")
    return sorted(paths)


def report_folder(out, mode, corner):
    folders = sorted((out / "timing" / mode).glob(f"{corner}_*"))
    if len(folders) != 1:
        sys.exit(f"worst_paths: no single {corner} corner under {out / 'timing' / mode}")
    return folders[0]


def gating(out, run):
    print(f"The worst clock-gating checks of each mode and corner (run {run}) are given below.")
    print()
    rule = f"{'=' * 11}  {'=' * 6}  {'=' * 10}  {'=' * 52}  {'=' * 10}  {'=' * 52}"
    print(rule)
    print(f"{'Mode':<11}  {'Corner':<6}  {'Setup ns':>10}  {'Setup endpoint':<52}  {'Hold ns':>10}  Hold endpoint")
    print(rule)
    for mode in MODES:
        for corner in ("slow", "typ", "fast"):
            folder = report_folder(out, mode, corner)
            row = []
            for kind in ("setup", "hold"):
                report = folder / f"{kind}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: missing {report}")
                checks = [p for p in read_paths(report) if p[1] == "gated clock"]
                if not checks:
                    sys.exit(f"worst_paths: no clock-gating check in {report}")
                row += [checks[0][0], checks[0][3]]
            print(f"{mode:<11}  {corner:<6}  {row[0]:10.3f}  {row[1]:<52}  {row[2]:10.3f}  {row[3]}")
    print(rule)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    if sys.argv[1] == "--gating":
        out = pathlib.Path(sys.argv[2])
        gating(out, sys.argv[3] if len(sys.argv) > 3 else out.name)
        return
    out = pathlib.Path(sys.argv[1])
    run = sys.argv[2] if len(sys.argv) > 2 else out.name
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                folder = report_folder(out, mode, corner)
                report = folder / f"{kind}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: missing {report}")
                paths = read_paths(report)[:10]
                title = f"{kind.capitalize()}, {mode} mode, {folder.name} (run {run})"
                print(title)
                print("~" * len(title))
                print()
                print(f"The ten worst {kind} paths of this mode and corner are listed below.")
                print()
                width = max(len(p[2]) for p in paths), max(len(p[3]) for p in paths)
                rule = f"{'=' * 9}  {'=' * 14}  {'=' * width[0]}  {'=' * width[1]}"
                print(rule)
                print(f"{'Slack ns':>9}  {'Group':<14}  {'Startpoint':<{width[0]}}  Endpoint")
                print(rule)
                for slack, group, start, end in paths:
                    print(f"{slack:9.3f}  {group:<14.14}  {start:<{width[0]}}  {end}")
                print(rule)
                print()


if __name__ == "__main__":
    main()
