# Samarinda-MAR

Samarinda-MAR is the 3D recursive-search motion-compensated noise reducer
of an HD TV picture processor. For every 8x8 block of a 1080i60 field or
720p60 frame it finds a motion vector among eight candidates against the
previous cleaned field, and blends the motion-compensated pixels into the
current ones. The datapath runs at 133.33 MHz and takes 87 cycles a block
(128 allowed). It is built flat in IHP SG13G2 with eight two-port window
banks and three single-port vector memories, full scan, March C- memory
BIST and an IEEE 1149.1 TAP.

![Placement with scan chains on the estimated outline](runs/placement-scan-chains.png)

The picture shows the placement on the plan's estimated outline (macros
blue, cells orange), from the run in `runs/placement-scan-chains.rst`.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput | at most 128 cycles a block | 87 | bench test=workload, 9778760 |
| Decision loop | at most 8 cycles | 8 in every run | bench, all runs, 9778760 |
| Bench runs | all pass | 11 of 11 | `signoff --only bench`, 9778760 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 (100%), 16 of 20 (80%) | `signoff --only mutants` in CI, 8de3a13 |
| Cells | about 31,000 | 38,643 without ABC buffers (BLEND_LANES 2), 25% over | first synthesis, 9778760 |
| Setup at placement, slow corner, func | WNS no worse than -0.375 ns | -0.280 ns (estimate, ideal clocks) | placement with scan chains, c94c82a |
| Scan chains | 8, lengths within 2% | 8 of 1005 to 1006 flip-flops (0.10%), 4 lockup latches | placement with scan chains, c94c82a |
| Utilization | 54% at RTL freeze | 61.5% on the estimated outline | placement, 8de3a13 and c94c82a |
| Aspect ratio | 1.6:1 | 1.600:1 | placement, 8de3a13 |
| Timing, all five modes, both corners | no negative slack | not run (no clock tree yet) | |
| Clock insertion and skew | 3.0 ns, 0.6 ns | not run | |
| IR drop | 2% a rail | not run | |
| DRC, LVS, equivalence, gate simulation | clean | not run | |

The design is not signed off. Only a whole `signoff run signoff/smar.toml`
that ends in SIGNOFF PASS signs it off, and none has been run yet.

## Closed and open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the full RTL (`rtl/`) at full size, the testbench (`tb/`, eleven
runs, all passing), constraints for the five modes (`constraints/`), the
flow through detailed placement on the planned floorplan (`flow/`), and
CI.

Open:

- The cell count is 25% over the planned 31,000 with `BLEND_LANES` at its
  lowest value of 2 (`runs/first-synthesis.rst`).
- Utilization is 61.5% on the estimated outline, listed in
  `signoff/pending`. The outline is sized at RTL freeze.
- Scan chains are stitched at placement, but the shift simulation through
  every chain is not written yet. The clock tree, routing, GDS, IR drop
  and the whole sign-off run are not done.
- The bench cannot see the macros' rule on accesses around a `BIST_EN`
  change, which an assertion in the SRAM wrappers checks instead, and it
  never sees a failing memory, so the fail path of the BIST collars is only
  tested by unit benches outside the repository.
- Four mutants survive (a vector refill limit, two sequencer conditions
  that change no output in any run, and a BIST start delay).

## Use

The tools must be installed on the machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys at
`$FLOW_HOME`, Verilator, KLayout's Python module, and the IHP SG13G2 kit
at `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/smar.toml --only lock,design,bench,mutants`,
the flow through placement with the scan chains, `signoff run --early` on
the placed database, the floorplan check (`scripts/check_floorplan.tcl`)
and the chain check (`scripts/check_chains.tcl`). It takes about 25
minutes on 15 cores.

Other targets: `make synth`, `make floorplan`, `make place`, `make timing`
(placed timing at both corners), `make check`, `make early` and
`make picture`. Results go to `build/`.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | one SDC a mode, with shared clock, port and crossing files |
| `flow/` | ORFS configuration and floorplan, grid, scan replacement, chain stitching and routing hooks |
| `scripts/` | floorplan and chain checks, placed timing, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each |
