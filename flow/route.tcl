# Onawa-PIC routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_skew.tcl]
set steps [setting ROUTE_STEPS {global detailed}]

# Load the clock tree stage
if {"global" in $steps} {
    read_db $build/4_cts.odb
} else {
    read_db $build/5_1_grt.odb
}
load_timing

# Read the constraints again with the tree's latencies
# The port budgets take their reference register from the mean clock arrival, so the parasitics
# come first. The SDC can be read only once with the tree built.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_sdc

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep tracks free on the lower layers
# M2 carries the cell pins and M4 the SRAM pins, so both keep more of their tracks for the detailed router.
# At 0.5 on M2 the guides took 237 mm of M2 and the first detailed iteration left 23,744 violations,
# most of them on M2, while M5 to M7 stayed nearly empty. At 0.7 the guides take 148 mm of M2 and
# move the rest up to M4 to M6.
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.4
set_global_routing_layer_adjustment M5-M7 0.2

if {"global" in $steps} {
    # Route globally
    # An overflow stops the stage here, with the congestion in reports/congestion.rpt.
    global_route -congestion_report_file $reports/congestion.rpt -verbose
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        puts [format "route: global route at %s: setup %.1f ps, hold %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    }

    # Repair slew and capacitance on the routed wires
    repair_design -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
    estimate_parasitics -global_routing

    # Repair setup at SS and hold at FF
    # Hold at FF fell from global to detailed route by 13.6 ps in run 7 and by 5.0 ps in run 11, and
    # hold buffers added on the routed database cost another pass of the detailed router, so hold
    # keeps 15 ps here: the larger loss, rounded up. -max_passes counts endpoint visits, not rounds.
    # At its default of 10,000 the repair of run 11 visited each of its 10,035 endpoints once, in
    # 50 minutes, and reached 5.1 ps of the 20 asked. 20,000 allows a second visit. Hold buffers may
    # not take a path's setup slack below zero (-setup_margin 0; the estimate here reads setup about
    # 17 ps worse than the routed design), so buffers on scan inputs do not spend the setup of the
    # functional paths that share their drivers.
    repair_timing -setup -setup_margin 0 -verbose
    repair_timing -hold -hold_margin [setting ROUTE_HOLD_MARGIN 15] -setup_margin 0 -max_passes 20000 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
    check_placement -verbose
    estimate_parasitics -global_routing

    # Report the global route
    foreach corner {slow fast} {
        puts [format "route: after repair at %s: setup %.1f ps, hold %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    }
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    check_clock_tree 80 30 60
    write_db $build/5_1_grt.odb

    # Stop short of a long detailed route on a design that misses
    # The detailed router takes about an hour, and setup has come out 20 to 45 ps better after it.
    set gate [setting ROUTE_SETUP_GATE -50]
    set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
    if {"detailed" in $steps && ($setup < $gate || $hold < 0)} {
        error [format "route: setup %.1f ps and hold %.1f ps after global route are too far off to route" $setup $hold]
    }
}

if {"detailed" in $steps} {
    # Route in detail
    file delete -force $reports/5_route_drc.rpt
    detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
    set violations [router_markers $reports/5_route_drc.rpt]
    puts "route: $violations violations after detailed route"

    # Save the routed stage, or stop on a marker
    # The database is written before extraction, which drops the router's patches. A routed database
    # with markers is kept apart for a look, and the stage fails.
    if {$violations} {
        write_db $build/5_route_markers.odb
        error "route: the detailed router left $violations markers (reports/5_route_drc.rpt)"
    }
    write_db $build/5_route.odb

    # Time the routed design on its own extraction
    # The technology LEF gives the cuts no resistance, so they take the platform's values first.
    foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} ohms {17.2 17.2 17.2 11.8 11.8 8.2 8.2 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_route.spef
    foreach corner {slow fast} { read_spef -corner $corner $build/5_route.spef }
    foreach corner {slow fast} {
        puts [format "route: detailed route at %s: setup %.1f ps, hold %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    }
    report_tns -max
    report_tns -min
    check_clock_tree 80 30 60
}
