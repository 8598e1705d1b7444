# Chain list for the shift bench, from the chain order files that the scan stitch writes: one line
# a chain with its scan port index, its flop count and 1 where it inverts. Every scan flop passes
# QN on, so a chain inverts when it has an odd number of flops.
lassign $argv level tile_chains array_chains out

proc fail {text} {
  puts "no chain list: $text"
  exit 1
}

proc read_chains {file} {
  if {![file readable $file]} {
    fail "no chain order file $file"
  }
  set channel [open $file]
  set chains [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^([0-9]+)\t([0-9]+)\t(\S+)$} $line -> chain position name]} {
      fail "unreadable line in $file: $line"
    }
    dict lappend chains $chain $name
  }
  close $channel
  if {[dict size $chains] == 0} {
    fail "no chains in $file"
  }

  # Each chain ends on exactly one lockup latch.
  set flops [dict create]
  dict for {chain names} $chains {
    set latches [lsearch -all -glob $names scan_lockup_*]
    if {$latches ne [list [expr {[llength $names] - 1}]]} {
      fail "chain $chain of $file does not end on a single lockup latch"
    }
    dict set flops $chain [expr {[llength $names] - 1}]
  }
  return $flops
}

set tile [read_chains $tile_chains]
set lines {}
if {$level eq "pe_tile"} {
  dict for {chain flops} $tile {
    lappend lines [list $chain $flops]
  }
} elseif {$level eq "pe_array"} {
  source flow/pe_array/settings.tcl
  lassign $top(notch) notch_column notch_row
  if {[dict size $tile] != $top(tile_chains)} {
    fail "the tile has [dict size $tile] chains, the top expects $top(tile_chains)"
  }

  # Column chains pass every tile of their column.
  for {set column 0} {$column < $top(columns)} {incr column} {
    set tiles [expr {$column < $notch_column ? $top(rows) : $notch_row}]
    for {set chain 0} {$chain < $top(tile_chains)} {incr chain} {
      lappend lines [list [expr {$top(tile_chains) * $column + $chain}] [expr {$tiles * [dict get $tile $chain]}]]
    }
  }

  # Strip chains, numbered in the order of the settings.
  set strip [read_chains $array_chains]
  set index 0
  foreach {port clock} $top(strip_chains) {
    if {![dict exists $strip $index]} {
      fail "no strip chain for $clock in $array_chains"
    }
    lappend lines [list $port [dict get $strip $index]]
    incr index
  }
  if {[dict size $strip] != $index} {
    fail "$array_chains has [dict size $strip] strip chains, the settings $index"
  }
} else {
  fail "unknown level '$level'"
}

set channel [open $out w]
foreach line $lines {
  lassign $line port flops
  puts $channel "$port $flops [expr {$flops % 2}]"
}
close $channel
puts "[llength $lines] chains: [lmap line $lines {lindex $line 1}]"
