# ==============================================================================
# scan_swap.tcl        Every flop becomes a scan flop
# ==============================================================================

source flow/load.tcl

set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
    stop "no net on $::env(SCAN_ENABLE_PORT)"
}

set scan_masters {}
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_masters $plain [[ord::get_db] findMaster $scan]
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The kit's scan flops have two more pins, which odb can't swap in place: each
# flop is rebuilt under its own name with the same connections. Until the
# chains are stitched, a flop's scan input reads its own output, so that every
# scan input is timed and every output already carries its scan load.
set swapped {}
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_masters $plain]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set scan_inst [odb::dbInst_create $block [dict get $scan_masters $plain] "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [output_net $scan_inst]
    dict incr swapped $plain
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# A clock gate whose test enable is tied low is opened by scan enable too, so
# that its registers shift.
proc tied_low {net} {
    if {$net eq "NULL"} {
        return 1
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}
}

set gates_tied 0
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    if {[tied_low [$test_enable getNet]]} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates_tied
    }
}

# ------------------------------------------------------------------------------
# Check and report
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
        stop "[$inst getName] is still a plain flop"
    }
}

set report [open $::env(REPORTS)/scan_swap.rpt w]
dict for {plain count} $swapped {
    puts $report [format "%-20s -> %-20s %6d" $plain [[dict get $scan_masters $plain] getName] $count]
}
puts $report [format "%-44s %6d" "clock gates opened by scan enable" $gates_tied]
close $report

write_stage
