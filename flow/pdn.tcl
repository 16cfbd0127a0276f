# ==============================================================================
# pdn.tcl        Power grid of cells and SRAM macros
# ==============================================================================

source flow/load.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# The macros' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 \
    -width $::env(STRAP_M5_WIDTH) -pitch $::env(STRAP_M5_PITCH) -offset $::env(STRAP_M5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 \
    -width $::env(STRAP_TM1_WIDTH) -pitch $::env(STRAP_TM1_PITCH) -offset $::env(STRAP_TM1_OFFSET)

# The rails and the Metal5 straps both run east to west, so each meets the
# TopMetal1 straps and not the other.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The macros' supply pins run upright on Metal4, so Metal5 straps cross them
# and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]

add_pdn_stripe -grid sram -layer Metal5 \
    -width $::env(MACRO_STRAP_M5_WIDTH) -pitch $::env(MACRO_STRAP_M5_PITCH) -offset $::env(MACRO_STRAP_M5_OFFSET)

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        stop "power grid of $net: $message"
    }
}

write_stage
