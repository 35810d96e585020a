# Every mode at both corners, for the stages from the clock tree on

# The session holds the functional constraints at both corners. Each other mode gets its own
# constraints and a scene at each corner, so that repairs see hold in shift and capture too.
# The first mode takes over the session's scenes, which keep the names slow and fast.
proc read_modes {} {
  set folder [file dirname $::env(SDC_FILE)]
  checks::watch_queries
  foreach mode $::timing_modes {
    read_sdc -mode $mode [file join $folder $mode.sdc]
    if {$mode eq [lindex $::timing_modes 0]} continue
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  checks::unwatch_queries
  checks::finish constraints
}

# Worst slack and total negative slack of each scene, in ns
proc mode_report {stage} {
  set file [file join $::env(REPORT_DIR) $stage.modes]
  set stream [open $file w]
  puts $stream [format "%-12s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    set mode [sta::scene_mode_name $scene]
    set corner [expr {[string match *fast $name] ? "fast" : "slow"}]
    set values {}
    foreach kind {max min} {
      lappend values [expr {1e9 * [sta::worst_slack_scene $scene $kind]}]
      lappend values [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $kind]}]
    }
    puts $stream [format "%-12s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner {*}$values]
  }
  close $stream
}
