include = ["signoff/smar.limits.toml", "signoff/smar_mc_off.removed.toml"]
name = "smar-mc_off"

# Release 1.1: the MC_OFF change and the spare cells, made as an ECO on the
# routed layout of release 1.0. The sources are the 1.0 ones with the
# patches of eco/ applied by eco/sources.sh.
design = "build/mc_off/src/design.json"

# In the test modes the tester drives all three clocks from one timing set,
# and their SDCs time them together. The functional modes keep them apart
# by their bounded crossings.
related_clocks = [["clk", "cfg_clk", "tck"]]

# Flat layout of about 54,000 cells and eleven macros: give every tool
# three times its usual time
patience = 3

# -D results=PATH judges the results of another ECO run
[vars]
results = "build/flow/results/ihp-sg13g2/smar/mc_off"
base = "build/flow/results/ihp-sg13g2/smar/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO keeps the rebuilt 1.0 layout's placement, pins and outline. The
# start cells that it removes are listed in signoff/smar_mc_off.removed.toml.
[frozen]
start = "$base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline"]

# Bounds on the frozen figures. The change adds 2 registers and 684 cone
# gates and removes the 504 gates of the old cones, the spares add 1,300
# cells, and the repair adds buffers and sizes start cells in place. The
# router also takes up neighbours of the 1,448 nets whose pins changed,
# about as many again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 504

[[goal]]
figure = "cells_added"
max = 2100

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 3000

# The frozen check fails on a start cell moved by one site
[[fault]]
name = "moved_start_cell"
build = "openroad -no_init -no_splash -exit tests/cases/frozen_moved_cell.tcl"
fails = "frozen"
needs = ["$results/6_final.odb", "$base/6_final.odb"]

# Window banks and vector memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Lockup latches between the clk and cfg_clk trees in the chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches, reset tied high, hold a chain's bit for half a shift cycle where it passes between the clk and cfg_clk trees"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/smar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smar_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/smar_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/smar_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/smar_tap.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement and reach scan_in and scan_out only then"

# The chip's TopMetal2 mesh feeds each rail through six via stacks onto the
# TopMetal1 straps, three at the north edge and three at the south edge,
# beside x = W/6, W/2 and 5W/6. The x values are the centres of the straps
# that flow/pdn.tcl places nearest there, and y lies just inside the core.
[power]
sources.VDD = [
  ["TopMetal1", 394.795, 1396.0], ["TopMetal1", 1137.985, 1396.0], ["TopMetal1", 1881.175, 1396.0],
  ["TopMetal1", 394.795, 21.0], ["TopMetal1", 1137.985, 21.0], ["TopMetal1", 1881.175, 21.0],
]
sources.VSS = [
  ["TopMetal1", 386.795, 1396.0], ["TopMetal1", 1129.985, 1396.0], ["TopMetal1", 1873.175, 1396.0],
  ["TopMetal1", 386.795, 21.0], ["TopMetal1", 1129.985, 21.0], ["TopMetal1", 1873.175, 21.0],
]

# Register handshake between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_registers.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.write", "u_cfg_port.address", "u_cfg_port.write_data", "u_registers.read_data"]
reason = "the access and the read data are held while the other side takes them on the synchronized request or acknowledge"

# BIST start and status between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start", "u_bist.done_q"]
reason = "start and done are levels through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail_status_q"]
reason = "the fail bits are stable while done is high and are taken on the rising edge of the synchronized done"

# Resets. In the test modes test_mode bypasses the reset synchronizers, so
# those modes have an entry of their own ahead of the reset scheme.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "cfg_rst_n", "trst_n"]
reason = "test_mode bypasses the reset synchronizers and the tester drives every reset with the clocks stopped"

[[crossing]]
scheme = "reset"
modes = ["func", "bist", "tap"]
from = ["u_clk_reset.release_q", "u_cfg_reset.release_q"]
reason = "each domain's released reset enters the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "bist", "tap"]
from = ["trst_n"]
to = ["u_bist.u_trst_sync.stage_q"]
reason = "the BIST sees the TAP's reset through a two-flop synchronizer in the clk domain"
