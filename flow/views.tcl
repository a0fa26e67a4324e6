source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

set_thread_count $threads
set reports [stage_dir views]

# Each session writes one view set: VIEW=abstract gives the LEF and netlist, VIEW=constraints the SDC of the mode
# in VIEW_MODE at the period in CORE_PERIOD for the corner in VIEW_CORNER, and VIEW=slow, typical or fast the Liberty
# model of that corner.
# With several corners in one session the fast model took the slow clock-to-output, which hides hold misses at
# the top.
set view $::env(VIEW)
set corners {slow _SS_ typical _TT_ fast _FF_}
if {$view ni {abstract constraints} && ![dict exists $corners $view]} {
    error "VIEW is $view, not abstract, constraints, slow, typical or fast"
}
set corner [expr {$view eq "constraints" ? $::env(VIEW_CORNER) : $view}]
if {$view eq "constraints" && ![dict exists $corners $corner]} {
    error "VIEW_CORNER is $corner, not slow, typical or fast"
}

# LIBRARIES
# The corner's cell views follow the slow list by name. The SRAM has one typical view, which serves every corner.
set corner_tag [expr {[dict exists $corners $corner] ? [dict get $corners $corner] : "_SS_"}]
foreach library $slow_libs {
    read_liberty [string map [list _SS_ $corner_tag] $library]
}
foreach library $macro_slow_libs {
    read_liberty $library
}
# The constraints session reads the DEF, because it runs in OpenSTA (see CONSTRAINTS below).
if {$view eq "constraints"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $build_dir/final/$design.def
} else {
    read_db $build_dir/final/$design.odb
}
set ::clock_tree_built 1

if {$view eq "abstract"} {
    # ABSTRACT AND NETLIST
    write_abstract_lef -bloat_occupied_layers $reports/$design.lef
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $reports/$design.v
} elseif {$view eq "constraints"} {
    # CONSTRAINTS
    # The mode's SDC is written as read on this layout, so its port delays name their reference pins. These are
    # chosen near the mean clock arrival of the corner, so the corner's parasitics are read first.
    # The session runs in OpenSTA, as sign-off's timing does. On the release 2.3 layout the router's timer chose
    # another register near the mean than sign-off at TT and FF, and the views then read func setup at TT 1.24 ps
    # better than sign-off. OpenSTA keeps a port's input delay with a reference pin across modes, so each mode
    # has a session of its own.
    set period $::env(CORE_PERIOD)
    set mode $::env(VIEW_MODE)
    set mode_sdcs [list func $func_sdc shift [setting_from_env SHIFT_SDC $root_dir/constraints/shift.sdc]]
    if {![dict exists $mode_sdcs $mode]} {
        error "VIEW_MODE is $mode, not func or shift"
    }
    read_spef $::env(VIEW_SPEF)
    read_sdc_strict [dict get $mode_sdcs $mode]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $reports/$design.${mode}_$period.$corner.sdc
} else {
    # CONSTRAINTS
    # The model counts the driving cell of the clock port into every arc (25 ps), so the top would read hold from
    # this block too well. The views are written from the functional SDC without its set_driving_cell lines.
    set source [open $func_sdc]
    set lines [split [read $source] "\n"]
    close $source
    set model_sdc $reports/model_$view.sdc
    set stream [open $model_sdc w]
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            incr dropped
            continue
        }
        puts $stream $line
    }
    close $stream
    if {!$dropped} {
        error "$func_sdc has no set_driving_cell line to drop"
    }
    read_sdc_strict $model_sdc
    set_propagated_clock [all_clocks]

    # PARASITICS
    # The model is timed with sign-off's extraction of the final layout, which is handed off beside it. The
    # router's own extraction read hold up to 2.6 ps better than sign-off at FF.
    read_spef $::env(VIEW_SPEF)

    # TIMING MODEL
    # The model must time the inputs of a gate that share one net one at a time, as sign-off and the cell tables
    # do. The timer's own default switches them together, which put 12 ps on the m_axis_tready setup arc at SS,
    # so its setting comes from the tools' file that VIEW_TIMER_TCL names.
    if {![info exists ::env(VIEW_TIMER_TCL)] || ![file isfile $::env(VIEW_TIMER_TCL)]} {
        error "VIEW_TIMER_TCL names no file of timer settings for the model"
    }
    source $::env(VIEW_TIMER_TCL)
    write_timing_model -library_name ${design}_$view $reports/$design.$view.lib
    report_worst_slack -max > $reports/slack_$view.rpt
    report_worst_slack -min >> $reports/slack_$view.rpt
    report_clock_latency >> $reports/slack_$view.rpt
}
