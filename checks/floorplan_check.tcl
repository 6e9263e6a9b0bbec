# Floorplan and scan check

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl
source $flow_dir/netlist.tcl
source $flow_dir/regions.tcl
source $flow_dir/spares.tcl

set placed_def $build_dir/5_placed.def
if {[info exists ::env(PLACED_DEF)]} {
  set placed_def $::env(PLACED_DEF)
}
set passed 0
set failed 0

proc judge {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc run_checks {} {
  global block

  # Read the placed design and the scan netlist
  foreach file [concat $::lef_files [list $::placed_def $::scan_netlist]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  foreach lef $::lef_files {
    read_lef $lef
  }
  read_def $::placed_def
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne "fleurance"} {
    error "$::placed_def holds no fleurance block"
  }
  puts "checking $::placed_def ($::revision)"
  set db [ord::get_db]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

  # Check macro rows and orientations
  set macros [slot_macros $block]
  set macro_area 0.0
  set rows [dict create]
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    dict lappend rows [$box yMin] $inst
  }
  judge macro_count [expr {[llength $macros] == $::macro_count}] \
    "[llength $macros] of $::macro_master"
  set index 0
  foreach bottom [lsort -integer [dict keys $rows]] {
    set row_macros [dict get $rows $bottom]
    set orients [lsort -unique [lmap inst $row_macros {$inst getOrient}]]
    set expected [lindex $::macro_row_orients $index]
    set west 0
    set east 0
    foreach inst $row_macros {
      set box [$inst getBBox]
      if {[$box xMin] == [$core xMin]} {
        incr west
      }
      if {[$box xMax] == [$core xMax]} {
        incr east
      }
    }
    judge macro_row_[expr {$index + 1}] \
      [expr {$orients eq $expected && $west == 1 && $east == 1 && [llength $row_macros] == 2}] \
      "orient $orients (expected $expected), $west flush west, $east flush east"
    incr index
  }
  set orients [lsort -unique [lmap inst $macros {$inst getOrient}]]
  judge macro_orientation [expr {[llength [lsearch -all -not -regexp $orients {^(R0|MX)$}]] == 0}] \
    "orientations $orients"
  set band_top [expr {[microns [expr {[lindex [lsort -integer [dict keys $rows]] 0] - [$core yMin]}]]}]
  judge south_band [expr {abs($band_top - $::band_rows * $row_height) < 0.01}] \
    [format "band %.2f um" $band_top]

  # Check the keep-outs around the macros
  set halo_x [ord::microns_to_dbu $::halo_side]
  set halo_y [ord::microns_to_dbu $::halo_pin_edge]
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout $keepouts {
      if {[overlap $rect $keepout] > 0} {
        incr intruders
        break
      }
    }
  }
  set crossing_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout $keepouts {
      if {[overlap $rect $keepout] > 0} {
        incr crossing_rows
        break
      }
    }
  }
  judge keepouts [expr {$intruders == 0 && $crossing_rows == 0}] \
    "$intruders cells and $crossing_rows rows inside the macro halos"

  # Check the soft blockages over the channels
  set regions [floorplan_regions $block]
  set channel_rects [concat [dict get $regions channel_a] [dict get $regions channel_b]]
  set soft 0
  set inside 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    incr soft
    set box [$blockage getBBox]
    foreach rect $channel_rects {
      lassign $rect x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        incr inside
        break
      }
    }
  }
  judge channel_blockages [expr {$soft == [llength $channel_rects] && $inside == $soft}] \
    "$soft soft blockages, $inside of them inside the [llength $channel_rects] channel halves"

  # Check the routing obstructions over and beside the macros
  set covered 0
  foreach inst $macros {
    set box [$inst getBBox]
    set over 0
    set beside 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] ne "Metal4"} {
        continue
      }
      if {[$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax]
          && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
        set over 1
      }
      if {[$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]
          && (([$shape xMin] == [$die xMin] && [$shape xMax] >= [$box xMin])
              || ([$shape xMax] == [$die xMax] && [$shape xMin] <= [$box xMax]))} {
        set beside 1
      }
    }
    if {$over && $beside} {
      incr covered
    }
  }
  judge macro_obstructions [expr {$covered == [llength $macros]}] \
    "$covered of [llength $macros] macros closed on Metal4 and toward the die edge"

  # Check the utilization of the scan netlist
  lassign [report_utilization $block $::scan_netlist] utilization cell_count cell_area free_area
  set detail [format "%.2f%% (%d cells, %.0f um2 over %.0f um2)" [expr {100 * $utilization}] \
    $cell_count $cell_area $free_area]
  if {$::revision eq "base"} {
    judge utilization [expr {abs($utilization - $::utilization_base) <= $::utilization_tolerance}] \
      "$detail, target [expr {100 * $::utilization_base}]%"
  } else {
    set row_area [expr {[microns [$core dx]] * $row_height}]
    set one_row_less [expr {$cell_area / ($free_area - $row_area)}]
    judge utilization [expr {$utilization <= $::utilization_shrink_max && $one_row_less > $::utilization_shrink_max}] \
      "$detail, limit [expr {100 * $::utilization_shrink_max}]%, one row less [format %.2f%% [expr {100 * $one_row_less}]]"
  }

  # Check the pins by edge and layer
  set spine [lindex [dict get [floorplan_regions $block] spine] 0]
  set shrink_top [expr {[$core yMin] + [ord::microns_to_dbu [expr {$row_height * [lindex [core_outline shrink $site_width $row_height $macro_area] 1]}]]}]
  set band_limit [expr {[$core yMin] + [ord::microns_to_dbu $band_top]}]
  set wrong {}
  set strip 0
  set north_order {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend wrong "$name has [llength $pins] pins"
      continue
    }
    incr pin_count
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match desc_* $name]} {
      set edge [expr {[$box xMin] == [$die xMin]}]
      set inside [expr {$y > [$core yMin] && $y < $band_limit}]
      set expected $::west_pin_layer
    } elseif {[string match chip_* $name]} {
      set edge [expr {[$box xMax] == [$die xMax]}]
      set inside [expr {$y > [$core yMin] && $y < $band_limit}]
      set expected $::east_pin_layer
    } elseif {[string match s_axi_* $name]} {
      set edge [expr {[$box yMax] == [$die yMax]}]
      set inside [expr {$x > [lindex $spine 0] && $x < [lindex $spine 2]}]
      set expected $::north_pin_layer
      lappend north_order [list $x $name]
    } else {
      set edge [expr {[$box yMin] == [$die yMin]}]
      set inside 1
      set expected $::south_pin_layer
    }
    if {!$edge || !$inside || $layer ne $expected} {
      lappend wrong "$name on $layer at [microns $x] [microns $y]"
    }
    if {![string match s_axi_* $name] && $y >= $shrink_top} {
      incr strip
    }
  }
  judge pin_sides [expr {$wrong eq {} && $pin_count > 0}] \
    "$pin_count pins, [llength $wrong] misplaced [lrange $wrong 0 4]"
  judge pins_clear_of_strip [expr {$strip == 0}] \
    [format "%d west, east or south pins above the shrink outline at %.2f um" $strip [microns $shrink_top]]
  set channels {}
  foreach entry [lsort -integer -index 0 $north_order] {
    regexp {^s_axi_(aw|w|b|ar|r)} [lindex $entry 1] -> channel
    if {[lindex $channels end] ne $channel} {
      lappend channels $channel
    }
  }
  judge north_order [expr {$channels eq $::axi_channel_order}] "channels west to east: $channels"
  set center [expr {([$die xMin] + [$die xMax]) / 2}]
  set clock_offsets {}
  foreach port {clk_core cfg_clk} {
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    lappend clock_offsets [format %.2f [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $center)}]]]
  }
  judge clock_pins [expr {[tcl::mathfunc::max 0 {*}$clock_offsets] <= 10.0}] "clocks [join $clock_offsets { and }] um from the center"

  # Check the routing layers
  set tech [$db getTech]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }
  set top_signal [lsearch -exact $layers Metal5]
  set ok [expr {[lsearch -exact $layers $::signal_layer_max] <= $top_signal
    && [lsearch -exact $layers $::clock_layer_max] <= $top_signal
    && [lsearch -exact $layers $::signal_layer_min] >= 0}]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set index [lsearch -exact $layers [[$box getTechLayer] getName]]
        if {[$bterm getSigType] ni {POWER GROUND} && $index > $top_signal} {
          set ok 0
        }
        if {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne "TopMetal1"} {
          set ok 0
        }
      }
    }
  }
  set top_metal2 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
          incr top_metal2
        }
      }
    }
  }
  judge routing_layers [expr {$ok && $top_metal2 == 0}] \
    "signals $::signal_layer_min-$::signal_layer_max, clocks $::clock_layer_min-$::clock_layer_max,\
 supply pins on TopMetal1, $top_metal2 shapes on TopMetal2"

  # Trace the scan chains
  check_chains

  # Check the spare groups
  check_spares
}

# Check the spare groups
# Every group is whole, lies within its region's reach, and has each input
# on a tie cell, so that no chain, clock or repair has taken a spare.
proc check_spares {} {
  global block
  set spread_limit 100.0
  set expected [dict create \
    band [expr {$::spare_band_columns * $::spare_band_rows}] \
    spine [expr {$::spare_spine_columns * $::spare_spine_rows}] \
    channel_a [expr {2 * $::spare_channel_columns}] \
    channel_b [expr {2 * $::spare_channel_columns}] \
    foot 2 cfg 2]
  set groups [dict create]
  set problems {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_([a-z_]+)_\d+)_(\w+)$} [$inst getName] -> group region suffix]} {
      continue
    }
    if {![dict exists $expected $region]} {
      lappend problems "[$inst getName] is in no known region"
      continue
    }
    set box [$inst getBBox]
    dict lappend groups $group [list $suffix [$box xMin] [$box yMin]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
          }
        }
      }
      if {$driver ni {sg13g2_tielo sg13g2_tiehi}} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
      }
    }
  }
  set cells [expr {[llength $::spare_cells] / 2}]
  set counts [dict create]
  dict for {group members} $groups {
    regexp {^spare_([a-z_]+)_\d+$} $group -> region
    dict incr counts $region
    set kinds [lsort -unique [lmap member $members {lindex $member 0}]]
    set logic [lmap kind $kinds {if {[string match tie* $kind]} continue; set kind}]
    if {[llength $logic] != $cells} {
      lappend problems "$group holds [llength $logic] of $cells cells"
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set spread [microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
    if {$spread > $spread_limit} {
      lappend problems [format "%s spreads over %.1f um" $group $spread]
    }
  }
  set ok [expr {$problems eq {}}]
  dict for {region count} $expected {
    set found [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
    if {$found != $count} {
      set ok 0
      lappend problems "$region has $found of $count groups"
    }
  }
  judge spare_groups $ok "[dict size $groups] groups of $cells cells, inputs tied [lrange $problems 0 2]"
}

# Find the port behind buffers
# Repair may put buffers or pairs of inverters on a net, so the trace passes
# both and returns no port where the inverters do not pair up.
proc buffered_port {net direction} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set port [port_of_net $net]
    if {$port ne ""} {
      return [expr {$inversions % 2 == 0 ? $port : ""}]
    }
    set next "NULL"
    set candidates {}
    if {$direction eq "back"} {
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        set candidates [list [$driver getInst]]
      }
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend candidates [$iterm getInst]
        }
      }
    }
    foreach inst $candidates {
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
        if {[string match sg13g2_inv_* $master_name]} {
          incr inversions
        }
        if {$direction eq "back"} {
          set next [[$inst findITerm A] getNet]
        } else {
          set next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the net that drives a net through buffers
proc buffered_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Trace one chain from its input port
# The trace follows the shift path through buffers and inverters that
# repair put in, lockup latches and the test_mode AND at the end.
proc trace_chain {bterm} {
  global block
  set net [$bterm getNet]
  set elements {}
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} {
      error "chain from [$bterm getName] is open after [llength $elements] elements"
    }
    set next ""
    set pending [list $net]
    while {$pending ne {} && $next eq ""} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set port [port_of_net $current]
      if {[string match scan_out* $port]} {
        error "chain from [$bterm getName] reaches $port without the test_mode AND"
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          set next [list flop $inst [$inst findITerm Q]]
        } elseif {[$master getName] eq $::lockup_master && $pin eq "D"} {
          set next [list latch $inst [$inst findITerm Q]]
        } elseif {[$master getName] eq $::scan_and_master} {
          set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
          set out [buffered_port [[$inst findITerm X] getNet] forward]
          if {[buffered_port [$other getNet] back] eq $::test_mode_port && [string match scan_out* $out]} {
            lappend elements [list end $out]
            return $elements
          }
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
          lappend pending [[$inst getFirstOutput] getNet]
        }
      }
    }
    if {$next eq ""} {
      error "chain from [$bterm getName] ends after [llength $elements] elements at [$net getName]"
    }
    lappend elements [lrange $next 0 1]
    set net [[lindex $next 2] getNet]
  }
  error "chain from [$bterm getName] does not end"
}

proc check_chains {} {
  global block
  set scan_flops 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[$master findMTerm SCD] ne "NULL"} {
      incr scan_flops
    } elseif {[string match sg13g2_df* [$master getName]]} {
      lappend plain_flops [$inst getName]
    }
  }
  judge scan_flops [expr {$plain_flops eq {} && $scan_flops > 0}] \
    "$scan_flops scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 2]"

  set reset_nets [reset_nets $block $::reset_ports]

  set lengths {}
  set traced 0
  set problems {}
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
      error "no port scan_in\[$index\]"
    }
    set elements [trace_chain $bterm]
    set flops [lmap element $elements {
      if {[lindex $element 0] ne "flop"} continue
      lindex $element 1
    }]
    lappend lengths [llength $flops]
    incr traced [llength $flops]
    set ending [lindex $elements end 1]
    if {$ending ne "scan_out\[$index\]"} {
      lappend problems "scan_in\[$index\] ends at $ending"
    }
    set previous ""
    set latched 0
    foreach element $elements {
      lassign $element kind inst
      if {$kind eq "latch"} {
        set latched 1
        continue
      }
      if {$kind ne "flop"} {
        continue
      }
      if {$previous ne ""} {
        set from [clock_port [$previous findITerm CLK]]
        set to [clock_port [$inst findITerm CLK]]
        if {$from eq $::scan_first_clock && $to eq $::scan_last_clock && !$latched} {
          lappend problems "[$previous getName] to [$inst getName] has no lockup latch"
        }
        set data [[$previous findITerm D] getNet]
        if {$data ne "NULL" && [$data getName] in $reset_nets
            && [buffered_source [[$inst findITerm D] getNet]] ne [[$previous findITerm Q] getNet]} {
          lappend problems "synchronizer [$previous getName] is not followed by its second stage"
        }
      }
      set previous $inst
      set latched 0
    }
    set data [[$previous findITerm D] getNet]
    if {$data ne "NULL" && [$data getName] in $reset_nets} {
      lappend problems "chain $index ends on synchronizer [$previous getName]"
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge scan_chains [expr {[llength $lengths] == $::scan_chain_count && $spread <= 1
    && $traced == $scan_flops && $problems eq {}}] \
    "lengths $lengths, $traced of $scan_flops flops on chains [lrange $problems 0 2]"

  # Check the scan enable tree
  set enables 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL" && ![string match spare_* [$inst getName]]} {
      incr enables
    }
  }
  set pending [list [[$block findBTerm $::scan_enable_port] getNet]]
  set reached 0
  set buffers 0
  set widest 0
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
        incr buffers
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        incr reached
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  judge scan_enable_tree [expr {$reached == $enables && $widest <= $::max_fanout}] \
    "$buffers buffers reach $reached of $enables scan enables, widest fanout $widest"
}

if {[catch {run_checks} message]} {
  puts "FAIL floorplan_check: $message"
  incr failed
}
puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
exit 0
