source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

load_stage global_place
set block [ord::get_db_block]

proc port_bit {name} {
  return [lindex [regexp -all -inline -- {[0-9]+(?=\])} $name] end]
}

proc ports_of {prefix} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$prefix\\\[*" [$bterm getName]]} {
      lappend found [list [port_bit [$bterm getName]] $bterm]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# CHAINS BY LOCATION
# The flops are cut into vertical stripes of equal count, west to east, one
# stripe a chain. Each chain runs from north to south through bands two rows
# high, turning at the end of each band.
set chain_count $scan_chain_count
set scan_inputs [ports_of $scan_in_ports]
set scan_outputs [ports_of $scan_out_ports]
if {[llength $scan_inputs] != $chain_count || [llength $scan_outputs] != $chain_count} {
  error "expected $chain_count scan inputs and outputs, found [llength $scan_inputs] and [llength $scan_outputs]"
}

set registers {}
foreach inst [flops] {
  lassign [$inst getLocation] x y
  lappend registers [list $inst $x $y]
}
set registers [lsort -integer -index 1 $registers]
set total [llength $registers]
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set stripe [lsort -integer -decreasing -index 2 [lrange $registers $first $last]]
  set bands {}
  foreach entry $stripe {
    dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
  }
  set order {}
  set turn 0
  foreach key [lsort -integer -decreasing [dict keys $bands]] {
    set members [lsort -integer -index 1 [dict get $bands $key]]
    if {$turn % 2} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap entry $members {lindex $entry 0}]
    incr turn
  }

  # A chain never ends on the first stage of the reset synchronizer, which
  # would take the scan output through a crossing.
  if {[string match $sync_first_stage [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  lappend chains $order
}

# Takes away the cells that drove a net which now has no load, back to the
# first cell whose output is still read.
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne "" && ![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}

# STITCH
set tie [$block findInst scan_tie_low]
set tie_net [$block findNet scan_tie_low]
set stream [open [stage_dir scan_stitch]/chains.tsv w]
puts $stream "chain\tposition\tinstance"
set chain 0
foreach order $chains {
  set input [lindex $scan_inputs $chain]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }
  set position 0
  foreach inst $order {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_$position]
      $qn connect $net
    }
    $inst setDoNotTouch $kept
    puts $stream "$chain\t$position\t[$inst getName]"
    incr position
  }

  # The scan output leaves its tie and takes the last flop of the chain.
  set output [lindex $scan_outputs $chain]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    remove_dead_logic $old
  }
  $output connect $net
  incr chain
}
close $stream

if {[llength [$tie_net getITerms]] > 1} {
  error "scan inputs still tied after stitching"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

set lengths [lmap order $chains {llength $order}]
puts "scan chains: $chain_count, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

save_stage scan_stitch
