source $::env(VIEWS_SETTINGS)

set corner $::env(VIEWS_CORNER)
set handoff $::env(VIEWS_HANDOFF)
set work $::env(VIEWS_WORK)
set corner_tags {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
    error "VIEWS_CORNER is $corner, not slow, typical or fast"
}

# LIBRARIES
# The kit's clock gates carry a condition on their falling clock arc, and with scan_en held high the timer then
# passes no clock through them and leaves the gated registers untimed. Sign-off times them, so the sequential
# views are read from copies without that condition.
suppress_msg 1212
foreach library $slow_libs {
    set library [string map [list _SS_ [dict get $corner_tags $corner]] $library]
    if {[string match *_SEQ_* [file tail $library]]} {
        set source [open $library]
        set text [read $source]
        close $source
        set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
        if {!$removed} {
            error "$library has no conditional clock arc on its clock gates"
        }
        set library $work/[file tail $library]
        set copy [open $library w]
        puts -nonewline $copy $text
        close $copy
    }
    read_liberty $library
}
foreach library $macro_slow_libs {
    read_liberty $library
}

# NETLIST AND CONSTRAINTS
read_verilog $handoff/$design.v
link_design $design
set_cmd_units -time ps -capacitance fF
read_sdc $handoff/$design.$::env(VIEWS_MODE)_$::env(VIEWS_PERIOD).$corner.sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PARASITICS
# The SPEF is read after the constraints, because a load set after it is timed without it.
read_spef $handoff/$design.$corner.spef

# CLOCKS
foreach clock [all_clocks] {
    puts "CLOCK [get_full_name $clock] [get_property $clock period]"
}

# ANNOTATION
# Drivers whose net has no load, such as a full adder's unused carry, need no parasitics.
report_parasitic_annotation -report_unannotated > $work/annotation.rpt
set report [open $work/annotation.rpt]
set lines [split [read $report] "\n"]
close $report
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
    error "cannot read $work/annotation.rpt"
}
set unannotated 0
foreach line [lrange $lines 1 $listed] {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
puts "UNANNOTATED $unannotated of $listed"

# SLACK
check_setup -unconstrained_endpoints -verbose > $work/unconstrained.rpt
puts "SETUP [expr {[sta::worst_slack_cmd max] * 1e12}]"
puts "HOLD [expr {[sta::worst_slack_cmd min] * 1e12}]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 2 \
    > $work/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 2 \
    > $work/hold.rpt
puts TIMED
