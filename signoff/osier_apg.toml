include = ["signoff/osier_apg.limits.toml", "signoff/osier_apg.power.toml"]
design = "design.json"

[files]
synth = "build/osier_apg/1_synth/osier_apg.v"
def = "build/osier_apg/final.def"
gds = "build/osier_apg/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/osier_apg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osier_apg_shift.sdc"]

# The at-speed capture of the transition patterns: scan_en low through two pulses
# of one clock at its functional period, with the functional uncertainties.
[[mode]]
name = "atspeed"
sdc = ["constraints/osier_apg_atspeed.sdc"]

[[timing.clock]]
name = "clk_pg"
modes = ["atspeed"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_ref"
modes = ["atspeed"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_ring"
modes = ["atspeed"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are put in after the floorplan, and the RTL ties scan_out low"

# SPARE CELLS
# The spare_g* groups have every input tied low and every output open. The
# structure check finds no constant output or unread input in them, and an
# [[allow]] entry that matches no finding fails, so none is listed.

# RESETS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_pg_n"]
to = ["u_clock_control.u_reset_sync.first_stage", "u_clock_control.u_reset_sync.second_stage", "u_pg_reset_sync.first_stage", "u_pg_reset_sync.second_stage"]
reason = "rst_pg_n is asserted asynchronously and released by its reset synchronizers, one on the free-running clock and one on the gated clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_pg_n"]
to = ["u_clock_control.u_reset_seen.first_stage"]
reason = "the gate controller sees the rst_pg_n level through a plain two-flop synchronizer, which opens the root gate so that the gated reset synchronizer can release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ref_n"]
to = ["u_ref_reset_sync.first_stage", "u_ref_reset_sync.second_stage"]
reason = "rst_ref_n is asserted asynchronously and released by the clk_ref reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
reason = "rst_ring_n is asserted asynchronously and released by the clk_ring reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_pg_n", "rst_ref_n", "rst_ring_n"]
reason = "scan_mode bypasses the reset synchronizers, so each reset pin drives its domain's flops directly, and the tester holds the resets steady while it shifts"

# CLK_PG TO CLK_REF
[[crossing]]
scheme = "synchroniser"
from = ["u_config.refresh_enable"]
to = ["u_refresh_timer.u_enable_sync.first_stage"]
reason = "REF_CTRL.enable is a level, taken into clk_ref by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.refresh_interval"]
to = ["u_refresh_timer.interval_held"]
reason = "the interval is loaded only while the synchronized enable reads 0, and software changes it only while the enable is clear"

# CLK_REF TO CLK_PG
[[crossing]]
scheme = "synchroniser"
from = ["u_refresh_timer.refresh_due", "u_refresh_timer.sync_pulse"]
to = ["u_clock_control.u_due_sync.first_stage", "u_clock_control.u_restart_sync.first_stage"]
reason = "the refresh toggle and the one-cycle sync pulse (20 ns, longer than a clk_pg period) reach the free-running clk_pg branch through two-flop synchronizers, and rst_ref_n changes either only at a clk_ref edge"

# CLK_RING TO CLK_PG
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.halt_request", "u_ring_node.mailbox_request"]
to = ["u_clock_control.u_halt_sync.first_stage", "u_clock_control.u_request_sync.first_stage"]
reason = "the ring halt level and the mailbox request toggle reach the gate controller through two-flop synchronizers, and rst_ring_n clears them only at a clk_ring edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.mailbox_write", "u_ring_node.mailbox_target", "u_ring_node.mailbox_data"]
to = ["u_clock_control.access_write", "u_clock_control.access_address", "u_clock_control.access_data"]
reason = "the ring holds address and data from its request toggle until the answer, rst_ring_n clears the write flag only at the clk_ring edge where it moves the toggle, and clk_pg samples them only once the synchronized toggle has moved"

# CLK_PG TO CLK_RING
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.u_halt_sync.data_out", "u_clock_control.mailbox_ack"]
to = ["u_ring_node.u_halt_ack_sync.first_stage", "u_ring_node.u_ack_sync.first_stage"]
reason = "the halt echo and the mailbox acknowledge toggle return to the ring node through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_clock_control.mailbox_result", "u_clock_control.mailbox_read_data"]
to = ["u_ring_node.result", "u_ring_node.read_data"]
reason = "the result and read data are set at the edge where the acknowledge toggles and held until the next request, through rst_pg_n too, and the ring takes them only once the synchronized acknowledge matches its request"

# FAULTS
# The BIST's write enable of u_scr_row and u_scr_col stuck at 1. With release
# 1.5's collar the BIST run still passed (design review R62), and release 1.6's
# read word must make it fail.
[[fault]]
patch = "tests/faults/mbist_write_enable_stuck.patch"
fails = "bench:run/test=mbist,seed=1"

# POWER
# Feed points lie where the chip's TopMetal2 straps, east to west with one strap of
# each net every 100 um, cross our TopMetal1 straps of the same net. The included
# osier_apg.power.toml lists them, made from the routed layout by
# scripts/power_sources.py (make power-sources).
[power]
mode = "func"
