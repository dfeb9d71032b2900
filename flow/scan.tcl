# Onawa-PIC scan insertion

set scan_chain_count 8

# Find the reset synchronizer's first stage
# It is the flop that rst_n reaches through buffers and inverters only. It
# stays a plain flop, so that no scan mux sits in front of the asynchronous
# input and no chain starts or ends on it.
proc reset_first_stage {} {
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm rst_n] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  error "scan: no flop found behind rst_n"
}

# Swap every plain flop for its scan twin
# SDFH and SDFL have only QN, so a plain flop with Q gets an inverter. The SE
# pins of the scan flops and clock gates stay open until the chains are
# stitched, so that the placer's own repair never sees a net of ten thousand
# loads.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set first_stage [reset_first_stage]
  puts "scan: keeping [$first_stage getName] as a plain flop"

  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    if {$inst eq $first_stage} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name \
            -> edge inverting size vt]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "scan: $master_name has no scan twin"
    }

    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$inverting eq "N"} {
      set output [[$inst findITerm QN] getNet]
    } else {
      set output [[$inst findITerm Q] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    if {$inverting eq "N"} {
      [$scan_flop findITerm QN] connect $output
    } else {
      set inverse [odb::dbNet_create $block ${name}_qn]
      [$scan_flop findITerm QN] connect $inverse
      set inverter [odb::dbInst_create $block \
        [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
      [$inverter findITerm A] connect $inverse
      [$inverter findITerm Y] connect $output
      incr inverted
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops for scan flops ($inverted with an output inverter)"

  set gates 0
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      $iterm disconnect
      incr gates
    }
  }
  puts "scan: $gates clock gates wait for the scan enable tree"

  # Free the chain outputs from the RTL's tie cells
  # This is done here, before any timing, because removing cells from a
  # timed design leaves the resizer with stale pins.
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    release_port [$block findBTerm scan_out\[$chain\]]
  }
}

# Stitch the chains by location
# The flops are cut into horizontal bands of equal count, one a chain. Each
# chain runs east through the lower half of its band and back west through
# the upper half, so that it starts and ends beside the west edge pins. Within
# a half the flops are taken in narrow columns, up and down in turn, to keep
# hops short.
proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {5 * $dbu}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set flop_count [llength $flops]
  build_enable_tree
  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]

    set order {}
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] \
            direction {1 -1} {
      set keyed {}
      foreach flop $part {
        lassign $flop inst x y
        set bin [expr {$x / $column}]
        set rise [expr {($bin % 2 == 0) ? $y : -$y}]
        lappend keyed [list $inst [expr {$direction * $bin}] $rise]
      }
      set keyed [lsort -integer -index 2 $keyed]
      foreach flop [lsort -integer -index 1 $keyed] {
        lappend order [lindex $flop 0]
      }
    }

    # Connect scan_in, each flop to the next, and scan_out
    set previous [scan_port_net scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    # Gate the chain output with scan_en
    # The last cell of a chain is often a data flop without a reset, so its
    # QN would leave scan_out unknown in functional mode. The AND gate holds
    # scan_out low there, as the interface states.
    # Put the gate at the pin, so that the scan_en net stays beside the west edge.
    set port [$block findBTerm scan_out\[$chain\]]
    set pin_box [$port getBBox]
    set core [$block getCoreArea]
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    $gate setLocation [$core xMin] [expr {max([$core yMin], [$pin_box yMin] - 2 * $dbu)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [scan_port_net scan_en]
    set placeholder [$port getNet]
    $port disconnect
    odb::dbNet_destroy $placeholder
    set out_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm Y] connect $out_net
    $port connect $out_net
    lappend lengths [llength $order]
  }
  puts "scan: stitched $flop_count flops into $chain_count chains of [join $lengths {, }]"
}

# Build the scan enable tree by location
# The resizer strings a net of ten thousand loads into one long chain of
# buffers (2.3 ns at SS), so the open SE pins of the scan flops and clock
# gates are grouped by recursive halving into clusters of at most 24, each
# driven by a buffer at its centre, and so on up to scan_en. Repair then
# sizes the tree.
proc build_enable_tree {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [scan_port_net scan_en]

  set nodes {}
  set flavor L
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(SDF|ICG).*_ASAP7_75t_([A-Z]+)$} $master_name -> kind flavor]} {
      continue
    }
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] eq "NULL"} {
      set box [$inst getBBox]
      lappend nodes [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set load_count [llength $nodes]
  set buffer_master [$db findMaster BUFx4f_ASAP7_75t_$flavor]

  set level 0
  set buffers 0
  while {[llength $nodes] > 24} {
    set next {}
    set index 0
    foreach group [split_by_location $nodes 24] {
      set x 0
      set y 0
      foreach node $group {
        incr x [lindex $node 1]
        incr y [lindex $node 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      # A Verilog netlist keeps instances and nets in one namespace, so the two take different names.
      set buffer [odb::dbInst_create $block $buffer_master scan_enable_buf_${level}_$index]
      set net [odb::dbNet_create $block scan_enable_${level}_$index]
      foreach node $group {
        [lindex $node 0] connect $net
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    incr buffers $index
    set nodes $next
    incr level
  }
  foreach node $nodes {
    [lindex $node 0] connect $root
  }
  puts "scan: scan_en reaches $load_count SE pins through $buffers buffers on $level levels"
}

# Split located nodes into groups of at most size, halving the longer side
proc split_by_location {nodes size} {
  if {[llength $nodes] <= $size} {
    return [list $nodes]
  }
  set xs [lsort -integer [lmap node $nodes {lindex $node 1}]]
  set ys [lsort -integer [lmap node $nodes {lindex $node 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

# Return the net of an input port, creating it if the port is unconnected
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $port connect $net
  }
  return $net
}

# Return the net on a flop output, creating it if the output is unconnected
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Free an output port from its placeholder driver
# The RTL ties scan_out low. The tie cell goes once it has no loads left, and
# the port keeps a net of its own until its chain is stitched.
proc release_port {port} {
  set block [ord::get_db_block]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
  $port connect [odb::dbNet_create $block unstitched_[$port getName]]
}
