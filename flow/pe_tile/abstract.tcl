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
write_timing_model -library_name pe_tile_$corner -cell_name pe_tile $results/views/pe_tile_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/pe_tile.lef
}
