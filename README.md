# Samarinda-MAR

Samarinda-MAR is the 3D recursive-search motion-compensated noise reducer
of an HD TV picture processor. For every 8x8 block of a 1080i60 field or
720p60 frame it finds a motion vector among eight candidates against the
previous cleaned field, and blends the motion-compensated pixels into the
current ones. The datapath runs at 133.33 MHz and takes 87 cycles a block
(128 allowed). It is built flat in IHP SG13G2 with eight two-port window
banks and three single-port vector memories, full scan, March C- memory
BIST and an IEEE 1149.1 TAP. The die is 2,268.0 um by 1,417.5 um
(3.215 mm2). Release 1.1 adds the register `TUNE`, whose bit MC_OFF
turns motion compensation off for a field so that picture tuning can
compare the result with and without it, and 100 clusters of spare cells
for later metal-only changes. It is made as an ECO on the routed 1.0
layout.

![Final layout](runs/final-layout.png)

The picture shows the release 1.1 layout (macros blue, cells orange,
spare cells green), drawn by `make final-picture` from the ECO run of
`runs/mc-off-eco.rst`, whose GDS has the digest of the release's
(`runs/release-1.1.rst`). `runs/layout-1.0.png` shows release 1.0.

## Releases

Release 1.2 is in progress and not signed off. It adds CNR_OFF, bit 1 of
`TUNE`, which turns the chroma filter off for a field, made in metal
alone on the 1.1 layout with the spare cells (`runs/cnr-off-eco.rst`),
and early timing models in the hand-off. Its state is under Closed and
open.

Release 1.1 is the current release, built from commit 4110b46
(`runs/release-1.1.rst`, `doc/release-notes.rst`). `make signoff` in a
fresh clone of 4110b46 on an empty build ran in one uninterrupted run of
2 h 47 min: it rebuilt the 1.0 layout (GDS digest 9803ab89, equal to
release 1.0's apart from date stamps), ran the MC_OFF ECO stage, and ended
in "SIGNOFF PASS smar-mc_off: 32 passed" and "the command and every own
check passed". `signoff run signoff/smar_mc_off.toml --release` on that
layout and `make handoff` from that run followed in the same folder.
Later commits add only documents, the test `make mc_off-cases`, and a
fix to the hand-off's bad-input test, none of them an input of the layout
or the views.

Release 1.0 was signed off and handed off from commit 70ce81c
(`runs/release-signoff.rst`). `make signoff` (now `make signoff-1.0`) in a
fresh clone of cffc0ae on an empty build rebuilt it in one uninterrupted
run of 3 h 15 min, ending in SIGNOFF PASS and "the command and every own
check passed" at exactly the figures of `runs/signoff.csv`, and its GDS
equals the released one apart from date stamps (digest 9803ab89,
`runs/rebuild-1.0.rst`). The 1.0 RTL, bench, constraints and flow are
unchanged, so `make eco` still builds it.

## Targets and results of release 1.0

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

## Targets and results of release 1.1

Figures of the 1.1 layout from the uninterrupted `make signoff` at commit
4110b46 (`runs/release-1.1.rst`). They equal those of the earlier ECO run
at 57d574e (`runs/mc-off-eco.rst`), whose GDS has the same digest.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Change | every candidate zero in an MC_OFF field; no register of the decision unit or sequencer changed | 81 register bits of the candidate unit and the read data changed, 2 new registers, proved by the ECO stage | ECO stage |
| Bench on the patched RTL | all pass | 17 of 17 items, test=mc_off added | sign-off of smar-mc_off |
| Coverage | 90% lines and branches | 99.7% of lines, 99.5% of branches | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30; 17 of 20 in control, survivors 98, 99 and 109 proved to change no output (`runs/mutant-proofs.rst`) | sign-off, `tests/cases/mutant_proofs.sh` |
| Frozen layout | no start cell moved | 0 moved, 504 old cone gates removed, 2,060 cells added, 4 resized, pins and outline unchanged | sign-off frozen check |
| Equivalence to the patched synthesis | proved | proved | sign-off |
| Setup, slow corner, all modes | no negative slack | +0.057 ns | sign-off |
| Hold, both corners, all modes | no negative slack | +0.047 ns | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | pass, 46 of 46 | sign-off |
| Final netlist against RTL | proved or matched | pass (11 of 27,694 compare points on 20,000 random cycles, the rest proved) | sign-off |
| DRC, LVS, antennas, routing | clean | clean (density not checked by sign-off) | sign-off |
| Power, workload | | 71.15 mW typical | sign-off |
| clk insertion | at most 3.0 ns | 2.694 ns slow, 1.207 ns fast | clock check |
| clk skew | within 0.6 ns | 0.405 ns slow, 0.200 ns fast | clock check |
| Stream port clock arrival | 2.4 to 3.0 ns | 2.462 to 2.639 ns | clock check |
| Scan chains | 8, within 2% | 1,028 to 1,031 flip-flops (0.29% apart), 4 lockup latches, 100 spare flip-flops skipped | chain check, shift simulation |
| Spare cells | clusters about 150 um apart, about 1% of the cell area | 100 clusters on a 148.6 x 153.3 um grid, 1,300 cells, 1.64% of the cell area | ECO stage |
| IR drop at 1.25 x max(workload, March) | 2% a rail | 0.966% worst (VDD, fast corner, 124.62 mW) | IR check |

## RTL freeze

The RTL changed after the freeze of commit 9778760 in commit 65e0f7e, with
the sign-off reports as its reason: a fourth blend stage between the
difference and the weight select (setup -0.209 ns on that path), and no
duplicate or constant registers (541 registers differed from the RTL).
The outline stayed as frozen (doc/specification.rst, Outline). A later
change to `rtl/` needs a reason from a report, a review or a failing
test, and a new run of the whole flow.

## Closed and open

Closed for release 1.0: specification, interface and design review
(`doc/`), the model, the full RTL and testbench, constraints for the five
modes, the flow from synthesis to GDS at the frozen outline with scan
chains, tie sharing, clock trees to the common insertion target, routing
with no DRC, antenna or overflow, the routed timing ECO (`make eco`), every
sign-off check, the project's own checks with their bad inputs, coverage
in CI, `make signoff-1.0`, the hand-off views and their notes, and the
rebuild of 1.0 from committed files.

Closed for release 1.1: the specification and interface of `TUNE` and
MC_OFF, design review rows 19 to 23, the RTL and bench patches in `eco/`
with the bench, mutants and coverage on the patched copy, the ECO stage
(`make mc_off`) with bad inputs for its register proof and its layout
checks, the spare cells and the three own checks that skip them,
`signoff/smar_mc_off.toml` with its frozen table, goals and moved-cell
fault, proofs of the surviving control mutants 98, 99 and 109, antenna
figures in the abstract, derated timing models, the trial top, one
uninterrupted `make signoff` from an empty build, the release run and the
hand-off (`runs/release-1.1.rst`). `signoff/pending` lists nothing for
release 1.1.

Open: nothing for release 1.1 beyond the weaknesses below.

Closed for the documents of both releases: the interface, the
integration guide, the specification and design review row 14 now state
the RUNBIST start edge, when the streams stop for a March test, a start
that meets `rst_n`, `cfg_rdata` on a write, `tdo` at `trst_n`, the field
start cycle and overlap on `vout_*`, when NO_PREV must be written, the
block period at row changes and the blend time above four lanes. The TAP
table of the hand-off states the same start edge.

Closed for release 1.2 (figures from the runs named in each record): the
specification and interface of CNR_OFF, design review rows 24 to 26, the
forcing point chosen from the 1.1 timing (`runs/cnr-off-point.rst`), the
RTL and bench patches with the bench, mutants and coverage on the patched
copy (`runs/cnr-off-bench.rst`), the own checks on used spare flip-flops
with their bad inputs, the layer-by-layer GDS XOR with its bad inputs,
`signoff/smar_cnr_off.toml` with its frozen table and two faults (each
seen to fail frozen under a copy of that table; they write the layout
at the default results path, so a run with `-D results=` cannot build
them), early
timing models with output hold checked through them at the trial top
(`runs/timing-models-early-arcs.rst`; `make handoff` on the 1.1 layout
passed with 55 of 55 readers, and `make handoff-bad-inputs` caught 22 of
22), the metal-only stage's connections and its Metal5 stop with its bad
input, and the 1.2 bench in CI.

The metal-only stage (`make cnr_off`) meets on the 1.1 layout
rebuilt at 4110b46, at commit 8a5cc00 (`runs/cnr-off-eco.rst`): 37 spare
cells used, 135 nets routed on Metal2 and Metal3, and the sign-off
command passed parasitics, slack (setup +0.057 ns, hold +0.049 ns),
electrical and antenna inside the stage, and then frozen (0 cells added,
removed, moved or resized), faults, equiv, rtl, routing, LVS and gatesim
in a run of those checks. The chain, scan shift and clock checks and the
GDS XOR (7 masks changed, all allowed) passed on it.

Open for release 1.2 (`signoff/pending`):

- `make signoff` from an empty build has not run on release 1.2, so the
  kit's DRC deck, crossings, grid, power, IR and the rest of the
  sign-off, and the own IR drop, four-state, BIST fault and mutant proof
  runs, are not yet judged on a 1.2 layout. The release run, the
  hand-off of 1.2 and its release notes follow it. `make signoff-1.1`,
  which runs the 1.1 sign-off under its new name, has not been run.
- A review draw of mutants with seed 2 left survivors 5, 8 and 11 in 1.0
  logic without better tests.

Known weaknesses:

- The cell count is 25% over the planned 31,000 with `BLEND_LANES` at its
  lowest value of 2 (`runs/first-synthesis.rst`).
- The sign-off command's own proof of the surviving control mutants stops
  undecided, so its mutants check still lists 98, 99 and 109. The project
  proves each equivalent at the ports with six proved assumptions
  (`runs/mutant-proofs.rst`).
- The first extraction of every timing ECO has found the BIST enable
  unbuffered (38 slew misses), because the 1.0 flow's functional case
  analysis holds it constant during repair; the ECO's round fixes it. The
  1.0 flow is frozen, so this stays.
- The MC_OFF ECO copies synthesis output, whose select nets fan out to 32
  pins, so every run of the stage needs its repair round.
- The spares take 1.64% of the cell area, over the plan's about 1%,
  because the plan's cluster at the plan's pitch cannot meet both.
- Output hold timed through the release 1.1 hand-off models is 0.31 to
  0.37 ns optimistic (`runs/handoff-1.1-trial.rst`). The hand-off now
  writes early models beside the late ones, which closes this from
  release 1.2 on. At the trial top the shift path from `scan_in[5]`
  agrees with the netlist by 19.5 ps against a tolerance of 19.6 ps, and
  the trial top takes the path's start time to four significant digits:
  with the exact start time the row misses by 0.05 ps. The other hand-off
  limits are in the release notes.

## Use

The tools must be installed on the machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys at
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout with its Python module,
and the IHP SG13G2 kit at `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/smar.toml --only lock,design,bench,mutants,coverage`,
the release 1.1 and 1.2 benches (`signoff run signoff/smar_mc_off.toml`
and `signoff/smar_cnr_off.toml --only lock,design,bench` on their patched
copies), the flow through placement with the scan chains, `signoff run
--early` on the placed database, the floorplan check
(`scripts/check_floorplan.tcl`) and the chain check
(`scripts/check_chains.tcl`). It took 27 minutes on 15 cores in a fresh
clone with the tree of 40202ec, and passed.

`make signoff` signs off release 1.2. It builds the 1.0 layout to GDS from
a clean checkout (about 55 minutes on 8 threads), runs the 1.0 timing ECO
(about 25 minutes) and the MC_OFF ECO stage (about 40 minutes), compares
the rebuilt 1.0 and 1.1 GDS with their releases, runs the metal-only
CNR_OFF stage, and then runs `signoff run signoff/smar_cnr_off.toml`
beside the project's own checks in two lanes. It runs outside CI, and
until the metal-only stage routes clean it stops there. `make
signoff-1.1` signs off release 1.1 on the rebuilt 1.1 layout as `make
signoff` did before, and `make signoff-1.0` signs off release 1.0 on the
rebuilt 1.0 layout. A release adds `signoff run
signoff/smar_cnr_off.toml --release --out build/signoff/release` on the
same layout.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns from the first stage whose inputs changed in content |
| `make eco` | the timing ECO on the routed layout (`flow/eco_rounds.sh`, `flow/eco.tcl`), in rounds until the sign-off command's extraction meets slack and electrical, as the flow variant `eco`, which sign-off and the hand-off views read |
| `make mc_off-src` | the 1.0 RTL, model, bench and design.json with the patches of `eco/` applied, in `build/mc_off/src` |
| `make mc_off` | the MC_OFF ECO on the routed 1.0 layout (`eco/mc_off.sh`): patched synthesis, proof of the changed registers, their cones, new flip-flops in the chains and on clock leaves, spare cells, incremental routing and repair rounds judged on the sign-off command's extraction; reruns only when `eco/` or the 1.0 layout changed |
| `make mc_off-cases` | the layout checks of the ECO stage and its repair round, each on its good input and on a moved, a lost and a chain-imbalance bad input |
| `make mc_off-except` | writes the removed start cells of the ECO into `signoff/smar_mc_off.removed.toml` for the frozen check |
| `make cnr_off-src` | the 1.1 copy with the release 1.2 patches of `eco/`, in `build/cnr_off/src` |
| `make cnr_off` | the metal-only CNR_OFF ECO on the routed 1.1 layout (`eco/cnr_off.sh`): patched synthesis for the equivalence check, spare cells connected, only the changed nets routed on Metal2 and Metal3 with every other wire held, judged on the sign-off command's extraction |
| `make cnr_off-cases` | the metal-only stage on a 1.1 layout given a Metal5 wire on a net that it changes, which must stop it |
| `make gds-xor`, `gds-xor-cases` | the masks changed from 1.1 to 1.2, and the bad inputs of that XOR |
| `make signoff` | release 1.2: the flow, both ECOs, the metal-only stage, the sign-off command and the own checks below |
| `make signoff-1.1` | release 1.1: the flow, both ECOs, `signoff run signoff/smar_mc_off.toml` and the 1.1 own checks |
| `make signoff-1.0` | release 1.0: the flow, the timing ECO, `signoff run signoff/smar.toml` and the 1.0 own checks |
| `make handoff` | from the 1.2 layout (or another named by `LAYOUT=` and `SIGNOFF_OUT=`) and a sign-off run that ended in SIGNOFF PASS: GDS, LEF with antenna figures and pin table, netlists, the sign-off run's SPEF, derated late and early Liberty models and SDC for each mode at the slow and fast corners, the chain order, the TAP table and the spare table, each read back, then the trial top, in `build/handoff` with a `MANIFEST` |
| `make handoff-bad-inputs` | each hand-off read-back on a damaged view |
| `make mutant-proofs` | the proofs of the surviving control mutants on the 1.0 RTL |
| `make check`, `early`, `timing`, `picture` | floorplan and chain checks, early sign-off and placed timing on the placed database, placement picture |
| `make final-picture` | picture of the 1.1 layout with its spare cells |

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
| Unused spare flip-flops skipped by the chain, shift and clock checks and counted against the spare table, used ones checked, shifted and timed like every other flip-flop | `scripts/check_chains.tcl`, `scripts/scan_shift.py`, `scripts/clock_check.sh` | `tests/cases/spare_skip_cases.sh`, `tests/cases/used_spare_cases.sh` (a used spare left out of its chain or clock) |
| Surviving control mutants 98, 99 and 109 change no output (SymbiYosys) | `tests/cases/mutant_proofs.sh` | a killed mutant, a time-out, an undecided proof |
| Proof of the registers whose next state the ECO changes, none in the decision unit or sequencer | `eco/cones.py changed` | `tests/cases/mc_off_cones.sh` |
| No start cell moved or lost and chains within 2% inside the ECO stage and its repair rounds (`make mc_off-cases`, outside `make signoff`) | `eco/mc_off.tcl`, `eco/repair.tcl` | `tests/cases/mc_off_layout_checks.sh` |
| The rebuilt 1.0 and 1.1 GDS equal their releases', dates aside | `scripts/gds_digest.py` | `tests/cases/gds_digest_cases.sh` |
| No changed net of the metal-only stage holds Metal5 or Via4 (`make cnr_off-cases`) | `eco/cnr_off.tcl` | `tests/cases/cnr_off_layout_checks.sh` |
| Masks changed from 1.1 to 1.2, layer by layer, only Metal1 to Metal4 and Via1 to Via3 | `scripts/gds_xor.py` | `tests/cases/gds_xor_cases.sh` |
| Hand-off views, trial top with antenna figures, derated late and early models, output hold through the models | `scripts/handoff_readback.py`, `scripts/trial_top.py` | `scripts/handoff_bad_inputs.sh` |

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of release 1.0, one module a file |
| `eco/` | release 1.1: RTL and bench patches, the copy that applies them, the ECO stage and the spare cells; release 1.2: its patches on top, the copy, and the metal-only stage |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | one SDC a mode, with shared clock, port and crossing files |
| `flow/` | ORFS configuration and the hooks for floorplan, grid, scan, tie cells, clock tree and placement |
| `scripts/` | the project's own checks, hand-off views, placed timing, layout picture |
| `tests/cases/` | bad inputs that each own check must fail on, and the mutant proofs |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, a record of each, and the sign-off figures |
