# Path report of the routed layout

source [file join [file dirname [info script]] scenes.tcl]
foreach name {CORNER MODE CHECK} {
  if {![info exists ::env($name)]} {
    puts "path_report: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set check $::env(CHECK)
if {$check ni {setup hold}} {
  puts "path_report: FAIL, CHECK must be setup or hold"
  exit 1
}
set delay_type [dict get {setup max hold min} $check]
set spef $build_dir/views/fleurance_$corner.spef
if {![file exists $build_dir/9_final.odb] || ![file exists $spef]} {
  puts "path_report: FAIL, cannot read $build_dir/9_final.odb and $spef"
  exit 1
}

# Open the final layout at one corner in one mode
set ::clock_tree_built 1
open_scenes 9_final [list $corner] [list $mode]
read_spef $spef
puts "path_report: $check of $revision at $corner in $mode, parasitics $spef"

# Sort a path into its class
# Ports come first, then paths from a macro's read data, then the crossbar
# between the writer, the banks and the drain, then the accumulators. All
# other paths are control.
proc unit_of {name} {
  if {[regexp {^(slot\[\d+\]|writer|drain|accumulators)[./]} $name -> unit]} {
    if {[string match slot* $unit]} {
      return bank
    }
    return $unit
  }
  return other
}

proc path_class {start end} {
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return ports
  }
  set start_cell [get_cells -of_objects [get_pins $start]]
  if {[get_property [get_lib_cells -of_objects $start_cell] name] eq $::macro_master} {
    return sram_read
  }
  set from [unit_of $start]
  set to [unit_of $end]
  if {$from ne $to && $from in {writer bank drain} && $to in {writer bank drain}} {
    return crossbar
  }
  if {$to eq "accumulators"} {
    return accumulator
  }
  return control
}

# Worst path
report_checks -path_delay $delay_type -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3

# Worst endpoint of each class
# Every endpoint's worst path is read, so the counts cover the whole design.
set classes {sram_read crossbar accumulator ports control}
set worst [dict create]
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set paths [find_timing_paths -path_delay $delay_type -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}
if {$paths eq {}} {
  puts "path_report: FAIL, no timed endpoint"
  exit 1
}
puts "path_report: [llength $paths] endpoints"
puts [format "%-12s %9s %10s  %s" class endpoints "slack ns" "worst path"]
foreach class $classes {
  if {![dict exists $worst $class]} {
    puts [format "%-12s %9d %10s" $class 0 -]
    continue
  }
  lassign [dict get $worst $class] slack start end
  puts [format "%-12s %9d %10.3f  %s -> %s" $class [dict get $counts $class] $slack $start $end]
}
