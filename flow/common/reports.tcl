# Worst and total negative setup slack of the paths that each clock captures, and of the paths
# that a maximum delay, a recovery check or a clock gate bounds.
proc clock_slacks {file} {
  set groups [lmap clock [all_clocks] {get_name $clock}]
  lappend groups "path delay" asynchronous "gated clock"
  foreach name $groups {
    set clock [lindex [get_clocks -quiet $name] 0]
    set ends [find_timing_paths -path_group [list $name] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [$end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} continue
    set period [expr {$clock eq "" ? "" : [format "period %8.2f ps" [sta::time_sta_ui [$clock period]]]}]
    report_line $file [format "%-12s %-17s WNS %8.2f ps  TNS %10.2f ps  failing %d of %d endpoints" \
      $name $period [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing [llength $ends]]
  }
}

# The unit of an instance: its name up to the last dot, or the level's own logic.
proc unit_of {name} {
  set cut [string last . $name]
  return [expr {$cut < 0 ? "(top)" : [string range $name 0 [expr {$cut - 1}]]}]
}

# The worst paths by endpoint with their start, end, logic levels and the units that they pass, so
# that long paths can be traced to their RTL. A path's pins run from its end back to the clock source.
proc long_paths {file count} {
  set channel [open $file w]
  puts $channel "slack_ps\tlevels\tstart\tend\tunits"
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [$end startpoint]
    set finish [$end endpoint]
    set cells {}
    set units {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne ""} {
        set name [get_full_name $inst]
        if {[lsearch -exact $cells $name] < 0} {
          lappend cells $name
          set unit [unit_of $name]
          if {[lsearch -exact $units $unit] < 0} { lappend units $unit }
        }
      }
      if {$pin eq $start} break
    }
    set levels [expr {max([llength $cells] - 2, 0)}]
    puts $channel [format "%.1f\t%d\t%s\t%s\t%s" [sta::time_sta_ui [$end slack]] $levels \
      [get_full_name $start] [get_full_name $finish] [join $units ,]]
  }
  close $channel
}

# Share of standard cells on the SLVT flavour, taps and hardened blocks aside.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells [expr {100.0 * $slvt / max($cells, 1)}]]
}
