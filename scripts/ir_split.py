# ----------------------------------------------------------------------------
# ir_split.py  Static drop split between the M8/M9 mesh and the layers below
# ----------------------------------------------------------------------------
#
# python3 scripts/ir_split.py IR_DIR OUT_DIR
#
# Solves each rail twice with scripts/ir_split.tcl, once whole and once
# with the mesh ideal, and holds the two parts against the shares of the
# block specification, section 5.4: the layers below M8 at most 1.2% of
# the supply (the drop with an ideal mesh), the mesh at most 0.8% (the
# drop that the mesh adds to it). Exit status 1 if a share is exceeded or
# a solve fails or prints no figure.

import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ir_dir, out_dir = sys.argv[1], sys.argv[2]
RAILS = ("VDD", "VSS")
PARTS = ("full", "ideal_mesh")
SHARES = {"lower": 1.2, "mesh": 0.8}
LINE = re.compile(r"^ir_split: (\S+) (\S+) worst drop ([0-9.]+) mV, ([0-9.]+)% of \S+ V, at (.+) \((\d+) pins\)$")

os.makedirs(out_dir, exist_ok=True)


def solve(rail, part):
    log = os.path.join(out_dir, f"{rail}_{part}.log")
    env = dict(os.environ, IR_DIR=ir_dir, IR_NET=rail, IR_PART=part, IR_OUT=out_dir)
    with open(log, "w") as output:
        status = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "scripts/ir_split.tcl"],
            env=env, stdout=output, stderr=subprocess.STDOUT).returncode
    figures = None
    with open(log) as output:
        for line in output:
            match = LINE.match(line.strip())
            if match and match.group(1) == rail and match.group(2) == part:
                figures = (float(match.group(3)), float(match.group(4)), match.group(5))
    return rail, part, status, figures, log


with ThreadPoolExecutor(max_workers=4) as pool:
    results = list(pool.map(lambda job: solve(*job), [(r, p) for r in RAILS for p in PARTS]))

failed = False
solved = {}
for rail, part, status, figures, log in results:
    if status != 0 or figures is None:
        print(f"FAIL  {rail} {part}: the solve ended with status {status} or printed no figure, see {log}")
        failed = True
    else:
        solved[(rail, part)] = figures

for rail in RAILS:
    if (rail, "full") not in solved or (rail, "ideal_mesh") not in solved:
        continue
    full_mv, full_pct, full_at = solved[(rail, "full")]
    lower_mv, lower_pct, lower_at = solved[(rail, "ideal_mesh")]
    mesh_pct = full_pct - lower_pct
    print(f"      {rail} whole drop {full_pct:.3f}% ({full_mv:.2f} mV) at {full_at}")
    for name, value, where in (("lower", lower_pct, f"with an ideal mesh, at {lower_at}"),
                               ("mesh", mesh_pct, "whole drop less the drop with an ideal mesh")):
        ok = value <= SHARES[name]
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  {rail} {name:5s} {value:.3f}% (share {SHARES[name]}%), {where}")

sys.exit(1 if failed else 0)
