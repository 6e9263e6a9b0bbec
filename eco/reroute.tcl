# Routing of the rewired nets

source [file join [file dirname [info script]] spare_gates.tcl]
set ::clock_tree_built 1
open_scenes 8_1_rewire {slow fast}
set block [ord::get_db_block]
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Read the touched nets
set channel [open $touched_nets_file]
set touched [split [string trim [read $channel]] "\n"]
close $channel
puts "eco: [llength $touched] touched nets to route"

# Hold every other net
# The router rips up and moves neighbours of the nets that it routes, even
# wires marked fixed. Each other routed net is therefore made special for
# this step, with its wires copied as special wires, so that the router takes
# them as fixed shapes. The copies go again after routing, and the nets keep
# their own wires untouched.
set held {}
set shape [odb::dbShape]
set shape_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shape_count
  }
  lappend held $net $swire
}
puts "eco: [expr {[llength $held] / 2}] nets held by $shape_count special shapes"

# Route the touched nets
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt
detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer $signal_layer_max \
  -output_drc $build_dir/reports/eco_route_drc.rpt

# Release the held nets
foreach {net swire} $held {
  odb::dbSWire_destroy $swire
  $net clearSpecial
}
set antenna_violations [check_antennas]
puts "eco: antenna violations after routing: $antenna_violations"
save_stage 8_eco

# Time the extracted layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_eco.spef
read_corner_parasitics $build_dir/8_eco.spef {slow fast}
report_scenes "after the ECO, extracted"
foreach name $touched {
  set net [find_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match eco_* $name]} {
      report_checks -through [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -scenes func_slow -path_delay max -format end -digits 3
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
