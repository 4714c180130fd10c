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

The picture shows the routed layout after the timing ECO of
`runs/routed-eco.rst` (macros blue, cells orange).

## Targets and results

All figures come from the flow, the ECO and the whole sign-off run
recorded in `runs/routed-eco.rst` and `runs/signoff.csv` (flow files of
the commit that adds that record), and from the own checks on the same
layout, unless a row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at most 128 cycles a block | 87 | bench test=workload |
| Decision loop | at most 8 cycles | 8 in every run | bench, all runs |
| Bench, RTL and netlists | all pass | 16 of 16 bench items on RTL, 22 of 22 gate items from four starts | sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.5% branches | sign-off, and CI |
| Mutants | 85% of 30, 70% of 20 in control | pass, 4 control survivors | sign-off |
| Cells | about 31,000 | 38,643 without ABC buffers (BLEND_LANES 2), 25% over | first synthesis |
| Outline | 1.6:1, 54% | 2,268.0 x 1,417.5 um, 54.0% of the core at placement | floorplan check |
| Setup, slow corner, all modes | no negative slack | -0.209 ns in func, bist and tap (4 endpoints, TNS -0.621 ns); shift and capture met | sign-off |
| Hold, both corners, all modes | no negative slack | met | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 4 vector memory BIST address pins over in slew; capacitance, fanout and port buffers met | sign-off |
| Equivalence to synthesis | proved | proved | sign-off |
| Final netlist against RTL | proved or matched | 541 registers and 547 macro inputs differ | sign-off |
| Crossings, structure | clean | clean | sign-off |
| clk insertion | at most 3.0 ns | 2.610 ns slow, 1.232 ns fast | clock check |
| clk skew | within 0.6 ns | 0.389 ns slow, 0.171 ns fast | clock check |
| Stream port clock arrival | 2.4 to 3.0 ns | 2.352 to 2.554 ns, one register below | clock check |
| Scan chains | 8, within 2% | 8 of 1005 to 1006, 0.10%, shift simulation passes | chain check, scan shift |
| IR drop at 1.25 x max(workload, March) | 2% a rail | 1.204% worst (VDD, fast corner, 146.1 mW, 1.25 times the workload, which draws more than the March test); sign-off's own check at workload power passes | IR check, sign-off |
| DRC, LVS, antennas, routing | clean | clean (density not checked by sign-off) | sign-off |
| Power, workload | | 84.6 mW typical | sign-off |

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
synthesis to GDS at the frozen outline with scan chains, buffered scan
outputs, tie sharing, clock trees to the common insertion target and
routing with no DRC, antenna or overflow, the routed timing ECO, the whole
sign-off run, the project's own checks with their bad inputs, coverage in
CI, `make signoff` and `make handoff`. Hold is met in every mode at every
corner, and clk insertion and skew are within their limits.

Open, each with its figure in `signoff/pending`:

- Setup misses by up to 0.209 ns on 4 endpoints into the blend unit's
  weight registers after the routed ECO, which read them as met before
  the rerouted nets were extracted.
- Slew on 4 BIST address pins of the vector memories.
- The final netlist is not matched to the RTL on 541 registers. Synthesis
  packs the elements of unpacked arrays into wide words and names their
  flip-flops after the word, merges duplicate registers, recodes three
  state machines and folds the no-reset blend lane counts to a constant.
  A trial on the floorplan netlist, with arrays mapped one word per
  element, flip-flops kept apart and no state machine recoding in
  synthesis, left one register differing (`u_blend.slot_count`, behind the
  lane counts). That change is not in the flow yet. The bench passes on the
  final netlist and it is proved equal to the synthesized netlist.
- One stream port register arrives 48 ps below the insertion window. The
  tree is the builder's H-tree with a root delay, not the plan's trunk
  down the central column.
- The cell count is 25% over the planned 31,000 with `BLEND_LANES` at its
  lowest value of 2 (`runs/first-synthesis.rst`).
- The bench never sees a failing memory or the macros' rule around a
  `BIST_EN` change (an assertion in the SRAM wrappers checks that).
- Four control mutants survive.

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

`make signoff` builds the layout to GDS from a clean checkout (about 55
minutes on 8 threads), extracts it with the sign-off command and runs the
timing ECO (about 25 minutes), runs `signoff run signoff/smar.toml`
(about 45 minutes) and then the project's own checks. It runs outside CI.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns from the first stage whose inputs changed in content |
| `make eco` | the timing ECO on the routed layout, as the flow variant `eco`, which sign-off and the hand-off views read |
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
