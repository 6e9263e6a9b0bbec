# Timing scenes

source [file join [file dirname [info script]] settings.tcl]

# Corner views
# The flow's copy of the SRAM's Liberty gives the read data's load limit in
# farads, which reads as no load at all, so the kit's own copy is read.
set sram_view_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_liberty [dict create \
  slow [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_view_dir/${macro_master}_slow_1p08V_125C.lib] \
  typical [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_view_dir/${macro_master}_typ_1p20V_25C.lib] \
  fast [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_view_dir/${macro_master}_fast_1p32V_m55C.lib]]

# Modes
set mode_sdc [dict create func $sdc_file shift $repo_dir/constraints/shift.sdc]
if {[info exists ::env(SHIFT_SDC_FILE)]} {
  dict set mode_sdc shift $::env(SHIFT_SDC_FILE)
}

# Extraction
# The rules are nominal. The slow corner takes 12% more capacitance and the
# fast corner 12% less, as the sign-off extraction does.
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 typical 1.0 fast 0.88}

# Open a stage in every mode at the given corners
proc open_scenes {stage corners {modes {func shift}}} {
  foreach corner $corners {
    foreach liberty [dict get $::corner_liberty $corner] {
      read_liberty $liberty
    }
  }
  read_db $::build_dir/$stage.odb
  read_modes $modes
  set ::scene_names {}
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_liberty $corner]
      lappend ::scene_names ${mode}_$corner
    }
  }
  set_mode [lindex $modes 0]
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  puts "loaded $::build_dir/$stage.odb ($::revision), modes $modes at $corners"
}

# Read the constraints of each mode
proc read_modes {{modes {func shift}}} {
  foreach mode $modes {
    read_sdc -mode $mode [dict get $::mode_sdc $mode]
  }
  set_mode [lindex $modes 0]
}

# Write one extraction as each corner's parasitics
# The extraction is written once, and each corner gets a copy whose
# capacitance unit carries that corner's spread.
proc write_corner_parasitics {spef corners} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regexp {\*C_UNIT 1 PF} $text]} {
    error "$spef does not give capacitance in pF"
  }
  set copies {}
  foreach corner $corners {
    set scale [dict get $::corner_capacitance $corner]
    set copy [file rootname $spef]_$corner.spef
    set channel [open $copy w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    lappend copies $corner $copy
  }
  return $copies
}

# Read one extraction as each corner's parasitics
proc read_corner_parasitics {spef corners {modes {func shift}}} {
  foreach {corner copy} [write_corner_parasitics $spef $corners] {
    foreach mode $modes {
      read_spef -corner ${mode}_$corner $copy
    }
  }
}

# Report setup and hold in every scene
proc report_scenes {title} {
  puts "== $title"
  foreach scene $::scene_names {
    foreach side {max min} {
      puts "-- $scene [dict get {max setup min hold} $side]"
      report_checks -scenes $scene -path_delay $side -format slack_only -digits 3
    }
  }
  report_tns -digits 3
  report_wns -digits 3
}

# Clock slews
# Aim the slews at 0.12 ns at the slow corner, so that the clock pins stay
# under 0.15 ns after routing detours and extraction.
set clock_slew_aim 0.12

# Worst slew on a net's loads
proc net_slew {db_net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [sta::db_net_to_sta $db_net] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Move the clock gates' branch roots beside them
# Each gate drives the root buffer of its branch alone, and its
# single-strength output gives a slow edge over a long wire. Where it does,
# the root buffer is moved beside the gate and drives the long wire itself.
# The caller legalizes the moved buffers.
proc move_gate_roots {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![get_property [sta::db_inst_to_sta $inst] is_clock_gate]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [net_slew $gated] <= $::clock_slew_aim} continue
    set loads [lmap iterm [$gated getITerms] {
      expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
    }]
    if {[llength $loads] != 1 || ![get_property [sta::db_inst_to_sta [lindex $loads 0]] is_buffer]} continue
    [lindex $loads 0] setLocation {*}[$inst getLocation]
    incr moved
  }
  return $moved
}
