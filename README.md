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

The picture shows the routed layout after the timing ECO of the clean
run in `runs/clean-signoff.rst` (macros blue, cells orange), drawn by
`make final-picture`.

## Targets and results

All figures come from one `make signoff` on an empty build, recorded in
`runs/clean-signoff.rst` (flow and ECO of commit 1c4ef15, sign-off step at
commit 7c91c25, whose further changes touch no flow input), unless a row
names another run. `runs/signoff.csv` holds that run's main figures, taken
with `signoff run --record` on the same layout.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at most 128 cycles a block | 87 | bench test=workload |
| Decision loop | at most 8 cycles | 8 in every run | bench, all runs |
| Bench, RTL and netlists | all pass | 16 of 16 bench items on RTL, 22 of 22 gate items | sign-off |
| Coverage | 90% lines and branches | pass | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | pass, 2 control survivors (98, 99) | sign-off |
| Cells | about 31,000 | 49,482 after synthesis (sign-off figure, BLEND_LANES 2), 38,885 without ABC buffers at the floorplan netlist of 65e0f7e; 25% over | sign-off, first synthesis |
| Outline | 1.6:1, 54% | 2,268.0 x 1,417.5 um; design cells and macros 54.4% of the core at placement, 60.1% with all added cells after the ECO | floorplan check |
| Setup, slow corner, all modes | no negative slack | +0.099 ns | sign-off |
| Hold, both corners, all modes | no negative slack | +0.054 ns | sign-off |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass | sign-off |
| Clock pin slew at typical | at most 150 ps | 151.8 ps at 4 TAP flip-flops (tck) | sign-off |
| Equivalence to synthesis | proved | proved | sign-off |
| Final netlist against RTL | proved or matched | pass (9 of 27,688 compare points on 20,000 random cycles) | sign-off |
| Crossings, structure | clean | clean | sign-off |
| clk insertion | at most 3.0 ns | 2.682 ns slow, 1.197 ns fast | clock check |
| clk skew | within 0.6 ns | 0.387 ns slow, 0.188 ns fast | clock check |
| Stream port clock arrival | 2.4 to 3.0 ns | 2.323 to 2.620 ns, 3 of 881 below in func; 6 of 1,578 below in shift and capture | clock check |
| Scan chains | 8, within 2% | 8 of 1,028 to 1,029 at stitching; the check on the final layout fails on one flip-flop that the ECO sized up | chain check |
| IR drop at 1.25 x max(workload, March) | 2% a rail | 0.961% worst judged (VDD, fast corner, 124.3 mW, 1.25 times the workload); sign-off's own check at workload power passes | IR check, sign-off |
| March test fail path | status names exactly the faulty macro | pass on RTL and on the final netlist | `tests/cases/bist_fault.sh` |
| DRC, LVS, antennas, routing | clean | clean (density not checked by sign-off) | sign-off |
| Power, workload | | 70.9 mW typical | sign-off |

The design is not signed off. Only a whole `signoff run signoff/smar.toml`
that ends in SIGNOFF PASS signs it off, and the clean run ended in
SIGNOFF FAIL on clock slew (4 pins, 1.8 ps over) and on the record of
the excepted endpoints, which has since been taken again.

## RTL freeze

The RTL changed after the freeze of commit 9778760 in commit 65e0f7e, with
the sign-off reports as its reason: a fourth blend stage between the
difference and the weight select (setup -0.209 ns on that path), and no
duplicate or constant registers (541 registers differed from the RTL).
The outline stayed as frozen (doc/specification.rst, Outline). A later
change to `rtl/` needs a reason from a report, a review or a failing
test, and a new run of the whole flow.

## Closed and open

Closed: specification, interface and design review (`doc/`), the model,
the full RTL and testbench, constraints for the five modes, the flow from
synthesis to GDS at the frozen outline with scan chains, buffered scan
ports, tie sharing, clock trees to the common insertion target and
routing with no DRC, antenna or overflow, the routed timing ECO that
closes on sign-off's own extraction (`make eco`), setup, hold and
electrical limits in every mode and corner, the final netlist matched to
the RTL, the project's own checks with their bad inputs, coverage in CI,
`make signoff` and `make handoff`. The March test's fail path is run on
RTL and on the final netlist with injected faults (`tests/cases/bist_fault.sh`).

Open, each with its figure in `signoff/pending`:

- Clock pin slew at the typical corner is 151.8 ps against 150 ps at 4
  TAP flip-flops. Their tck leaf buffer stands 340 um from them. The tree
  step needs a rule that puts a leaf driver near its sinks.
- Some stream port registers arrive below the insertion window: 3 of 881
  arrive from 2.323 ns in func, bist and tap, and 6 of 1,578 in
  shift and capture. The tree step now lifts the early port registers on
  their own leaves (`flow/clock_tree.tcl`), which a trial took through
  routing (`runs/stream-window.rst`); no clean run has used it yet.
- The ECO sized one scan flip-flop up to sg13g2_sdfrbpq_2, so the chain
  check, the shift simulation and the four-state simulation failed on the
  clean run's final layout. `flow/eco.tcl` now keeps the flow's dont-use
  list; no clean run has used it yet.
- The cell count is 25% over the planned 31,000 with `BLEND_LANES` at its
  lowest value of 2 (`runs/first-synthesis.rst`).
- Control mutants 98 and 99 survive. Both are argued in
  `runs/mutant-tests.rst` to change no output in any cycle; that was
  shown by simulation of every run with a checksum of all outputs, not
  proved.
- The hand-off views and release 1.0 wait for a run that ends in SIGNOFF
  PASS.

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

`make signoff` builds the layout to GDS from a clean checkout (about 65
minutes on 8 threads), runs the timing ECO in rounds, each judged on the
sign-off command's own extraction (about 25 minutes for one round), runs
`signoff run signoff/smar.toml` (about 50 minutes) and then the project's
own checks (about 15 minutes). It runs outside CI.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns from the first stage whose inputs changed in content |
| `make eco` | the timing ECO on the routed layout (`flow/eco_rounds.sh`, `flow/eco.tcl`), in rounds until the sign-off command's extraction meets slack and electrical, as the flow variant `eco`, which sign-off and the hand-off views read |
| `make signoff` | the whole flow, the sign-off command and the own checks below |
| `make handoff` | GDS, LEF, netlist, SPEF, chain order, and a Liberty model and SDC for each mode, in `build/handoff` |
| `make check`, `early`, `timing`, `picture` | floorplan and chain checks, early sign-off and placed timing on the placed database, placement picture |
| `make final-picture` | picture of the ECO's final layout |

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
| March test on a memory with a stuck read data bit, RTL and final netlist, status names exactly that macro | `tests/cases/bist_fault.sh` | its case that names a macro but injects nothing |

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
