# ==============================================================================
# views.tcl        Abstract and timing model of the routed block
# ==============================================================================

set corners $::env(CORNER)
source flow/load.tcl

set top   $::env(DESIGN_TOP)
set views $::env(VIEWS)
file mkdir $views

read_spef $::env(SPEF_DIR)/$top.$corners.spef

write_timing_model -library_name ${top}_$corners -cell_name $top $views/${top}_$corners.lib

# The abstract is the same at every corner, so the slow session writes it.
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
