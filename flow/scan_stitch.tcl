# ==============================================================================
# scan_stitch.tcl        Scan chains stitched by location
# ==============================================================================

source flow/load.tcl

set scan_masters {}
foreach pair $::env(SCAN_FLOP_MAP) {
    lappend scan_masters [lindex [split $pair :] 1]
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set domain {}
foreach clock {core_clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $domain $name]} {
            stop "$name is clocked by both clocks"
        }
        dict set domain $name $clock
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        stop "$name has no clock"
    }
    dict set flops $name $inst
}

# ------------------------------------------------------------------------------
# Units of the chains
# ------------------------------------------------------------------------------

# A synchronizer's first stage is always followed by its own second stage, so
# its output feeds nothing but that flop and no chain can end on it.
set first_stage  $::env(SCAN_SYNC_FIRST)
set second_stage $::env(SCAN_SYNC_SECOND)

set units {core_clk {} pclk {}}
dict for {name inst} $flops {
    if {[string match *$second_stage $name]} {
        continue
    }
    set members [list $inst]
    if {[string match *$first_stage $name]} {
        set partner [string range $name 0 end-[string length $first_stage]]$second_stage
        if {![dict exists $flops $partner]} {
            stop "synchronizer stage $name has no second stage $partner"
        }
        lappend members [dict get $flops $partner]
    }
    lassign [[lindex $members 0] getLocation] x y
    dict lappend units [dict get $domain $name] [list [microns $x] [microns $y] $members]
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Units are cut into horizontal bands of equal length, one band a chain, and
# each band is walked in stripes that turn back at every stripe end.
proc unit_length {units} {
    set length 0
    foreach unit $units {
        incr length [llength [lindex $unit 2]]
    }
    return $length
}

proc split_bands {units count} {
    set sorted [lsort -real -index 1 $units]
    set total  [unit_length $sorted]
    set bands  {}
    set band   {}
    set length 0
    foreach unit $sorted {
        lappend band $unit
        incr length [llength [lindex $unit 2]]
        if {[llength $bands] < $count - 1 && $length * $count >= $total * ([llength $bands] + 1)} {
            lappend bands $band
            set band {}
        }
    }
    lappend bands $band
    return $bands
}

# A flop whose reset pin is tied off, straight or through buffers and
# inverters, has no reset.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq "sg13g2_tiehi"} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# A flop stays known after reset if it has a reset and so has every register
# that feeds its data input, with no SRAM among them. Ports count as known.
proc known_after_reset {inst} {
    if {![has_reset $inst]} {
        return 0
    }
    set name [string map {\\ {}} [$inst getName]]
    set pins [get_pins [string map {[ ? ] ?} $name]/D]
    set pin  {}
    foreach candidate $pins {
        if {[get_full_name $candidate] eq "$name/D"} {
            set pin $candidate
        }
    }
    if {$pin eq ""} {
        stop "no data pin found for $name"
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[$start is_top_level_port]} {
            continue
        }
        set source [sta::sta_to_db_inst [$start instance]]
        if {[[$source getMaster] getName] ni $::scan_masters || ![has_reset $source]} {
            return 0
        }
    }
    return 1
}

proc walk_band {band stripe_height} {
    set stripes {}
    foreach unit $band {
        dict lappend stripes [expr {int([lindex $unit 1] / $stripe_height)}] $unit
    }
    set walk    {}
    set reverse 0
    foreach stripe [lsort -integer [dict keys $stripes]] {
        set row [lsort -real -index 0 [dict get $stripes $stripe]]
        if {$reverse} {
            set row [lreverse $row]
        }
        lappend walk {*}$row
        set reverse [expr {!$reverse}]
    }

    # The chain ends on a flop that stays known after reset, so that its scan
    # output is known in the functional mode even after a read of an SRAM
    # that was never written. The last such unit of the walk moves to its end.
    set found 0
    for {set index [expr {[llength $walk] - 1}]} {$index >= 0} {incr index -1} {
        if {[known_after_reset [lindex $walk $index 2 end]]} {
            set walk [concat [lreplace $walk $index $index] [list [lindex $walk $index]]]
            set found 1
            break
        }
    }
    if {!$found} {
        stop "no flop of the band stays known after reset to end its chain"
    }

    set order {}
    foreach unit $walk {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

set chains {}
foreach {clock count} [list core_clk $::env(SCAN_CHAINS_CORE) pclk $::env(SCAN_CHAINS_PCLK)] {
    foreach band [split_bands [dict get $units $clock] $count] {
        lappend chains [list $clock [walk_band $band $::env(SCAN_STRIPE_HEIGHT)]]
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        stop "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $port]
        $bterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL: each is taken off its tie, and off
# the port buffer that synthesis put there, and driven by the last flop of its
# chain.
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} {
            return
        }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc drive_port {port net} {
    set bterm [$::block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    remove_unread $old
}

# A hop longer than the limit (across a macro, or between stripes) gets a
# buffer beside the flop that drives it, so that the long scan wire does not
# load a functional output. A synchronizer's first stage never gets one.
set hop_buffer [[ord::get_db] findMaster $::env(SCAN_HOP_BUFFER)]
set hop_limit  [dbu $::env(SCAN_HOP_LIMIT)]
set hops 0

proc hop_net {net from to} {
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    if {abs($from_x - $to_x) + abs($from_y - $to_y) <= $::hop_limit} {
        return $net
    }
    incr ::hops
    set buffer [odb::dbInst_create $::block $::hop_buffer "scan_hop_$::hops"]
    $buffer setLocation $from_x $from_y
    $buffer setPlacementStatus PLACED
    set far [odb::dbNet_create $::block "scan_hop_${::hops}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far
    return $far
}

set report [open $::env(REPORTS)/scan_chains.rpt w]
set index 0
foreach chain $chains {
    lassign $chain clock members
    set net [port_net "scan_in\[$index\]"]
    set previous ""
    foreach inst $members {
        if {$previous ne "" && ![string match *$first_stage [$previous getName]]} {
            set net [hop_net $net $previous $inst]
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [output_net $inst]
        set previous $inst
    }
    drive_port "scan_out\[$index\]" $net
    puts $report [format "chain %d %-8s %6d flops  first %s  last %s" $index $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr index
}
puts $report "buffers on hops over $::env(SCAN_HOP_LIMIT) um: $hops"
close $report

set order [open $::env(REPORTS)/scan_order.txt w]
set index 0
foreach chain $chains {
    foreach inst [lindex $chain 1] {
        puts $order "$index [lindex $chain 0] [$inst getName]"
    }
    incr index
}
close $order

write_stage
