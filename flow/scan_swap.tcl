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
# that its registers shift. Synthesis passes the tie through a buffer at each
# module boundary that it crosses, so the buffers are followed to the tie.
proc tied_low {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[$master getName] eq "sg13g2_tielo"} {
            return 1
        }
        if {![string match sg13g2_buf_* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

set gates_tied 0
set freed_nets {}
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set tie_net [$test_enable getNet]
    if {[tied_low $tie_net]} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates_tied
        if {$tie_net ne "NULL"} {
            lappend freed_nets [$tie_net getName]
        }
    }
}

# Buffers and ties left without a load go
set cells_removed 0
foreach name [lsort -unique $freed_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [$net getITermCount] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr cells_removed
        set net $next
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

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_net [[$inst findITerm SCE] getNet]
    set source $test_net
    while {$source ne "NULL" && $source ne $scan_enable} {
        set driver [$source getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$source ne $scan_enable} {
        stop "clock gate [$inst getName] has its test enable on [$test_net getName], not on scan enable"
    }
}

set report [open $::env(REPORTS)/scan_swap.rpt w]
dict for {plain count} $swapped {
    puts $report [format "%-20s -> %-20s %6d" $plain [[dict get $scan_masters $plain] getName] $count]
}
puts $report [format "%-44s %6d" "clock gates opened by scan enable" $gates_tied]
puts $report [format "%-44s %6d" "tie buffers left without a load, removed" $cells_removed]
close $report

write_stage
