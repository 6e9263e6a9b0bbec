# Harness timing of the block, by its views or flat

source $::env(FLOW_DIR)/scenes.tcl
set run $::env(COMPARE_RUN)
set modes $::env(COMPARE_MODES)
set corners $::env(COMPARE_CORNERS)
set work_dir $::env(COMPARE_DIR)
set views_dir $::env(COMPARE_VIEWS)
set latency_file $::env(COMPARE_LATENCY)
if {$run ni {view flat}} {
  error "COMPARE_RUN must be view or flat, not '$run'"
}
foreach name [list $work_dir/harness.v $work_dir/pairs.txt] {
  if {![file exists $name]} {
    error "compare: missing $name"
  }
}

# Contexts
# The strong context drives and loads each port as the block's constraints
# assume; the weak one drives it by sg13g2_buf_1 and loads it three times as
# much, so that the views' tables are read away from one point.
set contexts {strong weak}
set load_factor {strong 1.0 weak 3.0}
set clock_transition 0.15

# Read the block's constraints of one mode
# The file runs in a separate interpreter whose commands only note what the
# harness needs: clocks, uncertainty, derates, case values, port loads and
# the exceptions that start at ports.
proc read_block_sdc {mode} {
  set reader [interp create]
  $reader eval {
    set ::clock_tree_built 1
    set noted {}
    proc note {args} { lappend ::noted $args }
    proc get_ports {args} { return [list ports [lindex $args end]] }
    proc get_pins {args} { return [list pins [lindex $args end]] }
    proc get_clocks {args} { return [list clocks [lindex $args end]] }
    proc all_clocks {} { return [list clocks *] }
    proc all_inputs {} { return [list ports *] }
    proc all_outputs {} { return [list ports *] }
    proc current_design {} { return design }
    proc source {file} {}
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    foreach command {create_clock set_clock_uncertainty set_propagated_clock set_max_delay set_false_path
        set_timing_derate set_case_analysis set_driving_cell set_load set_max_fanout set_input_delay set_output_delay} {
      proc $command {args} "note $command {*}\$args"
    }
  }
  set channel [open [dict get $::mode_sdc $mode]]
  set text [read $channel]
  close $channel
  $reader eval $text
  set noted [$reader eval {set noted}]
  interp delete $reader
  return $noted
}

# Read the libraries of every corner
foreach corner $corners {
  foreach liberty [dict get $corner_liberty $corner] {
    read_liberty $liberty
  }
}
if {$run eq "view"} {
  foreach mode $modes {
    foreach corner $corners {
      read_liberty $views_dir/fleurance_${mode}_$corner.lib
    }
  }
  read_verilog $work_dir/harness.v
} else {
  read_verilog $work_dir/harness.v
  read_verilog $views_dir/fleurance.v
}
link_design fleurance_harness

# Read the pairs that the harness times
set pairs {}
set channel [open $work_dir/pairs.txt]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lappend pairs $line
}
close $channel
puts "compare: $run run of [llength $pairs] pairs, modes $modes at $corners"

# Harness pins of one port in every context
proc harness_pins {port_pattern role} {
  set found {}
  foreach pair $::pairs {
    lassign $pair context direction port clock timed_pin start
    if {![string match [string map {[ \\[ ] \\]} $port_pattern] $port]} continue
    if {$role eq "start" && $direction eq "input"} {
      lappend found $start
    } elseif {$role eq "clock" && $direction eq "output"} {
      lappend found [file dirname $timed_pin]/CLK
    } elseif {$role eq "load" && $direction eq "output"} {
      lappend found $context $start
    }
  }
  return $found
}

# Write the harness constraints of one mode at one corner
proc write_mode_sdc {mode file latencies} {
  set channel [open $file w]
  set held {}
  foreach entry [read_block_sdc $mode] {
    set command [lindex $entry 0]
    set words [lrange $entry 1 end]
    switch -- $command {
      create_clock {
        set name [lindex $words [expr {[lsearch $words -name] + 1}]]
        set period [lindex $words [expr {[lsearch $words -period] + 1}]]
        puts $channel "create_clock -name $name -period $period \[get_ports $name\]"
      }
      set_clock_uncertainty {
        puts $channel "set_clock_uncertainty [lrange $words 0 end-1] \[all_clocks\]"
      }
      set_timing_derate {
        if {[llength $words] != 3} {
          error "compare: cannot take '$entry' from the $mode constraints"
        }
        puts $channel "set_timing_derate $words"
        if {$::run eq "view" && [lindex $words 2] eq "-cell_delay"} {
          puts $channel "set_timing_derate [lindex $words 0] 1.0 -cell_delay \[get_cells {u_strong u_weak}\]"
        }
      }
      set_case_analysis {
        lassign $words value objects
        foreach port [lindex $objects 1] {
          puts $channel "set_case_analysis $value \[get_ports $port\]"
          lappend held $port
        }
      }
      set_driving_cell {
        if {[lindex $words [expr {[lsearch $words -lib_cell] + 1}]] ne "sg13g2_buf_4"} {
          error "compare: the $mode constraints drive the ports otherwise than the harness does: $entry"
        }
      }
      set_load {
        set load [lindex $words 0]
        foreach {context net} [harness_pins * load] {
          puts $channel "set_load -subtract_pin_load [expr {$load * [dict get $::load_factor $context]}] \[get_nets $net\]"
        }
      }
      set_max_delay - set_false_path {
        set from [lsearch $words -from]
        if {$from < 0} continue
        set objects [lindex $words [expr {$from + 1}]]
        if {[lindex $objects 0] ne "ports"} continue
        set starts {}
        foreach port [lindex $objects 1] {
          lappend starts {*}[harness_pins $port start]
        }
        if {![llength $starts]} {
          error "compare: no harness register for '$entry'"
        }
        set options [lreplace $words $from [expr {$from + 1}]]
        puts $channel "$command $options -from \[get_pins {$starts}\]"
      }
    }
  }
  puts $channel "set_propagated_clock \[all_clocks\]"
  puts $channel "set_input_transition $::clock_transition \[get_ports {clk_core cfg_clk}\]"
  foreach {clock latency} $latencies {
    set pins {}
    foreach pair $::pairs {
      lassign $pair context direction port pair_clock timed_pin start
      if {$pair_clock ne $clock} continue
      lappend pins [expr {$direction eq "input" ? $start : "[file dirname $timed_pin]/CLK"}]
    }
    puts $channel "set_clock_latency $latency \[get_pins {$pins}\]"
  }
  close $channel
  return $held
}

# Parasitics of each corner
# The block's extraction, with each port net rooted at the harness pin that
# drives or loads it.
if {$run eq "flat"} {
  foreach corner $corners {
    read_spef -name $corner $work_dir/harness_$corner.spef
  }
}

# Harness registers at the block's mean clock arrival
# The flat run measures the mean arrival of the block's own registers in the
# functional mode at each corner, and both runs clock the harness registers
# there. Before the measurement the harness registers sit at zero.
proc read_latencies {} {
  set latencies {}
  set channel [open $::latency_file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign $line corner clock latency
    dict set latencies $corner $clock $latency
  }
  close $channel
  return $latencies
}

if {$run eq "view"} {
  set latencies [read_latencies]
} else {
  set latencies {}
  foreach corner $corners {
    dict set latencies $corner {clk_core 0.0 cfg_clk 0.0}
  }
}

# Scenes: each mode at each corner
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set held [write_mode_sdc $mode $work_dir/${run}_$scene.sdc [dict get $latencies $corner]]
    read_sdc -mode $scene $work_dir/${run}_$scene.sdc
    set libraries [dict get $corner_liberty $corner]
    if {$run eq "view"} {
      lappend libraries $views_dir/fleurance_$scene.lib
      define_scene $scene -mode $scene -liberty $libraries
    } else {
      define_scene $scene -mode $scene -liberty $libraries -spef $corner
    }
  }
}
puts "compare: scenes [lmap scene [sta::scenes] {$scene name}], held pins $held"

# Measure the mean arrival of the block's registers
# As the port budgets do, each register's rising edge counts midway between
# its early and late arrival; macros and clock gates are left out.
proc mean_arrival {scene clock} {
  set total 0.0
  set count 0
  set head "($clock ^) r "
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match u_strong/* [get_full_name $pin]]} continue
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "compare: cannot read the arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    error "compare: no register of $clock in scene $scene"
  }
  return [list [expr {$total / $count}] $count]
}

if {$run eq "flat"} {
  if {"func" ni $modes} {
    error "compare: the flat run measures the clock arrival in the functional mode"
  }
  set channel [open $latency_file w]
  puts $channel "# corner clock mean_arrival_ns registers"
  foreach corner $corners {
    foreach clock {clk_core cfg_clk} {
      lassign [mean_arrival func_$corner $clock] latency count
      puts $channel [format "%s %s %.4f %d" $corner $clock $latency $count]
      dict set latencies $corner $clock [format %.4f $latency]
      puts "compare: $clock at $corner, mean arrival [format %.4f $latency] ns over $count registers"
    }
  }
  close $channel
  foreach mode $modes {
    foreach corner $corners {
      set_mode ${mode}_$corner
      foreach {clock latency} [dict get $latencies $corner] {
        set pins {}
        foreach pair $pairs {
          lassign $pair context direction port pair_clock timed_pin start
          if {$pair_clock ne $clock} continue
          lappend pins [expr {$direction eq "input" ? $start : "[file dirname $timed_pin]/CLK"}]
        }
        set_clock_latency $latency [get_pins $pins]
      }
    }
  }
}

# Worst slack through one harness pin in one scene
proc pin_slack {scene direction pin side} {
  set option [expr {$direction eq "input" ? "-through" : "-to"}]
  with_output_to_variable text \
    [list report_checks -scenes $scene $option [get_pins $pin] -path_delay $side -format end -digits 4]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Report every pair in every scene
set channel [open $::env(COMPARE_OUT) w]
puts $channel "# scene context direction port check slack_ns"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set found 0
  foreach pair $pairs {
    lassign $pair context direction port clock timed_pin start
    foreach {side check} {max setup min hold} {
      set slack [pin_slack $scene $direction $timed_pin $side]
      if {$slack eq ""} {
        set slack none
      } else {
        incr found
      }
      puts $channel "$scene $context $direction $port $check $slack"
    }
  }
  puts "compare: $scene, $found of [expr {2 * [llength $pairs]}] checks timed"
}
puts $channel "# end"
close $channel
