set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner [dict get {slow SS typical TT fast FF} $::env(CHECK_CORNER)]

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef

# The SRAM's view is in ns, so it comes after the cells, which set the units (ps).
set lib_dir $platform_dir/lib/NLDM
foreach flavour {R L SL} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        foreach library [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*] {
            # a later SIMPLE view of one corner only
            if {![string match *250407* $library]} {
                read_liberty $library
            }
        }
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ARRIVALS
# Early and late arrival of the rising edge at every register and SRAM clock pin, in ps.
set count 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? "sram" : "register"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts "ARRIVAL $kind [get_full_name $pin] $early $late"
    incr count
}
puts "PINS $count [llength [all_registers -edge_triggered -clock_pins]]"
