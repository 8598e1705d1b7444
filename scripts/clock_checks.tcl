set level $::env(LEVEL)
set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
set suffix [expr {$corner eq "SS" ? "" : "_$corner"}]
set stage $::env(STAGE)
set flow flow
source $flow/common/util.tcl
source $flow/common/kit.tcl
source $flow/$level/settings.tcl

set failed 0
proc result {key ok text} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%s  %s  %s" [expr {$ok ? "PASS" : "FAIL"}] $key $text]
}
proc finish {} {
  global failed
  exit [expr {$failed > 0}]
}

# TARGETS
set target(tile_pin_spread) 20.0
set target(tile_pin_slew) 60.0        ;# ps, the clock-pin slew that the tile's own registers are held to

foreach file [list $::env(DB) $::env(SDC_FUNC)] {
  if {![file readable $file]} {
    result own_clock_$level 0 "no file $file"
    finish
  }
}
read_db $::env(DB)
read_sdc $::env(SDC_FUNC)

# PARASITICS
# Extracted ones once the level is routed, estimates from the placement before that.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    result own_clock_$level 0 "no parasitics file $::env(SPEF)"
    finish
  }
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set_propagated_clock [all_clocks]

# TREE
# Without a tree the port's own net reaches the registers, clock gates or tiles directly.
set port_net [[[block] findBTerm core_clk] getNet]
set direct 0
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]] ||
      [string match {DLL*} [$master getName]] || [string match {ICG*} [$master getName]]} {
    incr direct
  }
}
if {$direct > 0} {
  result own_clock_$level 0 "no clock tree: core_clk drives $direct sinks directly ($stage)"
  finish
}

# ARRIVALS
# Latest rising arrival at each sink of core_clk, at the session's corner.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list $low $mean $high]
}
set register_arrivals {}
set tile_arrivals [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set owner [[block] findInst [get_full_name [$pin instance]]]
  if {$owner ne "NULL" && [[$owner getMaster] isBlock]} {
    dict set tile_arrivals [get_full_name [$pin instance]] [arrival $pin]
  } else {
    lappend register_arrivals [arrival $pin]
  }
}
if {[llength $register_arrivals] == 0} {
  result own_clock_$level 0 "no register clock pins on core_clk"
  finish
}

lassign [summary $register_arrivals] low mean high
puts [format "NOTE  own_clock_insertion_$level$suffix  registers %d, insertion %.1f ps mean, %.1f to %.1f ps, at %s with %s (%s)" \
  [llength $register_arrivals] $mean $low $high $corner $parasitics $stage]

if {$level eq "pe_array"} {
  if {[dict size $tile_arrivals] != 12} {
    result own_clock_spread_$level 0 "[dict size $tile_arrivals] tile clock pins found, 12 expected"
    finish
  }
  lassign [summary [dict values $tile_arrivals]] low mean high
  set early ""
  set late ""
  dict for {name value} $tile_arrivals {
    if {$value == $low} { set early $name }
    if {$value == $high} { set late $name }
  }
  result own_clock_spread_$level$suffix [expr {$high - $low <= $target(tile_pin_spread)}] \
    [format "tile clock pins %.1f to %.1f ps (%s to %s), spread %.1f ps, target %.0f ps, mean %.1f ps, at %s with %s (%s)" \
       $low $high $early $late [expr {$high - $low}] $target(tile_pin_spread) $mean $corner $parasitics $stage]

  # The tile's timing view and its own tree take the clock at its pin with a sharp edge, so the top's
  # leaf must stand close to the pin.
  set slews [dict create]
  foreach name [dict keys $tile_arrivals] {
    dict set slews $name [get_property [get_pins $name/core_clk] slew_max_rise]
  }
  lassign [summary [dict values $slews]] low mean high
  set worst ""
  dict for {name value} $slews {
    if {$value == $high} { set worst $name }
  }
  result own_clock_slew_$level$suffix [expr {$high <= $target(tile_pin_slew)}] \
    [format "tile clock pin slew %.1f to %.1f ps, worst at %s, target %.0f ps, at %s with %s (%s)" \
       $low $high $worst $target(tile_pin_slew) $corner $parasitics $stage]
}
finish
