source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

load_stage scan_swap
set block [ord::get_db_block]

# Indices of a register's name, outermost first, with the escapes taken out.
proc name_indices {name} {
  return [regexp -all -inline -- {[0-9]+(?=\])} [string map {\\ {}} $name]]
}

proc registers_matching {pattern} {
  set found {}
  foreach inst [flops] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

# ROWS
# Every row piece with its span, and what is already fixed in it (taps, endcaps).
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set site_width [[lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 3] getWidth]
set row_height [[lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 3] getHeight]

# Takes the free spot nearest to x in the row at y, on the site grid, and
# returns it; the register may sit a few sites off its column for a tap.
proc claim_site {y x width} {
  if {![dict exists $::rows $y]} {
    error "no row at [um $y] um"
  }
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
    set left [expr {$x + $step * $::site_width}]
    set right [expr {$left + $width}]
    set inside 0
    foreach piece [dict get $::rows $y] {
      lassign $piece row_left row_right orient
      if {$left >= $row_left && $right <= $row_right && ($left - $row_left) % $::site_width == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    set free 1
    if {[dict exists $::taken $y]} {
      foreach span [dict get $::taken $y] {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      dict lappend ::taken $y [list $left $right]
      return [list $left $orient]
    }
  }
  error "no free site near [um $x] um in the row at [um $y] um"
}

set sites {}
proc place_register {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [claim_site $y $x $width] left orient
  $inst setOrient $orient
  $inst setLocation $left $y
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
  lappend ::sites [list [$inst getName] $left $y]
}

# DATAPATH BAND
# The register file spans the band below the feedback group, two bits to a
# slice column, and the lanes stand under it, lane L under its own 64 bits.
set feedback_bottom {}
set output_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[string match $feedback_srams [$inst getName]]} {
      set feedback_bottom [expr {$feedback_bottom eq "" ? [$box yMin] : min($feedback_bottom, [$box yMin])}]
    } else {
      set output_west [expr {$output_west eq "" ? [$box xMin] : min($output_west, [$box xMin])}]
    }
  }
}
set core [$block getCoreArea]
set band_left [$core xMin]
set band_right [expr {$output_west - [dbu $macro_halo]}]
set columns [expr {128 / $regfile_bits_per_column}]
set pitch [expr {min([dbu $slice_pitch_max], ($band_right - $band_left) / $columns) / $site_width * $site_width}]
set strip_left [expr {$band_left + (($band_right - $band_left - $columns * $pitch) / 2) / $site_width * $site_width}]
set strip_top [expr {($feedback_bottom - [dbu $macro_halo] - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
puts [format "slice columns: %d at %.3f um from %.3f um" $columns [um $pitch] [um $strip_left]]

# REGISTER FILE
set words 0
foreach inst [registers_matching $regfile_registers] {
  lassign [name_indices [$inst getName]] word bit
  set column [expr {$bit / $regfile_bits_per_column}]
  set words [expr {max($words, $word + 1)}]
  set row [expr {($bit % $regfile_bits_per_column) * 16 + $word}]
  place_register $inst [expr {$strip_left + $column * $pitch}] [expr {$strip_top - ($row + 1) * $row_height}]
}
set lane_top [expr {$strip_top - $regfile_bits_per_column * $words * $row_height}]

# LANES
# Each register of a lane fills pairs of rows, one element wide, in pipeline
# order from the register file down. A lane takes its two elements from both
# quarters of its half of the strip, so its registers stand at the middle of
# that half, and the columns left at the inner edges of the two lanes hold the
# reduction, normalization and sequencer logic.
set lanes {}
foreach inst [registers_matching $lane_registers] {
  set plain [string map {\\ {}} [$inst getName]]
  if {![regexp {u_lane\[([0-9]+)\]\.([A-Za-z_0-9]+)} $plain -> lane register]} {
    error "cannot read the lane of [$inst getName]"
  }
  dict lappend lanes $lane [list $register $inst]
}
set lane_columns [expr {$columns / [dict size $lanes]}]
set element_columns [expr {32 / $regfile_bits_per_column}]
set lane_margin [expr {($lane_columns - $element_columns) / 2}]

# The first index of a lane register is its lane, and a second one its bit.
proc lane_bit {inst} {
  set indices [name_indices [$inst getName]]
  return [expr {[llength $indices] > 1 ? [lindex $indices end] : 0}]
}
dict for {lane members} $lanes {
  set registers {}
  foreach member $members {
    dict lappend registers [lindex $member 0] [lindex $member 1]
  }
  set order {}
  foreach stage $lane_stages {
    foreach register [lsort [dict keys $registers]] {
      if {[string match $stage* $register] && $register ni $order} {
        lappend order $register
      }
    }
  }
  foreach register [lsort [dict keys $registers]] {
    if {$register ni $order} {
      lappend order $register
    }
  }
  set row 0
  foreach register $order {
    set width 1
    foreach inst [dict get $registers $register] {
      set width [expr {max($width, [lane_bit $inst] + 1)}]
    }
    foreach inst [dict get $registers $register] {
      set bit [lane_bit $inst]
      set column [expr {$lane * $lane_columns + $lane_margin + ($bit / 2) % $element_columns}]
      set offset [expr {$row + 2 * ($bit / (2 * $element_columns)) + $bit % 2}]
      place_register $inst [expr {$strip_left + $column * $pitch}] [expr {$lane_top - ($offset + 1) * $row_height}]
    }
    incr row [expr {2 * (($width + 2 * $element_columns - 1) / (2 * $element_columns))}]
  }
}

# PASS-THROUGH
# Each stage is a column, two bits to a row, on the rows of its own pins: stage 1
# at the west edge and stage 2 at the east edge.
set endcap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
foreach {pattern port edge} [list $stage1_registers sample_bus_in west $stage2_registers sample_bus_out east] {
  foreach inst [registers_matching $pattern] {
    set bit [lindex [name_indices [$inst getName]] end]
    set pin [lindex [[$block findBTerm "$port\[$bit\]"] getBPins] 0]
    set y [expr {(([[$pin getBBox] yMin] - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
    set width [[$inst getMaster] getWidth]
    if {$edge eq "west"} {
      set x [expr {[$core xMin] + $endcap_width + ($bit % 2) * $width}]
    } else {
      set x [expr {([$core xMax] - $endcap_width - (2 - $bit % 2) * $width) / $site_width * $site_width}]
    }
    place_register $inst $x $y
  }
}

# SRAM CLOCK GATES
# Each SRAM's gate stands in the first free site of the pin channel beside the
# macro's clock pin, so the gated net is a few microns long. The wrapper's gate
# is too weak for the macro's pin and is sized up here, so the SRAM is clocked
# near the registers' mean.
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set net [[$inst findITerm clk] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match $clock_gate_cells [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  set gate [$driver getInst]
  if {![$gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]]} {
    error "cannot make [$gate getName] a $sram_gate_cell"
  }
  lassign [[$inst findITerm clk] getAvgXY] - pin_x pin_y
  set box [$inst getBBox]
  set width [[$gate getMaster] getWidth]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - [dbu $macro_halo] - $endcap_width - $width}]
  } else {
    set x [expr {[$box xMax] + [dbu $macro_halo] + $endcap_width}]
  }
  set x [expr {($x - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
  set y [expr {(($pin_y - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
  lassign [claim_site $y $x $width] left orient
  $gate setOrient $orient
  $gate setLocation $left $y
  $gate setPlacementStatus LOCKED
  $gate setDoNotTouch 1
  puts [format "%s at %.3f %.3f um, %.1f um from %s/clk" [$gate getName] [um $left] [um $y] \
    [um [expr {abs($left + $width / 2 - $pin_x) + abs($y - $pin_y)}]] [$inst getName]]
  incr gate_count
}
if {$gate_count != 6} {
  error "placed $gate_count SRAM clock gates, expected 6"
}

# SITES
set stream [open [stage_dir bitslice]/sites.tsv w]
puts $stream "instance\tx_um\ty_um"
foreach site $sites {
  lassign $site name x y
  puts $stream [format "%s\t%.3f\t%.3f" $name [um $x] [um $y]]
}
close $stream
puts "scripted registers: [llength $sites] placed and locked"

save_stage bitslice
