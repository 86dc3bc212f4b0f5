# Layout flow procedures: loading, constraints and saving a stage

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $default
}

# libraries and LEF of the kit and the macros
proc flow_read_kit {} {
  foreach lef [flow_env LEF_FILES] {
    read_lef $lef
  }
  foreach lib [concat [flow_env CELL_LIBS] [flow_env MACRO_LIBS]] {
    read_liberty $lib
  }
}

# Cells that the flow never adds: the scan flops (placed by the scan
# procedures only), the flop without a scan twin and the platform's congestion
# set, which the walker keeps only in part (its rules.mk).
proc flow_dont_use {} {
  set_dont_use [flow_env DONT_USE]
}

# Constraints and wire values. The SDC carries the uncertainties and the
# on-chip variation derates, the SRAMs' wider ones included.
proc flow_timing {} {
  read_sdc [flow_env SDC_FILE]
  source [flow_env PLATFORM_DIR]/setRC.tcl

  # The platform's clock wire value assumes narrow low layers; the trees go on M5.
  set_wire_rc -clock -layer M5
}

# previous stage's database
proc flow_load_stage {} {
  flow_read_kit
  read_db [flow_env STAGE_IN]
  flow_dont_use
  flow_timing
}

proc flow_save_stage {name} {
  set dir [flow_env RESULT_DIR]
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
}

proc flow_block {} {
  return [ord::get_db_block]
}

proc flow_um {dbu} {
  return [expr {double($dbu) / [[flow_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {um} {
  return [expr {round($um * [[flow_block] getDbUnitsPerMicron])}]
}

# snap a length in microns down to a multiple of step
proc flow_snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc flow_snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# instances whose master has the given name
proc flow_insts_of {master_name} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  error $message
}

# A check that finds faults stops the stage; the log keeps the details.
proc flow_require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    flow_fail $message
  }
}

# Constraint gaps stop the stage: unclocked registers and endpoints that no
# constraint reaches. Constraints that match nothing are caught in the log.
proc flow_check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set text [read [set file [open $report]]]
  close $file
  set faults [regexp -all -line {^Warning: } $text]
  flow_require {$faults == 0} "constraint gaps, see $report"
}
