# ======================================================================
# handoff_empty_view.py    Hand-off with an empty and a cut view
# ======================================================================
#
# Run as: python3 tests/cases/handoff_empty_view.py --handoff DIR --case DIR
#
# Copies the built hand-off's abstract and notch box into the case folder,
# cuts the abstract off in the middle of its obstructions and leaves the
# slow beam timing model empty. The readback must fail on both: the
# model for being empty, the abstract in read_lef.

import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--case", required=True)
    args = parser.parse_args()

    source_lef = os.path.join(args.handoff, "pearlite.lef")
    source_notch = os.path.join(args.handoff, "logs", "notch_box.txt")
    for path in (source_lef, source_notch):
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            print(f"FAIL  {path} missing: run make handoff first")
            return 1

    if os.path.exists(args.case):
        shutil.rmtree(args.case)
    os.makedirs(os.path.join(args.case, "liberty"))
    os.makedirs(os.path.join(args.case, "logs"))
    shutil.copy(source_notch, os.path.join(args.case, "logs", "notch_box.txt"))

    with open(source_lef) as lef:
        text = lef.read()
    start = text.index("\n  OBS")
    cut = start + (len(text) - start) // 2
    with open(os.path.join(args.case, "pearlite.lef"), "w") as lef:
        lef.write(text[:cut])
    open(os.path.join(args.case, "liberty", "pearlite_beam_slow.lib"), "w").close()

    print(f"Case in {args.case}: pearlite.lef cut at byte {cut} of {len(text)}, "
          f"liberty/pearlite_beam_slow.lib empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
