# Onawa-PIC final database and GDS

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_skew.tcl]

# Load the repaired stage
read_db $build/5_eco.odb
set block [ord::get_db_block]

# Fill the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each
# flavour has its own, since the placer fills beside a cell with its own threshold voltage.
set fillers {}
foreach flavour {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
check_placement -verbose

# Connect the supplies of every cell
global_connect

# Save the final database
write_db $build/6_final.odb

# Write the DEF without obstructions and blockages
# KLayout would stream them as shapes.
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
write_def $build/6_final.def

# Write the netlist without physical cells
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# Write the KLayout technology
# Its LEF paths count from the DEF's folder, or the GDS loses its vias with only a warning.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
lappend lefs $platform/lef/fakeram_256x128.lef
file mkdir $build/objects
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $build/objects/klayout.lyt \
    --lef-files {*}$lefs \
    --reference-dir $build

# Stream out the GDS
# The SRAM has no layout in the kit and stays an empty cell with its LEF outline.
set cells {}
foreach flavour {L R SL} { lappend cells $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds }
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
puts "final: streaming $build/6_final.gds"
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build/6_final.def \
    -rd in_files=[join $cells] \
    -rd seal_file= \
    -rd out_file=$build/6_final.gds \
    -rd tech_file=$build/objects/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Time the final design on its own extraction
# The technology LEF gives the cuts no resistance, so they take the platform's values first.
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} ohms {17.2 17.2 17.2 11.8 11.8 8.2 8.2 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
load_timing
foreach corner {slow fast} { read_spef -corner $corner $build/6_final.spef }

# Read the constraints again with the tree's latencies
# The port budgets take their reference register from the mean clock arrival, so the parasitics
# come first, and are read again after the SDC, whose loads the timer would otherwise miss.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $flow_sdc
foreach corner {slow fast} { read_spef -corner $corner $build/6_final.spef }
foreach corner {slow fast} {
    puts [format "final: at %s: setup %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_clock_tree 80 30 60
report_design_area

# Save the routed layout picture
# Batch runs have no display, so Qt draws offscreen.
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/6_final.png
