source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

set_thread_count $threads
set reports [stage_dir cts]

# DESIGN
read_corner_libraries
read_db $build_dir/detail_place/$design.odb
read_sdc_strict $func_sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CLOCK WIRE ESTIMATE
# The platform's clock value (51 ohm/um) averages the low layers. The tree is routed from M4 up, so it is
# estimated on M5 (19 ohm/um), which keeps the builder from adding buffers against resistance the wires won't have.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM CLOCK GATES
# The builder would put the six SRAMs on a tree of their own, clocked well ahead of the registers that feed
# them, even behind their gates. Each gate's clock pin comes off the net here and is hung on the register
# tree once it stands. The gates stay where the scripted placement put them.
set sram_gate_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set net [[$inst findITerm clk] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match $clock_gate_cells [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName]/clk is not driven by a clock gate"
    }
    set pin [[$driver getInst] findITerm CLK]
    if {[$pin getNet] eq "NULL"} {
        error "[[$driver getInst] getName] has no clock net"
    }
    lappend sram_gate_pins $pin
    [$pin getInst] setDoNotTouch 0
    $pin disconnect
}
if {[llength $sram_gate_pins] != 6} {
    error "found [llength $sram_gate_pins] SRAM clock gates, expected 6"
}

# TREE
# BUFx12f from the root down to the clusters keeps the insertion delay near 230 ps at the slow corner.
set_cts_config -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis -sink_clustering_size 24 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
report_cts -out_file $reports/cts.rpt

# SRAM GATES ON REGISTER LEAVES
# A leaf is a net of the ungated tree that drives register clock pins. Each SRAM gate is driven from the net
# that feeds the leaf buffer nearest to it, so the gate stands in parallel with that buffer and the SRAM is
# clocked with the registers of its channel.
proc is_tree_cell {inst} {
    regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]
}

set leaf_drivers {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[$inst getMaster] isSequential]
                  && ![string match ICG* [[$inst getMaster] getName]]} {
            set drives_registers 1
        }
    }
    set driver [$net getFirstOutput]
    if {$drives_registers && $driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
        lappend leaf_drivers [$driver getInst]
    }
}
if {![llength $leaf_drivers]} {
    error "no ungated leaf of the register tree was found"
}
puts "register tree: [llength $leaf_drivers] ungated leaves"

foreach pin $sram_gate_pins {
    set gate [$pin getInst]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    $pin connect [[$best findITerm A] getNet]
    $gate setDoNotTouch 1
    puts [format "%s/CLK beside %s, %.1f um away" [$gate getName] [$best getName] [um $best_distance]]
}
detailed_placement
connect_supplies

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency > $reports/latency_built.rpt
report_worst_slack -max > $reports/slack_built.rpt
report_tns -max >> $reports/slack_built.rpt
report_worst_slack -min >> $reports/slack_built.rpt
report_tns -min >> $reports/slack_built.rpt

# REPAIR
# The hold margin at the fast corner covers the step from estimated to extracted wires.
repair_timing -setup -hold -hold_margin 15
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt
connect_supplies

# REPORTS
estimate_parasitics -placement
report_cts -out_file $reports/cts_repaired.rpt
report_clock_latency > $reports/latency.rpt
report_clock_skew > $reports/skew.rpt
report_clock_skew -hold >> $reports/skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $reports/hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $reports/violators.rpt
report_design_area > $reports/slack.rpt
report_worst_slack -max >> $reports/slack.rpt
report_tns -max >> $reports/slack.rpt
report_worst_slack -min >> $reports/slack.rpt
report_tns -min >> $reports/slack.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format slack_only >> $reports/slack.rpt
}

save_stage cts
