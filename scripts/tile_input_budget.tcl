# TILE INPUT HOLD BUDGET ON THE ROUTED TOP
# Reads the routed top with the tile's views and the extracted parasitics of one corner
# (LIB_CORNER) and gives, for every tile input under the hold budget, the time at which its data
# may change, counted from the tile's mean register arrival as the tile's minimum input delay
# counts it: the early data arrival at the pin, less the late arrival at the tile's clock pin with
# the common path's pessimism taken back, less the tile's mean insertion at that corner (from the
# routed tile's report, TILE_REPORT). The 5% derates below the common clock point are in both
# arrivals. Prints the worst input of each kind of driver: a neighbour tile's output registers,
# the top's registers (chain heads, reset) and the top's input ports. Not a check: the figures go
# into the specification's budget.
set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
set flow flow
source $flow/common/util.tcl
source $flow/common/kit.tcl

foreach file [list $::env(DB) $::env(SDC_FUNC) $::env(SPEF) $::env(TILE_REPORT)] {
  if {![file readable $file]} {
    puts "FAIL  no file $file"
    exit 1
  }
}

# TILE MEAN INSERTION
# The tile's own run times its port budgets from the mean register arrival, midway between early
# and late, which the routed tile's report gives for each corner.
set mean ""
set channel [open $::env(TILE_REPORT)]
foreach line [split [read $channel] \n] {
  if {[regexp "^$corner +core_clk at \\d+ registers: .* mean (\[0-9.\]+) ps" $line -> value]} { set mean $value }
}
close $channel
if {$mean eq ""} {
  puts "FAIL  no $corner mean insertion in $::env(TILE_REPORT)"
  exit 1
}

read_db $::env(DB)
# Port budgets count from the mean register arrival, which exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# INPUTS UNDER THE BUDGET
# The mesh links, the chain, the status path and the reset, as the tile's constraints group them.
set patterns {n_in_* e_in_* s_in_* w_in_* cfg_in_* sts_in_* rst_n}
set pins {}
foreach tile [get_cells u_tile_*] {
  foreach pattern $patterns {
    foreach pin [get_pins -quiet [get_full_name $tile]/$pattern] {
      if {[get_property $pin direction] eq "input"} { lappend pins $pin }
    }
  }
}
if {![llength $pins]} {
  puts "FAIL  no tile input pins found"
  exit 1
}

# OFFSET OF EACH INPUT
# Early data arrival at the pin against the late arrival at the tile's clock pin less the common
# path's pessimism, less the tile's mean insertion: the time at which data may change, counted from
# the mean register arrival inside the tile, as the tile's minimum input delay states it.
set worst {}
set timed 0
set untimed 0
foreach pin $pins {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $ends]} {
    incr untimed
    continue
  }
  set end [lindex $ends 0]
  set start [get_full_name [$end startpoint]]
  if {[string match u_tile_* $start]} {
    set driver "neighbour tile"
  } elseif {[llength [get_ports -quiet $start]]} {
    set driver "top input port"
  } else {
    set driver "top register"
  }
  set offset [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [$end target_clk_arrival]] \
    - [sta::time_sta_ui [$end crpr]] - $mean}]
  incr timed
  if {![dict exists $worst $driver] || $offset < [lindex [dict get $worst $driver] 0]} {
    dict set worst $driver [list $offset $start [get_full_name $pin] \
      [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end target_clk_arrival]] [sta::time_sta_ui [$end crpr]]]
  }
}
puts [format "CORNER %s tile mean insertion %.1f ps, %d inputs timed, %d without a timed path" $corner $mean $timed $untimed]
dict for {driver entry} $worst {
  lassign $entry offset start pin arrival clock crpr
  puts [format "DRIVER %-15s offset %7.1f ps  data %7.1f  clock pin %7.1f  pessimism %6.1f  %s -> %s" \
    [string map {" " _} $driver] $offset $arrival $clock $crpr $start $pin]
}
