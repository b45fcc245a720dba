# Kallavesi-ISU

Kallavesi-ISU is the issue unit of one core of a six-slot VLIW DSP. It holds
decoded issue groups in a bundle buffer, checks all 24 operands of the next
group against a scoreboard in one cycle, and issues the group whole, stalls
it, or defers it into a replay queue when it depends on a load miss. Deferred
groups replay in order, one per cycle, once their fill returns. The 512-bit
L2 fill bus passes through the block in two register stages on its own
clock. The block is built flat on ASAP7 at 900 MHz with twelve SRAM macros.

![Placed layout, run F](doc/layout.png)

*Placement of run F: SRAM macros grey, flops green, logic blue. Bundle buffer
column on the west edge, replay queue rows north and south on the east side.*

## Targets and results

The block is **not signed off**. It is placed at full size with timing met
at SS. A first clock tree and global route (run E) met setup with no
overflow, but detailed routing did not converge, so there is no clean
routed block and no whole `signoff` run yet. The figures below come
from the runs named beside them (records in `runs/`), on commit history up to
the one that carries this README.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 900 MHz | slack >= 0 | +66.8 ps, placed, ideal clocks | run F |
| Hold, SS and FF | slack >= 0 | +9.4 ps at FF after global route, on global-route estimates; no routed figure | run E |
| Starting utilization | 50% | 50.0% at the floorplan | run F, floorplan check |
| SLVT share | <= 25% of cells | 6.6% | run F |
| Static IR drop | <= 2% per rail | not measured | - |
| Fill wakeup to replayed group | <= 6 cycles | 3 cycles | testbench `replay_latency` |
| Throughput | one group per cycle | 100 groups per 100 cycles | testbench `workload` |
| Withdrawn shapes in netlist and GDS | none | none in the synthesized netlist; no GDS yet | setup script, synthesis |
| Cells | about 50,000 planned, 100,000 ceiling | 73,196 after synthesis | run F |
| Testbench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass; coverage passes; 29 of 30 and 18 of 20 caught | `signoff run --only lock,design,bench,coverage,mutants` |
| Sign-off | SIGNOFF PASS | not run as a whole | - |

Figures that depend on the SRAM macros rest on their typical-only timing
views, derated by 10%, and are estimates.

## Status

Closed: the specification (`doc/`), the Murphi models of the replay rules,
the full-size RTL, the self-checking testbench and reference model with
coverage and mutants passing, the constraints for both modes, the flow
through placement with placed timing inside 5% of the period, the early
sign-off run on the placed database, the scan shift simulation through all
eight chains and the four-state reset simulation. The back-end stages
(clock tree, routing, ECO, final layout, GDS and hand-off views) are
scripted and ran once to a GDS with the detailed route cut short.

Known misses: detailed routing leaves about 76,000 markers, mostly on M2
beside 10,662 hold buffers on scan hops (run E gives the planned fixes).
Synthesis gives about 73,200 cells against the planned 50,000, because the
scoreboard lookups for four candidate groups dominate. Hold is repaired
only in run E's unfinished layout. The weaknesses of the testbench are
listed in the verification plan, section 5. No whole `signoff` run has been
made, so `signoff/pending` does not exist yet and the misses above are the
known ones. A clean detailed route, the ECO stage on it, the whole sign-off
run in both modes and the RTL freeze are the next work.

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
| `make test` | The landing checks that CI runs: lock, design, bench and mutants, the flow through placement, the early sign-off run and the floorplan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | Flow stages; each saves a database under `build/flow/kallavesi_isu/` and reruns only when the content of its inputs changes |
| `make cts`, `make groute`, `make route`, `make eco`, `make gds`, `make views` | Back-end stages and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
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
