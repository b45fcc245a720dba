# Kallavesi-ISU

Kallavesi-ISU is the issue unit of one core of a six-slot VLIW DSP. It holds
decoded issue groups in a bundle buffer, checks all 24 operands of the next
group against a scoreboard in one cycle, and issues the group whole, stalls
it, or defers it into a replay queue when it depends on a load miss. Deferred
groups replay in order, one per cycle, once their fill returns. The 512-bit
L2 fill bus passes through the block in two register stages on its own
clock. The block is built flat on ASAP7 at 900 MHz with twelve SRAM macros.

![Routed layout, run Z](doc/layout.png)

*Routed block of run Z, drawn by `scripts/integration_picture.sh` from its
final database and GDS: the twelve macros outlined and named, the pins on
their edges by port group, the fill bus corridor between the fill pins,
and the M2 to M7 routing drawn light.*

## Targets and results

The RTL at this commit is **signed off at 900 MHz**: run AB, `make
signoff RECORD=1` in a fresh clone of `1e0770f` with an empty build
folder, built the current RTL (read pointer of the replay queue changed
after release 1.0, block specification, section 2.4, commits `2f5de82`
and `b6f8ec8`) with the clock tree stage of `391c8fa` to a GDS, and its
900 MHz `signoff` run ended in **SIGNOFF PASS** (record AB, section 6).
The project's own checks of that make passed; its 1 GHz grade's run had
not ended at this commit (record AB, section 7). The third column gives run
AB's figures where its 900 MHz `signoff` run measured them, and run Z's
(`3c85f45`, the same RTL) where marked; the other two columns are of
release 1.0 (run R) and of run V, both built from the RTL before the
change. Release 1.1 is not made yet (Releases, below).

| Target | Limit | Current RTL (RTL of `b6f8ec8`, run AB at `1e0770f`, 900 MHz) | Release 1.0 (run R, `cd63201`, 900 MHz) | 1 GHz grade on release 1.0's RTL (run V, layout at `c2cdbec`) |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C | slack >= 0 | +106.8 ps at 900 MHz, `signoff` (run AB); -4.2 ps at 1 GHz in the flow's own extracted timing after the routed ECO | +0.06 ps, routed and extracted (no margin), `signoff` | +47.8 ps (the same layout at 900 MHz: +158.8 ps) |
| Hold, FF | slack >= 0 | +11.5 ps, `signoff` (run AB) | +4.4 ps, `signoff` | +14.4 ps (+30.2 ps at SS) |
| Signal slew | <= 320 ps | none over, `signoff` electrical check (run AB) | none over; worst 312.2 ps at SS, `signoff` | none over |
| Clock pin slew, port registers near the mean clock arrival, port buffers | as specified | met: clock pin slew 35.7 ps at TT (limit 60); `core_clk` port registers within 50.2 ps of the mean at SS (limit 55.6) and `l2_clk` within 62.5 ps (limit 111.1); port buffers pass, `signoff` (run AB) | clock pin slew 30.6 ps at TT (limit 60); port registers within 33.7 ps of the mean (`core_clk`, SS, limit 55.6) and 18.4 ps (`l2_clk`); port buffers pass, `signoff` | clock pin slew 38.8 ps at TT; port registers within 44.3 ps of the mean (limit 50 at 1 GHz); port buffers pass |
| Starting utilization | 50% | 50.8% at the floorplan (cells 9,668 um2 in the floorplan database), `make checks` (run AB; the floorplan check allows 49% to 51%) | 50.0% at the floorplan, `make checks` | 50.0%, the same floorplan |
| Die area at RTL freeze | <= 33,000 um2 | the same frozen outline, 32,737 um2, `signoff` (run AB) | 32,736.5 um2 (213.462 x 153.36 um, frozen), `signoff` and floorplan check | the same outline |
| SLVT share | <= 25% of cells | 11.7% (10,272 of 87,776 cells), `make checks` (run AB) | 7.5% (6,262 of 83,788 cells), `make checks` | 9.6% (8,719 of 90,462 cells), `make checks` |
| Static IR drop, bump feed points | <= 2% per rail | 1.872%, `signoff` (run AB) | 1.551% VDD, 1.805% VSS, `signoff` | 1.959% VDD, 1.987% VSS (900 MHz: 1.806%, 1.836%) |
| IR split (block specification, section 5.4) | mesh <= 0.8%, lower layers <= 1.2% | not measured on run Z | mesh 0.822% VDD, 1.059% VSS (over); lower layers 0.729%, 0.746%, `make -f scripts/analysis.mk ir-split` at `517021c` | not measured on run V |
| Fill wakeup to replayed group | <= 6 cycles | 6 cycles, the largest latency over the replays that the reference model judged without contention or hold in run `replay_latency` (`make mutants` at `b6f8ec8`, `bench_replay_latency_cycles`); 3 cycles under the conditions of the latency table, including 12 and 40 released queue positions ahead; 6 cycles at most over the twelve runs, 240 seeded runs and 192 runs from random starts at 900 MHz and 1 GHz (testbench at `a83fd69`, rebank note, section 3) | misses it: 9 cycles with 12 released queue positions and 37 with 40 after replay misses, where the latency table gives 3 (testbench at `09dbbd7` on the RTL before `2f5de82`); its own testbench judged too few replays to see this | the same RTL as release 1.0 |
| Throughput | one group per cycle | 100 groups per 100 cycles, testbench `workload` | 100 groups per 100 cycles, testbench `workload` | 100 groups per 100 cycles |
| Withdrawn shapes in netlist and GDS | none | none in the synthesized and final netlists or the GDS, `make checks` (run AB) | none in the synthesized and final netlists or the GDS, `make checks` | none in the synthesized and final netlists or the GDS, `make checks` |
| Cells | about 50,000 planned, 100,000 ceiling | 75,794 after synthesis counted by `signoff`, 87,776 placed at the end (run AB) | 73,196 after synthesis, 83,788 placed at the end | 73,184 counted by `signoff` after synthesis, 90,462 placed at the end |
| Power on the workload | no limit of its own; it sets the static drop | 112.42 mW, `signoff` (run AB) | 112.47 mW, `signoff` | 121.88 mW (900 MHz: 113.85 mW) |
| Testbench, coverage, mutants, gate simulation | pass | pass, `signoff` (run AB; mutant survivors listed in the verification plan, section 5) | pass (three mutant survivors), `signoff` | pass |
| DRC, LVS, routing, equivalence | pass | pass, `signoff` (run AB) | pass, `signoff` | pass |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** at 900 MHz (run AB, `make signoff RECORD=1` from a clean checkout of `1e0770f`) | SIGNOFF PASS, `signoff --record` | SIGNOFF PASS for both grades in `make signoff` (run V), not from a clean checkout |

Figures that depend on the SRAM macros rest on their typical-only timing
views, derated by 10%, and are estimates. Run Z ran `make signoff
RECORD=1` in a fresh clone of `3c85f45` with an empty build folder, and
the clone was not changed during the run; its 1 GHz grade run and the
1 GHz target checks had not ended at this commit (record Z, section 7).

## Status

Closed: the specification (`doc/`), the Murphi models of the replay rules,
the full-size RTL, frozen at commit `49f9170` and changed since only in
the replay queue's read pointer (block specification, section 10), the
self-checking testbench and reference model with coverage and mutants
passing, the constraints for both modes, the outline frozen at RTL
freeze, the flow from synthesis through a routed ECO with a load split on
extracted slew and threshold swaps to a GDS, the scan chains ordered by
clock leaf, the scan shift simulation through all eight chains of the
routed netlist, the four-state reset simulation, the target checks and
the hand-off views. CI places without timing (`make place-quick`).

`signoff` is the project's sign-off command and is needed to build and
judge the block. Its own checks are not repeated by the project's scripts.

## Releases

Release 1.0 is commit `cd63201`, built by run R: `make signoff RECORD=1`
from a clean checkout ended in `SIGNOFF PASS`, `signoff --release` passed
every release bar, and `make views` built the hand-off views (record R).
Its RTL misses the replay latency target after replay misses (the targets
table above), so release 1.0 does not meet the requirements and must be
replaced. Release 1.1, with the changed read pointer, is not made. Its
`make signoff` from a clean checkout of one commit (`1e0770f`, run AB)
ended in `SIGNOFF PASS` for the 900 MHz configuration; `--release`,
`make views` and CI at the commit that carries run AB's
runs/signoff.csv remain. The 1 GHz grade is judged on the same
database and stays open wherever it fails.

The flow closes the block at the 1 GHz grade's constraints. Its results
need not repeat exactly from run to run: the cell mirroring at the end of
placement and of the clock tree stage flipped a few cells differently in
runs R and S, and the later stages followed (integration notes, section
8); runs X and Y, at the same thread count, wrote the same databases
through the clock tree, and run Z, at that count again, flipped one cell
otherwise at placement (record Z, section 1).

These items are open, each with its cause in the run records:

- Release 1.1 of the current RTL. Run AB's 900 MHz `signoff` run ended
  in SIGNOFF PASS (record AB, section 6); `signoff --release`, `make
  views` and CI at the commit that carries its runs/signoff.csv are not
  done.
- 1 GHz grade of the current RTL: on the flow's own extracted measure
  run AB ends 4.2 ps short of setup at 1 GHz and puts the latest
  `core_clk` port register 50.2 ps after the mean at SS, 0.2 ps over
  the grade's 50 ps limit (record AB, section 4); the grade's `signoff`
  run of run AB had not ended at this commit. The `u_issue_out` gated
  tree keeps its long upper nets (record AA, section 6). Earlier runs'
  causes: with the global route reserves of runs F to W (0.50 on M2,
  0.35 on M3, 0.25 above) repair on the route's estimates did not
  converge (record W; record X, section 3.1); run X's smaller reserves
  slowed the detailed route (record X, section 4); run Y's global route
  ended over capacity under the fill input pins until hold repair ran in
  two passes (record Y, sections 2 and 4); run Z's sign-off failed on
  clock port skew and clock pin slew, traced in record AA.
- Congestion: the core between the queue rows and the decision logic west
  of them is the most crowded part of the block in every run (44.4% of
  gcells at 85% or more in run V, 48.7% in run W, 31.7% in run X with its
  smaller reserves, on the same picture script); a strip on the north edge
  west of the queue rows is the most crowded place in run X. That strip
  holds the fill input pins and their hold cells (record Y, section 2).
- Setup margin of release 1.0: +0.06 ps at SS, and hold +4.4 ps at FF;
  each routed ECO round lost 40 to 50 ps against its own estimate (runs L,
  M and R).
- Power and IR at 1 GHz: VSS at 1.987% of the 2% limit in run V; clock
  gating of the scoreboard and tracker registers is not done.
- IR split: the M8 and M9 mesh adds 0.822% (VDD) and 1.059% (VSS) in
  release 1.0 against its 0.8% share in the block specification, section
  5.4. The whole drop meets 2%.
- Clock tree: `core_clk` sinks spread from 270 to 496 ps at SS in
  release 1.0.
- The fill fences of the block specification, section 5.2, were not
  built. The placer keeps both fill stages under the fill pins without
  them.
- Synthesis gives about 75,800 cells against the planned 50,000, because
  the scoreboard lookups for four candidate groups dominate.
- The routed ECO's incremental global route once wrote its congestion
  report to a file named by the control character 0x04 (run M, section
  2); from `3cbbb67` on no incremental route is given a report file, and
  a minimal reproduction was not made.
- The weaknesses of the testbench are listed in the verification plan,
  section 5.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/kallavesi_isu.toml`
  (900 MHz) and `signoff/kallavesi_isu_1ghz.toml` (the 1 GHz grade, not yet released)
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, for synthesis
  and the Tcl stages in `flow/`
- Verilator and Icarus Verilog, for the testbench and own simulations
- KLayout (Python module in `$PYTHON_EXE`), for layout pictures
- rumur (Debian package), for `make model`

## Use

| Command | Does |
|---|---|
| `make test` | The landing checks that CI runs: lock, design, bench, coverage and mutants, the flow through a placement without timing (`make place-quick`), the early sign-off run, the 1 GHz grade's lock, design and early runs, the floorplan check, the target checks, the scan shift and the reset simulation |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | Flow stages; each saves a database under `build/flow/kallavesi_isu/` and reruns only when the content of its inputs changes. `make place-quick` places without timing into `3_2_place_quick.odb`, for CI |
| `make cts`, `make groute`, `make route`, `make vt`, `make gds` | Back-end stages; `make route` runs the detailed route and the routed ECO (a load split on extracted slew, then repair, up to two rounds) in one session, and `make vt` swaps cells on the last failing setup paths to a faster threshold |
| `make views` | Hand-off views from the final database into `build/flow/kallavesi_isu/views/`: GDS (after the target checks), LEF abstract read back in a fresh session, logical and physical netlists, SPEF and Liberty per corner, the 1 GHz grade's Liberty per corner (`kallavesi_isu_1ghz_*.lib`), `port_timing.txt` and the grade's `port_timing_1ghz.txt` against each grade's port budgets, SDC per mode (`func`, `shift` and the grade's `func_1ghz`), and the pin order, held to the specification's pin table before it replaces `doc/pin_order.txt`. `make check-abstract ABSTRACT=file` reads back any abstract |
| `make congestion` | Global route congestion picture |
| `make -f scripts/analysis.mk` | Clock insertion by sink group, congestion hot-spot nets and slack by stage, from the flow's databases; `ir-split` splits the static drop of a sign-off run between the mesh and the lower layers, and `power-groups` sums its instance power by group |
| `make signoff` | The flow to GDS, closed at the 1 GHz grade's constraints, the whole `signoff` run of the 900 MHz grade (`signoff/kallavesi_isu.toml`), the project's own checks, then the whole run of the 1 GHz grade (`signoff/kallavesi_isu_1ghz.toml`) on the same database (hours, outside CI) |
| `make checks` | Scan shift simulation, four-state reset simulation and target checks; the target checks run once with each grade's functional constraints (clock report `build/checks/clock_targets_func.rpt` and `_func_1ghz.rpt`), while shift and reset do not depend on the grade |
| `make model` | Both Murphi models (outside CI, about six minutes) |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the register file model |
| `tb/` | Testbench and reference model |
| `model/` | Murphi models of the replay rules |
| `constraints/` | SDC for the `func` and `shift` modes, and `func_1ghz.sdc` for the 1 GHz grade |
| `flow/` | ORFS configuration and the Tcl stages |
| `scripts/` | CI script, floorplan check, scan and reset simulations, target checks, layout picture and pin order |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, integration notes, verification plan |
| `runs/` | Run table and records |
| `tests/cases/` | Directed cases from the model checking |
