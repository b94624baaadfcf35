# Sign-off configuration of the derivative at 16 blocks of history, laid out as the main configuration
include = ["signoff/impulse_detector_h16.limits.toml", "signoff/power_sources_h16.toml"]
design = "design_h16.json"
patience = 3

# aclk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/impulse_detector_h16/1_synth.v"
def = "build/impulse_detector_h16/final.def"
gds = "build/impulse_detector_h16/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
# The kit characterizes the macros' fast view at -55 C and the cells' at -40 C.
# Each corner is paired here by hand so that no corner goes without a macro view.

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Resets

# Each reset pin is asynchronous at the pin and passes a two-stage
# synchronizer on its own clock. Its output is a level of that clock: the
# core's is the reset request that the AXI side and the register file read,
# and a register four edges later applies the core reset.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset pin passes a two-stage synchronizer on its own clock, whose output is then used as a level"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched by location after global placement"

# Power

[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Ports that the specification's limits leave out
# The chip drives every input with sg13g2_buf_4, the resets and test controls too.
[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "aresetn"
driver = "sg13g2_buf_4"

# While shifting, the functional ports toggle with the chains and the chip
# ignores them. They get the scan ports' budget against scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Structure
# The spare cells need no entry: the check finds no constant output or unread
# input among their tied inputs and open outputs, and an entry that matches no
# finding fails it.

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are word-aligned and the interface ignores address bits 1:0"

# Decks
# Over 10,000 cells a release runs the kit's main rules without the extra
# ones, which alone take most of an hour on this die.
[decks]
extra_rules = false

# Release 2.2's own bar on sign-off's workload power, 1.4 mW under the
# locked goal of 21.8 mW (power plan of release 2.2)
[[goal]]
figure = "power_mw"
max = 20.4

# The cases of release 3.1's functional repairs and of two mutants of their
# logic, on the same bench. The bench check takes twelve runs at most, which
# the earlier cases fill, so these run as a second list, which the coverage
# and mutation checks count.
[[extra_bench]]
top = "impulse_detector_tb"
files = ["tb/impulse_detector_tb.sv"]
timescale = "1ns/1ps"
defines = ["IMPULSE_DETECTOR_H16"]
plusargs = [
    "+test=closing_storm",
    "+test=closing_storm_one_line",
    "+test=closing_storm_waiting",
    "+test=replica_catch_up",
    "+test=replica_retire_beat",
    "+test=silent_line",
    "+test=replica_first_same_edge",
    "+test=tones_off_severity",
    "+test=misplaced_pair",
    "+test=floor_step",
    "+test=floor_hangover",
    "+test=stall_offered"
]

# Cases of the supply time-out for a held replica first, of the closing hold
# time-out and of the mark port's order, after release 3.1
[[extra_bench]]
top = "impulse_detector_tb"
files = ["tb/impulse_detector_tb.sv"]
timescale = "1ns/1ps"
defines = ["IMPULSE_DETECTOR_H16"]
plusargs = [
    "+test=replica_first_silent",
    "+test=replica_first_silent_last",
    "+test=closing_hold_waiting",
    "+test=closing_hold_stalled",
    "+test=closing_hold_order",
    "+test=closing_hold_short",
    "+test=closing_hold_line3",
    "+test=decision_behind_closings"
]

# The case of the hold time-out under a sample source that withdraws its
# waiting beat now and then, on the bench wrapped in such a source
[[extra_bench]]
top = "sample_pause_tb"
files = ["tb/impulse_detector_tb.sv", "tb/sample_pause_tb.sv"]
timescale = "1ns/1ps"
defines = ["IMPULSE_DETECTOR_H16"]
plusargs = [
    "+test=closing_hold_paused"
]
