# Release 1.2's tree report, with the listed spare flops left out
# The final stage is release 1.0's (flow/final.tcl), and its tree report counts every flop without a
# clock as a miss, so on release 1.2 it prints "MISS 96 flops see no clock" for the spare flops, whose
# clock pins are tied. This session reads the final database and its extraction as the final stage
# times them, reads the spare report, checks that every listed spare flop is in the design and sees no
# clock, and judges the tree on the other flops and the SRAM clock pins with the final stage's limits.
# It writes nothing but its log, and fails on any miss: a listed flop that is missing or clocked, an
# unlisted flop without a clock, or a tree limit.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. scripts clock_skew.tcl]
# spare_cells.tcl defines flop_clock_pins again without the listed spare flops
source [file join [file dirname [info script]] .. scripts spare_cells.tcl]

proc tree_failed {message} {
    puts "spare_tree: FAIL, $message"
    exit 1
}

set spare_report [setting SPARE_REPORT ""]
if {$spare_report eq ""} { tree_failed "SPARE_REPORT names no spare report" }
foreach file [list $build/6_final.odb $build/6_final.spef $spare_report] {
    if {![file readable $file]} { tree_failed "$file is missing" }
}

# Time the final design as the final stage does
read_db $build/6_final.odb
load_timing
foreach corner {slow fast} { read_spef -corner $corner $build/6_final.spef }
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $flow_sdc
foreach corner {slow fast} { read_spef -corner $corner $build/6_final.spef }

# Judge the tree without the spare flops
if {[catch {read_spare_report $spare_report} count]} { tree_failed $count }
puts "spare_tree: $count spare cells in $spare_report, [dict size $::spare_flops] of them flops"
set misses [expr {[check_spare_flops] + [check_clock_tree 80 30 60]}]
if {$misses} { tree_failed "$misses misses" }
puts "spare_tree: PASS, the [dict size $::spare_flops] listed spare flops see no clock and the tree on\
    the other flops and the SRAM clock pins meets its limits"
