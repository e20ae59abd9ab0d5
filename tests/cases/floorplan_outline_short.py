#!/usr/bin/env python3
"""Bad input for check_floorplan.py: the north edge 10 um short of a whole bump site."""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DEFAULT_ODB = os.path.join(ROOT, "build", "flow", "results", "asap7", "kwango_moe", "base", "3_3_place_gp.odb")
WORK = os.path.join(ROOT, "build", "flow", "cases")
SHORT_UM = 10


def main():
    placed = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_ODB
    if not os.path.exists(placed):
        sys.exit(f"case: FAIL, {placed} not found")
    os.makedirs(WORK, exist_ok=True)
    good = os.path.join(WORK, "placed.def")
    bad = os.path.join(WORK, "outline_short.def")

    # Write the placed design as DEF
    print(f"case: writing {good}", flush=True)
    script = os.path.join(WORK, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {placed}\nwrite_def {good}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True, stdout=subprocess.DEVNULL)

    # Pull the north edge in by SHORT_UM
    text = open(good).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"case: FAIL, no units or die area in {good}")
    north = int(die.group(4)) - SHORT_UM * int(units.group(1))
    short = f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {die.group(3)} {north} )"
    with open(bad, "w") as handle:
        handle.write(text[:die.start()] + short + text[die.end():])
    print(f"case: north edge moved to {north / int(units.group(1)):g} um in {bad}", flush=True)

    # Expect the check to fail on the outline
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), bad],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    failures = [line for line in result.stdout.splitlines() if line.strip().startswith("FAIL")]
    if result.returncode == 0:
        sys.exit("case: FAIL, check_floorplan.py passed a die short of a whole bump site")
    if not any("bump grid" in line for line in failures):
        sys.exit("case: FAIL, check_floorplan.py failed, but not on the outline")
    print(f"case: PASS, check_floorplan.py failed on the outline ({len(failures)} failing checks)")


if __name__ == "__main__":
    main()
