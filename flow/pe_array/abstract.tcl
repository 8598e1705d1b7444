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
read_spef $results/6_final_SS.spef
file mkdir $results/views
write_timing_model -library_name pe_array_$corner -cell_name pe_array $results/views/pe_array_$corner.lib

# PHYSICAL VIEW
# The outline in the LEF is the whole rectangle; the notch stays covered by its blockages.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/pe_array.lef
}
