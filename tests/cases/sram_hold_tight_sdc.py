# ======================================================================
# sram_hold_tight_sdc.py    Bad input for the SRAM hold report
# ======================================================================

"""Copies the constraints of the three modes into CASE_OUT and demands
3 ns of hold margin on every clock, which no SRAM input of the routed
layout has at the fast corner. The SRAM hold report must fail on them."""

import os
import pathlib
import shutil

source = pathlib.Path(__file__).resolve().parents[2] / "sdc"
target = pathlib.Path(os.environ["CASE_OUT"])
target.mkdir(parents=True, exist_ok=True)
for path in source.iterdir():
    if path.suffix in (".sdc", ".tcl"):
        shutil.copy(path, target / path.name)
with open(target / "environment.tcl", "a") as environment:
    environment.write("\n# Bad input: a hold margin that no path has\n")
    environment.write("set_clock_uncertainty -hold 3.0 [all_clocks]\n")
print(f"Constraints with 3 ns of hold uncertainty in {target}")
