/pin("s_axis_tvalid")/,/^    }$/ {
  s/timing_type : setup_rising;/timing_type : swapped;/
  s/timing_type : hold_rising;/timing_type : setup_rising;/
  s/timing_type : swapped;/timing_type : hold_rising;/
}
