# Broadcast picture

source [file join $::env(FLOW_DIR) settings.tcl]
set image $::env(IMAGE)

# Read the final layout
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/9_final.def
set block [ord::get_db_block]

# Find the test mode tree
# test_mode gates the enables at each bank, and its buffer tree is not part
# of the broadcast.
proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^sg13g2_(sdf|df|dlh|dll)} [[$inst getMaster] getName]]
}

set test_mode_nets [dict create]
set frontier [list [[$block findBTerm test_mode] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    dict set test_mode_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}

# Trace the broadcast back from the macros' test pins
# Each net is followed through the gates that drive it to the controller's
# registers. The clock pin and the tied bit mask are left out.
set broadcast [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_BIST_* $pin] || [string match A_BIST_CLK* $pin] || [string match A_BIST_BM* $pin]} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend frontier $net
    }
  }
}
set controller_registers [dict create]
set drivers [dict create]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $broadcast [$net getName]]} continue
    dict set broadcast [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    dict incr drivers [[$inst getMaster] getName]
    if {[is_register $inst]} {
      dict set controller_registers [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set input [$iterm getNet]
      if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && ![dict exists $test_mode_nets [$input getName]]} {
        lappend next $input
      }
    }
  }
  set frontier $next
}
puts "broadcast: [dict size $broadcast] nets from [dict size $controller_registers] registers"
foreach name [lsort [dict keys $controller_registers]] {
  puts "  register $name"
}
dict for {master count} $drivers {
  puts [format "  %-22s %4d nets driven" $master $count]
}

# Show only the broadcast nets
# The other nets' wires are dropped from this session's copy of the layout,
# which is never written.
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $broadcast [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image
puts "wrote $image"
