# Clock tree

source [file join [file dirname [info script]] scenes.tcl]
open_scenes 5_placed {slow fast}
set block [ord::get_db_block]

# Tree settings
# IHP's fanout limit of 8 holds on clock nets too, so no cluster of sinks
# is larger.
set root_buffer sg13g2_buf_16
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8
set insertion_limit 3.0
set skew_limit 0.15
set sram_clock_lead 0.6
set sram_branch_reach 200.0
set hold_margin 0.05
set sram_hold_margin 0.10
set setup_margin 0.05

# Clock arrival, late at the slow corner
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Distance between two instances in microns
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

# Registers next to a macro, through buffers and delay cells
proc bank_registers {macro} {
  set found {}
  set frontier [get_pins -of_objects $macro -filter "direction == output"]
  foreach step {1 2 3} {
    set next {}
    foreach pin $frontier {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_sequential]} {
          dict set found [get_full_name $cell] $cell
        } elseif {[get_property $cell is_buffer]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set frontier $next
  }
  set frontier [get_pins -of_objects $macro -filter "direction == input"]
  foreach step {1 2 3 4 5 6} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_sequential]} {
          dict set found [get_full_name $cell] $cell
        } elseif {[get_property $cell is_buffer]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
      }
    }
    set frontier $next
  }
  set clock_pins {}
  foreach cell [dict values $found] {
    lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
  return $clock_pins
}

# Buffer the test controls
# scan_en and test_mode are constant in both modes, so repair leaves their
# nets alone. Their case analysis is lifted while repair builds them a
# buffer tree for the fanout limit, and read again afterwards.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
estimate_parasitics -placement
repair_design
read_modes
foreach port {scan_en test_mode} {
  set loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]]
  puts "$port drives $loads pins"
}

# Build the trees
set tree_args [list \
  -root_buf $root_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_size $cluster_size \
  -balance_levels]
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}
clock_tree_synthesis {*}$tree_args
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Clock the SRAMs ahead of their banks
# The read data leaves a macro 5.3 ns after its clock at the slow corner,
# and its inputs ask up to 1.05 ns of hold. Each macro's clock pin gets a
# driver of its own beside it, and the driver's input is moved up its
# branch, a level at a time, until the macro leads the mean of its bank
# registers by the lead, or the branch offers no free load or sharp edge.
set sram_driver sg13g2_buf_8
set macros [get_cells -filter "ref_name == $macro_master"]
foreach macro $macros {
  set clock_pin [get_pins -of_objects $macro -filter "name == A_CLK"]
  set registers [bank_registers $macro]
  if {[llength $registers] == 0} {
    error "no bank registers found next to [get_full_name $macro]"
  }
  set target [expr {[mean_arrival $registers] - $sram_clock_lead}]
  set before [clock_arrival $clock_pin]
  set pin_box [[sta::sta_to_db_pin $clock_pin] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set name [regsub -all {[^A-Za-z0-9_]+} [get_full_name $macro] _]
  set driver [insert_buffer -buffer_cell $sram_driver -load_pins $clock_pin \
    -location [list $pin_x $pin_y] -buffer_name ${name}_clock -net_name ${name}_clock]
  set db_pin [[sta::sta_to_db_inst $driver] findITerm A]
  estimate_parasitics -placement
  set moves 0
  while {[clock_arrival $clock_pin] > $target} {
    set net [$db_pin getNet]
    set upstream_term [$net getFirstOutput]
    if {$upstream_term eq "NULL"} break
    set upstream [$upstream_term getInst]
    if {![get_property [sta::db_inst_to_sta $upstream] is_buffer]} break
    set parent [[$upstream findITerm A] getNet]
    set parent_loads [expr {[llength [$parent getITerms]] - 1}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads == 1} {
      # Take out a buffer that feeds this driver alone, unless the wire
      # from the level above would then be too long.
      set parent_driver [[$parent getFirstOutput] getInst]
      if {[distance $parent_driver [$db_pin getInst]] > $sram_branch_reach} break
      $db_pin disconnect
      odb::dbInst_destroy $upstream
      odb::dbNet_destroy $net
      $db_pin connect $parent
    } elseif {$parent_loads < $cluster_size} {
      # Move up and size the level above for its new load; go back where
      # even its largest size would leave a slow edge.
      set parent_driver [[$parent getFirstOutput] getInst]
      set parent_master [$parent_driver getMaster]
      $db_pin disconnect
      $db_pin connect $parent
      estimate_parasitics -placement
      foreach size [lrange $tree_buffers [expr {[lsearch $tree_buffers [$parent_master getName]] + 1}] end] {
        if {[net_slew $parent] <= $clock_slew_aim} break
        $parent_driver swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
      }
      if {[net_slew $parent] > $clock_slew_aim} {
        $parent_driver swapMaster $parent_master
        $db_pin disconnect
        $db_pin connect $net
        estimate_parasitics -placement
        break
      }
    } else {
      break
    }
    incr moves
    estimate_parasitics -placement
  }
  if {$moves == 0} {
    # Give the pin back to its branch where the driver won nothing.
    set input_net [$db_pin getNet]
    set driver_inst [$db_pin getInst]
    set output_net [[$driver_inst findITerm X] getNet]
    set macro_pin [sta::sta_to_db_pin $clock_pin]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $output_net
    $macro_pin connect $input_net
    estimate_parasitics -placement
  }
  puts [format "%s: clock %.3f ns before, %.3f after %d moves, bank registers %.3f (%d)" \
    [get_full_name $macro] $before [clock_arrival $clock_pin] $moves \
    [mean_arrival $registers] [llength $registers]]
}

# Keep the clock gates' edges sharp
set moved_roots [move_gate_roots $block]
detailed_placement
estimate_parasitics -placement
puts "moved $moved_roots branch roots beside their clock gates"

# Balance cfg_clk to clk_core
# The chip top brings both clocks to the block's registers at one time, so
# the shorter tree is lengthened at its root until both trees end together.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}
set core_pins [register_clock_pins clk_core]
set cfg_pins [register_clock_pins cfg_clk]
set core_latency [mean_arrival $core_pins]
set cfg_latency [mean_arrival $cfg_pins]
puts [format "mean latency clk_core %.3f ns (%d registers), cfg_clk %.3f ns (%d registers)" \
  $core_latency [llength $core_pins] $cfg_latency [llength $cfg_pins]]
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 2.0}]
set stages 0
while {$core_latency - $cfg_latency > 0.05 && $stages < 12} {
  incr stages
  insert_buffer -buffer_cell sg13g2_buf_4 -net cfg_clk \
    -location [list $root_x $root_y] \
    -buffer_name cfg_clk_balance_$stages -net_name cfg_clk_balance_$stages
  estimate_parasitics -placement
  set cfg_latency [mean_arrival $cfg_pins]
}
puts [format "cfg_clk lengthened by %d buffers to %.3f ns" $stages $cfg_latency]

# Read the constraints again
# Port budgets count from the mean clock arrival, which the tree has set.
read_modes
estimate_parasitics -placement
report_clock_latency -scenes func_slow -digits 3
report_scenes "after the tree"

# Repair setup and hold
# Hold into the SRAMs is repaired with a wider margin, since their hold
# rises steeply with the clock's slew and the extracted wires differ most
# from the estimate at their long input nets.
repair_design
repair_timing -setup -setup_margin $setup_margin
set macro_clock_pins [get_pins -of_objects $macros -filter "name == A_CLK"]
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $macro_clock_pins
}
repair_timing -hold -hold_margin $hold_margin
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $macro_clock_pins
}
set_mode func
detailed_placement
check_placement
estimate_parasitics -placement
read_modes
report_scenes "after repair"
report_clock_latency -scenes func_slow -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold the insertion to its limit
foreach clock {clk_core cfg_clk} {
  set latest 0.0
  foreach pin [concat [register_clock_pins $clock] [expr {$clock eq "clk_core" ? $macro_clock_pins : {}}]] {
    set latest [expr {max($latest, [clock_arrival $pin])}]
  }
  puts [format "%s insertion %.3f ns at the slow corner" $clock $latest]
  if {$latest > $insertion_limit} {
    error [format "%s insertion %.3f ns is over %.1f ns" $clock $latest $insertion_limit]
  }
}

save_stage 6_cts
