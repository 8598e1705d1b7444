set level $::env(LEVEL)
set stage $::env(STAGE)
set work $::env(WORK_DIR)
source flow/common/util.tcl
source flow/common/kit.tcl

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

# LIMIT
# The level's share of the drop, from its locked limits file.
set limits [read [set channel [open signoff/$level.limits.toml]]]
close $channel
if {![regexp {ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit]} {
  result own_ir_$level 0 "no ir_drop_pct in signoff/$level.limits.toml"
  finish
}

foreach file [list $::env(DB) $::env(SDC_FUNC)] {
  if {![file readable $file]} {
    result own_ir_$level 0 "no file $file"
    finish
  }
}
read_db $::env(DB)
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "extracted"
} else {
  # Clocks stay ideal: before the tree a clock net's slew would count as cell power.
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# POWER
# Without a workload's activity every input and register output toggles ACTIVITY times a clock
# cycle, which the timer propagates through the logic.
set activity $::env(ACTIVITY)
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
set supply [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]

# A tile is a block at the top: its current is the tile's own run's total, spread over its pins.
if {$level eq "pe_array"} {
  if {![file readable $::env(TILE_POWER)]} {
    result own_ir_$level 0 "no tile power figure $::env(TILE_POWER)"
    finish
  }
  set tile_power [string trim [read [set channel [open $::env(TILE_POWER)]]]]
  close $channel
  if {![string is double -strict $tile_power] || $tile_power <= 0} {
    result own_ir_$level 0 "unreadable tile power '$tile_power'"
    finish
  }
  set tiles 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
      incr tiles
    }
  }
}

set own_power [lindex [sta::design_power [sta::cmd_scene]] 3]
if {$level eq "pe_tile"} {
  set channel [open $work/tile_power.txt w]
  puts $channel $own_power
  close $channel
}
set total_power [expr {$level eq "pe_tile" ? $own_power : $own_power + $tiles * $tile_power}]

# SOURCES
# The tile is fed along its top straps, which are its supply pins. The top is fed at the power
# bumps, a 16 um pad each over the M9 straps.
set sources {}
if {$level eq "pe_array"} {
  # M8 and M9 carry no resistance in the kit's LEF: the values of its extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  if {![file readable $::env(BUMPS)]} {
    result own_ir_$level 0 "no bump file $::env(BUMPS)"
    finish
  }
  set channel [open $::env(BUMPS)]
  gets $channel header
  if {$header ne "net\tlayer\tx\ty"} {
    result own_ir_$level 0 "unexpected bump file header '$header'"
    finish
  }
  set bumps [dict create VDD {} VSS {}]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] net layer x y
    if {![dict exists $bumps $net] || ![string is double -strict $x] || ![string is double -strict $y]} {
      result own_ir_$level 0 "unreadable bump line '$line'"
      finish
    }
    dict lappend bumps $net [list $x $y]
  }
  close $channel
  foreach net {VDD VSS} volts [list $supply 0] {
    if {[llength [dict get $bumps $net]] == 0} {
      result own_ir_$level 0 "no $net bumps in $::env(BUMPS)"
      finish
    }
    set file $work/$level.$net.vsrc
    set channel [open $file w]
    foreach bump [dict get $bumps $net] {
      puts $channel [format "%.3f, %.3f, %.1f, %.3f" {*}$bump $::env(BUMP_SIZE) $volts]
    }
    close $channel
    dict set sources $net [list -vsrc $file]
  }
} else {
  dict set sources VDD {-source_type STRAPS}
  dict set sources VSS {-source_type STRAPS}
}

# DROP
# Each rail's worst drop, from the voltage of every instance pin on it.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set figures {}
set ok 1
foreach net {VDD VSS} {
  set file $work/$level.$net.voltage.csv
  file delete $file
  if {[catch {analyze_power_grid -net $net {*}[dict get $sources $net] -voltage_file $file} message]} {
    result own_ir_$level 0 "the analysis of $net stopped at $message: parts of the grid or cells cut off, see the log ($stage)"
    finish
  }
  if {![file readable $file]} {
    result own_ir_$level 0 "no voltages written for $net"
    finish
  }
  set channel [open $file]
  gets $channel header
  set pins 0
  set worst 0.0
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} {
      result own_ir_$level 0 "unreadable line in $file: $line"
      finish
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $channel
  if {$pins == 0} {
    result own_ir_$level 0 "no pins in $file"
    finish
  }
  set percent [expr {100.0 * $worst / $supply}]
  if {$percent > $limit} { set ok 0 }
  lappend figures [format "%s %.2f%% (%.1f mV)" $net $percent [expr {1000 * $worst}]]
}
result own_ir_$level $ok [format "%s of %.2f V, limit %.1f%%; %.1f mW at %s, activity %s, %s (%s)" \
  [join $figures ", "] $supply $limit [expr {1000 * $total_power}] $corner $activity $parasitics $stage]
finish
