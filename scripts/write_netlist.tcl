source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/procs.tcl

set stage [setting_from_env NETLIST_STAGE scan_stitch]
set netlist_file [file normalize $::env(NETLIST_OUT)]
load_stage $stage
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Taps, end caps and fill have no timing view, and stay out of every netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock] && $name ni $physical && ![llength [get_lib_cells -quiet */$name]]} {
    lappend physical $name
  }
}
puts "physical-only cells left out: [join $physical {, }]"

file mkdir [file dirname $netlist_file]
write_verilog -remove_cells $physical $netlist_file

# COPY WITHOUT DROPPED PORTS
# The RTL ties the scan outputs low until stitching, so the copy for the equivalence check drops those ports
# and keeps their nets as internal wires.
if {[info exists ::env(DROP_PORTS_OUT)]} {
  set dropped 0
  foreach bterm [$block getBTerms] {
    if {[regsub {\[.*} [$bterm getName] {}] in $::env(DROP_PORTS)} {
      odb::dbBTerm_destroy $bterm
      incr dropped
    }
  }
  if {!$dropped} {
    error "no port matches $::env(DROP_PORTS)"
  }
  set copy_file [file normalize $::env(DROP_PORTS_OUT)]
  file mkdir [file dirname $copy_file]
  write_verilog -remove_cells $physical $copy_file
  puts "$dropped ports dropped in [file tail $copy_file]"
}
