# Port registers of core_clk and their arrivals at each corner
#
# The first registers behind the element and scan inputs and the last ahead
# of the beam and scan outputs. Arrivals are the latencies that the SDC's
# port budgets count from (clock_arrival in its helper), in ps by corner;
# the mean is over all of the top's core_clk registers.
# Needs the SDC read with the tree built.

set port_inputs {elem_data[*] elem_valid elem_sof scan_in[*]}
set port_outputs {beam_data[*] beam_valid beam_id beam_sof scan_out[*]}

# register instance names, through combinational cells from the ports
proc port_register_names {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach {patterns forward} [list $::port_inputs 1 $::port_outputs 0] {
        set nets {}
        foreach port [get_ports $patterns] {
            lappend nets [[$block findBTerm [get_full_name $port]] getNet]
        }
        set seen [dict create]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] == $forward} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] ne "CLK"} { dict set found [$inst getName] 1 }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] == $forward && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return [dict keys $found]
}

# {names means}: names maps each port register to {corner ps}, means each
# corner to the registers' mean
proc port_arrivals {} {
    lassign [::clock_arrival::measure core_clk] clock latencies means
    if {![dict size $means]} { error "port_registers.tcl: core_clk has no propagated tree" }
    set by_name [dict create]
    dict for {pin corners} $latencies {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        dict set by_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corners
    }
    set names [dict create]
    foreach name [port_register_names] {
        if {![dict exists $by_name $name/CLK]} { error "port_registers.tcl: $name/CLK has no core_clk latency" }
        dict set names $name [dict map {corner time} [dict get $by_name $name/CLK] { expr {$time * 1e12} }]
    }
    return [list $names [dict map {corner time} $means { expr {$time * 1e12} }]]
}

# One line a corner: count, earliest and latest against the mean
proc port_summary {label names means} {
    dict for {corner mean} $means {
        set offs {}
        dict for {name corners} $names {
            lappend offs [list [expr {[dict get $corners $corner] - $mean}] $name]
        }
        set offs [lsort -real -index 0 $offs]
        lassign [lindex $offs 0] early early_name
        lassign [lindex $offs end] late late_name
        puts [format "port registers %s, %s: %d, mean of all registers %.1f ps; earliest %+.1f (%s), latest %+.1f (%s)" \
            $label $corner [llength $offs] $mean $early $early_name $late $late_name]
    }
}
