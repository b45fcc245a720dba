# Kallavesi-ISU

Kallavesi-ISU is the issue unit of one core of a six-slot VLIW DSP. It holds
decoded issue groups in a bundle buffer, checks all 24 operands of the next
group against a scoreboard in one cycle, and issues the group whole, stalls
it, or defers it into a replay queue when it depends on a load miss. Deferred
groups replay in order, one per cycle, once their fill returns. The 512-bit
L2 fill bus passes through the block in two register stages on its own
clock. The block is built flat on ASAP7 at 900 MHz with twelve SRAM macros.

![Routed layout, run G](doc/layout.png)

*Routed layout of run G, drawn by `scripts/route_picture.py` from its GDS:
M2 to M7 in colour, the M8 and M9 mesh hatched. Bundle buffer column on the
west edge, replay queue rows north and south on the east side, fill bus
running north to south west of them.*

## Targets and results

The block is **not signed off**. Run G is the first routed block: its
detailed route is clean and the whole `signoff` run was made on it in both
modes, but its timing ECO did not run, and setup, slew, port skew and the
static IR drop miss their limits. Every miss stands in `signoff/pending`.
The figures below come from the runs named beside them (records in
`runs/`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 900 MHz | slack >= 0 | -70.4 ps routed and extracted, no ECO | run G, `signoff` |
| Hold, FF | slack >= 0 | -4.8 ps on 7 SRAM inputs, no ECO | run G, `signoff` |
| Port registers near the mean clock arrival | within 55.6 ps | 67.8 ps at SS (11 of 1,127 registers) | run G, `signoff` |
| Starting utilization | 50% | 50.0% at the floorplan | run G, `make check-targets` |
| SLVT share | <= 25% of cells | 7.2% | run G, `make check-targets` |
| Static IR drop, bump feed points | <= 2% per rail | 6.3% | run G, `signoff` |
| Fill wakeup to replayed group | <= 6 cycles | 3 cycles | testbench `replay_latency` |
| Throughput | one group per cycle | 100 groups per 100 cycles | testbench `workload` |
| Withdrawn shapes in netlist and GDS | none | none in the synthesized and final netlists or the GDS | run G, `make check-targets` |
| Cells | about 50,000 planned, 100,000 ceiling | 73,184 after synthesis | run G, `signoff` |
| Testbench, coverage, mutants, gate simulation | pass | pass | run G, `signoff` |
| DRC, LVS, equivalence | pass | pass (DRC on 71 of 352 windows, as the command samples) | run G, `signoff` |
| Sign-off | SIGNOFF PASS | not signed off: ir, slack, clocks and electrical fail and are open in `signoff/pending` | run G, `signoff --record` |

Figures that depend on the SRAM macros rest on their typical-only timing
views, derated by 10%, and are estimates.

## Status

Closed: the specification (`doc/`), the Murphi models of the replay rules,
the full-size RTL, frozen at commit `49f9170` (block specification, section
10), the self-checking testbench and reference model with coverage and
mutants passing, the constraints for both modes, the flow from synthesis to
a clean detailed route and a GDS, the scan chains ordered by clock leaf,
the scan shift simulation through all eight chains of the routed netlist,
the four-state reset simulation and the target checks.

Open, with the cause in the run records:

- Setup, slew and capacitance on the routed block. Run G's ECO, run as a
  stage of its own, rerouted every net over the old wires and was stopped.
  The ECO now runs in the detailed routing session. In run H it repaired
  the design and kept the other wires, but its first routing pass still
  covered the whole die and the session ended before it converged.
- Static IR drop. The supply pins now stand only at the bump feed points, and
  the grid of run G drops 6.3%. The grid of run H, with denser M6 to M9
  straps and wider M5 straps over the SRAMs, read 1.4% in an own analysis
  of the placed block; `signoff` has not measured it, because run H's
  netlist failed equivalence.
- Run H's netlist lost one functional bit in the scan chain reordering,
  which moved a shared port buffer with the last flop of chain 0. The
  reordering is fixed and its result passes equivalence on run H's
  placement, but no block has been routed with the fix.
- Port skew: the `u_feedback_in` registers sit late on the clock tree.
- Port buffers: `core_rst_n`, `l2_rst_n`, `fill_in_valid` and
  `fill_out_valid` reach logic without a buffer.
- Synthesis gives about 73,200 cells against the planned 50,000, because
  the scoreboard lookups for four candidate groups dominate.
- The weaknesses of the testbench are listed in the verification plan,
  section 5.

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
| `make test` | The landing checks that CI runs: lock, design, bench, coverage and mutants, the flow through placement, the early sign-off run, the floorplan check, the target checks, the scan shift and the reset simulation |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | Flow stages; each saves a database under `build/flow/kallavesi_isu/` and reruns only when the content of its inputs changes |
| `make cts`, `make groute`, `make route`, `make gds`, `make views` | Back-end stages and hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode); `make route` runs the detailed route and the timing ECO in one session |
| `make congestion` | Global route congestion picture |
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
