# Setup slack of every timing endpoint at placement
#
# Opens a placed stage (STAGE, 5_placed by default) in the functional mode at
# the slow corner, with wires estimated from the placement and ideal clocks,
# and writes one line per endpoint, "pin slack" in ns, to SLACK_OUT. The area
# breakdown groups the lines by unit.

source [file join [file dirname [info script]] scenes.tcl]
set stage 5_placed
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {![info exists ::env(SLACK_OUT)]} {
  puts "unit_slack: FAIL, SLACK_OUT is not set"
  exit 1
}
if {![file exists $build_dir/$stage.odb]} {
  puts "unit_slack: FAIL, cannot read $build_dir/$stage.odb"
  exit 1
}
open_scenes $stage {slow} {func}
estimate_parasitics -placement
puts [format "unit_slack: %s of %s, worst setup slack %.3f ns" $stage $revision [sta::worst_slack -max]]

set endpoints [concat [all_registers -data_pins] [all_outputs]]
set channel [open $::env(SLACK_OUT).partial w]
set written 0
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack]} {
    continue
  }
  puts $channel "[get_full_name $pin] $slack"
  incr written
}
close $channel
if {$written == 0} {
  puts "unit_slack: FAIL, no endpoint has a slack"
  exit 1
}
file rename -force $::env(SLACK_OUT).partial $::env(SLACK_OUT)
puts "unit_slack: $written endpoints written to $::env(SLACK_OUT)"
