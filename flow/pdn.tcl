source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

load_stage floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, STRAPS AND SRAM STACKS
# The M9 straps keep the centres of release 1.0, on the M7 track grid for the
# jumpers below, because the bump sites' feed points stand on them. A wider strap
# only grows about its centre. Every row piece, between the SRAMs too, must have a
# stack of each net within the feed limit of each of its ends and of the next
# stack. A stack is only made where the whole strap lies over the rail.
set strap_step [expr {$m9_pitch / 2.0}]
set m7 [$tech findLayer M7]
set m7_pitch [um [$m7 getPitchX]]
set m7_offset [um [$m7 getOffsetX]]
set m9_offset $m9_first_centre
set off_track [expr {fmod($m9_offset - $m7_offset, $m7_pitch)}]
if {abs($off_track) > 1e-6 && abs($off_track - $m7_pitch) > 1e-6} {
  error "the first M9 centre $m9_offset um is not on an M7 track"
}

set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [um [$box xMin]] [um [$box xMax]]]
}
set row_spans [lsort -unique $row_spans]

# Longest stretch of rail without a stack, over every row piece and both nets.
proc longest_stretch {offset} {
  set worst 0.0
  foreach span $::row_spans {
    lassign $span left right
    foreach first [list $offset [expr {$offset + $::strap_step}]] {
      set feeds {}
      for {set centre $first} {$centre < $right} {set centre [expr {$centre + $::m9_pitch}]} {
        if {$centre - $::m9_width / 2.0 >= $left && $centre + $::m9_width / 2.0 <= $right} {
          lappend feeds $centre
        }
      }
      if {![llength $feeds]} {
        set worst [expr {max($worst, $right - $left)}]
        continue
      }
      set worst [expr {max($worst, [lindex $feeds 0] - $left, $right - [lindex $feeds end])}]
      foreach a [lrange $feeds 0 end-1] b [lrange $feeds 1 end] {
        set worst [expr {max($worst, $b - $a)}]
      }
    }
  }
  return $worst
}

set stretch [longest_stretch $m9_offset]
puts [format "M9 straps: %.3f um wide, first centre %.3f um, longest rail stretch without a stack %.3f um" \
  $m9_width $m9_offset $stretch]
if {$stretch > $rail_feed_limit} {
  error "the M9 straps feed some rail only every $stretch um, over the limit of $rail_feed_limit um"
}
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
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

# SRAM STRIPES
# The supply pins of every SRAM are M4 stripes across its width, one box each.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc stripes_of {inst net_name} {
  set boxes {}
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"
        || [[$iterm getNet] getName] ne $net_name} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

# M8 OVER THE SRAMS
# The SRAM stacks take M8 away over the macros and their surroundings, which
# cuts the horizontal straps into pieces that only M9 joins. The gaps are filled
# again, so that M8 runs across the block. Over an SRAM and its halo the fill is
# a bridge as tall as a strap, rounded to whole stripe pitches, whose edges lie
# halfway between two stripes, so that every stack pad is either under it or
# clear of it.
proc macros_under {x0 x1 y0 y1} {
  set found {}
  set halo [dbu $::macro_halo]
  foreach inst $::macros {
    set box [$inst getBBox]
    if {[$box xMin] - $halo < $x1 && [$box xMax] + $halo > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend found $inst
    }
  }
  return $found
}

proc stripe_centres {inst net_name} {
  return [lsort -integer [lmap stripe [stripes_of $inst $net_name] {expr {([lindex $stripe 1] + [lindex $stripe 3]) / 2}}]]
}

# Halfway points between neighbouring stripes of either net.
proc stripe_gaps {inst} {
  set centres [lsort -integer [concat [stripe_centres $inst VDD] [stripe_centres $inst VSS]]]
  return [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] {expr {($low + $high) / 2}}]
}

# The bridge nearest the band whose steps down to it keep the minimum step. All
# SRAMs under it must have their stripes on the same heights.
proc bridge_span {under y0 y1} {
  set gaps [stripe_gaps [lindex $under 0]]
  set pitches [expr {round([dbu $::m8_width] / double([lindex $gaps 1] - [lindex $gaps 0]))}]
  set step [$::m8 getMinStep]
  set best {}
  foreach bottom [lrange $gaps 0 end-$pitches] top [lrange $gaps $pitches end] {
    set low [expr {abs($bottom - $y0)}]
    set high [expr {abs($y1 - $top)}]
    if {($low == 0 || $low >= $step) && ($high == 0 || $high >= $step)
        && ($best eq "" || $low + $high < [lindex $best 0])} {
      set best [list [expr {$low + $high}] $bottom $top]
    }
  }
  if {$best eq ""} {
    error "no bridge fits the stripes of [[lindex $under 0] getName] at [um $y0] um"
  }
  lassign $best - bottom top
  foreach inst [lrange $under 1 end] {
    set gaps [stripe_gaps $inst]
    if {$bottom ni $gaps || $top ni $gaps} {
      error "the stripes of [$inst getName] and [[lindex $under 0] getName] do not line up under the M8 strap at [um $y0] um"
    }
  }
  return [list $bottom $top]
}

# Fills a gap of a band, strap-wide between the SRAMs and with a bridge over
# them, and returns the strap-wide spans.
proc fill_gap {swire net_name x0 x1 y0 y1} {
  set halo [dbu $::macro_halo]
  set spans {}
  foreach inst [macros_under $x0 $x1 $y0 $y1] {
    set box [$inst getBBox]
    lappend spans [list [expr {max($x0, [$box xMin] - $halo)}] [expr {min($x1, [$box xMax] + $halo)}] $inst]
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right inst
    if {[llength $merged] && $left <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
      lset merged end 2 [concat [lindex $merged end 2] $inst]
    } else {
      lappend merged [list $left $right [list $inst]]
    }
  }
  set full {}
  set x $x0
  foreach span [concat $merged [list [list $x1 $x1 {}]]] {
    lassign $span left right under
    if {$left > $x} {
      lappend full [list $x $left]
      odb::dbSBox_create $swire $::m8 $x $y0 $left $y1 STRIPE
      lappend ::fill [list $net_name $x $y0 $left $y1]
    }
    if {$right > $left} {
      lassign [bridge_span $under $y0 $y1] bottom top
      odb::dbSBox_create $swire $::m8 $left $bottom $right $top STRIPE
      lappend ::fill [list $net_name $left $bottom $right $top]
      lappend ::bridges [list $net_name $left $bottom $right $top $under]
    }
    set x [expr {max($x, $right)}]
  }
  return $full
}

set m8 [$tech findLayer M8]
set die [$block getDieArea]
set full_spans {}
set fill {}
set bridges {}
foreach net_name {VDD VSS} {
  set spans {}
  foreach box [supply_shapes $net_name] {
    if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getWireShapeType] eq "STRIPE"} {
      dict lappend spans [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
  }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  dict for {band ranges} $spans {
    lassign $band y0 y1
    set x [$die xMin]
    foreach range [concat [lsort -integer -index 0 $ranges] [list [list [$die xMax] [$die xMax]]]] {
      lassign $range left right
      if {$left > $x} {
        foreach span [fill_gap $swire $net_name $x $left $y0 $y1] {
          dict lappend full_spans $band $span
        }
      }
      if {$right > $left} {
        dict lappend full_spans $band [list $left $right]
      }
      set x [expr {max($x, $right)}]
    }
  }
}
puts "M8 fill: [llength $fill] pieces, [llength $bridges] of them bridges over SRAMs"

# Strap-wide M8 on each band, as runs without a break.
set pieces {}
dict for {band spans} $full_spans {
  lassign $band y0 y1
  set run {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {[llength $run] && $left <= [lindex $run 1]} {
      lset run 1 [expr {max([lindex $run 1], $right)}]
    } else {
      if {[llength $run]} {
        lappend pieces [list [lindex $run 0] $y0 [lindex $run 1] $y1]
      }
      set run [list $left $right]
    }
  }
  lappend pieces [list [lindex $run 0] $y0 [lindex $run 1] $y1]
}

# JUMPERS
# A stack from an M9 strap cannot pass an M8 strap of either net, so the rails
# under every M8 strap get no feed from above, and neither do the SRAM stripes of
# the other net under a bridge. Each M9 strap therefore carries a short M7 jumper
# across every M8 strap or bridge that it crosses. Stacks join the rails or
# stripes under the M8 to the jumper, and its ends reach past both edges to M9.
# The ends are drawn again as landings, since a via to M9 is only made where the
# whole overlap of two shapes is clear of M8. An end that would reach over an
# SRAM stops at its halo, where no rails lie, and takes no landing.
set straps {}
set rails {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach box [supply_shapes $net_name] {
    if {[$box isVia]} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {[$box getWireShapeType] eq "STRIPE" && $layer eq "M9"} {
      lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && $layer eq [lindex $rail_layers 1]} {
      dict lappend rails $net_name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set straps [lsort -unique $straps]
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

proc track_near {x} {
  return [expr {$::track_offset + round(($x - $::track_offset) / double($::track_pitch)) * $::track_pitch}]
}


set jumpers 0
foreach vertical $straps {
  lassign $vertical net_name x0 - x1 -
  set centre [track_near [expr {($x0 + $x1) / 2}]]
  set left [expr {$centre - $half_width}]
  set right [expr {$centre + $half_width}]
  foreach piece $pieces {
    lassign $piece piece_left y0 piece_right y1
    if {$left < $piece_left || $right > $piece_right} {
      continue
    }
    set bottom [jumper_end $net_name [expr {$y0 - $reach}] -1]
    set top [jumper_end $net_name [expr {$y1 + $reach}] 1]
    set ends {bottom top}
    foreach inst $macros {
      set box [$inst getBBox]
      if {[overlaps $box $left $bottom $right $top]} {
        if {[$box yMin] > ($y0 + $y1) / 2} {
          set top [expr {[$box yMin] - [dbu $macro_halo]}]
          set ends [lsearch -all -inline -not $ends top]
        } else {
          set bottom [expr {[$box yMax] + [dbu $macro_halo]}]
          set ends [lsearch -all -inline -not $ends bottom]
        }
      }
    }
    if {![llength $ends] || $top - $bottom < 2 * $landing} {
      continue
    }
    set swire [dict get $jumper_wires $net_name]
    odb::dbSBox_create $swire $jumper_layer_object $left $bottom $right $top STRIPE
    if {"bottom" in $ends} {
      odb::dbSBox_create $swire $jumper_layer_object $left $bottom $right [expr {$bottom + $landing}] STRIPE
    }
    if {"top" in $ends} {
      odb::dbSBox_create $swire $jumper_layer_object $left [expr {$top - $landing}] $right $top STRIPE
    }
    incr jumpers
  }
}
puts "jumpers: $jumpers on $jumper_layer over the rails"

# SRAM JUMPERS
# Over an SRAM a jumper runs along the column of stacks that its M9 strap drops
# to the stripes. The stacks under the bridge stop at the jumper, and the jumper
# reaches on over the next stacks on either side, whose own vias take it to M9.
# It needs no landings, which would not fit between the stack pads.
set clearance [dbu $bridge_clearance]
set m4_level [[$tech findLayer M4] getRoutingLevel]
set m8_level [$m8 getRoutingLevel]
set columns {}
foreach net_name {VDD VSS} {
  foreach box [supply_shapes $net_name] {
    if {[$box isVia] && [via_level $box] == $m4_level} {
      dict lappend columns $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set sram_jumpers 0
set sram_jumper_boxes {}
set stopped 0
foreach bridge $bridges {
  lassign $bridge bridge_net bridge_left bridge_bottom bridge_right bridge_top under
  foreach vertical $straps {
    lassign $vertical net_name x0 - x1 -
    if {$net_name eq $bridge_net || $x1 <= $bridge_left || $x0 >= $bridge_right} {
      continue
    }
    foreach inst $under {
      set box [$inst getBBox]
      set xs {}
      set ys {}
      foreach foot [dict get $columns $net_name] {
        lassign $foot x y
        if {$x > $x0 && $x < $x1 && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          lappend xs $x
          lappend ys $y
        }
      }
      set xs [lsort -integer -unique $xs]
      if {![llength $xs]} {
        continue
      }
      if {[llength $xs] > 1} {
        error "the $net_name stacks of [$inst getName] under the strap at [um $x0] um stand in [llength $xs] columns"
      }
      set ys [lsort -integer -unique $ys]
      set below [lmap y $ys {expr {$y < $bridge_bottom - $clearance ? $y : [continue]}}]
      set above [lmap y $ys {expr {$y > $bridge_top + $clearance ? $y : [continue]}}]
      if {[llength $below] < $jumper_feet || [llength $above] < $jumper_feet} {
        error "the $net_name jumper over [$inst getName] at [um $bridge_bottom] um does not fit on the SRAM"
      }
      set half_pitch [expr {([lindex $above 1] - [lindex $above 0]) / 2}]
      set bottom [expr {[lindex $below end-[expr {$jumper_feet - 1}]] - $half_pitch}]
      set top [expr {[lindex $above [expr {$jumper_feet - 1}]] + $half_pitch}]
      set centre [track_near [lindex $xs 0]]
      set left [expr {$centre - $half_width}]
      set right [expr {$centre + $half_width}]
      foreach foot [supply_shapes $net_name] {
        if {[$foot isVia] && [via_level $foot] >= $m8_level - 1
            && [overlaps $foot $left [expr {$bridge_bottom - $clearance}] $right [expr {$bridge_top + $clearance}]]} {
          odb::dbSBox_destroy $foot
          incr stopped
        }
      }
      odb::dbSBox_create [dict get $jumper_wires $net_name] $jumper_layer_object $left $bottom $right $top STRIPE
      lappend sram_jumper_boxes [list $net_name $left $bottom $right $top]
      incr sram_jumpers
    }
  }
}
puts "jumpers: $sram_jumpers on $jumper_layer over the SRAMs, $stopped stack vias to M8 and M9 taken off under them"

# SRAM STACKS UNDER THE BRIDGES
# A stack under a bridge of its own net lands on the bridge, which gets vias of
# its own to the M9 strap, so the stack's via to M9 goes. Nothing of the other
# net may come within the clearance of any fill.
set trimmed 0
foreach net_name {VDD VSS} {
  foreach box [supply_shapes $net_name] {
    if {![$box isVia] || [via_level $box] < $m8_level - 1} {
      continue
    }
    foreach piece $fill {
      lassign $piece other x0 y0 x1 y1
      if {$other eq $net_name && [via_level $box] == $m8_level && [overlaps $box $x0 $y0 $x1 $y1]} {
        odb::dbSBox_destroy $box
        incr trimmed
        break
      }
      if {$other ne $net_name && [overlaps $box $x0 [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]]} {
        error "a $net_name via at ([um [$box xMin]], [um [$box yMin]]) um comes within [um $clearance] um of $other fill"
      }
    }
  }
}
puts "SRAM stacks ending on a bridge: $trimmed"

# ROW-END FEEDS
# A row piece that ends at an SRAM halo or at the core edge may run up to the
# feed limit past its last stack, and a clock or repair buffer at that end then
# loses 20 to 30 mV on the rails alone at the 833 ps activity. Where the nearest
# M9 strap of a net lies more than the reach from the end of a piece, M7 pieces
# of that net stand at the end, over all the rows that end there. Like the
# jumpers, each piece is short, centred on an M8 strap of its net, and takes a
# via to that strap and a stack to every rail of its net under it. The column
# moves a track at a time away from the end until it clears the other net's M7
# and M9, since a piece under an M9 strap of the other net would block its
# stacks.
proc nearest_strap {net_name left right end} {
  set best ""
  foreach vertical $::straps {
    lassign $vertical strap_net x0 - x1 -
    if {$strap_net ne $net_name || $x0 < $left || $x1 > $right} {
      continue
    }
    set distance [expr {abs(($x0 + $x1) / 2 - $end)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc other_net {net_name} {
  return [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
}

proc clear_of {boxes x0 y0 x1 y1 gap} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 + $gap && $bx1 > $x0 - $gap && $by0 < $y1 + $gap && $by1 > $y0 - $gap} {
      return 0
    }
  }
  return 1
}

set reach [dbu $row_end_reach]
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {side end} [list left [$box xMin] right [$box xMax]] {
    foreach net_name {VDD VSS} {
      set distance [nearest_strap $net_name [$box xMin] [$box xMax] $end]
      if {$distance eq "" || $distance > $reach} {
        dict lappend ends [list $side $end $net_name] [list [$box yMin] [$box yMax]]
      }
    }
  }
}

# Shapes that a piece of a net must clear: the other net's M7 and M9, and the
# M8 straps of its own net, which it must cross.
set blocking {VDD {} VSS {}}
set m8_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach box [supply_shapes $net_name] {
    if {[$box isVia]} {
      continue
    }
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layer [[$box getTechLayer] getName]
    if {$layer in [list $jumper_layer M9]} {
      dict lappend blocking [other_net $net_name] $shape
    } elseif {$layer eq "M8"} {
      dict lappend m8_straps $net_name $shape
    }
  }
}

set piece_limit [dbu $row_end_piece]
set piece_gap [dbu $row_end_spacing]
set row_end_pieces 0
set row_end_columns 0
dict for {key spans} $ends {
  lassign $key side end net_name
  set direction [expr {$side eq "left" ? 1 : -1}]
  set offset [dbu [dict get $row_end_offset $net_name]]
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {[llength $runs] && $y0 <= [lindex $runs end 1]} {
      lset runs end 1 [expr {max([lindex $runs end 1], $y1)}]
    } else {
      lappend runs [list $y0 $y1]
    }
  }
  foreach run $runs {
    lassign $run y0 y1
    set placed 0
    for {set step 0} {$step < 80} {incr step} {
      set centre [track_near [expr {$end + $direction * ($offset + $step * $track_pitch)}]]
      set x0 [expr {$centre - $half_width}]
      set x1 [expr {$centre + $half_width}]
      if {[clear_of [dict get $blocking $net_name] $x0 $y0 $x1 $y1 $piece_gap]} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no room for the $net_name row-end column at [um $end] um from [um $y0] to [um $y1] um"
    }

    # One piece for each M8 strap of the net that crosses the column, reaching
    # halfway to the next strap, at most the piece limit long, and kept on the
    # run's end rows where the limit trims it.
    set centres {}
    foreach strap [dict get $m8_straps $net_name] {
      lassign $strap sx0 sy0 sx1 sy1
      set middle [expr {($sy0 + $sy1) / 2}]
      if {$sx0 <= $x0 && $sx1 >= $x1 && $sy1 > $y0 && $sy0 < $y1} {
        lappend centres $middle
      }
    }
    set centres [lsort -integer -unique $centres]
    foreach centre_y $centres index [lsearch -all $centres *] {
      set low [expr {$index == 0 ? $y0 : ([lindex $centres $index-1] + $centre_y) / 2 + $piece_gap / 2}]
      set high [expr {$index == [llength $centres] - 1 ? $y1 : ($centre_y + [lindex $centres $index+1]) / 2 - $piece_gap / 2}]
      set low [expr {max($low, $y0)}]
      set high [expr {min($high, $y1)}]
      if {$high - $low > $piece_limit} {
        if {$low == $y0} {
          set high [expr {$low + $piece_limit}]
        } elseif {$high == $y1} {
          set low [expr {$high - $piece_limit}]
        } else {
          set low [expr {$centre_y - $piece_limit / 2}]
          set high [expr {$centre_y + $piece_limit / 2}]
        }
      }
      if {$low >= $high} {
        continue
      }
      odb::dbSBox_create [dict get $jumper_wires $net_name] $jumper_layer_object $x0 $low $x1 $high STRIPE
      dict lappend blocking [other_net $net_name] [list $x0 $low $x1 $high]
      incr row_end_pieces
    }
    incr row_end_columns
  }
}
puts "row-end columns: $row_end_columns on $jumper_layer, in $row_end_pieces pieces of at most [um $piece_limit] um"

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

# SRAM STRIPE FEEDS
# Every supply stripe of every SRAM takes a stack that reaches M8 or a jumper.
set feet {VDD {} VSS {}}
set tops {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach box [supply_shapes $net_name] {
    if {[$box isVia] && [via_level $box] == $m4_level} {
      dict lappend feet $net_name $box
    } elseif {[$box isVia] && [via_level $box] == $m8_level - 1} {
      dict lappend tops $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach jumper $sram_jumper_boxes {
    if {[lindex $jumper 0] eq $net_name} {
      dict lappend tops $net_name [lrange $jumper 1 end]
    }
  }
}
set bare {}
set stripe_count 0
foreach inst $macros {
  foreach net_name {VDD VSS} {
    foreach stripe [stripes_of $inst $net_name] {
      incr stripe_count
      lassign $stripe x0 y0 x1 y1
      set fed 0
      foreach foot [dict get $feet $net_name] {
        if {![overlaps $foot $x0 $y0 $x1 $y1]} {
          continue
        }
        foreach top [dict get $tops $net_name] {
          if {[overlaps $foot {*}$top]} {
            set fed 1
            break
          }
        }
        if {$fed} {
          break
        }
      }
      if {!$fed} {
        lappend bare "[$inst getName] $net_name at [um $y0] um"
      }
    }
  }
}
if {[llength $bare]} {
  error "[llength $bare] of $stripe_count SRAM supply stripes have no stack up to M8 or a jumper, such as [join [lrange $bare 0 2] {, }]"
}
puts "SRAM stripes: $stripe_count, each with a stack up to M8 or a jumper"

# FEED POINTS
# Bump sites sit on a 50 um pitch for each net, alternating along x, and each
# SRAM group gets a site of each net. A site is given as points on the M9 straps
# under its pad, for the drop analysis.
proc site_points {net_name x y} {
  set half_pad [dbu [expr {$::bump_pad / 2.0}]]
  set step [dbu $::bump_point_step]
  set points {}
  foreach vertical $::straps {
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
puts $stream "# Feed points of the bump sites, written by flow/pdn.tcl"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $stream
puts "feed points: [llength [dict get $sources VDD]] VDD, [llength [dict get $sources VSS]] VSS at [llength $sites] sites"

check_supplies [stage_dir pdn]

# The router does not mend supply wires, so the grid must pass its checker alone.
drt::check_drc -output_file [stage_dir pdn]/drc.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
if {$violations > 0} {
  error "the power grid has $violations routing violations (see [stage_dir pdn]/drc.rpt)"
}

save_stage pdn
