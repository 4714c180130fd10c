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

The picture shows the signed-off layout after the timing ECO of the run
in `runs/release-signoff.rst` (macros blue, cells orange), drawn by
`make final-picture`.

## Targets and results

The design is signed off. `make eco` and `make signoff` on an empty build
at commit b795fad built the layout and passed every own check; the
sign-off command's one failure there was the stale pending row of the
clock slew that the run had closed. `make signoff` again at commit
70ce81c, on that build with the flow and the ECO up to date, ended in
SIGNOFF PASS with every own check passing, and `signoff run --release` on
the same layout ended in SIGNOFF PASS (`runs/release-signoff.rst`).
Commit 70ce81c changes only the pending list, the record of figures and
the specification, none of them an input of the flow or the ECO. All
figures below come from that layout, unless a row names another run.
`runs/signoff.csv` holds its main figures, taken with
`signoff run --record` on the same layout. Release 1.0 is the hand-off
of that layout (`doc/release-notes.rst`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at most 128 cycles a block | 87 | bench test=workload |
| Decision loop | at most 8 cycles | 8 in every run | bench, all runs |
| Bench, RTL and netlists | all pass | 16 of 16 bench items on RTL, 22 of 22 gate items on the synthesised and final netlists | sign-off |
| Coverage | 90% lines and branches | 99.7% of lines, 99.5% of branches | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30; 18 of 20 in control (90%), survivors 98 and 99 | sign-off |
| Cells | about 31,000 | 49,482 after synthesis (sign-off figure, BLEND_LANES 2), 38,885 without ABC buffers at the floorplan netlist of 65e0f7e; 25% over | sign-off, first synthesis |
| Outline | 1.6:1, 54% | 2,268.0 x 1,417.5 um; design cells and macros 54.4% of the core at placement, 60.2% with all added cells after the ECO | floorplan check |
| Setup, slow corner, all modes | no negative slack | +0.062 ns | sign-off |
| Hold, both corners, all modes | no negative slack | +0.050 ns | sign-off |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass, 46 of 46 | sign-off |
| Clock pin slew at typical | at most 150 ps | 103.5 ps worst (u_sequencer.release_limit[6]), 0 of 8,277 pins over | sign-off |
| Equivalence to synthesis | proved | proved | sign-off |
| Final netlist against RTL | proved or matched | pass (9 of 27,688 compare points on 20,000 random cycles, the rest proved) | sign-off |
| Crossings, structure | clean | clean | sign-off |
| clk insertion | at most 3.0 ns | 2.693 ns slow, 1.206 ns fast | clock check |
| clk skew | within 0.6 ns | 0.404 ns slow, 0.200 ns fast | clock check |
| Stream port clock arrival | 2.4 to 3.0 ns | 2.452 to 2.636 ns at 881 registers in func, bist and tap and at 1,578 in shift and capture | clock check |
| Scan chains | 8, within 2% | 8 of 1,028 to 1,029 flip-flops (0.10% apart), 4 lockup latches | chain check |
| Shift through every chain, final netlist | passes | pass | scan shift simulation |
| March test from the TAP, final netlist | all eleven macros pass | pass | sign-off gatesim, test=bist |
| March test fail path | status names exactly the faulty macro | pass on RTL and on the final netlist | `tests/cases/bist_fault.sh` |
| IR drop at 1.25 x max(workload, March) | 2% a rail | 0.966% worst judged (VDD, fast corner, 124.6 mW, 1.25 times the workload); sign-off's own check 0.694% at workload power | IR check, sign-off |
| DRC, LVS, antennas, routing | clean | clean (density not checked by sign-off) | sign-off |
| Power, workload | | 71.1 mW typical | sign-off |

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
ports, tie sharing, clock trees to the common insertion target with the
stream port registers inside their window, routing with no DRC, antenna
or overflow, the routed timing ECO that closes on sign-off's own
extraction (`make eco`), every sign-off check, the project's own checks
with their bad inputs, coverage in CI, `make signoff`, and the hand-off
views of `make handoff` with their integration notes
(`doc/integration.rst`) and release notes (`doc/release-notes.rst`).
`signoff/pending` is removed, since nothing is open.

Open, and known weaknesses:

- The cell count is 25% over the planned 31,000 with `BLEND_LANES` at its
  lowest value of 2 (`runs/first-synthesis.rst`).
- Control mutants 98 and 99 survive. Both are argued in
  `runs/mutant-tests.rst` to change no output in any cycle; that was
  shown by simulation of every run with a checksum of all outputs, not
  proved.
- The first extraction of every ECO so far has found the BIST enable
  unbuffered (38 slew misses), because the flow's functional case
  analysis holds it constant during repair; the ECO's round fixes it. The
  flow itself does not.
- The hand-off's own limits are listed in the release notes.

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
sign-off command's own extraction (about 20 minutes for one round), runs
`signoff run signoff/smar.toml` (about 50 minutes) and then the project's
own checks (about 40 minutes, most of it the IR check's power
simulations). It runs outside CI. A release adds
`signoff run signoff/smar.toml --release --out build/signoff/release` on
the same layout (about 35 minutes).

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns from the first stage whose inputs changed in content |
| `make eco` | the timing ECO on the routed layout (`flow/eco_rounds.sh`, `flow/eco.tcl`), in rounds until the sign-off command's extraction meets slack and electrical, as the flow variant `eco`, which sign-off and the hand-off views read |
| `make signoff` | the whole flow, the sign-off command and the own checks below |
| `make handoff` | from the ECO's layout and a sign-off run that ended in SIGNOFF PASS: GDS, LEF and pin table, netlists, the sign-off run's SPEF, a Liberty model and SDC for each mode at the slow and fast corners, the chain order and the TAP table, each read back, in `build/handoff` with a `MANIFEST` |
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
