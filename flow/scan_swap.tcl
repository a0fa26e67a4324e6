source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TIE
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set tie_master [$db findMaster $scan_tie_cell]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# SWAP
# Every plain flop takes its scan twin of the same drive and flavour, under the
# same name. The twin has two more pins, so it is a new instance on the old nets.
# Anything else that holds state, but for the clock gates and the SRAMs, has no twin.
set swapped 0
set refused {}
foreach inst [flops] {
  set master [$inst getMaster]
  set twin NULL
  if {[regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> plain flavour]
      && [dict exists $scan_flop_map $plain]} {
    set twin [$db findMaster [dict get $scan_flop_map $plain]$flavour]
  }
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin $name.scan_twin]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
if {[llength $refused]} {
  error "[llength $refused] registers have no scan twin: [join [lrange $refused 0 9] {, }]"
}
connect_supplies
puts "scan swap: $swapped flops now scan flops, scan inputs tied low until stitching"

save_stage scan_swap
