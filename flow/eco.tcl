source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl
source $flow_dir/finish.tcl

set_thread_count $threads
set reports [stage_dir eco]

# DESIGN
read_corner_libraries
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PARASITICS
# Sign-off's extraction of this layout where it is given (ECO_SPEF_SLOW and ECO_SPEF_FAST), else the final
# stage's. Extracting here would drop the router's patches from the database that this stage writes.
set spef_slow [setting_from_env ECO_SPEF_SLOW $build_dir/final/$design.spef]
set spef_fast [setting_from_env ECO_SPEF_FAST $build_dir/final/$design.spef]
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

report_worst_slack -max > $reports/slack_before.rpt
report_tns -max >> $reports/slack_before.rpt
report_worst_slack -min >> $reports/slack_before.rpt
report_tns -min >> $reports/slack_before.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $reports/setup_before.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $reports/hold_before.rpt

# A layout that meets both checks is passed on as it is, since hold repair would still pad ends that meet it.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "ECO: setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "ECO: nothing to repair"
    save_routed_stage eco
    exit
}

# SNAPSHOT
# Every net's pins and every cell's master and place, to find afterwards what the repair touched.
remove_fillers
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
}

# REPAIR
global_route -start_incremental
if {$setup_slack < 0} {
    repair_timing -setup
}
if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 8
}

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master location status
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net keeps its wires only if its pins and the cells on them are as they were.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $cells $inst_name]} {
            set changed 1
            continue
        }
        lassign [dict get $cells $inst_name] master location
        if {[[[$iterm getInst] getMaster] getName] ne $master || [[$iterm getInst] getLocation] ne $location} {
            set changed 1
        }
    }
    if {$changed} {
        incr touched
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells]}] cells added, $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
fill_and_check $reports ECO
save_routed_stage eco
report_extracted_timing $reports
