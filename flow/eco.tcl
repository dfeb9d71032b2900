# Onawa-PIC routed repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_skew.tcl]

# Load the routed stage
read_db $build/5_route.odb
load_timing
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
# The same adjustments as the routing stage, for the nets that are routed again
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.4
set_global_routing_layer_adjustment M5-M7 0.2

# Read the parasitics of each corner
# The routing stage's own extraction, so that the stage follows from its inputs alone. Sign-off's
# extraction, which a sign-off run may have left in the build folder, is not read: with it a rebuild in
# a used folder took another path than a clean one.
proc read_parasitics {} {
    global build
    foreach corner {slow fast} {
        set spef $build/5_route.spef
        if {![file exists $spef]} { error "eco: $spef is missing" }
        puts "eco: $corner parasitics from $spef"
        read_spef -corner $corner $spef
    }
}
read_parasitics

# Read the constraints again with the tree's latencies
# The port budgets take their reference register from the mean clock arrival, so the parasitics
# come first, and are read again after the SDC, whose loads the timer would otherwise miss.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $flow_sdc
read_parasitics
foreach corner {slow fast} {
    puts [format "eco: before repair at %s: setup %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# Note every cell, its place and its nets
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    list [[$inst getMaster] getName] [$inst getLocation] $nets
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [cell_state $inst] }

# Repair slew, setup and hold
# Setup keeps 12 ps at SS, so that a later metal-only ECO has room. In run 11 only five endpoints were
# under 11 ps on the routed design, and the wall of paths began near 20 ps. The repair only sizes cells,
# swaps pins and changes threshold voltage: rebuffering a routed net failed (RSZ-0075) and then crashed
# the repair. The hold repair may not take setup below 10 ps.
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN 12] -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN 5] -setup_margin [setting ECO_HOLD_SETUP_MARGIN 10] \
    -max_passes 200000 -verbose

# Repair the clock tree's slew
# Routed without the tree's non-default rule, the gated clock of u_lane0.u_lookup.u_gate_hold ran 37 um
# from its ICGx2 to the root buffer of its branch, and the slew reached 75.8 ps at SS against the tree's
# limit of 60 ps (run 14). Every cell that drives a tree pin over 55 ps at SS takes the next stronger cell
# of its family, up to three steps.
set clock_slew_target [setting ECO_CLOCK_SLEW 55]
set clock_families {
    ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
for {set step 1} {$step <= 3} {incr step} {
    set drivers {}
    foreach pin [clock_tree_pins] {
        set slew 0.0
        foreach edge {rise fall} {
            set slew [expr {max($slew, [[lindex [$pin vertices] end] slew_scenes_string $edge [get_scenes slow] max 0 3])}]
        }
        if {$slew <= $clock_slew_target} continue
        if {[get_property $pin direction] eq "output"} {
            set driver [get_cells -of_objects $pin]
        } else {
            set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        }
        if {$driver ne ""} { dict set drivers [get_full_name $driver] $slew }
    }
    if {![dict size $drivers]} break
    dict for {name slew} $drivers {
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(ICG|BUF)(x[0-9a-z]+)(_ASAP7_75t_(L|R|SL))$} $master -> family size suffix]} {
            puts [format "eco: clock slew %.1f ps behind %s (%s), which has no stronger cell here" $slew $name $master]
            continue
        }
        set sizes [dict get $clock_families $family]
        set index [lsearch -exact $sizes $family$size]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            puts [format "eco: clock slew %.1f ps behind %s (%s), which has no stronger cell here" $slew $name $master]
            continue
        }
        set stronger [lindex $sizes [expr {$index + 1}]]$suffix
        puts [format "eco: clock slew %.1f ps behind %s, %s to %s" $slew $name $master $stronger]
        replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
    }
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Clear the wires of every net whose pins changed
# The detailed router keeps existing wires, so a net that reaches a new, moved, resized, swapped or
# removed pin must be routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name]} {
        set earlier [dict get $before $name]
        dict unset before $name
        if {$earlier eq $state} continue
        foreach net [lindex $earlier 2] { dict set touched $net 1 }
    }
    foreach net [lindex $state 2] { dict set touched $net 1 }
}
dict for {name state} $before {
    puts "eco: $name removed"
    foreach net [lindex $state 2] { dict set touched $net 1 }
}
set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "eco: $cleared nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
if {$cleared} {
    # Clear the nets of pins that the router cannot reach, and route again
    # In run 11 the router stopped with DRT-1231 on the scan-enable pin of a flop that no repair had
    # touched and whose neighbours had not moved. It was 2 um from markers that the router had found
    # on clock wires it read back (see cts.tcl), and a worker that rips up the nets around a marker
    # routes them again from pins whose access points the read-back design lacks. The tree now has no
    # non-default rule, so no such markers are expected; the retry stays for a pin that still lacks
    # an access point, and names it in the log. Its output is held until the pass ends, so that the
    # pins it names can be read.
    for {set attempt 1} {1} {incr attempt} {
        file delete -force $reports/5_eco_drc.rpt
        utl::redirectStringBegin
        set failed [catch {detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1} message]
        set router_output [utl::redirectStringEnd]
        puts $router_output
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $router_output]
        if {!$failed} break
        if {$attempt == 3 || ![llength $pins]} {
            error "eco: detailed route failed on attempt $attempt: $message"
        }
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getWire] eq "NULL"} continue
            puts "eco: routing [$net getName] again, for $pin"
            odb::dbWire_destroy [$net getWire]
        }
    }
    set violations [router_markers $reports/5_eco_drc.rpt]
    puts "eco: $violations violations after detailed route"
    # A repaired database with markers is kept apart for a look, and the stage fails.
    if {$violations} {
        write_db $build/5_eco_markers.odb
        error "eco: the detailed router left $violations markers (reports/5_eco_drc.rpt)"
    }
}

# Save the repaired stage
write_db $build/5_eco.odb

# Time the repaired design on its own extraction
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} ohms {17.2 17.2 17.2 11.8 11.8 8.2 8.2 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build/5_eco.spef }
foreach corner {slow fast} {
    puts [format "eco: after repair at %s: setup %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
check_clock_tree 80 30 60
