include = "signoff/traunsee_cor.limits.toml"
name = "traunsee_cor_3_4"
design = "build/v3_4/design.json"

# Release 3.4 is release 3.1's RTL with the changes of releases 3.2, 3.3 and 3.4, laid out afresh.
# make source-3.4 writes the patched copy of the RTL, bench and lockstep (eco/*.patch) and its
# design file, and make final-3.4 the layout.

[vars]
results = "build/flow/results/ihp-sg13g2/traunsee_cor/v3_4"
start = "build/flow/results/ihp-sg13g2/traunsee_cor/v3_3"

[files]
synth = "build/v3_4/synth/traunsee_cor.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The start is release 3.3's final DEF, which make final-3.3 rebuilds and checks
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for release 3.3 with the same ports, pins, pin order and outline: the chip floorplan does not change"

# The core clock of the grade, as in releases 3.1 to 3.3
[[goal]]
figure = "period_ns"
max = 6.25

# Power on the workload, as in releases 3.1 to 3.3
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

# The patched RTL in lockstep with release 2.1 on one stimulus at 6.25 ns, every output compared
# at every edge but for the SHORT interrupt bit, which the patched lockstep masks by its rule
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
         "tests/fixtures/release_2_1/r21_traunsee_cor.sv", "build/v3_4/source/tests/lockstep/lockstep_tb.sv"]
# Seed 3 makes short integrations, so that the mask is used
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.applied_toggle", "u_ahb.arm_toggle_q", "u_ahb.lane_enable_q", "u_ahb.lanes_on_q", "u_ahb.release_toggle_q", "u_capture_a.alive", "u_capture_a.gaps_gray", "u_capture_a.restarts_gray", "u_capture_a.stamp_toggle", "u_capture_a.words_gray", "u_capture_b.alive", "u_capture_b.gaps_gray", "u_capture_b.restarts_gray", "u_capture_b.stamp_toggle", "u_capture_b.words_gray", "u_clock_reset.g_antenna[*].capture_hold", "u_dump.drop_toggle", "u_dump.handoff_toggle", "u_dump.short_toggle", "u_timebase.epoch_marker_a", "u_timebase.epoch_marker_b"]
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
