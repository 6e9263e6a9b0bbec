# Spare cells

# Spare groups and their cells
# A group holds the gates that a metal-only fix most often needs, two scan
# flip-flops and a clock gate. Every input is tied, RESET_B high and the rest
# low, so that the group draws only leakage and its flip-flops never toggle.
set spare_cells {
  nand2_0 sg13g2_nand2_2
  nand2_1 sg13g2_nand2_2
  nor2_0 sg13g2_nor2_2
  nor2_1 sg13g2_nor2_2
  inv_0 sg13g2_inv_2
  inv_1 sg13g2_inv_2
  mux2_0 sg13g2_mux2_1
  buf_0 sg13g2_buf_2
  buf_1 sg13g2_buf_2
  flop_0 sg13g2_sdfrbpq_1
  flop_1 sg13g2_sdfrbpq_1
  gate_0 sg13g2_slgcp_1
}
set spare_high_pins {RESET_B}
set spare_second_row flop_0
set spare_tie_fanout 8

# Find the placed centre of a module's cells
proc module_centre {block prefix} {
  set count 0
  set x 0.0
  set y 0.0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no placed cell of $prefix"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Spread points over a rectangle
proc grid_points {rect columns rows} {
  lassign $rect x0 y0 x1 y1
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list \
        [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}] \
        [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]]
    }
  }
  return $points
}

# Choose the group sites
# The band and the spine get a grid each, every half channel two groups, and
# the foot of the spine and cfg_regs two more each. Points are in database
# units.
proc spare_sites {block} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set regions [floorplan_regions $block]
  set sites {}
  foreach point [grid_points [lindex [dict get $regions band] 0] \
                   $::spare_band_columns $::spare_band_rows] {
    lappend sites band $point
  }
  set spine [lindex [dict get $regions spine] 0]
  foreach point [grid_points $spine $::spare_spine_columns $::spare_spine_rows] {
    lappend sites spine $point
  }
  foreach channel {channel_a channel_b} {
    foreach half [dict get $regions $channel] {
      foreach point [grid_points $half $::spare_channel_columns 1] {
        lappend sites $channel $point
      }
    }
  }
  lassign $spine x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  set offset [expr {round($::spare_pair_offset_um * $dbu)}]
  set foot_y [expr {$y0 + round($::spare_foot_height_um * $dbu)}]
  lappend sites foot [list [expr {$centre - $offset}] $foot_y]
  lappend sites foot [list [expr {$centre + $offset}] $foot_y]
  lassign [module_centre $block $::spare_cfg_module] cfg_x cfg_y
  lappend sites cfg [list [expr {$cfg_x - $offset}] $cfg_y]
  lappend sites cfg [list [expr {$cfg_x + $offset}] $cfg_y]
  return $sites
}

# Connect a list of pins to tie cells
# Each tie cell takes at most spare_tie_fanout pins, within the Liberty
# fanout limit.
proc tie_pins {block group pins tie_master tie_pin kind x y} {
  set ties {}
  set index 0
  for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
    set name ${group}_tie${kind}_$index
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend ties $tie
    set x [expr {$x + [$tie_master getWidth]}]
    incr index
  }
  return [list $ties $x]
}

# Add the spare groups
# Cells go in two rows at the group's point, the gates in one and the
# flip-flops and ties in the other, and detailed placement legalizes them.
# Gates and ties are dont_touch so that repair leaves them alone. The
# flip-flops and the clock gate are left free, because the tree
# builder stops on a dont_touch register.
proc add_spare_groups {block} {
  set db [ord::get_db]
  set tie_low [$db findMaster sg13g2_tielo]
  set tie_high [$db findMaster sg13g2_tiehi]
  set counts [dict create]
  set area 0.0
  set total 0
  set keep {}
  foreach {region point} [spare_sites $block] {
    dict incr counts $region
    set group [format "spare_%s_%02d" $region [expr {[dict get $counts $region] - 1}]]
    lassign $point x y
    set start_x $x
    set low_pins {}
    set high_pins {}
    foreach {suffix master_name} $::spare_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cell $master_name is not in the library"
      }
      if {$suffix eq $::spare_second_row} {
        set x $start_x
        set y [expr {$y + [$master getHeight]}]
      }
      set inst [odb::dbInst_create $block $master ${group}_$suffix]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$mterm getName] in $::spare_high_pins} {
          lappend high_pins $iterm
        } else {
          lappend low_pins $iterm
        }
      }
      if {![string match *sdfr* $master_name] && ![string match *lgcp* $master_name]} {
        lappend keep ${group}_$suffix
      }
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr total
    }
    lassign [tie_pins $block $group $low_pins $tie_low L_LO lo $x $y] ties x
    lassign [tie_pins $block $group $high_pins $tie_high L_HI hi $x $y] more x
    foreach tie [concat $ties $more] {
      lappend keep [$tie getName]
      set master [$tie getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr total
    }
  }
  set_dont_touch [get_cells $keep]
  set dbu [$db getDbuPerMicron]
  set groups [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "spare cells: %d groups, %d cells with ties, %.0f um2" \
    $groups $total [expr {$area / $dbu / $dbu}]]
  dict for {region count} $counts {
    puts [format "spare groups in %-9s %d" $region $count]
  }
}

# Count the spare cells of a database
proc report_spare_cells {block} {
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr count
  }
  set dbu [[ord::get_db] getDbuPerMicron]
  puts [format "spare cells: %d cells, %.0f um2" $count [expr {$area / $dbu / $dbu}]]
  return [list $count [expr {$area / $dbu / $dbu}]]
}
