# Onawa-PIC stall and broadcast slack

# Read the settings
# STALL_SLACK_CORNER is SS or FF, and each session times setup and hold at its corner. STALL_SLACK_SDC may
# list several files. Without STALL_SLACK_SPEF, the SPEF beside the database is read. STALL_SLACK_TABLE
# names the table, and the folder of the same name keeps each corner's results.
# An exception on these nets must fail, as with an extra SDC that holds
#   set_multicycle_path 2 -setup -from [get_cells u_egress.gen_stall*]
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set corner [setting STALL_SLACK_CORNER SS]
set database [setting STALL_SLACK_DATABASE $root/build/onawa_pic/6_final.odb]
set spef [setting STALL_SLACK_SPEF [file rootname $database].spef]
set sdc_files [setting STALL_SLACK_SDC $root/constraints/func.sdc]
set table [setting STALL_SLACK_TABLE $root/build/own_checks/stall_slack.txt]
set platform $::env(FLOW_HOME)/platforms/asap7

proc give_up {message} {
  puts "stall_slack: FAIL $message"
  exit 1
}

if {$corner ni {SS FF}} {
  give_up "corner $corner is neither SS nor FF"
}

# List the corner's libraries
set library $platform/lib/NLDM
set libraries {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $library/asap7sc7p5t_[format $group $flavour $corner]
  }
}
lappend libraries $library/fakeram_256x128.lib

# Check the inputs
foreach file [concat [list $database $spef] $sdc_files $libraries] {
  if {![file exists $file]} {
    give_up "$file does not exist"
  }
}

# Load the corner's libraries
# One corner a session, because a session with several can mix their clock latencies.
source $platform/liberty_suppressions.tcl
foreach file $libraries {
  read_liberty $file
}

# Load the layout and its parasitics
puts "stall_slack: reading $database at $corner"
read_db $database
set block [ord::get_db_block]
set clock_sinks 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    incr clock_sinks
  }
}
set ::clock_tree_built [expr {$clock_sinks == 0}]
puts "stall_slack: clk drives $clock_sinks sinks directly, so the clock is\
  [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Read the names with the SPEF's own divider, because the flat instance names contain dots.
puts "stall_slack: reading $spef"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set scene [lindex [sta::scenes] 0]

# Read the constraints
foreach file $sdc_files {
  puts "stall_slack: reading $file"
  read_sdc $file
}

# Collect the registers by name
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}

# Name the groups
# Each row gives a regular expression for the registers that drive the group's nets and, where those nets
# also carry another group, one for the endpoints of this group. Synthesis merges cfg_value with
# tw_data[79:64], which load the same payload bits, and keeps either name.
set groups {
  "stall replicas"
    {^u_egress\.gen_stall\[\d+\]\.replica} {}
  "s_seg_tready"
    {^u_ingress\.s_seg_tready} {}
  "write address, centre"
    {^u_ingress\.tw_addr\[} {}
  "write address, channels"
    {^u_lane[01]\.u_lookup\.channel[01]_addr\[} {}
  "write data, centre"
    {^u_ingress\.(tw_data|cfg_value)\[} {^u_lane[01]\.u_lookup\.channel[01]_wd\[}
  "write data, channels"
    {^u_lane[01]\.u_lookup\.channel[01]_wd\[} {}
  "write enables, centre"
    {^u_ingress\.(centre_upper|centre_address_ok|centre_address_match|centre_syndrome\[|staging_valid)}
    {^u_lane[01]\.u_lookup\.(channel[01]_|u_gate_data[01]\.)}
  "write enables, channels"
    {^u_lane[01]\.u_lookup\.channel[01]_[cw]e\[} {}
  "threshold and step scale, centre"
    {^u_ingress\.(cfg_value\[|tw_data\[(6[4-9]|7[0-9])\]|centre_threshold|centre_step_scale|centre_syndrome\[)}
    {^u_lane[01]\.u_lookup\.stage2_(tag|kind)\[}
  "threshold, lanes"
    {^u_lane[01]\.u_blend\.threshold\[} {}
  "step scale, lanes"
    {^u_lane[01]\.u_opacity\.step_scale\[} {}
}

# Find the registers of each group
set labels {}
set group_pins {}
set group_ends {}
foreach {label pattern ends} $groups {
  set pins {}
  foreach name [lsearch -all -inline -regexp [dict keys $registers] $pattern] {
    lappend pins {*}[get_pins -of_objects [dict get $registers $name] -filter "direction==output"]
  }
  if {[llength $pins] == 0} {
    give_up "$label: no register matches $pattern"
  }
  lappend labels $label
  dict set group_pins $label $pins
  dict set group_ends $label $ends
}

# Recognize scan inputs
# Scan inputs are left out of the groups' endpoints and timed apart, because a chain joins neighbours and
# not functions.
proc scan_input {endpoint} {
  return [expr {[sta::object_type $endpoint] eq "Pin" && ![$endpoint is_top_level_port]
                && [get_name [$endpoint port]] eq "SI"}]
}

# Check that the groups hold every centre register that reaches both lanes
set failures 0
set grouped {}
dict for {label pins} $group_pins {
  foreach pin $pins {
    dict set grouped [get_full_name [$pin instance]] 1
  }
}
set outside {}
dict for {name cell} $registers {
  if {![string match u_ingress.* $name] || [dict exists $grouped $name]} {
    continue
  }
  set lanes {}
  foreach endpoint [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -flat -endpoints_only] {
    if {[sta::object_type $endpoint] eq "Pin" && ![$endpoint is_top_level_port] && ![scan_input $endpoint]
        && [regexp {^(u_lane[01])\.} [get_full_name [$endpoint instance]] -> lane]} {
      dict set lanes $lane 1
    }
  }
  if {[dict size $lanes] == 2} {
    lappend outside $name
  }
}
if {[llength $outside]} {
  puts "stall_slack: FAIL centre registers that reach both lanes are in no group: [join $outside {, }]"
  incr failures
} else {
  puts "stall_slack: every centre register that reaches both lanes is in a group"
}

# Trace a net to its loads
# Buffers and inverters count as part of the net, so a load is the first pin past them. Drivers without
# extracted parasitics are counted, so that a SPEF of another layout fails.
proc trace_net {pin} {
  set loads 0
  set repeaters 0
  set unannotated 0
  set pending [list $pin]
  while {[llength $pending]} {
    set driver [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    if {![sta::parasitics_annotated $driver $::scene]} {
      incr unannotated
    }
    incr loads [llength [get_ports -quiet -of_objects $net]]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set instance [$load instance]
      if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
        incr repeaters
        lappend pending {*}[get_pins -of_objects $instance -filter "direction==output"]
      } else {
        incr loads
      }
    }
  }
  return [list $loads $repeaters $unannotated]
}

# Trace the groups to their loads and endpoints
set rows {}
set cone {}
set endpoints {}
set sources {}
set scan_ends {}
set group_targets {}
foreach label $labels {
  set pins [dict get $group_pins $label]
  set ends [dict get $group_ends $label]

  # Collect the registers for the exception probe
  foreach pin $pins {
    dict set sources Pin:[get_full_name $pin] 1
    set instance [$pin instance]
    dict set sources Instance:[get_full_name $instance] 1
    foreach input_pin [get_pins -of_objects $instance -filter "direction==input"] {
      dict set sources Pin:[get_full_name $input_pin] 1
    }
  }

  # Count the loads
  set loads 0
  set largest 0
  set repeaters 0
  set unannotated 0
  foreach pin $pins {
    lassign [trace_net $pin] net_loads net_repeaters net_unannotated
    incr loads $net_loads
    set largest [expr {max($largest, $net_loads)}]
    incr repeaters $net_repeaters
    incr unannotated $net_unannotated
  }
  if {$unannotated} {
    puts "stall_slack: FAIL $label: $unannotated drivers have no extracted parasitics"
    incr failures
  }
  dict set rows $label [dict create nets [llength $pins] loads $loads largest $largest repeaters $repeaters]

  # Sort the endpoints
  set targets {}
  set kinds [dict create gates 0 srams 0 flops 0 ports 0]
  foreach endpoint [get_fanout -from $pins -flat -endpoints_only] {
    set type [sta::object_type $endpoint]
    dict set endpoints $type:[get_full_name $endpoint] 1
    if {$type eq "Port" || [$endpoint is_top_level_port]} {
      dict set endpoints Port:[get_full_name $endpoint] 1
      if {$ends eq ""} {
        lappend targets $endpoint
        dict incr kinds ports
      }
      continue
    }
    set instance [$endpoint instance]
    dict set endpoints Instance:[get_full_name $instance] 1
    if {[scan_input $endpoint]} {
      dict set scan_ends [get_full_name $endpoint] $endpoint
      continue
    }
    if {$ends ne "" && ![regexp $ends [get_full_name $instance]]} {
      continue
    }
    lappend targets $endpoint
    if {[get_property $instance is_clock_gate]} {
      dict incr kinds gates
    } elseif {[get_property $instance is_memory]} {
      dict incr kinds srams
    } elseif {[dict exists $registers [get_full_name $instance]]} {
      dict incr kinds flops
    }
  }
  if {[llength $targets] == 0} {
    give_up "$label: no functional endpoint[expr {$ends eq "" ? "" : " matches $ends"}]"
  }
  dict set group_targets $label $targets

  # Collect the fanout cone
  foreach object [concat $pins [get_fanout -from $pins -flat]] {
    set type [sta::object_type $object]
    dict set cone $type:[get_full_name $object] 1
    if {$type eq "Pin" && [$object is_top_level_port]} {
      dict set cone Port:[get_full_name $object] 1
    } elseif {$type eq "Pin"} {
      dict set cone Instance:[get_full_name [$object instance]] 1
      foreach net [get_nets -quiet -of_objects $object] {
        dict set cone Net:[get_full_name $net] 1
      }
    }
  }
  puts [format "stall_slack: %-32s %4d nets, %5d loads (largest %d), %4d repeaters; timed to %d clock-gate enables,\
    %d SRAM pins, %d flop pins, %d ports" $label [llength $pins] $loads $largest $repeaters \
    [dict get $kinds gates] [dict get $kinds srams] [dict get $kinds flops] [dict get $kinds ports]]
}

# Look for exceptions on the nets
# Every exception that the constraints left is written out and its objects matched against the
# registers (from), their fanout cone (through) and the cone's endpoints (to). A clock matches any side.
# An exception that ends on one of the registers counts too, because it relaxes the path that loads it.
dict for {key unused} $sources {
  dict set cone $key 1
  dict set endpoints $key 1
}
proc object_keys {objects} {
  set keys {}
  foreach object $objects {
    lappend keys [sta::object_type $object]:[get_full_name $object]
  }
  return $keys
}

proc side_matches {keys table} {
  foreach key $keys {
    if {[string match Clock:* $key] || [dict exists $table $key]} {
      return 1
    }
  }
  return 0
}

namespace eval exception_probe {
  variable found {}
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    proc $command {args} "lappend [namespace current]::found \[list $command \$args\]"
  }
}

set work [file rootname $table]
file mkdir $work
set written $work/constraints_$corner.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
foreach line [split $text \n] {
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $line]} {
    namespace eval exception_probe $line
  }
}

set touching 0
foreach exception $exception_probe::found {
  lassign $exception command arguments
  set from {}
  set to {}
  set throughs {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -regexp -- $argument {
      {^-(rise_|fall_)?from$} { lappend from {*}[object_keys [lindex $arguments [incr index]]] }
      {^-(rise_|fall_)?to$} { lappend to {*}[object_keys [lindex $arguments [incr index]]] }
      {^-(rise_|fall_)?through$} { lappend throughs [object_keys [lindex $arguments [incr index]]] }
      {^-comment$} { incr index }
    }
  }
  set matches [expr {[llength $from] == 0 || [side_matches $from $sources]}]
  foreach through $throughs {
    set matches [expr {$matches && [side_matches $through $cone]}]
  }
  set matches [expr {$matches && ([llength $to] == 0 || [side_matches $to $endpoints])}]
  if {$matches} {
    incr touching
    set shown {}
    foreach argument $arguments {
      if {[llength $argument] > 0 && [string match _*_p_* [lindex $argument 0]]} {
        set names [lmap object [lrange $argument 0 2] {get_full_name $object}]
        if {[llength $argument] > 3} {
          lappend names "and [expr {[llength $argument] - 3}] more"
        }
        lappend shown "\[[join $names {, }]\]"
      } else {
        lappend shown $argument
      }
    }
    puts "stall_slack: FAIL exception on the stall or broadcast nets: $command [join $shown]"
  }
}
puts "stall_slack: [llength $exception_probe::found] exceptions in the constraints, $touching on these nets"
incr failures $touching

# Find the worst path of a check
proc worst_path {pins targets delay} {
  set worst ""
  foreach path [find_timing_paths -through $pins -to $targets -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Time each group at this corner
foreach label $labels {
  set pins [dict get $group_pins $label]
  foreach check {setup hold} delay {max min} {
    set path [worst_path $pins [dict get $group_targets $label] $delay]
    if {$path eq ""} {
      puts "stall_slack: FAIL $label: no constrained $check path"
      incr failures
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    dict set rows $label $check [list $slack $start $end]
    if {$slack < 0} {
      incr failures
    }
    puts [format "stall_slack: %-32s %s %-5s slack %7.1f ps %s, %s to %s" $label $corner $check $slack \
      [expr {$slack < 0 ? "FAIL" : "ok"}] $start $end]
  }
}

# Time the scan inputs on these nets
set scan_slack {}
if {[dict size $scan_ends]} {
  set all_pins [concat {*}[dict values $group_pins]]
  foreach check {setup hold} delay {max min} {
    set path [worst_path $all_pins [dict values $scan_ends] $delay]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    dict set scan_slack $check $slack
    if {$slack < 0} {
      incr failures
    }
    puts [format "stall_slack: %d scan inputs on these nets, %s %s slack %.1f ps %s, %s to %s" \
      [dict size $scan_ends] $corner $check $slack [expr {$slack < 0 ? "FAIL" : "ok"}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Save this corner's results
# The table takes each corner from its own session, and only while that session's script and inputs are
# unchanged.
set inputs {}
foreach file [concat [list [info script] $database $spef] $sdc_files] {
  lappend inputs [list [file normalize $file] [file mtime $file] [file size $file]]
}
set results [dict create inputs $inputs rows $rows exceptions [llength $exception_probe::found] \
  touching $touching scan $scan_slack failures $failures]
set stream [open $work/results_$corner.tcl w]
puts $stream $results
close $stream

# Read the results of both corners
set corners {}
foreach name {SS FF} {
  set file $work/results_$name.tcl
  if {![file exists $file]} {
    continue
  }
  set stream [open $file]
  set saved [read $stream]
  close $stream
  if {[dict get $saved inputs] eq $inputs} {
    dict set corners $name $saved
  }
}

# Format a slack, or a dash for a corner not run
proc slack_text {corners name label check} {
  if {![dict exists $corners $name rows $label $check]} {
    return -
  }
  return [format %.1f [lindex [dict get $corners $name rows $label $check] 0]]
}

# Compose the table
set lines {}
lappend lines "Stall and broadcast slack in ps, [file tail $database] with [file tail $spef],\
  [join [lmap file $sdc_files {file tail $file}] { and }]"
lappend lines ""
lappend lines [format "%-32s %5s %6s %8s %10s %9s %8s %9s %8s" group nets loads largest repeaters \
  "SS setup" "SS hold" "FF setup" "FF hold"]
foreach label $labels {
  set row [dict get $rows $label]
  lappend lines [format "%-32s %5d %6d %8d %10d %9s %8s %9s %8s" $label \
    [dict get $row nets] [dict get $row loads] [dict get $row largest] [dict get $row repeaters] \
    [slack_text $corners SS $label setup] [slack_text $corners SS $label hold] \
    [slack_text $corners FF $label setup] [slack_text $corners FF $label hold]]
}

lappend lines ""
lappend lines [format "%-32s %-9s %8s  %s" "worst path" check slack "start and end"]
foreach name {SS FF} check {setup hold} {
  foreach label $labels {
    if {[dict exists $corners $name rows $label $check]} {
      lassign [dict get $corners $name rows $label $check] slack start end
      lappend lines [format "%-32s %-9s %8.1f  %s to %s" $label "$name $check" $slack $start $end]
    }
  }
}

lappend lines ""
dict for {name saved} $corners {
  set scan {}
  dict for {check slack} [dict get $saved scan] {
    lappend scan [format "%s %.1f" $check $slack]
  }
  lappend lines "$name: [dict get $saved touching] of [dict get $saved exceptions] exceptions on these nets,\
    paths to scan inputs [join $scan {, }], [expr {[dict get $saved failures] ? "FAIL" : "pass"}]"
}

# Write the table
set stream [open $table w]
puts $stream [join $lines \n]
close $stream

# Print the table a line at a time, because one longer text came out garbled at its 4 kB mark in
# OpenROAD's output and log.
puts ""
foreach line $lines {
  puts $line
}
puts ""
puts "stall_slack: table written to $table"

if {$failures} {
  puts "stall_slack: FAIL, $failures misses at $corner"
  exit 1
}
puts "stall_slack: PASS at $corner"
