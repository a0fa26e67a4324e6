source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl
source $flow_dir/finish.tcl

set_thread_count $threads
set reports [stage_dir final]
set start_db [file normalize [setting_from_env ECO_START $root_dir/build/$design/final/$design.odb]]

# DESIGN
set fast_libs [lmap library $slow_libs { string map {_SS_ _FF_} $library }]
define_corners slow fast
foreach library [concat $slow_libs $macro_slow_libs] {
    read_liberty -corner slow $library
}
foreach library [concat $fast_libs $macro_slow_libs] {
    read_liberty -corner fast $library
}
read_db $start_db
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]

# REGISTERS BY RTL NAME
# Synthesis appends the register's kind after a dollar sign, and the database escapes the brackets.
set registers {}
foreach inst [flops] {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "the layout has no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is on no net"
    }
    return $net
}

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "no cell $name"
    }
    return $found
}

# START STATE
# Every 1.0 cell is locked through legalization, and fill goes back in after routing.
remove_fillers
set start_cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# DROPPED MASKS
# Status bit 44+j of the beat register is dropped bit j. The status beat loads bit 16+j (present) and bit 28+j
# (kept) from the status array, so on that beat their D pins carry those bits. The new D is the old one (read
# data, and zero on the status beat) OR'ed with status AND present AND NOT kept, where the inverted output of
# stage2_status gives NOT status.
set not_status [pin_net [register u_output_buffer.stage2_status] QN]
set touched [list $not_status]
set new_cells {}

# Present and kept come out of the status array's read mux late in the cycle, so each gate is placed at the
# driver of its late input and is an SLVT cell, and the OR gate drives the wire to the register.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

proc add_gate {name cell pins near} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set box [[driver $near] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

for {set bit 0} {$bit < 8} {incr bit} {
    set field_bit [expr {44 + $bit}]
    set target [register "u_output_buffer.beat_data\[$field_bit\]"]
    set present [pin_net [register "u_output_buffer.beat_data\[[expr {16 + $bit}]\]"] D]
    set kept [pin_net [register "u_output_buffer.beat_data\[[expr {28 + $bit}]\]"] D]
    set read_data [pin_net $target D]
    set status_not_kept [odb::dbNet_create $block eco_status_not_kept_$field_bit]
    set next [odb::dbNet_create $block eco_status_next_$field_bit]

    add_gate eco_dropped_nor_$field_bit NOR2x1_ASAP7_75t_SL \
        [dict create A $not_status B $kept Y $status_not_kept] $kept
    add_gate eco_dropped_or_$field_bit AO21x2_ASAP7_75t_SL \
        [dict create A1 $status_not_kept A2 $present B $read_data Y $next] $present
    [$target findITerm D] disconnect
    [$target findITerm D] connect $next

    lappend touched $present $kept $read_data $status_not_kept $next
}

# PLACEMENT
connect_supplies
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_eco.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    set box [$inst getBBox]
    puts [format "ECO: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]]]
}
save_stage eco_place

# ROUTE
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - $start_cells}] cells added, [llength $touched] nets to route"
puts "ECO: nets to route: [join [lsort [lmap net $touched { $net getName }]] { }]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# FINISH
fill_and_check $reports ECO
save_routed_stage final
report_extracted_timing $reports
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $reports/hold.rpt
set eco_outputs [get_pins [lmap inst $new_cells { string cat [$inst getName] /Y }]]
report_checks -corner slow -path_delay max -through $eco_outputs -digits 1 > $reports/setup_eco_cells.rpt
report_checks -corner fast -path_delay min -through $eco_outputs -digits 1 > $reports/hold_eco_cells.rpt
