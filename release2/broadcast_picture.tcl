# Broadcast picture

source [file join $::env(FLOW_DIR) settings.tcl]
set image $::env(IMAGE)

# Read the final layout
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/9_final.def
set block [ord::get_db_block]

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
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $broadcast [$net getName]]} continue
    dict set broadcast [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set controller_registers [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set input [$iterm getNet]
      if {$input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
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
