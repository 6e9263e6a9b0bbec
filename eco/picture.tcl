# ECO picture

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set image $::env(IMAGE)

# Read the final layout
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/9_final.def

# Show only the nets that the ECO routed
# The other nets' wires are dropped from this session's copy of the layout,
# which is never written, so that the rerouted nets stand out over the
# placement.
set channel [open $build_dir/eco_touched_nets.txt]
set touched [split [string trim [read $channel]] "\n"]
close $channel
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image
puts "wrote $image with the [llength $touched] rerouted nets"
