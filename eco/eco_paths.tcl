# Paths through the ECO gates

source [file join [file dirname [info script]] spare_gates.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set delay_type [dict get {setup max hold min} $::env(CHECK)]
set spef $build_dir/views/fleurance_$corner.spef
if {![file exists $build_dir/9_final.odb] || ![file exists $spef]} {
  puts "eco_paths: FAIL, cannot read $build_dir/9_final.odb and $spef"
  exit 1
}

# Open the final layout at one corner in one mode
set ::clock_tree_built 1
open_scenes 9_final [list $corner] [list $mode]
read_spef $spef
puts "eco_paths: $::env(CHECK) of $revision at $corner in $mode, parasitics $spef"

# Report the worst path through each rewired spare gate
# The gates are found by the nets that the ECO created.
set gates 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match eco_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco_paths: FAIL, [$net getName] has no driver"
    exit 1
  }
  set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
  puts "eco_paths: through $pin"
  report_checks -through [get_pins $pin] -path_delay $delay_type -format full -fields {fanout cap slew} -digits 3
  incr gates
}
if {$gates == 0} {
  puts "eco_paths: FAIL, no net of the ECO found"
  exit 1
}
puts "eco_paths: $gates gates reported"
