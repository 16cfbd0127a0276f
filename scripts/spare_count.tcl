# ==============================================================================
# spare_count.tcl        Spare instances of a database against their list
# ==============================================================================

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

foreach name {LAYOUT_DB SPARE_LIST SPARE_PREFIX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {LAYOUT_DB SPARE_LIST} {
    if {![file isfile $::env($name)]} {
        stop "no $name file $::env($name)"
    }
}

# ------------------------------------------------------------------------------
# Expected spares
# ------------------------------------------------------------------------------

# One line an instance: name, master, x and y in um, orientation, clock, and
# after a fix the net that the spare drives, or free
set expected {}
set file [open $::env(SPARE_LIST)]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] ni {6 7}} {
        stop "$::env(SPARE_LIST) line $line_number has [llength $line] fields, not 6 or 7"
    }
    lassign $line name master x y orient clock
    dict set expected $name [list $master [format %.3f $x] [format %.3f $y] $orient]
}
close $file
if {[dict size $expected] == 0} {
    stop "$::env(SPARE_LIST) lists no spare"
}

# ------------------------------------------------------------------------------
# Spares in the database
# ------------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set found {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$::env(SPARE_PREFIX)*" $name]} {
        lassign [$inst getLocation] x y
        dict set found $name [list [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
            [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient]]
    }
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set faults 0
dict for {name want} $expected {
    if {![dict exists $found $name]} {
        puts "FAIL $name is missing"
        incr faults
        continue
    }
    lassign $want master x y orient
    lassign [dict get $found $name] have_master have_x have_y have_orient
    if {$have_master ne $master} {
        puts "FAIL $name has master $have_master, not $master"
        incr faults
    }
    if {$have_x ne $x || $have_y ne $y || $have_orient ne $orient} {
        puts "FAIL $name lies at $have_x $have_y $have_orient, not $x $y $orient"
        incr faults
    }
}
dict for {name have} $found {
    if {![dict exists $expected $name]} {
        puts "FAIL $name is not in the spare list"
        incr faults
    }
}

set masters {}
dict for {name have} $found {
    dict incr masters [lindex $have 0]
}
set summary {}
foreach master [lsort [dict keys $masters]] {
    lappend summary "$master [dict get $masters $master]"
}
puts [format "%s: %d spares of %d listed (%s)" [file tail $::env(LAYOUT_DB)] [dict size $found] \
    [dict size $expected] [join $summary ", "]]
if {$faults} {
    puts "FAIL [file tail $::env(LAYOUT_DB)]: $faults differences from $::env(SPARE_LIST)"
    exit 1
}
puts "PASS [file tail $::env(LAYOUT_DB)]"
