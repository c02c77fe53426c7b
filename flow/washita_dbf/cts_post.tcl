# After the tree: memory and test-mux clock taps, the constraints again, repair

# The stage runner sources hooks inside a procedure, so run again at global level.
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)/flow.sdc
estimate_parasitics -placement

set block [ord::get_db_block]

# Latest rising arrival at a pin (an object or a name), in ps
proc arrival {pin} {
    if {![sta::is_object $pin]} { set pin [get_pins $pin] }
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock pins of the top's own registers on one clock
proc register_clock_pins {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lappend found $pin
    }
    return $found
}

# Free-running nets of the core_clk tree: from the port through clock
# buffers only, never past a clock gate. Each with its driver.
proc free_running_nets {} {
    set found [dict create]
    set root [$::block findNet core_clk]
    dict set found [$root getName] [list $root NULL]
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set output [$inst findITerm Y]
                set child [$output getNet]
                if {$child eq "NULL" || [dict exists $found [$child getName]]} continue
                dict set found [$child getName] [list $child $inst]
                lappend next $child
            }
        }
        set frontier $next
    }
    return $found
}

# Each tap is a clock buffer of the tree's kind beside the pins that it drives.
# Its input joins the free-running net that passes within reach and arrives
# there nearest to the target, less the buffer and wire delay (a first guess,
# then what the first pass showed). A net is reached at its nearest pin, whose
# arrival stands for the net's there.
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tap_reach 150.0
set tap_buffers [dict create]

proc tap_buffer {inst pins} {
    set key [$inst getName]
    if {[dict exists $::tap_buffers $key]} { return [dict get $::tap_buffers $key] }
    set index [dict size $::tap_buffers]
    set buffer [odb::dbInst_create $::block $::tap_master clock_tap_$index]
    set net [odb::dbNet_create $::block clock_tap_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] -> x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::tap_buffers $key $buffer
    return $buffer
}

proc tap {inst pins target offset} {
    set buffer [tap_buffer $inst $pins]
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] pin_x pin_y
    set best ""
    set nearest ""
    dict for {name entry} $::free_nets {
        lassign $entry net driver
        if {$driver eq $inst} continue
        set closest ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            lassign [$iterm getAvgXY] -> x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
            if {$closest eq "" || $distance < [lindex $closest 1]} {
                set closest [list $iterm $distance]
            }
        }
        if {$closest eq ""} continue
        lassign $closest iterm distance
        set time [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$nearest eq "" || $distance < [lindex $nearest 2]} {
            set nearest [list $net $time $distance]
        }
        if {$distance > $::tap_reach} continue
        set error [expr {abs($time + $offset - $target)}]
        if {$best eq "" || $error < [lindex $best 3]} {
            set best [list $net $time $distance $error]
        }
    }
    if {$best eq ""} { set best $nearest }
    lassign $best net time distance
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    return [list $net $time $distance]
}

# Register whose output reaches a pin's net through buffers, hold buffers and
# inverters only (SDFH has QN alone)
proc driving_register {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match {[DS][DF]F*} [[$driver getMaster] getName]]} { return $driver }
        if {![string match {[BIH][UNB]*} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Taps in two passes: the second allows for the delay that the first one
# showed. Each tap is {instance pins target note}.
proc place_taps {taps label} {
    set offsets [lrepeat [llength $taps] 40.0]
    foreach pass {1 2} {
        set chosen {}
        foreach entry $taps offset $offsets {
            lassign $entry inst pins target
            lappend chosen [tap $inst $pins $target $offset]
        }
        estimate_parasitics -placement
        set offsets {}
        foreach entry $taps choice $chosen {
            lassign $entry inst pins target note
            lassign $choice net time distance
            set reached [arrival [$inst getName]/[lindex $pins 0]]
            lappend offsets [expr {$reached - $time}]
            if {$pass == 2} {
                puts [format "cts_post.tcl: %s %-44s on %-36s %5.1f um, arrives %6.1f ps, target %6.1f ps, %s" \
                    $label [$inst getName] [$net getName] $distance $reached $target $note]
            }
        }
    }
}

# register groups to one arrival
if {$::env(CTS_BALANCE_OFFSET) ne ""} {
    source [file join [file dirname [info script]] cts_balance.tcl]
}
if {$::env(CTS_GROUP_TAPS)} {
    source [file join [file dirname [info script]] cts_groups.tcl]
}

# The AHB half is listed under core_clk too, through the mux's test input.
set ahb_pins [register_clock_pins hclk]
set ahb_names [lmap pin $ahb_pins { get_full_name $pin }]
set core_pins {}
foreach pin [register_clock_pins core_clk] {
    if {[get_full_name $pin] ni $ahb_names} { lappend core_pins $pin }
}
set core_mean [mean [lmap pin $core_pins { arrival $pin }]]
puts [format "cts_post.tcl: %d core_clk registers, mean arrival %.1f ps" [llength $core_pins] $core_mean]

set free_nets [free_running_nets]
puts "cts_post.tcl: [dict size $free_nets] free-running nets on core_clk"

# memories
# Each memory's clock pins join the register tree where they arrive about
# 40 ps ahead of the registers that drive its inputs, so that the 50 ps of
# hold at the memory inputs holds at FF with few buffers.
set macro_lead 40.0
set taps {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni {fakeram7_256x256 fakeregfile_64x64}} continue
    set clock_pins {}
    set arrivals {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {clk wclk rclk}} {
            lappend clock_pins $pin
            continue
        }
        if {![$iterm isInputSignal]} continue
        set register [driving_register [$iterm getNet]]
        if {$register eq ""} continue
        lappend arrivals [arrival [$register getName]/CLK]
    }
    if {![llength $arrivals]} { error "cts_post.tcl: no input register found for [$macro getName]" }
    set register_arrival [mean $arrivals]
    lappend taps [list $macro $clock_pins [expr {$register_arrival - $macro_lead}] \
        "its [llength $arrivals] input registers at [format %.1f $register_arrival] ps"]
}

# test clock mux
# In test mode the AHB half takes core_clk through the mux and the hclk tree
# behind it. The mux's test input is tapped where the AHB registers then arrive
# level with the mean of the core registers, so that capture across the bridge
# needs no hold buffers and shift crosses there only through lockup latches.
set mux_name [get_full_name [lindex [get_cells -hierarchical u_ahb_clock_mux/u_mux] 0]]
set ahb_branch [expr {[mean [lmap pin $ahb_pins { arrival $pin }]] - [arrival $mux_name/B1]}]
lappend taps [list [$block findInst $mux_name] A1 [expr {$core_mean - $ahb_branch}] \
    "AHB branch [format %.1f $ahb_branch] ps behind the mux"]

place_taps $taps tap

# element registers' own branch
source [file join [file dirname [info script]] cts_edge.tcl]

# beam output registers
# They sit behind the filter's result gate and arrived 47 ps ahead of the port
# registers' mean at SS, over port skew's 5% (signoff_01), while the element
# registers are tied to the mean by their own branch. Each of their leaf nets
# gets one more clock buffer when their mean is over 15 ps ahead.
set element_pins {}
set beam_pins {}
foreach pin [register_clock_pins core_clk] {
    set name [get_full_name $pin]
    if {[string match u_elem_input/part_* $name]} { lappend element_pins $pin }
    if {[string match u_beam_synth/u_filter/beam_* $name]} { lappend beam_pins $pin }
}
if {![llength $element_pins] || ![llength $beam_pins]} { error "cts_post.tcl: no element or beam port registers" }
set port_mean [mean [lmap pin [concat $element_pins $beam_pins] { arrival $pin }]]
set beam_mean [mean [lmap pin $beam_pins { arrival $pin }]]
if {$port_mean - $beam_mean > 15.0} {
    set beam_leaves [dict create]
    foreach pin $beam_pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend beam_leaves [[$iterm getNet] getName] $iterm
    }
    set index 0
    dict for {net_name iterms} $beam_leaves {
        set buffer [odb::dbInst_create $block $tap_master beam_clock_$index]
        set net [odb::dbNet_create $block beam_clock_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $net_name]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
            lassign [$iterm getAvgXY] -> px py
            incr x $px
            incr y $py
        }
        $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    estimate_parasitics -placement
}
puts [format "cts_post.tcl: beam registers %.1f ps against the port registers' %.1f ps, now %.1f ps" \
    $beam_mean $port_mean [mean [lmap pin $beam_pins { arrival $pin }]]]

# port registers to the mean
source [file join [file dirname [info script]] cts_ports.tcl]

# setup and hold repair with the tree
puts "cts_post.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
set cells_before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} { incr hold_buffers }
}
puts "cts_post.tcl: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair, $hold_buffers hold buffers in the design"

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(COMMON_FLOW_DIR)/supply_connect.tcl
