include = "signoff/traunsee_cor.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/traunsee_cor/base"

[files]
synth = "build/synth/traunsee_cor.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The 160 MHz grade is laid out afresh and keeps the block's ports, pins, pin order and outline
# of release 2.1, whose final DEF make release-2.1 rebuilds from its release commit
[frozen]
start = "build/release_2_1/build/flow/results/ihp-sg13g2/traunsee_cor/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for release 2.1 at a faster core clock and with spare cells: the chip floorplan does not change"

# The core clock of the grade, so that a design file at 7.5 ns fails the run
[[goal]]
figure = "period_ns"
max = 6.25

# Power on the workload, set from release 2.1's breakdown with each group scaled by its own
# clock's rate before the grade's first layout (plan, section Power goal)
[[goal]]
figure = "power_mw"
max = 58.9

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan ports stand in the RTL and are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave serves single transfers without wait states, so burst, protection and the SEQ/NONSEQ and BUSY/IDLE distinctions carry no meaning for it"

# The workload run goes on after the catch-up with rounds that disable and arm the lanes, which
# are a test and not part of the workload
[power]
workload = "test=workload"
to_ns = "workload_end_ns"

# The grade's RTL in lockstep with release 2.1 on one stimulus at 6.25 ns, every output compared
# at every edge, so that a change for timing that shows at the ports fails
[[extra_bench]]
top = "lockstep_tb"
files = ["tests/fixtures/release_2_1/r21_cor_sync.sv",
         "tests/fixtures/release_2_1/r21_cor_reset_sync.sv",
         "tests/fixtures/release_2_1/r21_cor_clock_gate.sv",
         "tests/fixtures/release_2_1/r21_cor_sram_2p.sv",
         "tests/fixtures/release_2_1/r21_cor_clock_reset.sv",
         "tests/fixtures/release_2_1/r21_cor_capture.sv",
         "tests/fixtures/release_2_1/r21_cor_timebase.sv",
         "tests/fixtures/release_2_1/r21_cor_bank_arbiter.sv",
         "tests/fixtures/release_2_1/r21_cor_read_xbar.sv",
         "tests/fixtures/release_2_1/r21_cor_lane_fetch.sv",
         "tests/fixtures/release_2_1/r21_cor_lane_correlator.sv",
         "tests/fixtures/release_2_1/r21_cor_lane.sv",
         "tests/fixtures/release_2_1/r21_cor_dump.sv",
         "tests/fixtures/release_2_1/r21_cor_ahb_slave.sv",
         "tests/fixtures/release_2_1/r21_traunsee_cor.sv", "tests/lockstep/lockstep_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.applied_toggle", "u_ahb.arm_toggle_q", "u_ahb.lane_enable_q", "u_ahb.release_toggle_q", "u_capture_a.alive", "u_capture_a.gaps_gray", "u_capture_a.restarts_gray", "u_capture_a.stamp_toggle", "u_capture_a.words_gray", "u_capture_b.alive", "u_capture_b.gaps_gray", "u_capture_b.restarts_gray", "u_capture_b.stamp_toggle", "u_capture_b.words_gray", "u_clock_reset.g_antenna[*].capture_hold", "u_dump.drop_toggle", "u_dump.handoff_toggle", "u_dump.short_toggle", "u_timebase.epoch_marker_a", "u_timebase.epoch_marker_b"]
reason = "event toggles, Gray-coded counts and static levels, each into a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["por_n", "u_ahb.soft_reset_q[0]", "u_clock_reset.core_ready", "u_clock_reset.g_antenna[*].capture_hold"]
reason = "the power-on reset, the core soft-reset bit, the core-ready handshake reset and the capture hold assert asynchronously and are released through a reset synchronizer of each receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_capture_a.stamp", "u_capture_b.stamp"]
reason = "an epoch stamp is held stable from before its stamp toggle flips until the next tick, and the time base takes it only when the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.model"]
reason = "the model registers are held by the ARM handshake: writes get ERROR until the applied toggle returns, and the lane copies them only after its synchronized arm toggle has changed"

[[crossing]]
scheme = "static"
from = ["u_ahb.threshold_a_q", "u_ahb.threshold_b_q", "u_ahb.integ_len_q"]
reason = "INTEG_LEN and THRESHOLD writes get ERROR while any lane is enabled, and a lane reads them only while it is enabled"

# The extra rules run on one core over the whole die; the main deck runs on every layout
[decks]
extra_rules = false
