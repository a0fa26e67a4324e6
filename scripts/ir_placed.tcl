source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/procs.tcl

# INPUTS
set stage [setting_from_env IR_STAGE detail_place]
set power_table $::env(IR_POWER)
set supply_volts 0.7                      ;# TT, the corner of sign-off's power
set sram_allowance 3.0e-3                 ;# W added to each SRAM, the specification's figure
set limit_pct [setting_from_env IR_LIMIT_PCT 2.8]

# DESIGN
# Cell power comes from the table of a sign-off power run (instance, then total watts last), matched by name.
# Tree and repair buffers that the table holds but the placed layout lacks are counted and left out.
set_thread_count $threads
foreach library [concat $slow_libs $macro_slow_libs] {
  read_liberty [string map {_SS_ _TT_} $library]
}
read_db $build_dir/$stage/$design.odb
source $rc_script
# The platform gives M8 and M9 no resistance. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]

set stream [open $power_table]
gets $stream header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "$power_table: the header is not instance ... total_w"
}
set watts [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $stream

set matched 0
set matched_w 0.0
set missing_w 0.0
set placed [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set placed $name 1
  set power 0.0
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    incr matched
  }
  if {[[$inst getMaster] getName] eq $sram_master} {
    set power [expr {$power + $sram_allowance}]
  }
  set matched_w [expr {$matched_w + $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
dict for {name power} $watts {
  if {![dict exists $placed $name]} {
    set missing_w [expr {$missing_w + $power}]
  }
}
puts [format "power: %.2f mW on %d matched cells and the SRAMs, %.2f mW of the table's cells not in the layout" \
  [expr {1e3 * $matched_w}] $matched [expr {1e3 * $missing_w}]]

# DROP
# Each rail is fed at the bump points that the power grid stage wrote for sign-off.
set reports [stage_dir ir_$stage]
set failed {}
foreach {net voltage} [list VDD $supply_volts VSS 0.0] {
  write_bump_sources $net $voltage $reports/$net.vsrc
  foreach other {VDD VSS} other_voltage [list $supply_volts 0.0] {
    set_pdnsim_net_voltage -net $other -voltage $other_voltage
  }
  analyze_power_grid -net $net -vsrc $reports/$net.vsrc -voltage_file $reports/$net.voltage.csv

  # Worst drop over the cells' supply pins, from the voltage file.
  set stream [open $reports/$net.voltage.csv]
  gets $stream header
  set worst -1.0
  set where {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst - - x y volts
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $inst $x $y]
    }
  }
  close $stream
  if {$worst < 0} {
    error "no pin voltage in $reports/$net.voltage.csv"
  }
  set percent [expr {100.0 * $worst / $supply_volts}]
  puts [format "IR %s %.3f%% (%.1f mV at %s, %s um)" $net $percent [expr {1e3 * $worst}] \
    [lindex $where 0] [join [lrange $where 1 2] ", "]]
  if {$percent > $limit_pct} {
    lappend failed $net
  }
}
puts "IR PLACED [expr {[llength $failed] ? "FAIL" : "PASS"}]: limit $limit_pct% on each rail[expr {[llength $failed] ? ", over on [join $failed { and }]" : ""}]"
if {[llength $failed]} {
  exit 1
}
