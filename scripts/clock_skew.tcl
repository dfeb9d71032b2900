# Clock skew and slew check

# Clock arrival at a pin, in ps at each corner
# The latency is taken midway between early and late, as the port budgets count it (sdc.tcl).
proc clock_arrivals {pin} {
    set arrivals {}
    set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $clocks clk]} {
        dict for {corner seconds} [dict get $clocks clk] {
            dict set arrivals $corner [sta::time_sta_ui $seconds]
        }
    }
    return $arrivals
}

# Clock pins of the flops, SRAMs left out
proc flop_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_memory]} { lappend pins $pin }
    }
    return $pins
}

# Mean clock arrival at the flops, in ps at one corner
proc mean_flop_arrival {corner} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [flop_clock_pins] {
        set times [clock_arrivals $pin]
        if {![dict size $times]} continue
        set total [expr {$total + [dict get $times $corner]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Every pin of the tree from clk, sinks included
# The tree passes through every cell that it enters short of a register: buffers, inverters and clock gates.
proc clock_tree_pins {} {
    set registers {}
    foreach cell [all_registers -cells] { dict set registers $cell 1 }
    set source [get_property [get_clocks clk] sources]
    set found [list $source]
    set pending [list $source]
    while {[llength $pending]} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$driver eq $source} {
            set net [get_nets [[[sta::sta_to_db_port [get_ports [get_full_name $source]]] getNet] getName]]
        } else {
            lappend found $driver
            set net [get_nets -quiet -of_objects $driver]
        }
        if {$net eq "" || $net eq "NULL"} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            lappend found $load
            set cell [get_cells -of_objects $load]
            if {![dict exists $registers $cell]} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction==output"]
            }
        }
    }
    return $found
}

# Measure the tree against its limits, and return the number of misses
proc check_clock_tree {skew_limit port_window slew_limit} {
    sta::worst_slack_cmd max
    set scenes [sta::scenes]
    set misses 0

    # Collect the flop and SRAM clock pins
    set arrivals {}
    set unclocked 0
    foreach pin [flop_clock_pins] {
        set times [clock_arrivals $pin]
        if {[dict size $times]} {
            dict set arrivals $pin $times
        } else {
            incr unclocked
        }
    }
    if {$unclocked} {
        incr misses
        puts "clock_skew: MISS $unclocked flops see no clock"
    }
    set macro_arrivals {}
    foreach pin [get_pins -of_objects [get_cells -filter "is_memory==1" *] -filter "is_clock==1"] {
        set times [clock_arrivals $pin]
        if {[dict size $times]} {
            dict set macro_arrivals $pin $times
        } else {
            incr misses
            puts "clock_skew: MISS SRAM clock pin [get_full_name $pin] sees no clock"
        }
    }

    # Find the registers on port paths
    # A scan enable reaches the SE pin of every flop and clock gate, which is no port path in either mode.
    set port_pins {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] eq "SE"} continue
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
            if {[dict exists $arrivals $clock_pin]} { dict set port_pins $clock_pin 1 }
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[dict exists $arrivals $pin]} { dict set port_pins $pin 1 }
    }

    foreach scene $scenes {
        # Judge skew over every sink of the tree, flops and SRAM clock pins alike
        # The flop mean is where the port budgets count from, and each SRAM is shown against it.
        set earliest ""
        set latest ""
        set total 0.0
        foreach {sinks kind} [list $arrivals flop $macro_arrivals sram] {
            dict for {pin corners} $sinks {
                set time [dict get $corners $scene]
                if {$kind eq "flop"} { set total [expr {$total + $time}] }
                if {$earliest eq "" || $time < [lindex $earliest 1]} { set earliest [list $pin $time] }
                if {$latest eq "" || $time > [lindex $latest 1]} { set latest [list $pin $time] }
            }
        }
        set mean [expr {$total / [dict size $arrivals]}]
        set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
        set verdict [expr {$skew > $skew_limit ? "MISS" : "ok"}]
        if {$skew > $skew_limit} { incr misses }
        puts [format "clock_skew: %s: %d sinks (%d flops, %d SRAM clock pins), skew %.1f ps (limit %g) %s, earliest %s at %.1f ps, latest %s at %.1f ps, flop mean %.1f ps" \
            $scene [expr {[dict size $arrivals] + [dict size $macro_arrivals]}] [dict size $arrivals] \
            [dict size $macro_arrivals] $skew $skew_limit $verdict [get_full_name [lindex $earliest 0]] \
            [lindex $earliest 1] [get_full_name [lindex $latest 0]] [lindex $latest 1] $mean]
        dict for {pin corners} $macro_arrivals {
            set time [dict get $corners $scene]
            puts [format "clock_skew: %s: SRAM %s at %.1f ps, %+.1f ps from the flop mean" \
                $scene [get_full_name $pin] $time [expr {$time - $mean}]]
        }

        # Judge the port registers against the mean
        set worst ""
        dict for {pin unused} $port_pins {
            set offset [expr {[dict get $arrivals $pin $scene] - $mean}]
            if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} { set worst [list $pin $offset] }
            if {abs($offset) > $port_window} {
                incr misses
                puts [format "clock_skew: %s: MISS port register %s at %+.1f ps from the mean" $scene [get_full_name $pin] $offset]
            }
        }
        if {$worst ne ""} {
            puts [format "clock_skew: %s: %d port registers, worst %+.1f ps from the mean (window %g) at %s" \
                $scene [dict size $port_pins] [lindex $worst 1] $port_window [get_full_name [lindex $worst 0]]]
        }
    }

    # Judge the slew at every pin of the tree
    set tree_pins [clock_tree_pins]
    foreach scene $scenes {
        set worst ""
        set over 0
        foreach pin $tree_pins {
            set vertex [lindex [$pin vertices] end]
            set slew 0.0
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $edge [get_scenes $scene] max 0 3])}]
            }
            if {$worst eq "" || $slew > [lindex $worst 1]} { set worst [list $pin $slew] }
            if {$slew > $slew_limit} {
                incr over
                puts [format "clock_skew: %s: MISS slew %.1f ps at %s" $scene $slew [get_full_name $pin]]
            }
        }
        incr misses $over
        puts [format "clock_skew: %s: %d tree pins, worst slew %.1f ps (limit %g) at %s, %d over" \
            $scene [llength $tree_pins] [lindex $worst 1] $slew_limit [get_full_name [lindex $worst 0]] $over]
    }
    return $misses
}

# Run on a saved layout
# CLOCK_SKEW_DATABASE names the database, CLOCK_SKEW_SDC the mode's constraints and CLOCK_SKEW_SPEF its
# parasitics (read for every corner, since ASAP7 has one set of extraction rules).
if {[info exists ::env(CLOCK_SKEW_DATABASE)]} {
    set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80}]
    set port_window [expr {[info exists ::env(CLOCK_PORT_WINDOW)] ? $::env(CLOCK_PORT_WINDOW) : 30}]
    set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60}]
    set work [file join [file dirname $::env(CLOCK_SKEW_DATABASE)] clock_skew]
    file mkdir $work
    suppress_message STA 1212
    set_thread_count 4

    # Load every corner
    # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift mode the gated
    # flops would have no clock. Each library with an ICG is read from a copy without that arc condition.
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    define_corners SS TT FF
    foreach corner {SS TT FF} {
        set files {}
        foreach vt {LVT RVT SLVT} {
            lappend files $library/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                $library/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                $library/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            set source $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
            set copy [file join $work [file tail $source]]
            if {![file exists $copy]} {
                set stream [open $source]
                set text [read $stream]
                close $stream
                regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
                set stream [open $copy w]
                puts -nonewline $stream $text
                close $stream
            }
            lappend files $copy
        }
        lappend files $library/fakeram_256x128.lib
        foreach file $files { read_liberty -corner $corner $file }
    }

    # Read the parasitics
    # They come ahead of the SDC, whose port budgets need the tree's latencies, and again after it,
    # whose loads the timer would otherwise miss.
    proc read_parasitics {} {
        if {[info exists ::env(CLOCK_SKEW_SPEF)]} {
            set spef $::env(CLOCK_SKEW_SPEF)
            sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
            foreach corner {SS TT FF} { read_spef -corner $corner $spef }
            sta::set_path_divider /
        } else {
            estimate_parasitics -placement
        }
    }

    # Load the layout and its mode
    puts "clock_skew: reading $::env(CLOCK_SKEW_DATABASE)"
    read_db $::env(CLOCK_SKEW_DATABASE)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    read_parasitics
    set ::clock_tree_built 1
    foreach file $::env(CLOCK_SKEW_SDC) {
        puts "clock_skew: reading $file"
        source $file
    }
    set_propagated_clock [all_clocks]
    read_parasitics

    # Judge the tree
    set misses [check_clock_tree $skew_limit $port_window $slew_limit]
    if {$misses} {
        puts "clock_skew: FAIL, $misses misses"
        exit 1
    }
    puts "clock_skew: PASS"
}
