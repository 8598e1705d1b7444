# HOLD CELLS BY CAUSE
# Reads a routed tile (DB) with its extracted parasitics at the fast corner (SPEF, LIB_CORNER=FF)
# and counts the hold cells, the instances of HB masters, by the cause of the path that they pad.
# Each hold cell is followed forward through other hold cells to the pins that the run of them
# feeds, and the hold path to each such pin is traced back to its start:
#   ports      a path from a tile input port: the tile's input hold budget
#   scan       a path into a scan input (SI) from another register
#   latches    a path into a lockup latch or a tile output
#   other      every other path between registers
# A run of hold cells that feeds pins of several causes counts under the first in this list.
# Prints one line a cause and the total, and fails on a hold cell that feeds no pin.
source flow/common/util.tcl
source flow/common/kit.tcl

foreach name {DB SPEF SDC_FUNC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { error "set $name to a readable file" }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

proc is_hold_cell {inst} {
  return [string match HB* [[$inst getMaster] getName]]
}

# Pins of other cells, and output ports, that a hold cell feeds through the hold cells after it.
proc fed_pins {inst} {
  set pins {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo cell]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set net [$out getNet]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[is_hold_cell [$load getInst]]} {
          lappend todo [$load getInst]
        } else {
          lappend pins [list pin "[[$load getInst] getName]/[[$load getMTerm] getName]" [$load getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend pins [list port [$bterm getName] ""]
      }
    }
  }
  return $pins
}

proc cause_of {kind name inst} {
  if {$kind eq "port"} { return latches }
  if {[string match scan_lockup* [$inst getName]]} { return latches }
  set paths [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1]
  if {![llength $paths]} { return other }
  set start [get_full_name [get_property [lindex $paths 0] startpoint]]
  if {[string first / $start] < 0} { return ports }
  if {[string match */SI $name]} { return scan }
  return other
}

set counts [dict create ports 0 scan 0 latches 0 other 0]
set total 0
set first_cells {}
foreach inst [[block] getInsts] {
  if {![is_hold_cell $inst]} continue
  incr total
  set pins [fed_pins $inst]
  if {![llength $pins]} { error "hold cell [$inst getName] feeds no pin" }
  set causes {}
  foreach pin $pins {
    lassign $pin kind name cell
    lappend causes [cause_of $kind $name $cell]
  }
  foreach cause {ports scan latches other} {
    if {$cause in $causes} {
      dict incr counts $cause
      break
    }
  }
}
if {$total == 0} { error "no hold cells in $::env(DB)" }
dict for {cause count} $counts {
  puts [format "HOLD_CELLS %-8s %6d" $cause $count]
}
puts [format "HOLD_CELLS %-8s %6d" total $total]
