# ==============================================================================
# power.tcl        Power of a routed netlist from bench activity
# ==============================================================================

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

foreach name {TECH_TCL DESIGN_TOP POWER_NETLIST POWER_SPEF POWER_SDC POWER_SAIF POWER_SCOPE POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {TECH_TCL POWER_NETLIST POWER_SPEF POWER_SDC POWER_SAIF} {
    if {![file isfile $::env($name)]} {
        stop "no $name file $::env($name)"
    }
}
set out $::env(POWER_OUT)
file mkdir $out

# ------------------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------------------

source $::env(TECH_TCL)
read_liberty $cell_lib_typ
foreach lib $macro_libs_typ {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ------------------------------------------------------------------------------

read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(POWER_SPEF)

report_parasitic_annotation -report_unannotated > $out/parasitics.rpt

# A driver without parasitics is allowed only on a net that nothing reads
# (unused SRAM outputs and cell outputs, the open outputs of spare gates). Any
# other means that the SPEF belongs to another layout. The timer names the net
# of an open output NULL.
proc net_loads {driver} {
    if {[string first / $driver] < 0} {
        set net [get_nets -quiet $driver]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

set report [open $out/parasitics.rpt]
set lines [split [read $report] "\n"]
close $report
if {![regexp -line {^Found ([0-9]+) unannotated drivers\.$} [join $lines "\n"] -> listed]
    || ![regexp -line {^Found ([0-9]+) partially unannotated drivers\.$} [join $lines "\n"] -> partial]} {
    stop "no count of unannotated drivers in $out/parasitics.rpt"
}
if {$partial > 0} {
    stop "$partial nets have parasitics in part only in $::env(POWER_SPEF)"
}
set loaded 0
set unloaded 0
foreach line $lines {
    if {![regexp {^ (\S+)$} $line -> driver]} {
        continue
    }
    if {[net_loads $driver] > 0} {
        incr loaded
        if {$loaded <= 10} {
            puts "no parasitics on the net of $driver"
        }
    } else {
        incr unloaded
    }
}
# A placed design has no clock tree, and its wire estimates leave out the
# clock nets and nets that placement did not estimate. Such a run counts
# them and goes on with ideal clocks.
set placed [expr {[info exists ::env(POWER_PLACED)] && $::env(POWER_PLACED)}]
if {$loaded && !$placed} {
    stop "$loaded loaded nets have no parasitics in $::env(POWER_SPEF)"
}
if {$unloaded + $loaded != $listed} {
    stop "$listed drivers without parasitics counted, [expr {$unloaded + $loaded}] listed"
}
puts "drivers without parasitics: $unloaded unloaded, $loaded loaded"

# Clocks propagated through the tree, ideal before it
set clock_tree_built [expr {!$placed}]
read_sdc $::env(POWER_SDC)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_unannotated > $out/annotation.rpt

# An unannotated pin is allowed only on the cells that the activity file
# leaves out, whose inputs then take the activity of their drivers.
set missing_cells {}
if {[info exists ::env(POWER_MISSING_CELLS)]} {
    set missing_cells $::env(POWER_MISSING_CELLS)
}
set missing_insts {}
foreach cell $missing_cells {
    foreach inst [get_cells -quiet * -filter "ref_name == $cell"] {
        dict set missing_insts [get_full_name $inst] $cell
    }
}

set report [open $out/annotation.rpt]
set lines [split [read $report] "\n"]
close $report
if {![regexp -line {^saif +([0-9]+)$} [join $lines "\n"] -> annotated] || $annotated == 0} {
    stop "no pin annotated from $::env(POWER_SAIF) in scope $::env(POWER_SCOPE)"
}
if {![regexp -line {^unannotated +([0-9]+)$} [join $lines "\n"] -> listed]} {
    stop "no count of unannotated pins in $out/annotation.rpt"
}

set unannotated 0
foreach line $lines {
    if {![regexp {^ (\S+)/[^/]+$} $line -> inst]} {
        continue
    }
    if {![dict exists $missing_insts $inst]} {
        stop "[string trim $line] has no activity in $::env(POWER_SAIF)"
    }
    incr unannotated
}
if {$unannotated != $listed} {
    stop "$listed unannotated pins counted, $unannotated listed in $out/annotation.rpt"
}
puts "annotated pins: $annotated"
puts "unannotated pins: $unannotated, on [dict size $missing_insts] instances of [join $missing_cells {, }]"

# ------------------------------------------------------------------------------
# Power by group and by instance
# ------------------------------------------------------------------------------

report_power -digits 4 > $out/groups.rpt
report_power -format json -digits 6 > $out/groups.json
report_power -instances [get_cells *] -digits 6 > $out/instances.rpt

set cells [open $out/cells.tsv w]
foreach inst [get_cells *] {
    puts $cells "[get_full_name $inst]\t[get_property $inst ref_name]"
}
close $cells
