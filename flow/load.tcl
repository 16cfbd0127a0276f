# ==============================================================================
# load.tcl        Libraries, design and constraints for a stage
# ==============================================================================

source $::env(TECH_TCL)
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Slow corner views
# ------------------------------------------------------------------------------

read_liberty $cell_lib_slow
foreach lib $macro_libs_slow {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
    read_db $::env(IN_DB)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $::env(IN_NETLIST)
    link_design $::env(DESIGN_TOP)
}

read_sdc $::env(FLOW_SDC)
source $rc_script

# ------------------------------------------------------------------------------
# Helpers shared by the stages
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc dbu {value} {
    expr {int(round($value * $::dbu))}
}

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

# The net on a flop's output, made if the design leaves it open
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]__scan_q"]
        $q connect $net
    }
    return $net
}

proc write_stage {} {
    write_db $::env(OUT_DB)
}

# Unclocked registers, unconstrained endpoints and outputs, loops and stray
# generated clocks stop the flow.
proc check_constraints {name} {
    set path $::env(REPORTS)/$name.check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -loops -generated_clocks > $path
    set file [open $path]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
        stop "constraints leave gaps, see $path"
    }
}
