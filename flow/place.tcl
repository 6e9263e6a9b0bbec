# Placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] spares.tcl]
if {$revision eq "base"} {
  load_stage 4_scan
} else {
  load_stage 3_pdn
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Give each tie cell its own load
# Ties are split here rather than at the floorplan, so that the scan
# netlist keeps the synthesized ties and its area counts no copies.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Place globally
global_placement -density $place_density -timing_driven
save_stage 5_1_global

# Add the spare groups
# They come after stitching, so no chain reaches them, and after global
# placement, so that they take no part in its spreading.
add_spare_groups $block

# Buffer the ports
# Every switching port gets a buffer of its own, so that the outside load
# and driver meet one known cell.
buffer_ports -inputs -outputs

# Buffer the scan outputs
# Case analysis holds scan_out at 0 in the functional mode, so the port
# buffering above passes them by.
foreach port [get_ports scan_out*] {
  set net [get_nets -of_objects $port]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name $net] \
    -buffer_name scan_out_buffer -net_name scan_out_net
}

# Repair slew, capacitance and fanout
# This also builds the buffer tree of scan_en, which reaches every scan flop
# and clock gate.
estimate_parasitics -placement
repair_design
detailed_placement
save_stage 5_2_legal

# Repair setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 5_placed
write_verilog $build_dir/5_placed.v

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_tns
report_wns
puts [format "placed setup: worst slack %.3f ns, total negative slack %.3f ns, goal %.2f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $wns_goal_ns]

# Report utilization and the regions
report_utilization $block $scan_netlist
report_spare_cells $block
report_region_density $block

# Estimate routing congestion
# Global routing runs here only to judge the placement, after the database
# is saved.
foreach {layer adjustment} $congestion_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/5_congestion.rpt
estimate_parasitics -global_routing
puts [format "after global routing: worst slack %.3f ns, total negative slack %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
