set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $flow/common/kit.tcl

read_db $results/6_final.odb

# TIMING VIEW
# The view is written from the constraints without their driving cells: the timer would count the
# port driver into every arc of the model.
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set channel [open $results/abstract.sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_sdc $results/abstract.sdc
# The final stage extracts at SS and FF only. TT takes the SS file, because the kit has one set of
# extraction rules and both files hold the same values.
set spef $results/6_final_[expr {$corner eq "TT" ? "SS" : $corner}].spef
if {![file readable $spef]} {
  error "abstract: no parasitics $spef for corner $corner"
}
read_spef $spef
file mkdir $results/views
write_timing_model -library_name pe_array_$corner -cell_name pe_array $results/views/pe_array_$corner.lib

# PHYSICAL VIEW
# The kit's technology LEF defines no OVERLAP layer, so SIZE stays the bounding rectangle and the
# L is drawn by the obstructions: every obstruction is cut back to the L, and the notch is left
# free for the GB.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/abstract.lef
  set channel [open $results/notch.txt]
  lassign [read $channel] notch_x notch_y
  close $channel

  set source [open $results/views/abstract.lef]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set channel [open $results/views/pe_array.lef w]
  set in_obs 0
  set kept 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^  END} $line]} { set in_obs 0 }
    if {!$in_obs || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      puts $channel $line
      continue
    }
    if {$x1 <= $notch_x || $y1 <= $notch_y} {
      puts $channel $line
      continue
    }
    # Below the notch, then west of it.
    if {$y0 < $notch_y} {
      puts $channel "${indent}RECT  $x0 $y0 $x1 $notch_y ;"
    }
    if {$x0 < $notch_x} {
      puts $channel "${indent}RECT  $x0 [expr {max($y0, $notch_y)}] $notch_x $y1 ;"
    }
    incr kept
  }
  close $channel
  file delete $results/views/abstract.lef
  puts "abstract: $kept obstructions cut back to the L"
}
