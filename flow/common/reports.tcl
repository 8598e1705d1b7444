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
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells [expr {100.0 * $slvt / max($cells, 1)}]]
}

# Worst and total negative setup and hold slack in each corner of the session.
proc corner_slacks {file} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach side {max min} label {setup hold} {
      set worst [lindex [find_timing_paths -scenes $name -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$worst eq ""} continue
      set total 0.0
      set failing [find_timing_paths -scenes $name -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
      foreach end $failing {
        set total [expr {$total + [$end slack]}]
      }
      report_line $file [format "%-3s %-5s WNS %8.2f ps  TNS %10.2f ps  failing %d endpoints" $name $label \
        [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $total] [llength $failing]]
    }
  }
}

# Insertion delay and spread of a clock at its registers, midway between early and late, in each
# corner; blocks, clock gates and dividers are left out.
proc clock_spread {file clock} {
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    report_line $file [format "%-3s %s at %d registers: insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $scene $clock [llength $times] $low $high $mean [expr {$high - $low}]]
  }
}

# Largest drift of the slice registers from the sites in slices.tsv.
proc slice_drift {file sites tolerance} {
  set channel [open $sites]
  set worst 0.0
  set over 0
  set count 0
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name engine bit zone x y
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "slice register $name is gone"
    }
    lassign [$inst getLocation] ix iy
    set drift [expr {hypot([microns $ix] - $x, [microns $iy] - $y)}]
    set worst [expr {max($worst, $drift)}]
    if {$drift > $tolerance} { incr over }
    incr count
  }
  close $channel
  report_line $file [format "slice registers: %d, largest drift %.3f um, %d beyond %.1f um" $count $worst $over $tolerance]
  return $over
}

# Cells, taps and blocks over the core, fill and decaps aside.
proc stage_summary {file} {
  set area 0.0
  set count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr count
  }
  report_line $file [format "utilization %.2f%%, %d instances without fill" [expr {100.0 * $area / [core_area]}] $count]
  lassign [slvt_share] cells slvt
  report_line $file [format "standard cells %d, SLVT %.1f%%" $cells $slvt]
}

# Arrival at each hardened block's clock pin in each corner, and the spread between them.
proc block_clock_pins {file clock pin_name} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins "[$inst getName]/$pin_name" }
  }
  set head "($clock ^) r "
  foreach scene [sta::scenes] {
    set times {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene [$scene name] -digits 3 [get_pins $pin]}
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        lappend times [expr {($early + $late) / 2}]
      }
    }
    if {[llength $times] == 0} continue
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    report_line $file [format "%-3s %s at %d block clock pins: %.1f to %.1f ps, spread %.1f ps" [$scene name] $clock \
      [llength $times] $low $high [expr {$high - $low}]]
  }
}
