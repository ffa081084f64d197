# ECO: slack of each mode and corner, shared by the repair and route sessions

# The two modes in this session's functional SDC
# The functional mode holds scan_en low. The shift mode leaves it free, as
# sign-off's shift mode does, so that the chains, the capture paths and
# scan_en's own paths to the SE pins and clock gate test enables are timed
# together. Held high, scan_en would stop every rising edge at the clock
# gates in this timer and leave the gated registers untimed.
proc scan_mode {mode} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}

# Worst slack of each corner and mode, and the hold endpoints under 10 ps
# The shift line is timed at the functional period, so its setup figure is
# stricter than the mode's own. A search frees the paths of the one before,
# so each slack is read at once.
proc report_modes {stage} {
  foreach mode {func shift} {
    scan_mode $mode
    foreach corner {slow fast} {
      set line [format "%s: %-5s %-4s" $stage $mode $corner]
      foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
        append line [format "  %s %7.1f ps" $check [get_property $path slack]]
      }
      set short [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 10]
      append line [format "  hold under 10 ps %d" [llength $short]]
      puts $line
    }
  }
  scan_mode func
}
