# Clock gate enable slack

source [file join [file dirname [info script]] scenes.tcl]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set spef $build_dir/views/fleurance_$corner.spef
if {![file exists $build_dir/9_final.odb] || ![file exists $spef]} {
  puts "gate_slack: FAIL, cannot read $build_dir/9_final.odb and $spef"
  exit 1
}

# Open the routed layout at one corner
set ::clock_tree_built 1
open_scenes 9_final [list $corner] [list $mode]
read_spef $spef

# Report every gate's enable, worst setup first
# Spare gates drive nothing and are left out.
set rows {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_clock_gate] || [string match spare_* [get_full_name $inst]]} continue
  set pin [get_pins -of_objects $inst -filter "name == GATE"]
  if {$pin eq ""} {
    puts "gate_slack: FAIL, clock gate [get_full_name $inst] has no GATE pin"
    exit 1
  }
  lappend rows [list [get_full_name $inst] [get_property $pin slack_max] [get_property $pin slack_min]]
}
if {[llength $rows] == 0} {
  puts "gate_slack: FAIL, no clock gate found"
  exit 1
}
puts [format "gate_slack: %d clock gates, %s mode, %s corner" [llength $rows] $mode $corner]
puts [format "%-44s %9s %9s" gate setup hold]
foreach row [lsort -real -index 1 $rows] {
  puts [format "%-44s %9.3f %9.3f" {*}$row]
}
