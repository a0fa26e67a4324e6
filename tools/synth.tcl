# SETTINGS
set top $env(TOP)
set out_dir $env(SYNTH_DIR)
set equiv_dir $out_dir/equiv
set report_dir $out_dir/reports
file mkdir $report_dir $equiv_dir/in
set_thread_count $env(THREADS)

# LIBRARIES
# The kit's slow corner in three flavours, with the SRAM last because the first file sets the units (ps, fF).
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*]
    }
}
lappend libraries $lib_dir/fakeram_256x128.lib
foreach library $libraries {
    read_liberty $library
}

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [glob $lef_dir/asap7sc7p5t_28_{L,SL,R}_1x_*.lef] $lef_dir/fakeram_256x128.lef
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, so every register maps to DFFHQN and the layout swaps it for SDFH.
# Scan flops, latches and falling-edge or reset flops are not used, nor the x1p and xp sizes, which the kit's flow platform also bars.
set_dont_use {DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
read_rtl -top $top {*}$env(RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SDC)

# The clock gates are instantiated in RTL and stay as written, also where an enable turns out constant.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $equiv_dir/in/stages

# NETLIST
write_netlist $out_dir/$top.v
write_netlist $equiv_dir/in/$top.v
write_register_record $report_dir/registers.tsv

# REPORTS
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_design_area > $report_dir/area.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_check_types > $report_dir/design_rules.txt
report_self_check > $report_dir/self_check.txt

# SUMMARY
# Standard cells by flavour and registers by unit, for the run table and the SLVT limit.
set cells [get_cells * -filter "ref_name =~ *_ASAP7_75t_*"]
set registers {}
foreach register [all_registers -cells] {
    if {[string match *_ASAP7_75t_* [get_property $register ref_name]]} {
        lappend registers $register
    }
}
set summary [open $report_dir/summary.txt w]
puts $summary "standard_cells [llength $cells]"
puts $summary "registers [llength $registers]"
set area 0.0
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
}
puts $summary [format "standard_cell_area %.1f" $area]
foreach {flavour suffix} {lvt L slvt SL rvt R} {
    set count [llength [get_cells * -filter "ref_name =~ *_ASAP7_75t_$suffix"]]
    puts $summary [format "%s_cells %d %.1f%%" $flavour $count [expr {100.0 * $count / [llength $cells]}]]
}
# A register belongs to the chain of instances (u_*) that leads to it, without their indexes.
set units {}
foreach register $registers {
    set path {}
    foreach part [lrange [split [get_full_name $register] .] 0 end-1] {
        if {![string match u_* $part]} {
            break
        }
        lappend path [regsub {\[.*} $part {}]
    }
    dict incr units [expr {[llength $path] ? [join $path .] : "top"}]
}
dict for {unit count} $units {
    puts $summary "registers_$unit $count"
}
close $summary

# EQUIVALENCE JOB
# The reference is the RTL as read, with the SRAM as a black box that is compared at its pins.
# The netlist must agree whatever an x of the RTL holds, so the findings that name one are for reading, not for the job.
write_reference -findings $equiv_dir/in/reference.findings $equiv_dir/in/reference.v

set job [open $equiv_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/$top.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join $libraries {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $env(THREADS)"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
