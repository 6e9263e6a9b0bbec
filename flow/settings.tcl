# Layout settings

# Revision and folders
set revision base
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}
if {$revision ni {base shrink}} {
  error "REVISION must be base or shrink, not '$revision'"
}
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set build_root $repo_dir/build
if {[info exists ::env(BUILD_DIR)]} {
  set build_root [file normalize $::env(BUILD_DIR)]
}
set build_dir $build_root/$revision
set scan_netlist $build_root/base/fleurance_scan.v

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set macro_master RM_IHPSG13_1P_256x64_c2_bm_bist
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/$macro_master.lef]

# Make a run-time copy of the macro's Liberty
# The kit limits the macro's read data pins to 6.4e-14 pF, a unit slip for
# 64 fF that no cell can meet and that stops repair. The flow reads a copy
# in the build folder with the limit at 0.064 pF.
proc macro_liberty {kit_file} {
  set copy $::build_root/views/[file tail $kit_file]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $kit_file]} {
    return $copy
  }
  set source [open $kit_file]
  set text [read $source]
  close $source
  if {[regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text] != 1} {
    error "$kit_file does not hold the expected read data limit"
  }
  file mkdir [file dirname $copy]
  set partial $copy.[pid]
  set target [open $partial w]
  puts -nonewline $target $text
  close $target
  file rename -force $partial $copy
  return $copy
}
set slow_liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [macro_liberty $platform_dir/lib/${macro_master}_slow_1p08V_125C.lib]]
set sdc_file $repo_dir/constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# Floorplan
# The cell area is the scan netlist's standard-cell area as measured at the
# base revision's scan stage (865,462 um2 at LANES = 32). It fixes the outline,
# so it changes only with a new outline.
set cell_area_um2 865462.0
if {[info exists ::env(CELL_AREA_UM2)]} {
  set cell_area_um2 $::env(CELL_AREA_UM2)
}
set macro_count 10
set utilization_base 0.44
set utilization_shrink_max 0.48
set utilization_tolerance 0.01
set aspect_ratio 1.6
set core_margin_x 10.08
set core_margin_y 11.34
set site_name CoreSite
set band_rows 111
set macro_row_orients {R0 MX R0 MX R0}
set macro_pair_gap 1.80
set halo_pin_edge 7.56
set halo_side 4.80
set bank_fence_rows 8

# Tracks and layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
# Metal1 holds the rails and the cells' pins, so routing starts on Metal2 and
# reaches Metal1 only at the pins.
set signal_layer_min Metal2
set signal_layer_max Metal5
set clock_layer_min Metal2
set clock_layer_max Metal5

# Pins by edge
set west_pin_layer Metal3
set east_pin_layer Metal3
set north_pin_layer Metal4
set south_pin_layer Metal4
set west_pin_tracks 10
set east_pin_tracks 3
set north_pin_tracks 10
set south_pin_tracks 10
set pin_length 0.96
set axi_channel_order {aw w b ar r}

# Power grid
# A cell takes 25 fJ a cycle on average with every register clocked, as the
# grid analysis at placement found (127 mW of logic for 34,550 cells). The
# macro's Liberty gives 50 pJ a read and 63 pJ a write. The chip's TopMetal2
# feeds the block's straps every 150 um on each net.
set supply_volts 1.2
set ir_drop_budget 0.03
set clock_mhz 140.0
set cell_energy_fj 25.0
set macro_access_energy_pj 57.0
set macro_accesses_per_cycle 8.0
set feed_pitch_um 150.0
set ir_input_activity 0.1
set rail_width 0.44
# Two TopVia1 cuts across a strap need 2.48 um of TopMetal1, with the
# 0.61 um enclosure on each side.
set strap_width_min 2.48

# Scan
set scan_chain_count 8
set scan_enable_port scan_en
set max_fanout 8
set test_mode_port test_mode
set reset_ports {rst_core_n rst_cfg_n}
set lockup_master sg13g2_dllrq_1
set scan_first_clock cfg_clk
set scan_last_clock clk_core
set scan_band_um 20.0
set tie_high_master sg13g2_tiehi
set scan_and_master sg13g2_and2_1
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Placement
# A dense target keeps the crossbar logic compact in the spine and off the
# channels, whose horizontal tracks the banks' wires need.
set place_density 0.80
# Layer adjustments of the congestion estimate after placement
set congestion_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set wns_goal_ns -0.36

# Spare groups
# A grid of 8 by 2 in the band and 2 by 4 in the spine, two groups in each
# half channel, and two each at the foot of the spine and beside cfg_regs.
# This is about 1% of the band's and the spine's cell area, and leaves no
# logic more than about 210 um from a group (see the specification, section
# Spare cells).
set spare_band_columns 8
set spare_band_rows 2
set spare_spine_columns 2
set spare_spine_rows 4
set spare_channel_columns 2
set spare_pair_offset_um 60.0
set spare_foot_height_um 20.0
set spare_cfg_module registers.

# Stage databases
proc save_stage {name} {
  file mkdir $::build_dir
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved $::build_dir/$name.odb and .def"
}

proc load_stage {name} {
  foreach liberty $::slow_liberty_files {
    read_liberty $liberty
  }
  read_db $::build_dir/$name.odb
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  puts "loaded $::build_dir/$name.odb ($::revision)"
}

# Core outline of a revision
# The base core is sized for the base utilization over the core less the
# macros, at the aspect ratio, and rounded up to whole rows and sites. The
# shrink revision keeps the base width and drops whole rows from the north
# until the same cell area fills at most the shrink limit.
proc core_outline {revision site_width row_height macro_area} {
  set free_area [expr {$::cell_area_um2 / $::utilization_base}]
  set core_area [expr {$free_area + $macro_area}]
  set rows [expr {int(ceil(sqrt($core_area / $::aspect_ratio) / $row_height))}]
  set height [expr {$rows * $row_height}]
  set sites [expr {int(round($::aspect_ratio * $height / $site_width))}]
  set width [expr {$sites * $site_width}]
  set removed_rows 0
  if {$revision eq "shrink"} {
    set needed_area [expr {$::cell_area_um2 / $::utilization_shrink_max + $macro_area}]
    set needed_rows [expr {int(ceil($needed_area / $width / $row_height - 1e-9))}]
    set removed_rows [expr {$rows - $needed_rows}]
    set rows $needed_rows
  }
  return [list $sites $rows $removed_rows]
}
