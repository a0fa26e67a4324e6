# FILL
# Every flavour, so each gap gets the implant of its neighbours. Decap cells bring M1 of their own next to wires
# that are already routed, so the checks below decide whether they stay clean.
proc fill_and_check {reports what} {
    filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
        DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    connect_supplies

    check_placement -verbose -report_file_name $reports/check_placement.rpt
    check_macros
    check_supplies $reports 1
    drt::check_drc -output_file $reports/drc.rpt
    set violations [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
    set antenna_count [check_antennas -report_file $reports/antenna.rpt]
    puts "$what checks: $violations routing violations, $antenna_count antenna violations"
    if {$violations > 0 || $antenna_count > 0} {
        error "the $what layout has $violations routing and $antenna_count antenna violations"
    }
}

# OUTPUT
# Written ahead of extraction, which drops the router's patches from the database.
proc save_routed_stage {stage} {
    save_stage $stage
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} [stage_dir $stage]/$::design.v
}

# EXTRACTED TIMING
# The kit has one set of extraction rules. Each corner reads the result on its own, or the fast corner's hold
# is timed with the parasitics of the first read only.
proc report_extracted_timing {reports} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $reports/$::design.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $reports/$::design.spef
    }

    report_worst_slack -max > $reports/slack.rpt
    report_tns -max >> $reports/slack.rpt
    report_worst_slack -min >> $reports/slack.rpt
    report_tns -min >> $reports/slack.rpt
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay min_max -format slack_only >> $reports/slack.rpt
    }
    report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $reports/violators.rpt
}
