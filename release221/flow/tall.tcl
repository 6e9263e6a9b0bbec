# Tall floorplan

# Stack the macros in one column
# The column stands against the east core edge, and every macro keeps its
# orientation to R0 or MX, since the macro grid's Metal5 stripes join its
# upright Metal4 supply pins only in those. Facing pairs put two pin edges
# across each of five channels, with the column's ends flush with the core.
# Back-to-back pairs make four channels and face the column's ends to short
# strips at the south and north core edges.
proc tall_macro_rows {core_rows row_height macro_height} {
  set pair_rows [expr {int(ceil((2 * $macro_height + $::macro_pair_gap) / $row_height))}]
  set macro_rows [expr {int(ceil($macro_height / $row_height))}]
  switch $::tall_macro_arrangement {
    facing {
      set top_row [expr {int(floor(($core_rows * $row_height - $macro_height) / $row_height))}]
      set channel_count 5
      set free_rows [expr {$top_row - $macro_rows - 4 * $pair_rows}]
      set first_row $macro_rows
    }
    back_to_back {
      set strip_rows [expr {$::tall_strip_rows}]
      set channel_count 4
      set free_rows [expr {$core_rows - 5 * $pair_rows - 2 * $strip_rows}]
      set first_row [expr {$strip_rows + $pair_rows}]
    }
    default {
      error "unknown macro arrangement $::tall_macro_arrangement"
    }
  }
  set channels [lrepeat $channel_count [expr {$free_rows / $channel_count}]]
  set order [lsort -integer -index 1 [lmap index [lsearch -all $channels *] \
    {list $index [expr {abs(2 * $index - ($channel_count - 1))}]}]]
  for {set extra 0} {$extra < $free_rows % $channel_count} {incr extra} {
    set index [lindex $order $extra 0]
    lset channels $index [expr {[lindex $channels $index] + 1}]
  }

  # Bottoms and orientations from the south, with the channels between
  set placed {}
  set row $first_row
  if {$::tall_macro_arrangement eq "facing"} {
    lappend placed [list 0.0 MX]
  } else {
    lappend placed [list [expr {$::tall_strip_rows * $row_height}] R0]
    lappend placed [list [expr {$first_row * $row_height - $macro_height}] MX]
  }
  set channel_spans {}
  foreach rows $channels {
    set bottom_edge [expr {[lindex $placed end 0] + $macro_height}]
    set row [expr {$row + $rows}]
    lappend channel_spans [list $bottom_edge [expr {$row * $row_height}]]
    if {[llength $placed] == 9} {
      lappend placed [list [expr {$row * $row_height}] R0]
      break
    }
    lappend placed [list [expr {$row * $row_height}] R0]
    set row [expr {$row + $pair_rows}]
    lappend placed [list [expr {$row * $row_height - $macro_height}] MX]
  }
  if {[llength $placed] != 10} {
    error "the column holds [llength $placed] macros, not 10"
  }
  return [list $placed $channel_spans $channels]
}

# Keep logic out of the middle of the channels
# Between the fences of the two facing banks each channel is left to the
# banks' wires, as in the other revisions.
proc tall_channel_blockages {block channel_spans column_x core_llx core_lly core_urx} {
  set fence_depth [expr {$::halo_pin_edge + $::bank_fence_rows * $::row_height}]
  foreach span $channel_spans {
    lassign $span bottom top
    set y0 [expr {$core_lly + $bottom + $fence_depth}]
    set y1 [expr {$core_lly + $top - $fence_depth}]
    if {$y1 - $y0 < $::row_height} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $column_x] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $core_urx] [ord::microns_to_dbu $y1]]
    $blockage setSoft
  }
}

# Place the pins of the tall revision
# Descriptors enter at the north and the chip bus leaves at the south, both
# over the logic region west of the column. The AXI4-Lite port sits at the
# middle of the west edge. Clocks, resets, strobe and scan enter at the east
# through the channels' mouths, since the macros close that edge elsewhere:
# the clocks in the middle channel and each chain's pair in the channel
# nearest its eighth of the core.
proc tall_place_pins {channel_spans column_x} {
  set logic_centre [expr {($::core_llx + $column_x) / 2.0}]
  place_row_of_pins [edge_ports desc_*] $::north_pin_layer north $logic_centre \
    [expr {$::tall_north_pin_tracks * $::track_pitch_x}]
  place_row_of_pins [edge_ports chip_*] $::south_pin_layer south $logic_centre \
    [expr {$::tall_south_pin_tracks * $::track_pitch_x}]

  set west_names {}
  foreach channel $::axi_channel_order {
    lappend west_names {*}[edge_ports s_axi_${channel}*]
  }
  place_row_of_pins $west_names $::west_pin_layer west [expr {$::core_lly + $::core_height / 2.0}] \
    [expr {$::tall_west_pin_tracks * $::track_pitch_y}]

  set mouths [lmap span $channel_spans {expr {$::core_lly + ([lindex $span 0] + [lindex $span 1]) / 2.0}}]
  set east_names [dict create]
  set middle [expr {[llength $mouths] / 2}]
  dict set east_names $middle {slot_strobe rst_core_n test_mode clk_core cfg_clk scan_en rst_cfg_n}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set y [expr {$::core_lly + ($chain + 0.5) * $::core_height / $::scan_chain_count}]
    set nearest 0
    foreach mouth $mouths index [lsearch -all $mouths *] {
      if {abs($mouth - $y) < abs([lindex $mouths $nearest] - $y)} {
        set nearest $index
      }
    }
    dict lappend east_names $nearest "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  dict for {index names} $east_names {
    place_row_of_pins $names $::east_pin_layer east [lindex $mouths $index] \
      [expr {$::tall_east_pin_tracks * $::track_pitch_y}]
  }
}

# Fence the selections beside the column at mid-height
# The drain's selection, the memory test with its compare and the
# registers that address the banks reach every bank, so they stand where
# the banks are nearest on average. Only their registers are fenced, and
# their logic follows them in placement.
proc tall_selection_fence {block column_x core_lly core_height} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix $::tall_selection_prefixes {
      if {[string first $prefix $name] == 0} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  if {$members eq {}} {
    error "no register matches the selection prefixes $::tall_selection_prefixes"
  }
  set width [ord::microns_to_dbu $::tall_selection_width]
  set height [expr {int($area / $::tall_selection_density / $width)}]
  set x1 [ord::microns_to_dbu [expr {$column_x - $::halo_side}]]
  set centre [ord::microns_to_dbu [expr {$core_lly + $core_height / 2.0}]]
  set region [odb::dbRegion_create $block selection_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {$x1 - $width}] [expr {$centre - $height / 2}] $x1 [expr {$centre + $height / 2}]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "  selection fence of %d cells, %.0f um2, %.2f by %.2f um" [llength $members] \
    [expr {$area / 1e6}] $::tall_selection_width [ord::dbu_to_microns $height]]
}
