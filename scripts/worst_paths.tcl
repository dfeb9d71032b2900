# Onawa-PIC worst timing paths

# Lists the worst setup paths at SS (WORST_PATHS_CORNER=SS) or hold paths at FF (=FF) of the final
# database, one endpoint each: slack, start, end, unit, logic depth, and whether an SRAM is on the path.
# The SRAM has a typical view only, so a path through it rests on an estimate at SS and FF.
# Settings: WORST_PATHS_DATABASE, WORST_PATHS_SPEF (default: the SPEF beside the database),
# WORST_PATHS_SDC (default: constraints/func.sdc), WORST_PATHS_COUNT (default 20), WORST_PATHS_OUT.
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc give_up {message} {
  puts "worst_paths: FAIL $message"
  exit 1
}
set corner [setting WORST_PATHS_CORNER SS]
set database [setting WORST_PATHS_DATABASE $root/build/onawa_pic/6_final.odb]
set spef [setting WORST_PATHS_SPEF [file rootname $database].spef]
set sdc_files [setting WORST_PATHS_SDC $root/constraints/func.sdc]
set count [setting WORST_PATHS_COUNT 20]
set out [setting WORST_PATHS_OUT $root/build/own_checks/worst_paths_$corner.txt]
set platform $::env(FLOW_HOME)/platforms/asap7
switch $corner {
  SS { set check setup; set delay max }
  FF { set check hold; set delay min }
  default { give_up "corner $corner is neither SS nor FF" }
}
foreach file [concat $database $spef $sdc_files] {
  if {![file exists $file]} {
    give_up "$file does not exist"
  }
}

# Load one corner, the layout, its parasitics and the constraints
source $platform/liberty_suppressions.tcl
set library $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $library/asap7sc7p5t_[format $group $flavour $corner]
  }
}
read_liberty $library/fakeram_256x128.lib
read_db $database
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The unit is the first two levels of the register's name, such as u_lane0.u_bilinear
proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)\.(u_[a-z0-9_]+)\.} $name -> top sub]} { return $top.$sub }
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> top]} { return $top }
  return "(top)"
}

set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  give_up "no $check path found"
}
set paths [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 [expr {$count - 1}]]
set lines {}
lappend lines [format "# %s %s worst %d paths of %s with %s" $corner $check [llength $paths] $database $spef]
lappend lines [format "%3s %8s %-22s %-22s %5s %4s  %s" "#" "slack" "start unit" "end unit" "depth" "sram" "start -> end"]
set index 0
foreach path $paths {
  incr index
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set sram no
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set instance [$pin instance]
    if {[get_property $instance is_memory]} { set sram yes }
    if {[get_property $pin direction] eq "output" && ![get_property [get_property $instance liberty_cell] is_buffer]
        && ![get_property $instance is_memory]
        && ![string match *DFF* [get_property [get_property $instance liberty_cell] name]]
        && ![string match SDF* [get_property [get_property $instance liberty_cell] name]]} {
      incr depth
    }
  }
  set start_inst [expr {[$start is_top_level_port] ? $start_name : [get_full_name [$start instance]]}]
  set end_inst [expr {[$end is_top_level_port] ? $end_name : [get_full_name [$end instance]]}]
  lappend lines [format "%3d %8.1f %-22s %-22s %5d %4s  %s -> %s" $index [get_property $path slack] \
    [unit_of $start_inst] [unit_of $end_inst] $depth $sram $start_name $end_name]
}
file mkdir [file dirname $out]
set stream [open $out w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "worst_paths: wrote $out"
