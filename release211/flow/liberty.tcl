# Timing view of one mode at one corner

source $::env(FLOW_DIR)/scenes.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(VIEWS_OUT)
if {![dict exists $corner_liberty $corner]} {
  error "CORNER must be one of [dict keys $corner_liberty], not '$corner'"
}
if {![dict exists $mode_sdc $mode]} {
  error "MODE must be one of [dict keys $mode_sdc], not '$mode'"
}
file mkdir $out_dir
set view $out_dir/fleurance_${mode}_$corner

# Read this corner alone
# With several corners loaded, the model would take the slow corner's
# clock-to-output at every corner and hide hold misses at the top.
foreach liberty [dict get $corner_liberty $corner] {
  read_liberty $liberty
}
read_db $build_dir/9_final.odb

# Read the mode's constraints without the port drivers
# A driving cell on the clock ports would be counted into every arc of the
# model, on top of the chip's own drivers.
set channel [open [dict get $mode_sdc $mode]]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}]
set channel [open $view.sdc w]
puts $channel [join $kept "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $view.sdc
read_spef $build_dir/views/fleurance_$corner.spef

# Write the model
write_timing_model -library_name fleurance_${mode}_$corner -cell_name fleurance $view.model.lib
puts "liberty: wrote $view.model.lib from [llength $lines] constraint lines, [expr {[llength $lines] - [llength $kept]}] driver lines left out"

# Read the model's input checks
# Each check's related clock and kind, by pin, from the model just written.
set channel [open $view.model.lib]
set text [read $channel]
close $channel
set checks {}
set pin ""
foreach line [split $text "\n"] {
  if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {related_pin : "([^"]+)"} $line -> related]} continue
  if {[regexp {timing_type : (setup|hold)_rising} $line -> kind]} {
    lappend checks [list $pin $related $kind]
  }
}

# Time each check at zero slews
# The model's tables start at zero transition on both pins, which is where
# this session times the ports: no driver, and the clock ports ideal in slew.
# A port bounded by a maximum delay is timed under it, so its check holds the
# delay and setup inside the block alone. Every other port is timed from an
# input delay of zero against its related clock. The worst path of each
# group gives the check.
proc path_values {arguments kind related} {
  with_output_to_variable text [list report_checks {*}$arguments -group_path_count 1 -format full -digits 6]
  set values {}
  foreach path [lrange [split [string map {"Startpoint:" "\x01"} $text] "\x01"] 1 end] {
    set group ""
    set start ""
    set arrival ""
    set required ""
    set reference ""
    set bounded 0
    foreach line [split $path "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      if {[regexp {^Path Group: (.*)$} $line -> group]} {
      } elseif {[llength $fields] == 5 && [lindex $fields 4] eq "(in)"} {
        set start [lindex $fields 1]
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> at] && $arrival eq ""} {
        set arrival $at
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> at] && $required eq ""} {
        set required $at
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+max_delay} $line -> delay at]} {
        set reference $at
        set bounded 1
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $line -> delay at] && $arrival ne ""} {
        set reference $at
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay at]} {
        set reference [expr {$reference + $delay}]
      }
    }
    if {$start eq "" || $arrival eq "" || $required eq "" || $reference eq ""} {
      error "cannot read a path of report_checks $arguments"
    }
    if {!$bounded && $group ne $related} continue
    set inside [expr {$arrival - $start}]
    set margin [expr {$required - $reference}]
    lappend values $bounded [expr {$kind eq "setup" ? $inside - $margin : $margin - $inside}]
  }
  return $values
}

set channel [open $view.points w]
puts $channel "# pin related check edge bound value"
foreach check $checks {
  lassign $check pin related kind
  set port [get_ports $pin]
  set side [dict get {setup max hold min} $kind]
  set bound 0
  foreach {bounded value} [path_values [list -from $port -path_delay max] setup $related] {
    set bound [expr {$bound || $bounded}]
  }
  if {!($bound && $kind eq "setup")} {
    set_input_delay 0.0 -clock $related $port
  }
  foreach edge {rise fall} {
    set worst ""
    foreach {bounded value} [path_values [list -${edge}_from $port -path_delay $side] $kind $related] {
      if {$bounded != ($bound && $kind eq "setup")} continue
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    if {$worst eq ""} {
      puts $channel "$pin $related $kind $edge [expr {$bound && $kind eq "setup"}] none"
    } else {
      puts $channel [format "%s %s %s %s %d %.6f" $pin $related $kind $edge [expr {$bound && $kind eq "setup"}] $worst]
    }
  }
}
close $channel
puts "liberty: timed [llength $checks] checks of the model at zero slews"
