# Kallavesi-ISU

Kallavesi-ISU is the issue unit of one core of a six-slot VLIW DSP. It holds
decoded issue groups in a bundle buffer, checks all 24 operands of the next
group against a scoreboard in one cycle, and issues the group whole, stalls
it, or defers it into a replay queue when it depends on a load miss. Deferred
groups replay in order, one per cycle, once their fill returns. The 512-bit
L2 fill bus passes through the block in two register stages on its own
clock. The block is built flat on ASAP7 at 900 MHz with twelve SRAM macros.

![Routed layout, run L](doc/layout.png)

*Routed block of run L, drawn by `scripts/integration_picture.sh` from its
final database and GDS: the twelve macros outlined and named, the pins on
their edges by port group, the fill bus corridor between the fill pins,
and the M2 to M7 routing drawn light.*

## Targets and results

The block is **not signed off**. Run L was built by `make signoff RECORD=1`
from a clean checkout at flow commit `1b1760d`, through every stage with
nothing run by hand: synthesis, the frozen floorplan, grid, scan,
placement, clock tree, global and detailed route, two rounds of routed
ECO, threshold swaps, the final stage and GDS, then the whole `signoff`
run and the own checks. Every sign-off class passes except signal slew,
which stays open in `signoff/pending` with 48 pins over the limit. The
figures come from run L's `signoff` run unless another source is named
(records in `runs/`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 900 MHz | slack >= 0 | +5.8 ps, routed and extracted | run L, `signoff` |
| Hold, FF | slack >= 0 | +4.8 ps | run L, `signoff` |
| Signal slew | <= 320 ps | 48 pins over at FF, 30 at SS (worst 376 ps at SS, 395 ps at FF), the loads of two high-fanout repair buffers | run L, `signoff` |
| Clock pin slew, port registers near the mean clock arrival, port buffers | as specified | clock pin slew 31.6 ps at TT (limit 60); port registers within 33.7 ps of the mean (`core_clk`, SS, limit 55.6) and 18.5 ps (`l2_clk`); port buffers pass | run L, `signoff` |
| Starting utilization | 50% | 50.0% at the floorplan | run L, `make checks` |
| Die area at RTL freeze | <= 33,000 um2 | 32,736.5 um2 (213.462 x 153.36 um, frozen) | run L, `signoff` and floorplan check |
| SLVT share | <= 25% of cells | 7.4% (6,198 of 83,851 cells) | run L, `make checks` |
| Static IR drop, bump feed points | <= 2% per rail | 1.551% VDD, 1.805% VSS | run L, `signoff` |
| Fill wakeup to replayed group | <= 6 cycles | 3 cycles | testbench `replay_latency` |
| Throughput | one group per cycle | 100 groups per 100 cycles | testbench `workload` |
| Withdrawn shapes in netlist and GDS | none | none in the synthesized and final netlists or the GDS | run L, `make checks` |
| Cells | about 50,000 planned, 100,000 ceiling | 73,196 after synthesis | run L |
| Testbench, coverage, mutants, gate simulation | pass | pass (three mutant survivors, verification plan section 5) | run L, `signoff` |
| DRC, LVS, routing, equivalence | pass | pass | run L, `signoff` |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL as run, because the hold and IR rows of `signoff/pending` had nothing left under them; with those rows removed only electrical (slew) stays open | run L, `signoff --record` |

Figures that depend on the SRAM macros rest on their typical-only timing
views, derated by 10%, and are estimates.

## Status

Closed: the specification (`doc/`), the Murphi models of the replay rules,
the full-size RTL, frozen at commit `49f9170` (block specification, section
10), the self-checking testbench and reference model with coverage and
mutants passing, the constraints for both modes, the outline frozen at
RTL freeze, the flow from synthesis through a routed two-round ECO and
threshold swaps to a GDS, the scan chains ordered by clock leaf, the scan
shift simulation through all eight chains of the routed netlist, the
four-state reset simulation and the target checks. `make signoff` ran
from a clean checkout through every stage, the whole `signoff` run and
the own checks in run L, in 5 hours 30 minutes on eight threads. CI places
without timing (`make place-quick`) and passed 7 of 7 in 11 minutes 18
seconds by `.ci/run` in a fresh clone at commit `2191b1b`, with an empty
HOME and the default thread counts, beside a detailed routing job on a
15-core machine.

Open, with the cause in the run records:

- Signal slew: 48 pins over 320 ps in run L, all loads of two buffers
  that the routed ECO inserted (70 and 87 loads). Repair sized them with
  placement estimates for their nets, and their routed loads are larger.
  The fix is a split of those nets on extracted parasitics, in the ECO.
- Setup margin: each routed ECO round lost about 40 to 45 ps against its
  own estimate (run L, section 6), because repair re-estimates every net
  that it touches from placement. Setup closed at +5.8 ps only through
  the threshold swap stage.
- Congestion: 47.5% of gcells at 85% or more of capacity at global route,
  mostly scoreboard update and decision logic between the queue rows, and
  global route needs 15 extra iterations to remove overflow.
- Clock tree: `core_clk` sinks spread over about 120 ps at SS, with the
  ungated register tree behind three root delay buffers (run L, section 3).
- The static drop is not yet split by segment against the mesh and lower
  layer shares of the block specification, section 5.4, because the
  sign-off run writes the voltages of cell and macro pins only.
- The fill fences of the block specification, section 5.2, were not
  built. The placer keeps both fill stages under the fill pins without
  them.
- Synthesis gives about 73,200 cells against the planned 50,000, because
  the scoreboard lookups for four candidate groups dominate.
- Hand-off views: on run L's final database `make views` built the
  netlists, the SPEF and Liberty of each corner, the SDC of both modes,
  the port timing table (every port group within its budget, the least
  margin 114 ps for `iss_` at SS) and the pin order, which agrees with the
  specification's pin table. The LEF abstract stopped at its own check:
  three pin windows of `fill_out_` pins on M5 hold another net's wire, so
  the abstract must obstruct that metal before it can be handed over.
- The weaknesses of the testbench are listed in the verification plan,
  section 5.

`signoff` is the project's sign-off command and is needed to build and
judge the block. Its own checks are not repeated by the project's scripts.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/kallavesi_isu.toml`
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, for synthesis
  and the Tcl stages in `flow/`
- Verilator and Icarus Verilog, for the testbench and own simulations
- KLayout (Python module in `$PYTHON_EXE`), for layout pictures
- rumur (Debian package), for `make model`

## Use

| Command | Does |
|---|---|
| `make test` | The landing checks that CI runs: lock, design, bench, coverage and mutants, the flow through a placement without timing (`make place-quick`), the early sign-off run, the floorplan check, the target checks, the scan shift and the reset simulation |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | Flow stages; each saves a database under `build/flow/kallavesi_isu/` and reruns only when the content of its inputs changes. `make place-quick` places without timing into `3_2_place_quick.odb`, for CI |
| `make cts`, `make groute`, `make route`, `make vt`, `make gds` | Back-end stages; `make route` runs the detailed route and the routed timing ECO (up to two rounds) in one session, and `make vt` swaps cells on the last failing setup paths to a faster threshold |
| `make views` | Hand-off views from the final database into `build/flow/kallavesi_isu/views/`: GDS (after the target checks), LEF abstract read back in a fresh session, logical and physical netlists, SPEF and Liberty per corner, `port_timing.txt` against the port budgets, SDC per mode, and the pin order, held to the specification's pin table before it replaces `doc/pin_order.txt`. `make check-abstract ABSTRACT=file` reads back any abstract |
| `make congestion` | Global route congestion picture |
| `make -f scripts/analysis.mk` | Clock insertion by sink group, congestion hot-spot nets and slack by stage, from the flow's databases |
| `make signoff` | The flow to GDS, the whole `signoff` run and the project's own checks (hours, outside CI) |
| `make checks` | Scan shift simulation, four-state reset simulation and target checks |
| `make model` | Both Murphi models (outside CI, about six minutes) |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the register file model |
| `tb/` | Testbench and reference model |
| `model/` | Murphi models of the replay rules |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the Tcl stages |
| `scripts/` | CI script, floorplan check, scan and reset simulations, target checks, layout picture and pin order |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, integration notes, verification plan |
| `runs/` | Run table and records |
| `tests/cases/` | Directed cases from the model checking |
