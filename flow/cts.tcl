# Onawa-PIC clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_skew.tcl]

# Load the placed design
read_db $build/3_place.odb

# Name each output port's net after its port
# OpenSTA looks up the net of an output port by the port's name, and the scan stitch gave the
# scan_out ports nets of their own names, which stopped get_fanin on those ports.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$port getIoType] eq "OUTPUT" && [$net getName] ne [$port getName]} {
    $net rename [$port getName]
  }
}
load_timing
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Insert a clock buffer ahead of odb pins on one net
proc insert_clock_buffer {iterms name} {
    global block clock_master
    set buffer [odb::dbInst_create $block $clock_master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Clock arrival at an odb pin, in ps at one corner
proc clock_arrival {iterm corner} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict get [clock_arrivals $pin] $corner
}

# Span of clock arrivals under each cell of the tree
# Fills span(cell) with {corner {earliest latest}} over the flops below the cell, flops(cell) with
# the flop clock pins on its own output and their span, and input(cell) with the pin where the
# cell takes the clock. The walk stops at registers and SRAMs.
proc merge_span {found more} {
    dict for {corner pair} $more {
        if {[dict exists $found $corner]} {
            lassign [dict get $found $corner] earliest latest
            dict set found $corner [list [expr {min($earliest, [lindex $pair 0])}] [expr {max($latest, [lindex $pair 1])}]]
        } else {
            dict set found $corner $pair
        }
    }
    return $found
}
proc tree_span {inst times registers} {
    upvar #0 span span flops flops input input
    set found {}
    set direct {}
    set direct_span {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $times $iterm]} {
            lappend direct $iterm
            set direct_span [merge_span $direct_span [dict map {corner time} [dict get $times $iterm] { list $time $time }]]
        } else {
            set load [$iterm getInst]
            if {[dict exists $registers $load]} continue
            if {[$load getFirstOutput] eq "NULL" || [[$load getFirstOutput] getNet] eq "NULL"} continue
            set input($load) $iterm
            set found [merge_span $found [tree_span $load $times $registers]]
        }
    }
    set flops($inst) [list $direct $direct_span]
    set span($inst) [merge_span $found $direct_span]
    return $span($inst)
}

# Whether a span has room below the latest flop, and whether it starts more than the window before it
proc span_state {span latest window step} {
    set room 1
    set behind 0
    dict for {corner pair} $span {
        lassign $pair earliest last
        if {$last + [dict get $step $corner] > [dict get $latest $corner]} { set room 0 }
        if {$earliest < [dict get $latest $corner] - [dict get $window $corner]} { set behind 1 }
    }
    list $room $behind
}

# Pins to delay: ahead of the highest cells whose flops all have room below the latest flop and some
# of whose flops start early, or ahead of a cell's own flops where the cell itself has no room
proc pins_to_delay {inst latest window step} {
    upvar #0 span span flops flops input input
    lassign [span_state $span($inst) $latest $window $step] room behind
    if {!$behind} { return {} }
    if {$room} { return [list [list $input($inst)]] }
    set found {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [info exists span($load)]} {
            lappend found {*}[pins_to_delay $load $latest $window $step]
        }
    }
    lassign $flops($inst) direct direct_span
    if {[llength $direct]} {
        lassign [span_state $direct_span $latest $window $step] room behind
        if {$room && $behind} { lappend found $direct }
    }
    return $found
}

# Feed the SRAM buffers so that each macro is clocked nearest its target at FF
# targets holds {buffer {macro pin, target}}. Only nets that pass within 40 um are taken, the tree's
# own repeater spacing, so that a feed keeps the slew limit. The feed wire's own delay is learnt from
# each choice, and the choice is made three times, keeping the best.
proc feed_macro_buffers {nets targets} {
    set reach [ord::microns_to_dbu 40]
    set state {}
    dict for {buffer goal} $targets {
        lassign $goal macro_pin target
        set input [$buffer findITerm A]
        lassign [$input getAvgXY] found x y
        set candidates {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found pin_x pin_y
                if {abs($pin_x - $x) + abs($pin_y - $y) <= $reach} {
                    dict set candidates $net [clock_arrival $driver fast]
                    break
                }
            }
        }
        set delay [expr {[clock_arrival $macro_pin fast] - [clock_arrival $input fast]}]
        dict set state $buffer [list $candidates $delay 0.0 "" 0.0]
    }
    for {set round 1} {$round <= 3} {incr round} {
        dict for {buffer goal} $targets {
            lassign [dict get $state $buffer] candidates delay correction
            set best ""
            dict for {net arrival} $candidates {
                set error [expr {abs($arrival + $delay + $correction - [lindex $goal 1])}]
                if {$best eq "" || $error < $best_error} {
                    set best $net
                    set best_error $error
                }
            }
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $best
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        dict for {buffer goal} $targets {
            lassign $goal macro_pin target
            lassign [dict get $state $buffer] candidates delay correction kept kept_miss
            set net [[$buffer findITerm A] getNet]
            set miss [expr {[clock_arrival $macro_pin fast] - $target}]
            if {$kept eq "" || abs($miss) < abs($kept_miss)} {
                set kept $net
                set kept_miss $miss
            }
            set correction [expr {$miss + $target - [dict get $candidates $net] - $delay}]
            dict set state $buffer [list $candidates $delay $correction $kept $kept_miss]
        }
    }
    dict for {buffer goal} $targets {
        lassign [dict get $state $buffer] candidates delay correction kept kept_miss
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $kept
        puts [format "cts: %s fed from %s, %+.1f ps from its target" [$buffer getName] [$kept getName] $kept_miss]
    }
    estimate_parasitics -placement
}

# Worst hold slack at the inputs of one SRAM, and at all of them
proc macro_hold {macro_pin} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells [[$macro_pin getInst] getName]] -filter "direction==input"] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_min]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc report_macro_inputs {title} {
    sta::worst_slack_cmd max
    set hold ""
    set setup ""
    set failing 0
    foreach pin [get_pins -of_objects [get_cells -filter "is_memory==1" *] -filter "direction==input"] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_min]
        if {$slack < 0} { incr failing }
        if {$hold eq "" || $slack < $hold} { set hold $slack }
        set slack [get_property $pin slack_max]
        if {$setup eq "" || $slack < $setup} { set setup $slack }
    }
    puts [format "cts: %s: SRAM inputs hold worst %.1f ps with %d failing, setup worst %.1f ps" \
        $title $hold $failing $setup]
}

# Balance the tree
# The tree leaves branches up to 200 ps apart at SS, the centre early and the strip's ends late,
# while each gated branch is tight in itself. Pass by pass, the highest cells whose flops all start
# more than the window before the latest flop get one more buffer ahead of them, unless that would
# make a flop the latest. The delay of one buffer is measured on each pass, starting from a guess.
proc balance_tree {root window} {
    upvar #0 span span flops flops input input
    global added
    set step {slow 22 fast 13}
    set inserted {}
    for {set pass 1} {$pass <= 12} {incr pass} {
        sta::worst_slack_cmd max
        set times {}
        foreach pin [flop_clock_pins] {
            set arrivals [clock_arrivals $pin]
            if {[dict size $arrivals]} { dict set times [sta::sta_to_db_pin $pin] $arrivals }
        }
        set registers {}
        foreach cell [all_registers -cells] { dict set registers [sta::sta_to_db_inst $cell] 1 }
        array unset span
        array unset flops
        array unset input
        set latest [dict map {corner pair} [tree_span $root $times $registers] { lindex $pair 1 }]
        if {[llength $inserted]} {
            foreach corner [dict keys $step] {
                set shifts [lmap {buffer earlier} $inserted {
                    expr {[lindex [dict get $span($buffer) $corner] 0] - [lindex [dict get $earlier $corner] 0]}
                }]
                dict set step $corner [lindex [lsort -real $shifts] [expr {[llength $shifts] / 2}]]
            }
        }
        set delays [pins_to_delay $root $latest $window $step]
        puts [format "cts: balance pass %d, skew %.1f ps at SS, %d places to delay by %.1f ps" $pass \
            [expr {[dict get $latest slow] - [lindex [dict get $span($root) slow] 0]}] [llength $delays] [dict get $step slow]]
        if {![llength $delays]} break
        set inserted {}
        foreach pins $delays {
            set earlier {}
            foreach iterm $pins {
                if {[dict exists $times $iterm]} {
                    set earlier [merge_span $earlier [dict map {corner time} [dict get $times $iterm] { list $time $time }]]
                } else {
                    set earlier [merge_span $earlier $span([$iterm getInst])]
                }
            }
            lappend inserted [insert_clock_buffer $pins skew_$added] $earlier
            incr added
        }
        estimate_parasitics -placement
    }
}

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the flops.
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# Build one tree from clk
set clock_buffer BUFx12_ASAP7_75t_L
set clock_master [[ord::get_db] findMaster $clock_buffer]
repair_clock_inverters
# The tree's nets keep the default rule. With the tree's own non-default rule (double spacing), the
# routing stage ended clean, but the ECO stage's router, reading the routed database back, held the
# pin-access wires of those nets on M1 and M2 to 36 nm from the rails and left 835 markers on wires
# that no repair had touched (run 11). Ripping up their neighbours then stopped it with DRT-1231 on a
# scan-enable pin 2 um from such markers. Sign-off holds every net to the LEF's spacing.
clock_tree_synthesis \
    -buf_list $clock_buffer \
    -root_buf $clock_buffer \
    -sink_clustering_enable \
    -apply_ndr none

# Buffer the clock pin
# The tree's root lies at the middle of the strip, far from the pin on the west edge. A buffer at the
# pin keeps the port's own driver off that wire.
set port [sta::sta_to_db_port [get_ports [get_full_name [get_property [get_clocks clk] sources]]]]
set port_net [$port getNet]
set port_buffer [insert_clock_buffer [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] port]
set core [$block getCoreArea]
set pin [$port getBBox]
$port_buffer setLocation \
    [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$clock_master getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$clock_master getHeight])}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split the long clock wires
# The tree builder leaves trunks of up to 165 um and leaf nets whose slew reaches 130 ps at SS. A
# repeater every 40 um keeps every tree pin under 60 ps, with the tree's own buffer only.
set_dont_use [get_lib_cells */BUF*]
unset_dont_use [get_lib_cells */$clock_buffer]
repair_clock_nets -max_wire_length 40
unset_dont_use [get_lib_cells */BUF*]
set_dont_use $dont_use

# Balance the branches of the tree
# The window leaves room below the 80 ps limit for routing and the SRAM feeds.
set window {slow 40 fast 28}
set added 0
balance_tree $port_buffer $window

# Find the ungated part of the tree
# Nets behind a clock gate are left out, because the SRAMs must see every edge of clk.
set free_nets {}
set pending [list $port_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend free_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst getFirstOutput] eq "NULL"} continue
        if {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
}
puts "cts: [llength $free_nets] ungated clock nets"

# Give each SRAM a clock buffer
# The buffer stands beside the macro's clock pin, first fed from the nearest ungated net.
set macro_buffers {}
set gap [ord::microns_to_dbu 2]
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net $free_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    set buffer [insert_clock_buffer [list $iterm] macro_[dict size $macro_buffers]]
    set outline [[$iterm getInst] getBBox]
    if {$x < ([$outline xMin] + [$outline xMax]) / 2} {
        $buffer setLocation [expr {[$outline xMin] - $gap - [$clock_master getWidth]}] $y
    } else {
        $buffer setLocation [expr {[$outline xMax] + $gap}] $y
    }
    dict set macro_buffers $buffer $iterm
}
detailed_placement
estimate_parasitics -placement

# Hang the SRAMs on the register tree
set flop_mean [mean_flop_arrival fast]
set targets {}
dict for {buffer macro_pin} $macro_buffers { dict set targets $buffer [list $macro_pin $flop_mean] }
feed_macro_buffers $free_nets $targets
report_macro_inputs "SRAMs on the register tree"
check_clock_tree 80 30 60

# Clock the SRAMs early, within the flops' window
# Each SRAM input needs 50 ps of hold at every corner, more than its bank register gives at FF.
# Each macro is clocked early by its own hold shortfall at FF plus the repair margin, but no earlier
# than the balancing window below the latest flop at either corner, so that the skew over every sink
# of the tree, SRAM clock pins included, stays within the flops' own. The lead comes from feeding
# the macro's buffer higher in the tree, so its SS share is taken in the ratio of the macro's own
# arrivals. Hold repair below covers what the bounded lead leaves, with buffers in the channels.
# The margin is small, because the SDC's hold uncertainty is already 10 ps and a margin of 15 ps put
# 13,500 hold buffers on the scan paths.
set hold_margin 5
sta::worst_slack_cmd max
set latest {}
foreach pin [flop_clock_pins] {
    dict for {corner time} [clock_arrivals $pin] {
        if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} { dict set latest $corner $time }
    }
}
set targets {}
dict for {buffer macro_pin} $macro_buffers {
    set needed [expr {max(0.0, $hold_margin - [macro_hold $macro_pin])}]
    set fast [clock_arrival $macro_pin fast]
    set slow [clock_arrival $macro_pin slow]
    set room_fast [expr {$fast - ([dict get $latest fast] - [dict get $window fast])}]
    set room_slow [expr {($slow - ([dict get $latest slow] - [dict get $window slow])) * $fast / $slow}]
    set lead [expr {max(0.0, min($needed, $room_fast, $room_slow))}]
    puts [format "cts: %s needs a lead of %.1f ps at FF, has room for %.1f (FF) and %.1f (SS, in FF ps), takes %.1f ps" \
        [[$macro_pin getInst] getName] $needed $room_fast $room_slow $lead]
    dict set targets $buffer [list $macro_pin [expr {$fast - $lead}]]
}
feed_macro_buffers $free_nets $targets
report_macro_inputs "SRAMs clocked early"

# Balance the tree again
# The SRAM feeds load some of its nets.
balance_tree $port_buffer $window
puts "cts: $added buffers added to balance the tree"
detailed_placement
report_macro_inputs "tree balanced"

# Time the tree as built
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "cts: before repair at %s: setup %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
report_tns -max
report_tns -min

# Repair setup at SS and hold at FF
# The flow SDC leaves scan_en free, so the shift paths get their hold repair here too.
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and timing
foreach corner {slow fast} {
    puts [format "cts: after repair at %s: setup %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
report_tns -max
report_tns -min
report_macro_inputs "after repair"
check_clock_tree 80 30 60
puts "cts: [expr {[llength [$block getInsts]] - $start_cells}] cells added"

# Save the clock tree stage
write_db $build/4_cts.odb
