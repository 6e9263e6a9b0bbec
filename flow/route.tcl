# Routing

source [file join [file dirname [info script]] scenes.tcl]
set ::clock_tree_built 1
open_scenes 6_cts {slow fast}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Route settings
# Metal2 carries the pin access of every row and crowds first, so global
# routing leaves most of it to the detailed router. TopMetal1 holds only
# supply straps and TopMetal2 belongs to the chip.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_wns_gate -0.10
if {[info exists ::env(ROUTE_WNS_GATE)]} {
  set route_wns_gate $::env(ROUTE_WNS_GATE)
}
set hold_margin 0.05
set setup_margin 0.02

# Check the tracks
# The tracks must stand on the cells' grid (0.48 um across, 0.42 um upright)
# or routing slows down and leaves pins unreached.
foreach layer $track_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    error "$layer has no tracks"
  }
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set x_pitch [ord::dbu_to_microns $x_step]
  set y_pitch [ord::dbu_to_microns $y_step]
  if {abs($x_pitch - $track_pitch_x) > 1e-6 || abs($y_pitch - $track_pitch_y) > 1e-6} {
    error "$layer tracks are $x_pitch x $y_pitch um, not $track_pitch_x x $track_pitch_y"
  }
}

# Put a diode beside each input pin
# The chip routes to these pins over the abstract, which carries no antenna
# figures, so its wires can break the rule at the gates inside. Every other
# cell is locked while the diodes are legalized, since an open legalization
# here moved cells by 12 um on average and clock buffers by up to 334 um in
# the shrink revision (run r08), which spoiled its clock tree.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set core [$block getCoreArea]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "placed $diodes diodes at the input pins, [llength $locked] cells held in place"

# Route globally
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes "after global routing"

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_scenes "after repair on global routes"

# Repair antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
set antenna_violations [check_antennas]
puts "antenna violations on global routes: $antenna_violations"
save_stage 7_groute

# Stop short of detailed routing on a clear miss
set worst [sta::worst_slack_cmd max]
if {$worst < $route_wns_gate * 1e-9} {
  error [format "setup misses by %.3f ns on global routes; detailed routing not started" [expr {$worst * 1e9}]]
}

# Fill the rows
# Only plain fill cells go in: the kit's decap cells break Metal1 spacing
# next to some cells.
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer $signal_layer_max \
  -output_drc $build_dir/reports/route_drc.rpt
set antenna_violations [check_antennas]
puts "antenna violations after detailed routing: $antenna_violations"

# Save before extraction
save_stage 7_route

# Time the extracted layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_route.spef
read_corner_parasitics $build_dir/7_route.spef {slow fast}
report_scenes "after detailed routing, extracted"
report_clock_latency -scenes func_slow -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
