# Stops the stage on an unconstrained endpoint, a port without its delay, an unclocked register
# or a combinational loop. Asynchronous inputs, which have a bound and no input delay, are named.
proc check_constraints {file {asynchronous {}}} {
  check_setup -verbose > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set warning ""
  set findings {}
  foreach line $lines {
    if {[string match "Warning:*" $line]} {
      set warning $line
      dict set findings $warning {}
    } elseif {$warning ne "" && [string trim $line] ne ""} {
      dict lappend findings $warning [string trim $line]
    }
  }
  set open {}
  dict for {warning names} $findings {
    if {[string match "*missing set_input_delay*" $warning]} {
      set names [lmap name $names {expr {$name in $asynchronous ? [continue] : $name}}]
      if {[llength $names] == 0} continue
    }
    lappend open "$warning [lrange $names 0 4]"
  }
  if {[llength $open] > 0} {
    puts [join $open \n]
    error "constraints leave paths untimed, see $file"
  }
}

# Stops the stage on a supply pin that no net reaches, or a supply net whose grid falls apart.
# Cells sit on their rails only after legalization, so the grid is checked as at the floorplan.
proc check_supplies {nets} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  foreach net $nets {
    if {![check_power_grid -net $net -floorplanning]} {
      error "supply net $net does not pass check_power_grid"
    }
  }
}
