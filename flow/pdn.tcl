source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

load_stage floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, STRAPS AND SRAM STACKS
# The M9 straps are centred on the core, so that both ends of every rail lie
# within one pitch of a strap of its net, and each strap sits on an M7 track for
# the jumpers below.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set strap_step [expr {$m9_pitch / 2.0}]
set m9_offset [expr {($core_width - floor(($core_width - $strap_width) / $strap_step) * $strap_step) / 2.0}]
set m7 [$tech findLayer M7]
set m7_pitch [um [$m7 getPitchX]]
set m7_offset [um [$m7 getOffsetX]]
set m9_offset [expr {$m7_offset + ceil(($m9_offset - $m7_offset) / $m7_pitch) * $m7_pitch}]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# The vertical metal of every stack is held to its minimum width, a single
# column of cuts, because the kit's rules allow no M7 wider than 0.64 um and a
# V6 array across a 1.6 um strap breaks the cut spacing.
define_pdn_grid -name srams -macro -cells $sram_master -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M9} -min_width_layers {M5 M7}
pdngen

proc supply_shapes {net_name} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      lappend shapes $box
    }
  }
  return $shapes
}

proc via_level {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getRoutingLevel]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# M8 OVER THE SRAMS
# The SRAM stacks take M8 away over every macro and its halo, which cuts the
# horizontal straps into pieces that only M9 joins. The gaps are filled again,
# so that M8 runs across the block, and the stacks in the way go below.
set m8 [$tech findLayer M8]
set die [$block getDieArea]
set bridges {}
foreach net_name {VDD VSS} {
  set pieces {}
  foreach box [supply_shapes $net_name] {
    if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getWireShapeType] eq "STRIPE"} {
      dict lappend pieces [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
  }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  dict for {band spans} $pieces {
    lassign $band y0 y1
    set x [$die xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$die xMax] [$die xMax]]]] {
      lassign $span left right
      if {$left > $x} {
        odb::dbSBox_create $swire $m8 $x $y0 $left $y1 STRIPE
        lappend bridges [list $net_name $x $y0 $left $y1]
      }
      set x [expr {max($x, $right)}]
    }
  }
}
# JUMPERS
# A stack from an M9 strap cannot pass an M8 strap of either net, so the rails
# under every M8 strap get no feed from above. Each M9 strap therefore carries a
# short M7 jumper across every M8 strap near rows. Stacks join the rails under
# the strap to the jumper, and its ends reach past both edges to M9. The ends are
# drawn again as landings, since a via to M9 is only made where the whole overlap
# of two shapes is clear of M8.
set straps {M8 {} M9 {}}
set rails {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach box [supply_shapes $net_name] {
    if {[$box isVia]} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {[$box getWireShapeType] eq "STRIPE" && [dict exists $straps $layer]} {
      dict lappend straps $layer [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && $layer eq [lindex $rail_layers 1]} {
      dict lappend rails $net_name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
foreach net_name {VDD VSS} {
  dict set rails $net_name [lsort -integer -unique [dict get $rails $net_name]]
}

# Each end of a jumper stops just past a rail of its own net, clear of the next
# rail of the other net and of the stack that feeds it.
proc jumper_end {net_name y direction} {
  set ends [dict get $::rails $net_name]
  if {$direction > 0} {
    set rail [lindex $ends end]
    foreach candidate $ends {
      if {$candidate >= $y} {
        set rail $candidate
        break
      }
    }
  } else {
    set rail [lindex $ends 0]
    foreach candidate $ends {
      if {$candidate <= $y} {
        set rail $candidate
      }
    }
  }
  return [expr {$rail + $direction * [dbu $::jumper_overhang]}]
}

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set jumper_layer_object [$tech findLayer $jumper_layer]
set track_pitch [$jumper_layer_object getPitchX]
set track_offset [$jumper_layer_object getOffsetX]
set half_width [expr {[dbu $jumper_width] / 2}]
set reach [dbu $jumper_reach]
set landing [dbu $jumper_landing]
set jumper_wires {}
foreach net_name {VDD VSS} {
  dict set jumper_wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set bands [lsort -unique [lmap horizontal [dict get $straps M8] {list [lindex $horizontal 2] [lindex $horizontal 4]}]]
set jumper_boxes {}
set jumpers 0
foreach vertical [lsort -unique [dict get $straps M9]] {
  lassign $vertical net_name x0 - x1 -
  set centre [expr {$track_offset + round((($x0 + $x1) / 2.0 - $track_offset) / $track_pitch) * $track_pitch}]
  set left [expr {$centre - $half_width}]
  set right [expr {$centre + $half_width}]
  foreach band $bands {
    lassign $band y0 y1
    set swire [dict get $jumper_wires $net_name]
    set bottom [jumper_end $net_name [expr {$y0 - $reach}] -1]
    set top [jumper_end $net_name [expr {$y1 + $reach}] 1]
    set over_macro 0
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$left >= $kx0 && $right <= $kx1 && $bottom >= $ky0 && $top <= $ky1} {
        set over_macro 1
      }
    }
    if {$over_macro} {
      continue
    }
    odb::dbSBox_create $swire $jumper_layer_object $left $bottom $right $top STRIPE
    lappend jumper_boxes [list $left $bottom $right $top]
    odb::dbSBox_create $swire $jumper_layer_object $left $bottom $right [expr {$bottom + $landing}] STRIPE
    odb::dbSBox_create $swire $jumper_layer_object $left [expr {$top - $landing}] $right $top STRIPE
    incr jumpers
  }
}
puts "jumpers: $jumpers on $jumper_layer"

# SRAM STACKS IN THE WAY
# A stack goes as a whole: its vias, cuts and patches share one stripe and one
# M9 strap. It goes if any part comes within the clearance of a bridge of the
# other net, sticks out of a bridge of its own net, or meets a jumper. The SRAM
# stripes that lose their stack are fed through the stripes of the same pin.
set clearance [dbu $bridge_clearance]
set m4_level [[$tech findLayer M4] getRoutingLevel]
set strap_dbu [expr {[dbu $m9_pitch] / 2}]
set strap_start [expr {[dbu $m9_offset] - $strap_dbu / 2}]
set stack_parts {}
foreach net_name {VDD VSS} {
  foreach box [supply_shapes $net_name] {
    if {[$box isVia]} {
      set level [via_level $box]
    } elseif {[$box getWireShapeType] ni {STRIPE FOLLOWPIN}} {
      set level [[$box getTechLayer] getRoutingLevel]
    } else {
      continue
    }
    if {$level >= $m4_level} {
      set strap [expr {([$box xCenter] - $strap_start) / $strap_dbu}]
      dict lappend stack_parts [list $net_name $strap [$box yCenter]] $box
    }
  }
}
set blockers {}
foreach jumper $jumper_boxes {
  foreach keepout $keepouts {
    if {[lindex $jumper 0] < [lindex $keepout 2] && [lindex $jumper 2] > [lindex $keepout 0]
        && [lindex $jumper 1] < [lindex $keepout 3] && [lindex $jumper 3] > [lindex $keepout 1]} {
      lappend blockers $jumper
      break
    }
  }
}
set removed_stacks 0
dict for {centre parts} $stack_parts {
  set net_name [lindex $centre 0]
  set hit 0
  foreach box $parts {
    foreach bridge $bridges {
      lassign $bridge other x0 y0 x1 y1
      if {[overlaps $box $x0 [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]]
          && ($other ne $net_name || [$box yMin] < $y0 || [$box yMax] > $y1)} {
        set hit 1
      }
    }
    foreach jumper $blockers {
      if {[overlaps $box {*}$jumper]} {
        set hit 1
      }
    }
  }
  if {$hit} {
    foreach box $parts {
      odb::dbSBox_destroy $box
    }
    incr removed_stacks
  }
}
puts "M8 bridges: [llength $bridges], SRAM stacks removed: $removed_stacks"

# RAIL STACKS
# The stacks onto the jumpers keep one column of cuts for the same reasons.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name stacks
add_pdn_connect -grid stacks -layers [list [lindex $rail_layers 1] M9] -min_width_layers {M3 M5 M7}
add_pdn_connect -grid stacks -layers [list [lindex $rail_layers 1] $jumper_layer] -max_columns 1
add_pdn_connect -grid stacks -layers [list $jumper_layer M8] -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid stacks -layers [list $jumper_layer M9]
add_pdn_connect -grid stacks -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
pdngen -failed_via_report [stage_dir pdn]/failed_vias.rpt

# FEED POINTS
# Bump sites sit on a 50 um pitch for each net, alternating along x, and each
# SRAM group gets a site of each net. A site is given as points on the M9 straps
# under its pad, for the drop analysis.
proc site_points {net_name x y} {
  set half_pad [dbu [expr {$::bump_pad / 2.0}]]
  set step [dbu $::bump_point_step]
  set points {}
  foreach vertical [lsort -unique [dict get $::straps M9]] {
    lassign $vertical strap_net x0 - x1 -
    set centre [expr {($x0 + $x1) / 2}]
    if {$strap_net eq $net_name && abs($centre - $x) <= $half_pad} {
      for {set point [expr {$y - $half_pad + $step / 2}]} {$point < $y + $half_pad} {incr point $step} {
        lappend points [format {["M9", %.3f, %.3f]} [um $centre] [um $point]]
      }
    }
  }
  return $points
}

set pitch [dbu $bump_pitch]
set half_pad [dbu [expr {$bump_pad / 2.0}]]
set rows [expr {([$die dy] - 2 * $half_pad) / $pitch + 1}]
set columns [expr {([$die dx] - 2 * $half_pad) / ($pitch / 2) + 1}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch / 2) / 2}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend sites [list [lindex {VDD VSS} [expr {($row + $column) % 2}]] \
      [expr {$first_x + $column * $pitch / 2}] [expr {$first_y + $row * $pitch}]]
  }
}

set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set group [expr {[string match $feedback_srams [$inst getName]] ? "feedback" : "output"}]
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x0 y0 x1 y1
      dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
dict for {group box} $groups {
  lassign $box x0 y0 x1 y1
  foreach net_name {VDD VSS} {
    set over 0
    foreach site $sites {
      lassign $site site_net x y
      if {$site_net eq $net_name && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set over 1
      }
    }
    if {!$over} {
      set x [expr {($x0 + $x1) / 2 + ($net_name eq "VDD" ? -$pitch / 4 : $pitch / 4)}]
      lappend sites [list $net_name $x [expr {($y0 + $y1) / 2}]]
    }
  }
}

set sources {VDD {} VSS {}}
foreach site $sites {
  lassign $site net_name x y
  dict set sources $net_name [concat [dict get $sources $net_name] [site_points $net_name $x $y]]
}
set stream [open [stage_dir pdn]/power_sources.toml w]
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $stream
puts "feed points: [llength [dict get $sources VDD]] VDD, [llength [dict get $sources VSS]] VSS at [llength $sites] sites"

check_supplies [stage_dir pdn]

save_stage pdn
