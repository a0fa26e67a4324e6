set root_dir [file dirname [file dirname [file normalize [info script]]]]
set settings_file [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "$root_dir/flow/settings.tcl"}]

# TARGETS
set target_utilization 48.0
set utilization_tolerance 1.0
set frozen_die {210.384 151.200}          ;# outline of the RTL freeze, sized at the target utilization
set target_aspect 1.4
set aspect_tolerance 0.05
set target_pin_edges {
  s_axis_* north
  clk north
  rst_n north
  scan_in* north
  scan_en north
  m_axis_* south
  scan_out* south
  sample_bus_in* west
  sample_bus_out* east
}
set mirrored_orientations {R0 MX MY R180}
set min_slot 18.0
set min_row 14.0
set tap_limit 30.0
set chain_count 16
set chain_spread 0.05
set sync_first_stage {*u_reset_sync?stage1*}
set top_signal_layer M7
set strap_layers {M8 M9}
set rail_layers {M1 M2}
set longest_supply_piece 10.0
set rail_feed_limit 10.0
set site_limit 1.0
set target_cells 45000                    ;# planned size, restated from the count of release 2.1
set cells_tolerance 0.10

set failures 0
set results {}

proc result {name figure pass} {
  lappend ::results [list $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    incr ::failures
  }
  puts [format "%-24s %-60s %s" $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc load_def {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $file]
  if {$chip eq "NULL" || $chip eq ""} {
    error "cannot read $file as DEF"
  }
  return [$chip getBlock]
}

proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return none
  }
  lassign [box_of [lindex $pins 0]] x0 y0 x1 y1
  set distances [list north [expr {[$die yMax] - $y1}] south [expr {$y0 - [$die yMin]}] \
    west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}]]
  set edge none
  set nearest {}
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set edge $name
    }
  }
  return $edge
}

proc target_edge {name} {
  foreach {pattern edge} $::target_pin_edges {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return ""
}

# SETTINGS
proc check_settings {} {
  source $::settings_file
  foreach name {core_utilization core_aspect pin_edges signal_layers strap_layers rail_layers macro_halo tap_rule} {
    if {![info exists $name]} {
      error "$::settings_file sets no $name"
    }
  }
  foreach name {tech_lef cell_lefs macro_lefs macro_halo} {
    set ::$name [set $name]
  }

  result settings.utilization [format "%.1f%% set" [expr {100.0 * $core_utilization}]] \
    [expr {abs(100.0 * $core_utilization - $::target_utilization) < 1e-6}]
  result settings.aspect [format "%.2f set" $core_aspect] [expr {abs($core_aspect - $::target_aspect) < 1e-6}]

  set wrong {}
  foreach {pattern target} $::target_pin_edges {
    set edge none
    foreach {setting_edge patterns} $pin_edges {
      if {$pattern in $patterns} {
        set edge $setting_edge
      }
    }
    if {$edge ne $target} {
      lappend wrong "$pattern on $edge"
    }
  }
  result settings.pin_edges [expr {[llength $wrong] ? [join $wrong {, }] : "every interface on its edge"}] \
    [expr {![llength $wrong]}]

  lassign [split $signal_layers -] low high
  set levels {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
  set signal_ok [expr {[dict exists $levels $high] && [dict get $levels $high] <= [dict get $levels $::top_signal_layer]}]
  result settings.signal_layers "signal $signal_layers" $signal_ok
  result settings.supply_layers "rails $rail_layers, straps $strap_layers" \
    [expr {$strap_layers eq $::strap_layers && $rail_layers eq $::rail_layers}]
  result settings.tap_rule "$tap_rule um" [expr {$tap_rule <= $::tap_limit}]
}

# FLOORPLAN
proc check_floorplan {block} {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE"} {
      set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
  }
  # The outline was sized at the target from the netlist of the RTL freeze and is fixed since, so a later
  # netlist may fill it less than the target, never more.
  set utilization [expr {100.0 * $area / $core_area}]
  result utilization [format "%.1f%% (%.0f of %.0f um2), at most %.0f%% in the frozen outline" $utilization $area \
    $core_area $::target_utilization] [expr {$utilization <= $::target_utilization + $::utilization_tolerance}]

  set width [um $block [$die dx]]
  set height [um $block [$die dy]]
  set aspect [expr {$width / $height}]
  lassign $::frozen_die frozen_width frozen_height
  result outline [format "%.3f x %.3f um, aspect %.3f, frozen %.3f x %.3f um" $width $height $aspect \
    $frozen_width $frozen_height] [expr {abs($aspect - $::target_aspect) <= $::aspect_tolerance
      && abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}]
}

# MACROS, SLOTS AND KEEP-OUTS
proc check_macros {block} {
  set turned {}
  foreach inst [macros $block] {
    if {[$inst getOrient] ni $::mirrored_orientations} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  result macro_orientation [expr {[llength $turned] ? [join $turned {, }] : "[llength [macros $block]] SRAMs upright or mirrored"}] \
    [expr {[llength [macros $block]] == 6 && ![llength $turned]}]

  # A slot is the space between an SRAM edge and the next SRAM or die edge
  # that faces it. One that holds rows must be wide enough for them and the halos.
  set die [$block getDieArea]
  set boxes [lmap inst [macros $block] {box_of $inst}]
  set rows [lmap row [$block getRows] {box_of $row}]
  set narrowest {}
  set narrow {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach side {west east south north} {
      switch $side {
        west  {set limit [$die xMin]}
        east  {set limit [$die xMax]}
        south {set limit [$die yMin]}
        north {set limit [$die yMax]}
      }
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        set across [expr {$side in {west east} ? ($oy0 < $y1 && $oy1 > $y0) : ($ox0 < $x1 && $ox1 > $x0)}]
        if {!$across} {
          continue
        }
        switch $side {
          west  {if {$ox1 <= $x0} {set limit [expr {max($limit, $ox1)}]}}
          east  {if {$ox0 >= $x1} {set limit [expr {min($limit, $ox0)}]}}
          south {if {$oy1 <= $y0} {set limit [expr {max($limit, $oy1)}]}}
          north {if {$oy0 >= $y1} {set limit [expr {min($limit, $oy0)}]}}
        }
      }
      switch $side {
        west  {set slot [list $limit $y0 $x0 $y1]}
        east  {set slot [list $x1 $y0 $limit $y1]}
        south {set slot [list $x0 $limit $x1 $y0]}
        north {set slot [list $x0 $y1 $x1 $limit]}
      }
      lassign $slot sx0 sy0 sx1 sy1
      set gap [um $block [expr {$side in {west east} ? $sx1 - $sx0 : $sy1 - $sy0}]]
      if {$gap <= 0} {
        continue
      }
      set holds 0
      foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$rx0 < $sx1 && $rx1 > $sx0 && $ry0 < $sy1 && $ry1 > $sy0} {
          set holds 1
          break
        }
      }
      if {$holds} {
        if {$narrowest eq "" || $gap < $narrowest} {
          set narrowest $gap
        }
        if {$gap < $::min_slot} {
          lappend narrow [format "%s of an SRAM at (%.1f, %.1f): %.2f um" $side [um $block $x0] [um $block $y0] $gap]
        }
      }
    }
  }
  result slot_width [expr {[llength $narrow] ? [join $narrow {; }] : [format "narrowest slot with rows %.3f um" $narrowest]}] \
    [expr {![llength $narrow] && $narrowest ne ""}]

  set shortest {}
  foreach row $rows {
    lassign $row rx0 - rx1 -
    set width [um $block [expr {$rx1 - $rx0}]]
    if {$shortest eq "" || $width < $shortest} {
      set shortest $width
    }
  }
  result row_width [format "shortest row %.3f um of %d" $shortest [llength $rows]] [expr {$shortest >= $::min_row}]

  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_of $inst] cx0 cy0 cx1 cy1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$cx0 < $x1 + $halo && $cx1 > $x0 - $halo && $cy0 < $y1 + $halo && $cy1 > $y0 - $halo} {
        incr inside
        break
      }
    }
  }
  result keep_out "$inside cells inside an SRAM or its [format %.1f $::macro_halo] um halo" [expr {$inside == 0}]
}

# PINS
proc check_pins {block} {
  set misplaced {}
  set unplaced {}
  set high {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set target [target_edge $name]
    set edge [pin_edge $block $bterm]
    if {$edge eq "none"} {
      lappend unplaced $name
    } elseif {$target eq "" || $edge ne $target} {
      lappend misplaced "$name on $edge"
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $::top_signal_layer] getRoutingLevel]} {
          lappend high $name
        }
      }
    }
  }
  set problems [concat [lrange $misplaced 0 4] [lmap name [lrange $unplaced 0 4] {list $name unplaced}] \
    [lmap name [lrange $high 0 4] {list $name above $::top_signal_layer}]]
  result pin_sides [expr {[llength $problems] ? [join $problems {, }] : "$count ports on their edges"}] \
    [expr {![llength $misplaced] && ![llength $unplaced] && ![llength $high]}]
}

# SUPPLY LAYERS AND RAIL FEEDS
proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

proc check_supply {block} {
  set long {}
  set rails {}
  set feet {}
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[via_bottom $box] eq [lindex $::rail_layers 1]} {
            dict lappend feet [list [$net getName] [expr {([$box yMin] + [$box yMax]) / 2}]] \
              [expr {([$box xMin] + [$box xMax]) / 2}]
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        set length [um $block [expr {max([$box getDX], [$box getDY])}]]
        if {$layer in $::strap_layers} {
          incr straps [expr {[$box getWireShapeType] eq "STRIPE"}]
        } elseif {$layer in $::rail_layers && [$box getWireShapeType] eq "FOLLOWPIN"} {
          if {$layer eq [lindex $::rail_layers 1]} {
            lappend rails [list [$net getName] [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax]]
          }
        } elseif {$length > $::longest_supply_piece} {
          lappend long [format "%s %s %.1f um" [$net getName] $layer $length]
        }
      }
    }
  }
  result supply_layers [expr {[llength $long] ? "[llength $long] long pieces off M8/M9, such as [lindex $long 0]" : "$straps straps on [join $::strap_layers /], rails on [join $::rail_layers /], nothing else over [format %.0f $::longest_supply_piece] um"}] \
    [expr {![llength $long] && $straps > 0}]

  set worst 0.0
  set unfed 0
  foreach rail $rails {
    lassign $rail net x0 y x1
    set xs {}
    if {[dict exists $feet [list $net $y]]} {
      foreach x [dict get $feet [list $net $y]] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    if {![llength $xs]} {
      incr unfed
      set stretch [um $block [expr {$x1 - $x0}]]
    } else {
      set xs [lsort -integer $xs]
      set stretch [um $block [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]]
      foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set stretch [expr {max($stretch, [um $block [expr {$right - $left}]])}]
      }
    }
    set worst [expr {max($worst, $stretch)}]
  }
  result rail_feeds [format "%d rails, %d without a stack, longest stretch %.3f um" [llength $rails] $unfed $worst] \
    [expr {[llength $rails] > 0 && $unfed == 0 && $worst <= $::rail_feed_limit + 1e-6}]
}

# SRAM STRIPE FEEDS
# Every supply stripe of every SRAM needs a stack that reaches M8 or an M7 jumper
# of its net, since the stripes are fed from above and not through the macro.
proc check_sram_stripes {block} {
  set feet {}
  set tops {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia] && [via_bottom $box] eq "M4"} {
          dict lappend feet [$net getName] $shape
        } elseif {([$box isVia] && [via_bottom $box] eq "M7") || (![$box isVia] && [[$box getTechLayer] getName] eq "M7")} {
          dict lappend tops [$net getName] $shape
        }
      }
    }
  }
  set stripes 0
  set bare {}
  foreach inst [macros $block] {
    lassign [box_of $inst] ix0 iy0 ix1 iy1
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net_name [[$iterm getNet] getName]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set x0 [expr {$flip_x ? $ix1 - [$geometry xMax] : $ix0 + [$geometry xMin]}]
          set x1 [expr {$flip_x ? $ix1 - [$geometry xMin] : $ix0 + [$geometry xMax]}]
          set y0 [expr {$flip_y ? $iy1 - [$geometry yMax] : $iy0 + [$geometry yMin]}]
          set y1 [expr {$flip_y ? $iy1 - [$geometry yMin] : $iy0 + [$geometry yMax]}]
          incr stripes
          set fed 0
          foreach foot [expr {[dict exists $feet $net_name] ? [dict get $feet $net_name] : {}}] {
            lassign $foot fx0 fy0 fx1 fy1
            if {$fx0 >= $x1 || $fx1 <= $x0 || $fy0 >= $y1 || $fy1 <= $y0} {
              continue
            }
            foreach top [expr {[dict exists $tops $net_name] ? [dict get $tops $net_name] : {}}] {
              lassign $top tx0 ty0 tx1 ty1
              if {$tx0 < $fx1 && $tx1 > $fx0 && $ty0 < $fy1 && $ty1 > $fy0} {
                set fed 1
                break
              }
            }
            if {$fed} {
              break
            }
          }
          if {!$fed} {
            lappend bare [format "%s/%s at %.3f um" [$inst getName] [[$iterm getMTerm] getName] [um $block $y0]]
          }
        }
      }
    }
  }
  result sram_stripes [format "%d supply stripes, %d without a stack%s" $stripes [llength $bare] \
    [expr {[llength $bare] ? ", such as [join [lrange $bare 0 1] {, }]" : ""}]] [expr {$stripes > 0 && ![llength $bare]}]
}

# TAPS BESIDE THE SRAMS
# A cell needs a tap within the limit along each of its two wells. A tap in the
# same row ties both, one in the row above or below only the well it shares.
proc check_taps {block} {
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
      lassign [box_of $inst] x0 y0 x1 y1
      dict lappend taps $y0 [expr {($x0 + $x1) / 2}]
    }
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [expr {round(($::macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  set boxes [lmap inst [macros $block] {box_of $inst}]
  set checked 0
  set worst 0.0
  set far {}
  foreach row [$block getRows] {
    lassign [box_of $row] rx0 ry0 rx1 ry1
    set beside 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$rx0 < $x1 + $margin && $rx1 > $x0 - $margin && $ry0 < $y1 + $margin && $ry1 > $y0 - $margin} {
        set beside 1
      }
    }
    if {!$beside} {
      continue
    }
    incr checked
    foreach {name y} [list same $ry0 above [expr {$ry0 + $height}] below [expr {$ry0 - $height}]] {
      set near($name) [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
    }
    # The farthest point lies at a row end or halfway between two taps.
    set candidates [list $rx0 $rx1]
    set all [lsort -integer [concat $near(same) $near(above) $near(below)]]
    foreach list [list $near(same) $near(above) $near(below) $all] {
      set list [lsort -integer $list]
      foreach left [lrange $list 0 end-1] right [lrange $list 1 end] {
        set middle [expr {($left + $right) / 2}]
        if {$middle > $rx0 && $middle < $rx1} {
          lappend candidates $middle
        }
      }
    }
    foreach x $candidates {
      foreach name {same above below} {
        set distance($name) 1e9
        foreach tap $near($name) {
          set distance($name) [expr {min($distance($name), abs($tap - $x))}]
        }
      }
      set well [expr {max(min($distance(same), $distance(above)), min($distance(same), $distance(below)))}]
      set worst [expr {max($worst, [um $block $well])}]
      if {[um $block $well] > $::tap_limit && [llength $far] < 3} {
        lappend far [format "(%.1f, %.1f)" [um $block $x] [um $block $ry0]]
      }
    }
  }
  result tap_distance [format "%d rows beside the SRAMs, farthest tap %.2f um%s" $checked $worst \
    [expr {[llength $far] ? ", at [join $far {, }]" : ""}]] [expr {$checked > 0 && $worst <= $::tap_limit}]
}

# SCAN CHAINS
# The next scan flop or scan output behind a net, through the buffers and
# inverters that repair may have put on the way.
proc scan_successor {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst ""]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out\\\[* [$bterm getName]]} {
        return [list "" $bterm]
      }
    }
  }
  return {"" ""}
}

proc check_chains {block} {
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_in\\\[* $name]} {
      lappend inputs $bterm
    } elseif {[string match scan_out\\\[* $name]} {
      lappend outputs $bterm
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  set lengths {}
  set broken {}
  set bad_ends {}
  set sides {}
  foreach input $inputs {
    if {[pin_edge $block $input] ne "north"} {
      lappend sides "[$input getName] [pin_edge $block $input]"
    }
    set net [$input getNet]
    set length 0
    set last ""
    set seen {}
    while {1} {
      lassign [scan_successor $net] next port
      if {$next eq ""} {
        break
      }
      if {[dict exists $seen [$next getName]]} {
        lappend broken "[$input getName] loops"
        break
      }
      dict set seen [$next getName] 1
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    set ends_at_port 0
    if {$port ne "" && $port in $outputs} {
      set ends_at_port 1
      if {[pin_edge $block $port] ne "south"} {
        lappend sides "[$port getName] [pin_edge $block $port]"
      }
    }
    if {!$ends_at_port} {
      lappend broken "[$input getName] reaches no scan output"
    }
    if {$last ne "" && [string match $::sync_first_stage [$last getName]]} {
      lappend bad_ends "[$input getName] ends on [$last getName]"
    }
    lappend lengths $length
  }
  set total [tcl::mathop::+ 0 {*}$lengths]
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
  } else {
    set shortest 0
    set longest 0
  }
  result scan_chains [format "%d chains of %d to %d flops, %d of %d scan flops" [llength $inputs] $shortest $longest $total $scan_flops] \
    [expr {[llength $inputs] == $::chain_count && [llength $outputs] == $::chain_count && ![llength $broken]
           && $total == $scan_flops && $shortest > 0 && $longest <= (1.0 + $::chain_spread) * $shortest}]
  if {[llength $broken]} {
    puts "  [join [lrange $broken 0 4] {; }]"
  }
  result scan_ports [expr {[llength $sides] ? [join $sides {, }] : "scan_in north, scan_out south"}] [expr {![llength $sides]}]
  result scan_ends [expr {[llength $bad_ends] ? [join $bad_ends {, }] : "no chain ends on the first synchronizer stage"}] \
    [expr {![llength $bad_ends]}]
}

# SCRIPTED SITES
proc check_sites {block file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set stream [open $file]
  gets $stream header
  if {$header ne "instance\tx_um\ty_um"} {
    error "$file: unexpected header"
  }
  set count 0
  set worst 0.0
  set far {}
  while {[gets $stream line] >= 0} {
    if {[llength [split $line "\t"]] != 3} {
      error "$file: cannot read the line '$line'"
    }
    lassign [split $line "\t"] name x y
    if {![string is double -strict $x] || ![string is double -strict $y]} {
      error "$file: cannot read the line '$line'"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend far "$name missing"
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {hypot([um $block $ix] - $x, [um $block $iy] - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $::site_limit} {
      lappend far [format "%s %.2f um" $name $distance]
    }
    incr count
  }
  close $stream
  result scripted_sites [format "%d registers, farthest %.3f um from its site%s" $count $worst \
    [expr {[llength $far] ? ", [llength $far] beyond: [join [lrange $far 0 2] {, }]" : ""}]] \
    [expr {$count > 0 && ![llength $far]}]
}

# PLACED CELLS
# Cells that serve the function: logic, registers, clock tree and buffers. Taps, end caps, fill and decap are
# counted apart, since the kit's rows need them whatever the design.
proc check_cells {block} {
  set cells 0
  set taps 0
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getType] {
      CORE {incr cells}
      CORE_WELLTAP {incr taps}
    }
  }
  result placed_cells [format "%d cells, %d taps and end caps, target about %d" $cells $taps $::target_cells] \
    [expr {abs($cells - $::target_cells) <= $::cells_tolerance * $::target_cells}]
}

# RUN
set status [catch {
  check_settings
  set build_dir [expr {[info exists env(BUILD_DIR)] ? [file normalize $env(BUILD_DIR)] : "$root_dir/build/hawthorn_nse"}]
  set placed_stage [expr {[info exists env(PLACED_STAGE)] ? $env(PLACED_STAGE) : "detail_place"}]
  set sites_file [expr {[info exists env(SITES)] ? $env(SITES) : "$build_dir/bitslice/sites.tsv"}]

  set floorplan [load_def $build_dir/floorplan/hawthorn_nse.def]
  check_floorplan $floorplan
  set placed [load_def $build_dir/$placed_stage/hawthorn_nse.def]
  check_macros $placed
  check_pins $placed
  check_supply $placed
  check_sram_stripes $placed
  check_taps $placed
  check_chains $placed
  check_sites $placed $sites_file
  if {$placed_stage eq "final"} {
    check_cells $placed
  }
} message]
if {$status} {
  puts "FAIL: the check could not run: $message"
  exit 2
}
puts "[expr {[llength $results] - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
