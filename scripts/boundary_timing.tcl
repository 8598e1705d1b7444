set method $::env(METHOD)
set corner $::env(LIB_CORNER)
set out_dir $::env(OUT_DIR)
set key views_timing_${method}_$corner
set kinds [expr {$corner eq "SS" ? {max min} : {min}}]
set count 5

proc fail {text} {
  global key
  puts "FAIL  $key  $text"
  exit 1
}

set files [list $::env(ARRAY_NETLIST) $::env(ARRAY_SPEF) $::env(SDC) $::env(TILE_LEF)]
if {$method eq "model"} {
  lappend files $::env(TILE_LIB)
} else {
  lappend files $::env(TILE_NETLIST) $::env(TILE_SPEF)
}
foreach file $files {
  if {![file readable $file]} { fail "no file $file" }
}

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
# The model reads the tile as one Liberty cell. Flat timing reads both netlists with the hierarchy
# kept, and each tile's parasitics under its instance, as the flat timing check does.
if {$method eq "model"} {
  read_liberty $::env(TILE_LIB)
  read_verilog $::env(ARRAY_NETLIST)
  link_design pe_array
} else {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(ARRAY_NETLIST)
  link_design -hier pe_array
}
read_spef $::env(ARRAY_SPEF)

set tiles {}
foreach cell [get_cells u_tile_x*_y*] {
  set name [get_full_name $cell]
  if {[regexp {^u_tile_x\d+_y\d+$} $name]} { lappend tiles $name }
}
if {[llength $tiles] != 12} { fail "[llength $tiles] tile instances, 12 expected" }
if {$method eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}

# CONSTRAINTS
# Propagated clocks, and port budgets at the mean clock arrival that each method sees.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TILE PINS AND TOP OBJECTS
set tile_inputs {}
set tile_outputs {}
set tile_pin_names {}
foreach pin [get_pins -of_objects [get_cells $tiles]] {
  set name [get_full_name $pin]
  dict set tile_pin_names $name 1
  if {[get_property $pin direction] eq "input"} { lappend tile_inputs $pin } else { lappend tile_outputs $pin }
}
proc in_tile {name} {
  return [regexp {^u_tile_x\d+_y\d+/} $name]
}
set top_starts [all_inputs]
foreach pin [all_registers -clock_pins] {
  if {![in_tile [get_full_name $pin]]} { lappend top_starts $pin }
}
set top_ends [all_outputs]
set tile_ends {}
foreach pin [all_registers -data_pins] {
  if {[in_tile [get_full_name $pin]]} { lappend tile_ends $pin } else { lappend top_ends $pin }
}

# The tile pins that a path crosses, in order. In the model they are pins of the tile cells. Flat,
# a path crosses a tile pin where it passes the net of that name inside the tile, since a Verilog
# port is a net of its module.
proc crossed_pins {path_end} {
  global method tile_pin_names
  set pins [lreverse [[$path_end path] pins]]
  set start [lsearch -exact $pins [$path_end startpoint]]
  set crossed {}
  foreach pin [lrange $pins $start end] {
    if {$method eq "model"} {
      set name [get_full_name $pin]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set name [expr {$net eq "" ? "" : [get_full_name $net]}]
    }
    if {[dict exists $tile_pin_names $name] && [lindex $crossed end] ne $name} {
      lappend crossed $name
    }
  }
  return $crossed
}

# The path's figures, one line, and its full report.
set table [open $out_dir/${method}_$corner.tsv w]
set report $out_dir/${method}_$corner.rpt
close [open $report w]
proc record {kind category rank path_end} {
  global table report method corner
  set crossed [crossed_pins $path_end]
  set inputs {}
  set outputs {}
  foreach name $crossed {
    if {[get_property [get_pins $name] direction] eq "input"} { lappend inputs $name } else { lappend outputs $name }
  }
  if {($category ne "out" && $inputs eq "") || ($category ne "into" && $outputs eq "")} {
    fail "$kind $category path to [get_full_name [$path_end endpoint]] crosses no tile pin of its kind"
  }
  puts $table [join [list $method $corner $kind $category $rank \
    [format %.1f [sta::time_sta_ui [$path_end slack]]] \
    [get_full_name [$path_end startpoint]] [join $outputs ,] [join $inputs ,] [get_full_name [$path_end endpoint]] \
    [format %.1f [sta::time_sta_ui [$path_end data_arrival_time]]] \
    [format %.1f [sta::time_sta_ui [$path_end data_required_time]]]] \t]
  set channel [open $report a]
  puts $channel "\n==== $method $corner $kind $category $rank"
  close $channel
  sta::redirect_file_append_begin $report
  sta::report_path_end $path_end
  sta::redirect_file_end
}

proc find {kind arguments} {
  return [find_timing_paths -path_delay $kind {*}$arguments -group_path_count $::count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
}

# WORST PATHS BY CATEGORY
# Into a tile from the top's registers and ports, out of a tile to them, and from tile to tile.
foreach kind $kinds {
  if {$method eq "model"} {
    set queries [list \
      into [list -from $top_starts -to $tile_inputs] \
      out [list -through $tile_outputs -to $top_ends] \
      tile_to_tile [list -through $tile_outputs -to $tile_inputs]]
  } else {
    set queries [list \
      into [list -from $top_starts -through $tile_inputs] \
      out [list -through $tile_outputs -to $top_ends] \
      tile_to_tile [list -through $tile_outputs -to $tile_ends]]
  }
  foreach {category arguments} $queries {
    set paths [find $kind $arguments]
    if {[llength $paths] == 0} { fail "no $kind path $category" }
    set rank 0
    foreach path_end $paths {
      record $kind $category [incr rank] $path_end
    }
  }
}

# THE OTHER METHOD'S PATHS
# Each worst path of the other method, timed here by its top start or end and the tile pins it
# crosses.
if {[info exists ::env(OTHER)] && $::env(OTHER) ne ""} {
  if {![file readable $::env(OTHER)]} { fail "no file $::env(OTHER)" }
  set channel [open $::env(OTHER)]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    lassign [split $line \t] other_method other_corner kind category rank slack start outputs inputs end
    if {$other_corner ne $corner || $rank != 1} { continue }
    set outputs [split $outputs ,]
    set inputs [split $inputs ,]
    switch $category {
      into {
        set arguments [list -from [concat [get_pins -quiet $start] [get_ports -quiet $start]]]
        lappend arguments {*}[expr {$method eq "model" ? [list -to [get_pins [lindex $inputs 0]]] \
          : [list -through [get_pins [lindex $inputs 0]]]}]
      }
      out {
        set arguments [list -through [get_pins [lindex $outputs end]] -to [concat [get_pins -quiet $end] [get_ports -quiet $end]]]
      }
      tile_to_tile {
        set arguments [list -through [get_pins [lindex $outputs 0]]]
        lappend arguments {*}[expr {$method eq "model" ? [list -to [get_pins [lindex $inputs end]]] \
          : [list -through [get_pins [lindex $inputs end]]]}]
      }
    }
    set paths [find_timing_paths -path_delay $kind {*}$arguments -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { fail "no $kind path $category for the ${other_method}'s $start $outputs $inputs $end" }
    record $kind $category same [lindex $paths 0]
  }
}
close $table
puts "PASS  $key  [llength $kinds] path kinds in 3 categories ($out_dir/${method}_$corner.tsv)"
