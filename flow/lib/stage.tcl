# Stage databases and reports

# The flow reads the functional constraints with scan enable set free, so
# that it gets a buffer tree and the shift paths get repaired, which case
# analysis would hide. The sign-off modes hold it in each mode. Shift runs at
# 100 MHz, so its setup is not chased at the core clock's period.
proc read_constraints {} {
  read_sdc $::sdc
  unset_case_analysis [get_ports $::scan_enable_port]
  set_false_path -setup -from [get_ports $::scan_enable_port]
}

proc load_stage {stage} {
  read_db build/$::level/$stage.odb
  read_constraints
  set_parasitics
  set_flow_dont_use
}

proc save_stage {stage} {
  write_db build/$::level/$stage.odb
  report_stage $stage
}

proc cell_counts {} {
  set counts {L 0 R 0 SL 0 flops 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [$master isFiller]} {
      continue
    }
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      dict incr counts flops
    }
  }
  return $counts
}

# Slack, size and flavour mix of a stage, in build/LEVEL/reports/STAGE.txt
proc report_stage {stage} {
  file mkdir build/$::level/reports
  set file build/$::level/reports/$stage.txt
  sta::redirect_file_begin $file

  puts "== $::level $stage"
  report_design_area
  set counts [cell_counts]
  set flops [dict get $counts flops]
  set counts [dict remove $counts flops]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  puts "standard cells $cells, flops $flops"
  dict for {vt count} $counts {
    puts [format "  %-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / max(1, $cells)}]]
  }

  foreach corner [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    puts [format "%-5s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps" $corner $setup $tns $hold]
  }
  puts [format "slew, capacitance violations %d %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators -max_count 20
  puts "-- worst setup paths, slow corner"
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
  sta::redirect_file_end

  puts [exec grep -E "^(Design area|standard cells|  (L|R|SL) |slow |fast |slew, )" $file]
}
