# Clock tree check

source [file join [file dirname [info script]] .. flow scenes.tcl]
foreach name {CORNER MODE} {
  if {![info exists ::env($name)]} {
    puts "clock_check: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set stage 9_final
if {[info exists ::env(CLOCK_CHECK_STAGE)]} {
  set stage $::env(CLOCK_CHECK_STAGE)
}
set spef $build_dir/views/fleurance_$corner.spef
if {[info exists ::env(CLOCK_CHECK_SPEF)]} {
  set spef $::env(CLOCK_CHECK_SPEF)
}

# Limits
# Insertion is held to 3.0 ns at the slow corner. Each register stays within
# 0.3 ns of its clock's mean arrival at every corner. Slews are held to the
# Liberty and constraint limits as read below. A macro's two clock pins
# arrive within 5 ps of each other.
set insertion_limit 3.0
set spread_limit 0.3
set pair_limit 0.005
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "  FAIL $text"
}

# Open the final layout at one corner in one mode
if {![dict exists $corner_liberty $corner] || $mode ni {func shift}} {
  puts "clock_check: FAIL, no corner '$corner' or mode '$mode'"
  exit 1
}
if {![file exists $build_dir/$stage.odb] || ![file exists $spef]} {
  puts "clock_check: FAIL, cannot read $build_dir/$stage.odb and $spef"
  exit 1
}
set ::clock_tree_built 1
open_scenes $stage [list $corner] [list $mode]
read_spef $spef
puts "clock_check: $stage of $revision at $corner in $mode, parasitics $spef"

# Read the Liberty slew limits
# A pin's own max_transition holds where the library gives one, and the
# library's default elsewhere.
set pin_limit [dict create]
set cell_default [dict create]
foreach liberty [dict get $corner_liberty $corner] {
  set channel [open $liberty]
  set default ""
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      dict set cell_default $cell $default
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
      dict set pin_limit $cell/$pin $value
    }
  }
  close $channel
}
if {[dict size $cell_default] == 0} {
  puts "clock_check: FAIL, no Liberty cells read"
  exit 1
}

# Read the constraint slew limits
# The constraints are written out as the timer holds them, so that limits
# on the design and on clock paths are read whatever form the file uses.
set written [file join $build_dir reports clock_check_${corner}_${mode}.sdc]
file mkdir [file dirname $written]
write_sdc -mode $mode $written
set design_limit ""
set clock_path_limits [dict create]
set channel [open $written]
while {[gets $channel line] >= 0} {
  if {![string match "set_max_transition *" $line]} continue
  set value ""
  foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq ""} {
    puts "clock_check: FAIL, cannot read '$line'"
    exit 1
  }
  if {[regexp {get_clocks \{([^\}]*)\}} $line -> names] && [string match *-clock_path* $line]} {
    foreach name $names {
      dict set clock_path_limits $name $value
    }
  } elseif {[string match *current_design* $line]} {
    set design_limit $value
  }
}
close $channel
puts "  limits: design [expr {$design_limit eq "" ? "none" : $design_limit}], clock paths [expr {[dict size $clock_path_limits] ? $clock_path_limits : "none"}]"

proc slew_limit {pin clock_name} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin liberty_port]
  set limit ""
  if {$port ne "" && [dict exists $::pin_limit $cell/[get_name $port]]} {
    set limit [dict get $::pin_limit $cell/[get_name $port]]
  } elseif {[dict exists $::cell_default $cell] && [dict get $::cell_default $cell] ne ""} {
    set limit [dict get $::cell_default $cell]
  }
  set clock_limit ""
  if {[dict exists $::clock_path_limits $clock_name]} {
    set clock_limit [dict get $::clock_path_limits $clock_name]
  }
  foreach other [list $::design_limit $clock_limit] {
    if {$other ne "" && ($limit eq "" || $other < $limit)} {
      set limit $other
    }
  }
  return $limit
}

# Walk each clock's tree from its port
# Buffers, inverters, clock gates and muxes pass the clock on; registers and
# macros end it.
proc clock_tree {clock} {
  set tree {}
  set sinks {}
  set frontier [get_property $clock sources]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach source $frontier {
      set net [get_nets -quiet -of_objects $source]
      if {$net eq ""} continue
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend tree $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} {
          set outputs [get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
          lappend sinks $pin
          continue
        } else {
          set outputs [get_pins -of_objects $cell -filter "direction == output"]
        }
        foreach output $outputs {
          dict set seen [get_full_name $output] 1
          lappend tree $output
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return [list $tree $sinks]
}

# Check each clock
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [clock_tree $clock] tree sinks
  set registers {}
  set macros {}
  foreach sink $sinks {
    if {[get_property [get_cells -of_objects $sink] is_memory]} {
      lappend macros $sink
    } else {
      lappend registers $sink
    }
  }
  puts "  $clock_name: [llength $tree] tree pins, [llength $registers] registers, [llength $macros] macros"
  if {[llength $registers] == 0} {
    fail "$clock_name reaches no register"
    continue
  }

  # Insertion and spread
  set latest 0.0
  set earliest 1e9
  set sum 0.0
  set arrivals {}
  foreach pin $registers {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list $pin $late]
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    set sum [expr {$sum + $late}]
  }
  set mean [expr {$sum / max(1, [llength $arrivals])}]
  set spread_max 0.0
  set spread_pin ""
  foreach item $arrivals {
    lassign $item pin late
    if {abs($late - $mean) > $spread_max} {
      set spread_max [expr {abs($late - $mean)}]
      set spread_pin [get_full_name $pin]
    }
  }
  puts [format "    insertion %.3f ns (mean %.3f, earliest %.3f), skew %.3f ns, farthest from the mean %.3f ns at %s" \
    $latest $mean $earliest [expr {$latest - $earliest}] $spread_max $spread_pin]
  if {$corner eq "slow" && $latest > $insertion_limit} {
    fail [format "%s insertion %.3f ns over %.1f ns" $clock_name $latest $insertion_limit]
  }
  if {$spread_max > $spread_limit} {
    fail [format "%s register %s is %.3f ns from the mean, over %.1f ns" $clock_name $spread_pin $spread_max $spread_limit]
  }
  foreach pin $macros {
    puts [format "    macro %s at %.3f ns, %.3f ns ahead of the mean" \
      [get_full_name $pin] [get_property $pin arrival_max_rise] [expr {$mean - [get_property $pin arrival_max_rise]}]]
  }

  # Count the macros' clock pins in the insertion
  # A macro's test clock pin, where the clock reaches it, shares the net of
  # its functional clock pin, so both must arrive together.
  set macro_latest 0.0
  set arrival_by_pin [dict create]
  foreach pin $macros {
    set late [get_property $pin arrival_max_rise]
    set macro_latest [expr {max($macro_latest, $late)}]
    dict set arrival_by_pin [get_full_name $pin] $late
  }
  if {$macro_latest > $latest} {
    puts [format "    insertion %.3f ns at a macro" $macro_latest]
    if {$corner eq "slow" && $macro_latest > $insertion_limit} {
      fail [format "%s insertion %.3f ns at a macro, over %.1f ns" $clock_name $macro_latest $insertion_limit]
    }
  }
  set test_pins 0
  dict for {name late} $arrival_by_pin {
    if {![regsub {/A_BIST_CLK$} $name /A_CLK functional]} continue
    incr test_pins
    if {![dict exists $arrival_by_pin $functional]} {
      fail "$name is clocked but $functional is not"
    } elseif {abs($late - [dict get $arrival_by_pin $functional]) > $pair_limit} {
      fail [format "%s arrives %.3f ns from its A_CLK" $name [expr {$late - [dict get $arrival_by_pin $functional]}]]
    }
  }
  puts "    $test_pins macro test clock pins, each with its A_CLK"

  # Slew at every pin of the tree
  set worst_margin 1e9
  set worst_text ""
  set largest 0.0
  set largest_text ""
  set over 0
  foreach pin $tree {
    if {[get_property $pin is_port]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set limit [slew_limit $pin $clock_name]
    if {$limit eq "" || ![string is double -strict $slew]} {
      fail "no slew or limit at [get_full_name $pin]"
      continue
    }
    set margin [expr {$limit - $slew}]
    if {$margin < $worst_margin} {
      set worst_margin $margin
      set worst_text [format "%.3f ns at %s (%.3f ns against %.3f)" $margin [get_full_name $pin] $slew $limit]
    }
    if {$slew > $largest} {
      set largest $slew
      set largest_text [format "%.3f ns at %s" $slew [get_full_name $pin]]
    }
    if {$margin < 0} {
      incr over
      if {$over <= 10} {
        fail [format "%s slew %.3f ns over %.3f" [get_full_name $pin] $slew $limit]
      }
    }
  }
  puts "    largest slew $largest_text, smallest margin $worst_text, $over pins over their limit"
}

if {[llength $failures]} {
  puts "clock_check: FAIL, [llength $failures] failures at $corner in $mode"
  exit 1
}
puts "clock_check: PASS at $corner in $mode"
