# Utilization check

source [file join [file dirname [info script]] .. flow settings.tcl]
set stage placed
if {[info exists ::env(UTILIZATION_STAGE)]} {
  set stage $::env(UTILIZATION_STAGE)
}
set stage_db [dict get {placed 5_placed routed 9_final} $stage]
set fill_pattern {sg13g2_fill_* sg13g2_decap_*}
set failures 0

# Read the cell sizes of the kit
set cell_area [dict create]
foreach lef [lrange $lef_files 1 end] {
  if {![file readable $lef]} {
    puts "utilization: FAIL, cannot read $lef"
    exit 1
  }
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set cell_area $macro [expr {$width * $height}]
    }
  }
  close $channel
}

# Sum the standard cells of the scan netlist
# Macros are left out, and the netlist holds no fill.
if {![file readable $scan_netlist]} {
  puts "utilization: FAIL, cannot read the scan netlist $scan_netlist"
  exit 1
}
set channel [open $scan_netlist]
set netlist_area 0.0
set netlist_cells 0
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master]} continue
  if {$master eq "module" || ![dict exists $cell_area $master]} continue
  if {$master eq $macro_master} continue
  set netlist_area [expr {$netlist_area + [dict get $cell_area $master]}]
  incr netlist_cells
}
close $channel
if {$netlist_cells == 0} {
  puts "utilization: FAIL, no standard cell found in $scan_netlist"
  exit 1
}
puts [format "utilization: scan netlist %s, %d cells, %.0f um2" $scan_netlist $netlist_cells $netlist_area]

# Measure the layout
if {![file readable $build_dir/$stage_db.odb]} {
  puts "utilization: FAIL, cannot read $build_dir/$stage_db.odb"
  exit 1
}
read_db $build_dir/$stage_db.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_width [ord::dbu_to_microns [$core dx]]
set macro_area 0.0
set macros 0
set layout_area 0.0
set layout_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  set filler 0
  foreach pattern $fill_pattern {
    if {[string match $pattern [$master getName]]} {
      set filler 1
    }
  }
  if {$filler} continue
  set layout_area [expr {$layout_area + $area}]
  incr layout_cells
}
set free_area [expr {$core_area - $macro_area}]
set planned [expr {100.0 * $netlist_area / $free_area}]
set actual [expr {100.0 * $layout_area / $free_area}]
puts [format "utilization: %s layout of %s, core %.2f x %.2f um, %d macros %.0f um2, free %.0f um2" \
  $stage $revision $core_width [ord::dbu_to_microns [$core dy]] $macros $macro_area $free_area]
puts [format "utilization: scan netlist over free core %.2f%%" $planned]
puts [format "utilization: %s cells over free core %.2f%% (%d cells, %.0f um2, tree and repair included, fill excluded)" \
  $stage $actual $layout_cells $layout_area]
if {$macros != $macro_count} {
  puts "utilization: FAIL, $macros macros, expected $macro_count"
  incr failures
}

# Hold the outline to its target
# The base outline is sized for 44% and rounded up to whole rows and sites,
# which leaves it less than a point below. The shrink outline drops whole
# rows until one more would pass 48%. A release that keeps an earlier
# release's outline (OUTLINE_RELEASE) is held to 48% alone.
if {$revision eq "base"} {
  set target [expr {100.0 * $utilization_base}]
  if {$planned > $target + 1e-6 || $planned < $target - 1.0} {
    puts [format "utilization: FAIL, base at %.2f%%, not sized for %.0f%%" $planned $target]
    incr failures
  }
} else {
  set target [expr {100.0 * $utilization_shrink_max}]
  set one_row_less [expr {100.0 * $netlist_area / ($free_area - $core_width * $row_height)}]
  if {$planned > $target + 1e-6} {
    puts [format "utilization: FAIL, shrink at %.2f%%, over %.0f%%" $planned $target]
    incr failures
  } elseif {[info exists ::env(OUTLINE_RELEASE)]} {
    puts [format "utilization: the outline is release %s's, so the row count is not judged (one row less: %.2f%%)" \
      $::env(OUTLINE_RELEASE) $one_row_less]
  } elseif {$one_row_less <= $target} {
    puts [format "utilization: FAIL, shrink could drop another row (%.2f%%)" $one_row_less]
    incr failures
  }
}

if {$failures} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
