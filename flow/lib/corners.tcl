# Slow and fast corners in one session, for the repairs after the clock tree

# Every library is read once and each corner is a scene over its own. The
# SRAMs have one view, which both scenes take. The layout tool's hooks must be
# loaded.
proc flow_read_corners {} {
  foreach lef [flow_env LEF_FILES] {
    read_lef $lef
  }
  pnr_quiet_corner_libraries
  set slow_libs [concat [flow_env CELL_LIBS] [flow_env MACRO_LIBS]]
  set fast_libs [concat [flow_env FAST_CELL_LIBS] [flow_env MACRO_LIBS]]
  foreach lib [concat [flow_env CELL_LIBS] [flow_env FAST_CELL_LIBS] [flow_env MACRO_LIBS]] {
    read_liberty $lib
  }
  define_scene slow -liberty $slow_libs
  define_scene fast -liberty $fast_libs
}

proc flow_load_corners {} {
  flow_read_corners
  read_db [flow_env STAGE_IN]
  flow_dont_use
  flow_timing
}

# After the tree the port budgets count from its mean arrival, which the SDC
# measures when clock_tree_built is set, so it is read again.
proc flow_timing_after_tree {} {
  set ::clock_tree_built 1
  read_sdc [flow_env SDC_FILE]
  set_propagated_clock [all_clocks]
}

# a time in the session's unit, in ns
proc flow_ns {time} {
  return [expr {[sta::time_ui_sta $time] * 1e9}]
}

# Worst setup and hold of each corner, in ns, and each corner's paths
proc flow_report_corners {stage} {
  set dir [flow_env REPORT_DIR]
  set figures {}
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 3 \
      -fields {slew cap fanout} > $dir/${stage}_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 3 \
      -fields {slew cap fanout} > $dir/${stage}_hold_$corner.txt
    dict set figures setup_wns_${corner}_ns [flow_ns [worst_slack -max -scene $corner]]
    dict set figures setup_tns_${corner}_ns [flow_ns [total_negative_slack -max -scene $corner]]
    dict set figures hold_wns_${corner}_ns [flow_ns [worst_slack -min -scene $corner]]
    dict set figures hold_tns_${corner}_ns [flow_ns [total_negative_slack -min -scene $corner]]
  }
  report_clock_skew -digits 3 > $dir/${stage}_skew.txt
  flow_write_summary $dir/${stage}_corners.txt $figures
  foreach {name value} $figures {
    puts [format "%-20s %.4f" $name $value]
  }
  return $figures
}
