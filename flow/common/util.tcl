proc dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL" && $master ne ""} {
      return $master
    }
  }
  error "no library cell $name"
}

# The scan twin of a plain flop: DFFHQNxN becomes SDFHxN, with the same threshold.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    return "SDFHx${drive}_$flavour"
  }
  return ""
}

# Area in square microns of instances whose names match a glob, with flops counted as their scan twins.
proc scan_area {{pattern *}} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [find_master $twin]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc placed_area {{kind all}} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$kind eq "taps" && $type ne "CORE_WELLTAP" && $type ne "ENDCAP_PRE" && $type ne "ENDCAP"} continue
    if {$kind eq "blocks" && ![$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc core_area {} {
  set core [[block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# An instance name without the escapes that the database keeps from escaped Verilog names.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Last numeric index in an instance name, as in u_fu.acc_q[21]$_DFF_P_ (the database keeps the
# brackets of an escaped Verilog name escaped).
proc bit_index {name} {
  if {[regexp {\[([0-9]+)\\?\][^\[]*$} $name -> bit]} {
    return $bit
  }
  return -1
}

# Port names by bit, lowest first, for one regular expression.
proc ports_by_bit {pattern} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}$" $name]} {
      lappend found [list [bit_index $name] $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc report_line {file text} {
  puts $text
  set channel [open $file a]
  puts $channel $text
  close $channel
}

proc row_area {} {
  set area 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}
