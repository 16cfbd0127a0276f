# ==============================================================================
# cell_searcher.toml        Sign-off configuration of the cell searcher
# ==============================================================================

include = "signoff/cell_searcher.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/cell_searcher.v"
def   = "build/flow/placed.def"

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

# The flow platform's slow view of this macro states A_DOUT max_capacitance
# in the wrong unit, so the kit's own views are named here.
[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/bench_pkg.sv", "tb/sram_1p_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every flop becomes a scan flop after the floorplan and the chains are stitched after global placement; scan_out is driven low in the RTL"
