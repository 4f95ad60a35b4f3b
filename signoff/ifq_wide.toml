# Sign-off configuration of the derivative ifq_wide
# The function is the base layout's: the patched copy of the sources that
# make eco-sources writes, and its synthesis. The layout is the derivative's
# own, in the outline of the shorter slot.
include = ["signoff/ifq.limits.toml", "signoff/ifq_wide_bumps.toml"]
name = "ifq_wide"
design = "build/eco/src/design.json"
patience = 2

[files]
synth = "build/eco/synth/ifq.v"
def = "build/wide/flow/results/asap7/ifq/wide/6_final.def"
gds = "build/wide/flow/results/asap7/ifq/wide/6_final.gds"

# Outline of the slot: 190.08 x 97.20 um (Rosasite-IFQ plan, Derivative ifq_wide)
[[goal]]
figure = "die_area_um2"
max = 18476

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/ifq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ifq_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ifq_bist.sdc"]

# Macros: the kit's views, with our own models
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["model/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["model/fakeregfile_32x46.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion, released through the two stages of u_core_rst"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode the tester drives rst_n past the synchronizer, timed as a port of clk in shift and held high in capture"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "IEEE 1149.1 reset of the TAP, which asserts with tck stopped; its release is timed to tck as recovery and removal"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_toggle_q", "u_ring.rst_level_q", "u_ring.req_q"]
reason = "configuration update toggle, ring reset level and snapshot request into the core, through u_cfg.u_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack_q"]
reason = "snapshot acknowledge toggle into the ring, through u_ring.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_ctrl"]
to = ["u_cfg.u_sync.*"]
reason = "BIST run level into the core, through u_cfg.u_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.busy_q", "u_bist.done_q", "u_bist.fail_q"]
reason = "BIST busy, done and fail bits into the TAP, through u_tap.u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_q"]
reason = "held configuration, loaded into u_cfg.cfg_q on a change of the synchronized update toggle or ring reset level, and once after each core reset, in the six clk cycles after rst_n rises in which the specification forbids a ring update or ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.snapshot_q"]
reason = "held status snapshot, loaded into the ring chain once the synchronized acknowledge matches the request, which the ring does not compare in the three ring_clk cycles after a ring reset, so that a match is always the core's answer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_ctrl"]
reason = "macro select held in the TAP, taken into u_bist.sel_q at the start that the synchronized run level gives"

[[crossing]]
scheme = "static"
from = ["u_tap.scan_cfg_q"]
reason = "SCAN_CFG is written over the TAP before scan_mode rises and is read by the clock gates and macro enables only while scan_mode is high"

# Scan is added in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan; the ports stand in the RTL with the outputs tied low"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between clk and ring_clk"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Planted faults
[[fault]]
patch = "tests/faults/ram_stuck_bit.patch"
fails = "bench"

# Spare cell list for metal-only fixes, as handed over
[[rebuilt]]
committed = "doc/spare_cells_wide.csv"
built = "build/wide/spares/spare_cells.csv"
