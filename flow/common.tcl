# Onawa-PIC flow settings

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [setting NUM_CORES 4]

set design [setting DESIGN_NAME onawa_pic]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build [file normalize [setting BUILD_DIR $root/build/$design]]
set flow_sdc [file normalize [setting FLOW_SDC $root/constraints/flow.sdc]]
set reports $build/reports
file mkdir $reports

# Outline and routing layers
set die_aspect 3
set utilization_target 0.54
set signal_layers M2-M7
set clock_layers M4-M7

# Cell libraries at the slow and fast corners
# The SRAM has one typical view, read at both corners. flow.sdc derates it.
set lib_dir $platform/lib/NLDM
proc corner_libraries {process} {
  global lib_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  lappend files $lib_dir/fakeram_256x128.lib
  return $files
}

source $platform/liberty_suppressions.tcl
# Timing views are written with one corner loaded, so CORNERS can name one.
set corners [setting CORNERS {slow fast}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach file [setting [string toupper $corner]_LIBS [corner_libraries $process]] {
    read_liberty -corner $corner $file
  }
}

# Cells that repair must not use
# The list is the one synthesis gets, which bars scan flops and clock gates.
# Repair may still swap a scan flop for a stronger twin, so SDF* is dropped
# here. A weak SDFHx1 on a long broadcast cost 30 ps at SS.
set dont_use [lsearch -all -inline -not -exact \
  [setting DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}] SDF*]

# Read the constraints and set the wire model
proc load_timing {} {
  global platform flow_sdc dont_use
  puts "load_timing: $flow_sdc"
  read_sdc $flow_sdc
  set_dont_use $dont_use
  source $platform/setRC.tcl

  # The platform's clock estimate is 51 ohm/um, while the tree runs on M4 to M7.
  set_wire_rc -clock -layer M5

  # M8 and M9 have no resistance in the platform, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# Count the markers in a detailed router's report
# A report that is missing or has an entry that does not parse counts as a failure.
proc router_markers {report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers [llength [regexp -all -inline -line {^violation type:} $text]]
  set boxes [llength [regexp -all -inline -line {^\s*bbox = } $text]]
  if {$boxes != $markers} {
    error "router report $report: $markers markers but $boxes boxes"
  }
  return $markers
}
