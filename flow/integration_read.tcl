# ==============================================================================
# integration_read.tcl        Block views read in a chip-level timing session
# ==============================================================================

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "environment variable $name is not set"
    }
    return $::env($name)
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        stop "missing or empty input $path"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# One corner a session, because with several corners loaded a fast view
# picks up the slow delays.
set corner [setting CORNER]
if {$corner ni {slow typ fast}} {
    stop "CORNER is $corner, not slow, typ or fast"
}

# The kit's files come from the technology script, unless each is named.
if {[info exists ::env(TECH_TCL)] && $::env(TECH_TCL) ne ""} {
    source [input_file $::env(TECH_TCL)]
    if {[info exists cell_lib_$corner]} {
        set cell_lib [set cell_lib_$corner]
    }
}
foreach {name variable} {TECH_LEF tech_lef CELL_LEF cell_lef CELL_LIB cell_lib MACRO_LEFS macro_lefs} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable $::env($name)
    }
}
foreach {name variable} {TECH_LEF tech_lef CELL_LEF cell_lef CELL_LIB cell_lib} {
    if {![info exists $variable]} {
        stop "no $name, set TECH_TCL or $name"
    }
    input_file [set $variable]
}
if {![info exists macro_lefs]} {
    set macro_lefs {}
}

set block_lef [input_file [setting BLOCK_LEF]]
set block_lib [input_file [setting BLOCK_LIB]]
set out_dir   [setting OUT_DIR]
set report    [setting REPORT]
file mkdir $out_dir [file dirname $report]

# The block's model must be of the corner of the cell library.
proc conditions {path} {
    set file [open $path]
    set head [read $file 65536]
    close $file
    if {![regexp {nom_voltage\s*:\s*([-+0-9.eE]+)} $head -> voltage]
        || ![regexp {nom_temperature\s*:\s*([-+0-9.eE]+)} $head -> temperature]} {
        stop "$path gives no nominal voltage and temperature"
    }
    list [expr {double($voltage)}] [expr {double($temperature)}]
}

lassign [conditions $cell_lib] cell_voltage cell_temperature
lassign [conditions $block_lib] block_voltage block_temperature
if {$cell_voltage != $block_voltage || $cell_temperature != $block_temperature} {
    stop "$block_lib is at $block_voltage V, $block_temperature C, the $corner cell library at\
          $cell_voltage V, $cell_temperature C"
}

# ------------------------------------------------------------------------------
# Block pins
# ------------------------------------------------------------------------------

set file [open $block_lef]
set lef_text [read $file]
close $file

set blocks {}
set pin ""
set pins [dict create]
foreach line [split $lef_text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        MACRO {
            lappend blocks [lindex $words 1]
        }
        PIN {
            set pin [lindex $words 1]
            dict set pins $pin {direction INPUT use SIGNAL}
        }
        DIRECTION - USE {
            if {$pin ne ""} {
                dict set pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
if {[llength $blocks] != 1} {
    stop "$block_lef holds [llength $blocks] macros, not one"
}
set block [lindex $blocks 0]

# Bus bits are gathered into one port each.
set ports [dict create]
set signal_pins {}
dict for {pin fields} $pins {
    if {[dict get $fields use] in {POWER GROUND}} {
        continue
    }
    lappend signal_pins $pin
    set directions {INPUT input OUTPUT output INOUT inout}
    if {![dict exists $directions [dict get $fields direction]]} {
        stop "pin $pin of $block has the direction [dict get $fields direction]"
    }
    set direction [dict get $directions [dict get $fields direction]]
    if {![regexp {^(.+)\[(\d+)\]$} $pin -> name index]} {
        set name $pin
        set index ""
    }
    if {[dict exists $ports $name]} {
        set scalar [expr {[dict get $ports $name bits] eq ""}]
        if {[dict get $ports $name direction] ne $direction || ($index eq "") != $scalar} {
            stop "pin $pin of $block does not match the other bits of $name"
        }
    } else {
        dict set ports $name [dict create direction $direction bits {}]
    }
    if {$index ne ""} {
        dict with ports $name {
            lappend bits $index
        }
    }
}
if {![llength $signal_pins]} {
    stop "$block_lef gives $block no signal pins"
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef

# An abstract holds no instances, so an SRAM's LEF is read only if the
# block's LEF names that SRAM.
set macro_lefs_read {}
foreach lef $macro_lefs {
    if {[string first [file rootname [file tail $lef]] $lef_text] >= 0} {
        read_lef [input_file $lef]
        lappend macro_lefs_read $lef
    }
}
read_lef $block_lef

read_liberty $cell_lib
read_liberty $block_lib

set lib_cells [get_lib_cells -quiet */$block]
if {[llength $lib_cells] != 1} {
    stop "$block_lib has no cell $block"
}
set library [get_name [get_property $lib_cells library]]
set lib_pins [lmap lib_pin [get_lib_pins -quiet */$block/*] {get_name $lib_pin}]
set lef_only [lmap pin $signal_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
set lib_only [lmap pin $lib_pins {expr {$pin in $signal_pins ? [continue] : $pin}}]
if {[llength $lef_only] || [llength $lib_only]} {
    stop "the LEF and the Liberty of $block differ in pins: LEF alone [lrange $lef_only 0 4],\
          Liberty alone [lrange $lib_only 0 4]"
}

# ------------------------------------------------------------------------------
# Top netlist
# ------------------------------------------------------------------------------

set top     ${block}_top
set netlist $out_dir/$top.v
set names   [lsort -dictionary [dict keys $ports]]

set file [open $netlist w]
puts $file "// Generated by flow/integration_read.tcl from the pins of [file tail $block_lef]. Do not edit."
puts $file "// Every port of $block is wired to a top port of the same name."
puts $file "module $top ("
puts $file "  [join $names ",\n  "]"
puts $file ");"
foreach name $names {
    set bits [lsort -integer -decreasing [dict get $ports $name bits]]
    set range ""
    if {[llength $bits]} {
        if {[llength $bits] != [lindex $bits 0] - [lindex $bits end] + 1} {
            stop "bus $name of $block has gaps"
        }
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    puts $file [format "  %-6s %s%s;" [dict get $ports $name direction] $range $name]
}
puts $file ""
puts $file "  $block u_$block ("
puts $file [join [lmap name $names {format "    .%s(%s)" $name $name}] ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

read_verilog $netlist
link_design $top

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Ideal at the top ports, with no uncertainty: the figures are the block's
# own, for the chip to add its tree and margins to.
# The periods of the functional constraints
set periods {}
foreach line [split [read [set sdc [open constraints/func.sdc]]] \n] {
    if {[regexp {^set (core_clk|pclk)_period\s+([0-9.]+)} $line -> name value]} {
        dict set periods $name $value
    }
}
close $sdc
if {[dict size $periods] != 2} {
    puts "ERROR: no core_clk and pclk periods in constraints/func.sdc"
    exit 1
}
create_clock -name core_clk -period [dict get $periods core_clk] [get_ports core_clk]
create_clock -name pclk     -period [dict get $periods pclk]     [get_ports pclk]

# No driving cell, because its delay would be counted into the model's
# arcs. Outputs carry the 10 fF that the block was closed with, which is
# inside the model's load tables.
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Sample stream (core_clk)
# ------------------------------------------------------------------------------

set sample_inputs  [get_ports {s_axis_sample_tdata[*] s_axis_sample_tvalid}]
set sample_outputs [get_ports s_axis_sample_tready]

set_input_delay  -clock core_clk -max 4.0 $sample_inputs
set_input_delay  -clock core_clk -min 0.0 $sample_inputs
set_output_delay -clock core_clk -max 4.0 $sample_outputs
set_output_delay -clock core_clk -min 0.0 $sample_outputs

# ------------------------------------------------------------------------------
# Report stream (core_clk)
# ------------------------------------------------------------------------------

set report_inputs  [get_ports m_axis_report_tready]
set report_outputs [get_ports {m_axis_report_tdata[*] m_axis_report_tvalid m_axis_report_tlast}]

set_input_delay  -clock core_clk -max 4.5 $report_inputs
set_input_delay  -clock core_clk -min 0.0 $report_inputs
set_output_delay -clock core_clk -max 4.5 $report_outputs
set_output_delay -clock core_clk -min 0.0 $report_outputs

# ------------------------------------------------------------------------------
# Register bus and interrupt (pclk)
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

set_input_delay  -clock pclk -max 10.0 $apb_inputs
set_input_delay  -clock pclk -min 0.0  $apb_inputs
set_output_delay -clock pclk -max 10.0 $apb_outputs
set_output_delay -clock pclk -min 0.0  $apb_outputs

# ------------------------------------------------------------------------------
# Interface figures
# ------------------------------------------------------------------------------

set groups [list \
    [list "sample inputs"  core_clk input  $sample_inputs] \
    [list "sample tready"  core_clk output $sample_outputs] \
    [list "report tready"  core_clk input  $report_inputs] \
    [list "report outputs" core_clk output $report_outputs] \
    [list "APB inputs"     pclk     input  $apb_inputs] \
    [list "APB outputs"    pclk     output $apb_outputs]]

proc ns {value} {
    sta::time_sta_ui $value
}

# Worst path of each port of a group, for setup (max) or hold (min)
proc group_paths {side direction ports} {
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    find_timing_paths -path_delay $side $from_to $ports -group_path_count 100000 -endpoint_path_count 1 \
        -sort_by_slack
}

set rows {}
set missed 0
set no_arcs {}
set constrained_ports {}
foreach group $groups {
    lassign $group name clock direction ports
    set setup [group_paths max $direction $ports]
    set hold  [group_paths min $direction $ports]
    foreach port $ports {
        lappend constrained_ports [get_full_name $port]
    }
    if {![llength $setup] || ![llength $hold]} {
        lappend rows [format "%-15s %-9s %4d %4d   no path timed, FAIL" $name $clock [llength $ports] \
            [llength $setup]]
        incr missed
        continue
    }
    set worst [lindex $setup 0]
    set slack [ns [$worst slack]]
    set hold_slack [ns [[lindex $hold 0] slack]]
    set arrival [ns [$worst data_arrival_time]]
    set required [ns [$worst data_required_time]]
    set period [ns [$worst target_clk_time]]
    if {$direction eq "output"} {
        set budget [expr {$period - $required}]
        set clock_at_pin [ns [$worst source_clk_latency]]
        set arc [expr {$arrival - $clock_at_pin}]
    } else {
        set budget $arrival
        set clock_at_pin [ns [$worst target_clk_delay]]
        set arc [expr {$period + $clock_at_pin - $required}]
    }
    set verdict [expr {$slack >= 0 && $hold_slack >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr missed
    }
    lappend rows [format "%-15s %-9s %4d %4d %7.3f %8.3f %7.3f %8.3f %8.3f %8.3f %8.3f  %s" \
        $name $clock [llength $ports] [llength $setup] $budget $clock_at_pin $arc $arrival $required \
        $slack $hold_slack $verdict]

    # Ports that the model gives no arc to its clock, such as unused bits
    if {[llength $setup] < [llength $ports]} {
        set reached [lmap path_end $setup {get_full_name [$path_end pin]}]
        set lacking {}
        foreach port $ports {
            set port_name [get_full_name $port]
            if {$direction eq "input"} {
                set port_name u_$block/$port_name
            }
            if {$port_name ni $reached} {
                lappend lacking [get_full_name $port]
            }
        }
        lappend no_arcs [list $name $lacking]
    }
}

set unconstrained {}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name ni $constrained_ports && $port_name ni {core_clk pclk}} {
        lappend unconstrained $port_name
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set rule [string repeat - 112]
set file [open $report w]
puts $file "Integration timing session, $corner corner"
puts $file ""
puts $file [format "%-20s %s" "technology LEF" $tech_lef]
puts $file [format "%-20s %s" "cell LEF" $cell_lef]
puts $file [format "%-20s %s" "SRAM LEFs" [expr {[llength $macro_lefs_read] ? [join $macro_lefs_read ", "] \
                                                 : "none, the abstract names no SRAM"}]]
puts $file [format "%-20s %s (macro %s, %d signal pins)" "block LEF" $block_lef $block [llength $signal_pins]]
puts $file [format "%-20s %s (%g V, %g C)" "cell Liberty" $cell_lib $cell_voltage $cell_temperature]
puts $file [format "%-20s %s (library %s, %g V, %g C)" "block Liberty" $block_lib $library \
    $block_voltage $block_temperature]
puts $file [format "%-20s %s (generated here)" "top netlist" $netlist]
puts $file ""
puts $file "Clocks are ideal at the top ports (core_clk [dict get $periods core_clk] ns, pclk [dict get $periods pclk] ns) with no uncertainty."
puts $file "Inputs have no driving cell, outputs 10 fF. Minimum input and output delays are 0."
puts $file "An ideal clock reaches the block's registers at 0, so its pin sees the model's clock"
puts $file "tree delay subtracted (column 'clock pin'). 'arc' is the model's clock-to-output or"
puts $file "setup time from the block's clock pin. Times in ns."
puts $file ""
puts $file "Interface groups against their budgets"
puts $file $rule
puts $file [format "%-15s %-9s %4s %4s %7s %8s %7s %8s %8s %8s %8s  %s" group clock ports paths budget \
    "clock pin" arc arrival required setup hold verdict]
puts $file $rule
foreach row $rows {
    puts $file $row
}
puts $file $rule
puts $file ""
puts $file "Ports with no arc to their clock in the model"
foreach entry $no_arcs {
    lassign $entry name lacking
    puts $file [format "  %-15s %3d  %s" $name [llength $lacking] [join $lacking " "]]
}
if {![llength $no_arcs]} {
    puts $file "  none"
}
puts $file ""
puts $file "Ports not constrained in this session"
puts $file "  [expr {[llength $unconstrained] ? [join $unconstrained { }] : {none}}]"
puts $file ""
puts $file "Clock latency that the model gives at the block's clock pins"
close $file

report_clock_latency -include_internal_latency -digits 3 >> $report

foreach group $groups {
    lassign $group name clock direction ports
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set file [open $report a]
    puts $file "\n$rule\nWorst paths: $name\n$rule"
    close $file
    report_checks -path_delay max $from_to $ports -fields {slew cap} -digits 3 >> $report
    report_checks -path_delay min $from_to $ports -fields {slew cap} -digits 3 >> $report
}

foreach row $rows {
    puts "$corner $row"
}
if {$missed} {
    stop "$missed of [llength $groups] interface groups miss their budget or have no path at the\
          $corner corner, see $report"
}
puts "integration session at the $corner corner: every interface group within its budget, see $report"
