# Worst slack of one side in one corner of the session, in ps; a large value where nothing is timed.
proc worst_slack {scene side} {
  set worst [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} { return 1e6 }
  return [sta::time_sta_ui [$worst slack]]
}

# Each net's pins and the places of their cells, to find what an ECO changed.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[$inst getLocation]:[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Holds every cell where it is, so that legalization moves only what repair added or resized.
proc lock_cells {} {
  set held {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# Takes the wires off every net whose pins changed, moved or were resized, and off new nets. Returns
# their count.
proc unroute_changed {before} {
  set count 0
  set after [net_signatures]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

# Extracts the routed wires and gives the timer their parasitics, every corner from one file: the
# kit has one set of extraction rules.
proc time_extracted {file} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $file
  read_spef $file
}

# Cells other than fill, decaps and taps.
proc logic_cells {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match DECAP* [[$inst getMaster] getName]]} continue
    incr count
  }
  return $count
}
