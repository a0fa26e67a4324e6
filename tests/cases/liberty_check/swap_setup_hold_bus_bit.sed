/pin("s_axis_tdata\[37\]")/,/^    }$/ {
  s/timing_type : setup_rising;/timing_type : swapped;/
  s/timing_type : hold_rising;/timing_type : setup_rising;/
  s/timing_type : swapped;/timing_type : hold_rising;/
}
