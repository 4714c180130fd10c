# Samarinda-MAR

Samarinda-MAR is the 3D recursive-search motion-compensated noise reducer
of an HD TV picture processor. For every 8x8 block of a 1080i60 field or
720p60 frame it finds a motion vector among eight candidates against the
previous cleaned field, and blends the motion-compensated pixels into the
current ones. The datapath runs at 133.33 MHz and takes 87 cycles a block
(128 allowed). It is built flat in IHP SG13G2 with eight two-port window
banks and three single-port vector memories, full scan, March C- memory
BIST and an IEEE 1149.1 TAP. The die is 2,268.0 um by 1,417.5 um
(3.215 mm2).

![Final layout](runs/final-layout.png)

The picture shows the routed layout of the run in
`runs/signoff-final-layout.rst` (macros blue, cells orange).

## Targets and results

All figures come from the flow and sign-off run recorded in
`runs/signoff-final-layout.rst` (flow files of the commit that adds that
record), unless a row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at most 128 cycles a block | 87 | bench test=workload |
| Decision loop | at most 8 cycles | 8 in every run | bench, all runs |
| Bench, RTL and netlists | all pass | 11 of 11 on RTL, 22 of 22 gate items from four starts | sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.5% branches | sign-off, and CI |
| Mutants | 85% of 30, 70% of 20 in control | pass, 4 control survivors | sign-off |
| Cells | about 31,000 | 38,643 without ABC buffers (BLEND_LANES 2), 25% over | first synthesis |
| Outline | 1.6:1, 54% | 2,268.0 x 1,417.5 um, 54.0% of the core at placement | floorplan check |
| Setup, slow corner, all modes | no negative slack | -0.460 ns in func, bist, tap (22 endpoints); shift and capture met | sign-off |
| Hold, both corners, all modes | no negative slack | -0.034 ns at one endpoint in shift and capture | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 4 macro pins over in slew; scan_out has no port buffer | sign-off |
| Equivalence to synthesis | proved | proved | sign-off |
| Final netlist against RTL | proved or matched | 575 registers and 547 macro inputs differ | sign-off |
| Crossings, structure | clean | clean | sign-off |
| clk insertion | at most 3.0 ns | 2.791 ns slow, 1.338 ns fast | clock check |
| clk skew | within 0.6 ns | 0.622 ns slow, 0.315 ns fast | clock check |
| Stream port clock arrival | 2.4 to 3.0 ns | 2.325 to 2.542 ns, one register below | clock check |
| Scan chains | 8, within 2% | 8 of 1005 to 1006, 0.10%, shift simulation passes | chain check, scan shift |
| IR drop at 1.25 x max(workload, March) | 2% a rail | 1.214% (first routed layout); sign-off's own at workload power passes | IR check, sign-off |
| DRC, LVS, antennas, routing | clean | clean (density not checked by sign-off) | sign-off |
| Power, workload | | 84.9 mW typical | sign-off |

The design is not signed off. Only a whole `signoff run signoff/smar.toml`
that ends in SIGNOFF PASS signs it off, and the last one ended in
SIGNOFF FAIL with its misses in `signoff/pending`.

## RTL freeze

The RTL is frozen as of commit 9778760, its last change. The outline was derived from its
synthesized, scan-replaced netlist and fixed at 2,268.0 um by 1,417.5 um
(doc/specification.rst, Outline). A later change to `rtl/` needs a reason
from a report, a review or a failing test, and a new run of the whole
flow.

## Closed and open

Closed: specification, interface and design review (`doc/`), the model,
the full RTL and testbench, constraints for the five modes, the flow from
synthesis to GDS at the frozen outline with scan chains, tie sharing,
clock trees to the common insertion target and routing with no DRC,
antenna or overflow, the whole sign-off run, the project's own checks
with their bad inputs, coverage in CI, `make signoff` and `make handoff`.

Open, each with its figure in `signoff/pending`:

- Setup misses by up to 0.460 ns on 22 endpoints and hold by 0.034 ns on
  one. The ECO stage on the routed database is not written yet.
- Slew on 4 bank BIST address pins, and no buffer between each
  `scan_out` gate and its port.
- The final netlist is not matched to the RTL on 575 registers. The
  bench passes on it and it is proved equal to the synthesized netlist.
- clk skew 0.622 ns against 0.6 ns, and one stream port register 75 ps
  below the arrival window. The tree is the builder's H-tree with a root
  delay, not the plan's trunk down the central column.
- The IR drop check has its figure from the first routed layout; its run
  on the final layout had not ended when these figures were written.
- The cell count is 25% over the planned 31,000 with `BLEND_LANES` at its
  lowest value of 2 (`runs/first-synthesis.rst`).
- The bench never sees a failing memory or the macros' rule around a
  `BIST_EN` change (an assertion in the SRAM wrappers checks that).
- Four control mutants survive.
- The locked sign-off limits carry no outline. The floorplan check holds
  the die to 2,268.0 x 1,417.5 um.

## Use

The tools must be installed on the machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys at
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout with its Python module,
and the IHP SG13G2 kit at `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/smar.toml --only lock,design,bench,mutants,coverage`,
the flow through placement with the scan chains, `signoff run --early` on
the placed database, the floorplan check (`scripts/check_floorplan.tcl`)
and the chain check (`scripts/check_chains.tcl`). It takes about 20
minutes on 15 cores.

`make signoff` builds the layout to GDS from a clean checkout (about 70
minutes on 8 threads), runs `signoff run signoff/smar.toml` (about 50
minutes) and then the project's own checks. It runs outside CI.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns from the first stage whose inputs changed in content |
| `make signoff` | the whole flow, the sign-off command and the own checks below |
| `make handoff` | GDS, LEF, netlist, SPEF, chain order, and a Liberty model and SDC for each mode, in `build/handoff` |
| `make check`, `early`, `timing`, `picture` | floorplan and chain checks, early sign-off and placed timing on the placed database, placement picture |

The project's own checks cover what the sign-off command does not
measure. Each was seen to fail on a bad input from `tests/cases/`.

| Check | Script | Bad input |
| --- | --- | --- |
| Utilization, aspect ratio, frozen outline, keep-outs, pin sides, macro orientation, layers | `scripts/check_floorplan.tcl` | the estimated outline |
| Chain count, lengths, lockup latches, heads and tails | `scripts/check_chains.tcl` | opened SCD pin, bypassed lockup latch, imbalance |
| Shift through every chain on the final netlist (Icarus) | `scripts/scan_shift.py` | `tests/cases/scan_shift_cases.py` |
| No control output unknown after reset, four-state (Icarus) | `scripts/four_state.py` | `tests/cases/four_state_lost_reset.py` |
| clk insertion and skew, all modes, both corners, stream port arrival | `scripts/clock_check.sh` | `tests/cases/clock_detour.sh` |
| Static IR drop at 1.25 times the larger of workload and March power | `scripts/power_sim.sh`, `scripts/ir_drop.tcl` | `tests/cases/ir_drop_bad_inputs.sh` |

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | one SDC a mode, with shared clock, port and crossing files |
| `flow/` | ORFS configuration and the hooks for floorplan, grid, scan, tie cells, clock tree and placement |
| `scripts/` | the project's own checks, hand-off views, placed timing, layout picture |
| `tests/cases/` | bad inputs that each own check must fail on |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, a record of each, and the sign-off figures |
