# ==============================================================================
# cell_searcher_lowcost.toml        Sign-off configuration of the lower-cost block
# ==============================================================================

include = "signoff/cell_searcher_lowcost.limits.toml"
design  = "design_lowcost.json"

# The RTL check's first proof of the register file's release took longer than
# its time-out on this netlist, and the check's fallback read of the RTL names
# flattened arrays and the correlator's outputs otherwise than the netlist
# does, so it failed on naming alone. Three times the time-outs let the first
# proof finish.
patience = 3

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/cell_searcher_lowcost/flow/synth/cell_searcher.v"
def   = "build/cell_searcher_lowcost/flow/final/cell_searcher.def"
gds   = "build/cell_searcher_lowcost/flow/final/cell_searcher.gds"

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

# The layout is made with the open flow's views of the kit, whose technology
# LEF differs from the kit's in its TopMetal vias and tracks.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The flow platform's views of this macro state A_DOUT max_capacitance in the
# wrong unit, so the kit's own views are named here.
[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/bench_pkg.sv", "tb/sram_1p_model.sv"]

# The flow platform has no views of this macro, so the kit's are named, which
# the flow reads too. They state max_capacitance in their own unit, the
# picofarad. The bench runs on the kit's model.
[[macro]]
name  = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every flop becomes a scan flop after the floorplan and the chains are stitched after global placement; scan_out is driven low in the RTL"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

# The last window hypothesis holds the window for 4T cycles, T = ceil(128 /
# LANES), and sample F follows it by 63 more samples, at most one a cycle. The
# capture is armed one cycle after list final, 4T + 31 cycles after that
# hypothesis starts since the combiner's energy sum takes two stages, so
# sample F never reaches the capture before it is armed.
[[coverage.exclude]]
module = "sss_capture"
text   = ["end else if (hold_first && (smp_index == first_index)) begin"]
reason = "the capture is armed 4T + 31 cycles after the last window hypothesis starts and sample F comes no earlier than 4T + 63, T = ceil(128 / LANES): 75 against 107, 63 against 95, 59 against 91 and 55 against 87 cycles at LANES 12, 16, 20 and 24"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# The spare gates need no entry: their outputs drive no net, so the check finds
# no constant output on them, and an entry that matches no finding fails.

[[allow]]
what   = "unread_input"
names  = [
          "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "registers are word aligned, so the byte address bits are ignored, and no register is wider than 13 writable bits"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_*_crossing.request", "u_*_crossing.acknowledge"]
reason = "four-phase handshake levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.list_final_seen"]
reason = "PHASE 3 level of search control, a register that holds from list final to the next START, into a two-flop synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_*_crossing.request_hold", "u_*_crossing.response_hold"]
reason = "handshake words, held from before the request until the acknowledge and taken only when the synchronized level arrives"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "presetn"]
reason = "reset pins, asserted asynchronously and released through a reset bridge of each clock"

# In shift mode test_mode bypasses the reset bridges, and the scan tester holds
# both resets high, so the pins are static there.
[[crossing]]
scheme = "static"
modes  = ["shift"]
from   = ["core_rst_n", "presetn"]
reason = "the tester holds both resets inactive while shifting"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules took 74 minutes and found nothing on the release 1.0
# layout (run 12, make drc-full). A release above 10,000 cells leaves them out
# as well, so routine runs do too.
[decks]
extra_rules = false
