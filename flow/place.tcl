# Onawa-PIC placement

source [file join [file dirname [info script]] common.tcl]
source $root/flow/scan.tcl
read_db $build/2_floorplan.odb
load_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Drop the synthesis buffers
# Placement-aware repair rebuilds what the wires need.
remove_buffers

# Place globally, timing-driven
global_placement -timing_driven -routability_driven -density 0.60
write_db $build/3_1_place_gp.odb

# Stitch the scan chains by location
stitch_scan_chains $scan_chain_count

# Buffer every port but the clock
# Without them the first sign-off found s_seg_tvalid and the gated scan outputs meeting logic at the pin.
buffer_ports

# Repair slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner
# Hold waits for the clock tree.
repair_timing -setup -verbose

# Repair the slews that timing repair left
# Its buffer removal can take a repeater off a long net, such as the top of
# the scan enable tree, without checking the slew behind it.
repair_design

# Legalize
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Check every supply
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_place.odb
puts "place: wrote $build/3_place.odb"

# Report the placed design
estimate_parasitics -placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set flavors {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cell_count
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set dbu [$block getDbUnitsPerMicron]
set summary [list \
  "setup WNS at slow" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene slow max]]] \
  "setup TNS at slow" [format "%.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene slow max]]] \
  "hold WNS at fast, ideal clock" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene fast min]]] \
  "die" [format "%.3f x %.3f um" [expr {[[$block getDieArea] dx] / double($dbu)}] \
    [expr {[[$block getDieArea] dy] / double($dbu)}]] \
  "core" [format "%.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
  "utilization" [format "%.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]] \
  "standard cells" $cell_count]
foreach {flavor count} $flavors {
  lappend summary "  ${flavor}VT cells" [format "%d (%.1f%%)" $count [expr {100.0 * $count / $cell_count}]]
}
set report [open $reports/3_place_summary.rpt w]
foreach {label value} $summary {
  puts $report [format "%-32s %s" $label $value]
  puts [format "place: %-32s %s" $label $value]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 1 > $reports/3_place_paths_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 \
  > $reports/3_place_endpoints_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

# Save the layout picture
# Batch runs have no display, so Qt draws offscreen.
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/3_place.png
