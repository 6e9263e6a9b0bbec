# Spare gate rewiring

source [file join [file dirname [info script]] spare_gates.tcl]
set ::clock_tree_built 1
set eco_build_dir $build_dir
set build_dir [file dirname $eco_start_db]
open_scenes [file rootname [file tail $eco_start_db]] {slow fast}
set build_dir $eco_build_dir
set block [ord::get_db_block]
set touched_nets [dict create]

# Time the endpoints before the change
# Both changes end at one register's D pin. Placement estimates stand for
# the wires on both sides of the change, so the figures compare like with
# like; the routed figures come after the routing step.
set endpoints [list {intake.desc_error_reg$_DFF_PP0_} {registers.read_data[8]$_DFFE_PP0P_}]
proc report_endpoints {title} {
  estimate_parasitics -placement
  puts "== $title"
  foreach endpoint $::endpoints {
    foreach scene $::scene_names {
      foreach side {max min} {
        set path [lindex [find_timing_paths -to [get_pins $endpoint/D] -scenes $scene -path_delay $side] 0]
        puts [format "eco: %-40s %-11s %-5s slack %.3f ns" $endpoint $scene \
          [dict get {max setup min hold} $side] [get_property $path slack]]
      }
    }
  }
}
report_endpoints "before the change, placement estimate"

# Find the cut points of ERR_DESC
# The register's D takes a take of a descriptor not yet counted while the
# core is stopped, and the 1.0 error event while it is active. Every term of
# the 1.0 event needs an active core, so the mux loses nothing.
# intake_valid AND intake_free is the take.
set error_flop {intake.desc_error_reg$_DFF_PP0_}
set error_old [pin_net $error_flop D]
set intake_valid [pin_net {intake.intake_valid$_DFFE_PP0P_} Q]
set intake_counted [pin_net {intake.intake_counted$_DFF_PP0_} Q]
set active [pin_net {sequencer.active$_DFFE_PP0P_} Q]
set intake_free [checked_net _04825_ sg13g2_nand2_* [list $intake_valid 0 [find_net _02521_] 0]]

# Build the ERR_DESC patch
# The take logic and the register stand up to 500 um apart in the shrink
# revision. The NAND2 and NOR2 go to the group nearest the take logic, and
# the mux to the group nearest the register, so that the 1.0 event, the
# path with the least slack, keeps its short wire to D. The new term has
# nearly 2 ns to spare and crosses the distance instead.
set error_d [[find_inst $error_flop] findITerm D]
set take_pins [list [$intake_valid getFirstOutput] [$intake_free getFirstOutput] \
  [$intake_counted getFirstOutput]]
set group [nearest_group [pins_centre $take_pins] {nand2_0 nor2_0}]
set not_take [wire_gate [find_inst ${group}_nand2_0] [list A $intake_valid B $intake_free] Y eco_err_desc_not_take]
set stopped_count [wire_gate [find_inst ${group}_nor2_0] [list A $not_take B $intake_counted] Y eco_err_desc_new_take]
set group [nearest_group [pins_centre [list $error_d [$error_old getFirstOutput]]] {mux2_0}]
set event [wire_gate [find_inst ${group}_mux2_0] [list A0 $stopped_count A1 $error_old S $active] X eco_err_desc_event]
move_pin $error_d $event
puts "eco: $error_flop/D now takes eco_err_desc_event"

# Find the cut points of ID bit 8
# The register's D takes the 1.0 value OR an accepted read of ID, at whose
# load bit 8 was 0 in release 1.0.
set id_flop {registers.read_data[8]$_DFFE_PP0P_}
set id_old [pin_net $id_flop D]
set read_ready [pin_net {registers.read_ready$_DFF_PP0_} Q]
set read_accept [checked_net _04751_ sg13g2_and2_* [list $read_ready 0 [find_net s_axi_arvalid] 0]]
set read_id [checked_net _23592_ sg13g2_and2_* [list [find_net _23535_] 0 [find_net _23533_] 0]]

# Build the ID patch
set id_gates {nand2_0 nand2_1 inv_0}
set id_pins [list [[find_inst $id_flop] findITerm D] [$read_accept getFirstOutput] [$read_id getFirstOutput]]
set group [nearest_group [pins_centre $id_pins] $id_gates]
set id_read_n [wire_gate [find_inst ${group}_nand2_0] [list A $read_id B $read_accept] Y eco_id_read_n]
set id_old_n [wire_gate [find_inst ${group}_inv_0] [list A $id_old] Y eco_id_bit8_old_n]
set id_new [wire_gate [find_inst ${group}_nand2_1] [list A $id_read_n B $id_old_n] Y eco_id_bit8]
move_pin [[find_inst $id_flop] findITerm D] $id_new
puts "eco: $id_flop/D now takes eco_id_bit8"

report_endpoints "after the change, placement estimate"

# Remove the wires of the touched nets
# The routing step routes exactly these nets again. A tie net that has lost
# every load keeps only its driver and needs no wire.
set channel [open $touched_nets_file w]
foreach name [lsort [dict keys $touched_nets]] {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel $name
}
close $channel
puts "eco: [dict size $touched_nets] nets touched, listed in $touched_nets_file"

save_stage 8_1_rewire
