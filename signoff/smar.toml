include = "signoff/smar.limits.toml"
design = "design.json"

# In the test modes the tester drives all three clocks from one timing set,
# and their SDCs time them together. The functional modes keep them apart
# by their bounded crossings.
related_clocks = [["clk", "cfg_clk", "tck"]]

# Flat layout of about 52,000 cells and eleven macros: give every tool
# three times its usual time
patience = 3

# -D results=PATH judges the results of another flow run
[vars]
results = "build/flow/results/ihp-sg13g2/smar/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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
