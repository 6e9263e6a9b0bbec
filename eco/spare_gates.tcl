# Spare gate rewiring

source [file join [file dirname [file dirname [file normalize [info script]]]] flow scenes.tcl]

# Files of the ECO
# The routed 1.0 database is the start, and the list of nets that the
# rewiring touched passes from one step to the next.
set eco_start_db $::env(ECO_START_DB)
set touched_nets_file $build_dir/eco_touched_nets.txt

# Find an instance or a net by name
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Give the net on a pin of a named instance
proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

# Check a synthesized net by its driver
# The driver's master must match, and its inputs must come from the given
# nets with the given polarity, through any buffers and inverters that
# repair added. Repair can turn a net's polarity, so each input is given as
# a net and the number of inversions that are allowed modulo two.
proc checked_net {name master_pattern inputs} {
  set net [find_net $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: net $name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match $master_pattern $master]} {
    error "eco: net $name is driven by $master, not $master_pattern"
  }
  set roots {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend roots [root_net [$iterm getNet]]
    }
  }
  foreach {input parity} $inputs {
    lassign [root_net $input] input_root input_parity
    if {[lsearch -exact $roots [list $input_root [expr {($input_parity + $parity) % 2}]]] < 0} {
      error "eco: net $name ($master [$inst getName]) does not read [$input getName] with $parity inversions"
    }
  }
  puts "eco: net $name, driven by $master [$inst getName]"
  return $net
}

# Follow a net back through buffers and inverters
# Gives the net where the chain starts and the number of inversions modulo
# two.
proc root_net {net} {
  set parity 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $parity]
}

# List the spare groups whose gates are all unused
# A gate is unused while its output is open and its inputs hang on the
# group's tie cells.
proc free_groups {kinds} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z_]+_[0-9]+)_nand2_0$} [$inst getName] -> group]} continue
    set free 1
    foreach kind $kinds {
      set gate [$block findInst ${group}_$kind]
      if {$gate eq "NULL" || ![gate_is_free $gate]} {
        set free 0
      }
    }
    if {$free} {
      lappend groups $group
    }
  }
  return $groups
}

proc gate_is_free {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match *_tie*_net [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Give the centre of a group's gates in microns
proc group_centre {group kinds} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach kind $kinds {
    set box [[$block findInst ${group}_$kind] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $kinds]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] \
    [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Give the centre of the cells that a patch joins, in microns
proc pins_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] \
    [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Choose the free group nearest to a point
proc nearest_group {point kinds} {
  lassign $point x y
  set best ""
  set best_distance 0.0
  foreach group [free_groups $kinds] {
    lassign [group_centre $group $kinds] group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare group has free [join $kinds {, }]"
  }
  puts [format "eco: spare group %s, %.1f um from the pins at (%.1f, %.1f)" \
    $best $best_distance $x $y]
  return $best
}

# Move a pin to another net
# The net that the pin leaves and the one it joins are both touched.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch_net $old
    $iterm disconnect
  }
  $iterm connect $net
  touch_net $net
}

proc touch_net {net} {
  dict set ::touched_nets [$net getName] 1
}

# Wire a spare gate
# Inputs are given as pin and net pairs; the output gets a new net.
# Spare gates are dont_touch, so that repair leaves them alone; the mark is
# lifted while the gate is wired and set again after.
proc wire_gate {gate inputs output_pin net_name} {
  $gate setDoNotTouch 0
  foreach {pin net} $inputs {
    move_pin [$gate findITerm $pin] $net
  }
  set output [odb::dbNet_create [ord::get_db_block] $net_name]
  move_pin [$gate findITerm $output_pin] $output
  $gate setDoNotTouch 1
  puts "eco: [$gate getName] ([[$gate getMaster] getName]) drives $net_name"
  return $output
}
