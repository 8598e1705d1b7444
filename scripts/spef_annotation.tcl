set top $::env(TOP)
set key $::env(KEY)
set report $::env(REPORT)

foreach file [list $::env(NETLIST) $::env(SPEF)] {
  if {![file readable $file]} {
    puts "FAIL  $key  no file $file"
    exit 1
  }
}

# NETLIST AND PARASITICS
# The top's tiles are read as their abstract and timing view of the same corner.
set corner $::env(LIB_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_$corner) [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)

set channel [open $::env(SPEF)]
set spef_nets 0
while {[gets $channel line] >= 0} {
  if {[string match "\*D_NET *" $line]} { incr spef_nets }
}
close $channel

# UNANNOTATED DRIVERS
report_parasitic_annotation -report_unannotated > $report
set channel [open $report]
set lines [split [string trim [read $channel]] \n]
close $channel
set counts {}
set names {unannotated {} partial {}}
set section ""
set unread {}
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^ +(\S+)$} $line -> name]} {
    dict lappend names $section $name
  } else {
    lappend unread $line
  }
}
if {[llength $unread] > 0 || [dict size $counts] != 2} {
  puts "FAIL  $key  [llength $unread] lines of $report not read, such as '[lindex $unread 0]'"
  exit 1
}
foreach section {unannotated partial} {
  if {[dict get $counts $section] != [llength [dict get $names $section]]} {
    puts "FAIL  $key  $report counts [dict get $counts $section] $section drivers and lists [llength [dict get $names $section]]"
    exit 1
  }
}

# Cannot carry parasitics: a driver whose net reaches no other pin and no port has no wire.
set no_wire 0
set missing {}
foreach name [dict get $names unannotated] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set others 0
  if {$net ne ""} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others == 0} {
    incr no_wire
  } else {
    lappend missing $name
  }
}

# VERDICT
set partial [dict get $names partial]
set ok [expr {[llength $missing] == 0 && [llength $partial] == 0 && $spef_nets > 0}]
foreach name [lrange [concat $missing $partial] 0 19] {
  puts "  no parasitics: $name"
}
puts [format "%s  %s  %d nets in the file, %d drivers without parasitics, %d drivers in part, %d drivers without wire (no load) (%s on %s)" \
  [expr {$ok ? "PASS" : "FAIL"}] $key $spef_nets [llength $missing] [llength $partial] $no_wire $::env(SPEF) $::env(NETLIST)]
exit [expr {!$ok}]
