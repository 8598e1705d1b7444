set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# CELL CHOICE
# Plain flops must have a scan twin for the swap after the floorplan, so only DFFHQN (QN, like SDFH)
# and the asynchronous reset flop of the reset synchronisers are left to synthesis.
set_dont_use $::env(SYNTH_DONT_USE)

# SLVT costs leakage, so it is priced up to keep it on the paths that need it.
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_PRICE)]

# REGISTERS AND HIERARCHY
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODE) {*}$::env(SYNTH_KEEP)
}

# DESIGN
# A hardened block below this level stays an instance, timed by its own model.
set boxes {}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}] {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_endpoints.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v

# Layout and timing tools take no parameters on a hardened block, so they are dropped from its
# instances. The block is hardened at its own defaults, which the top passes unchanged.
if {[llength $boxes] > 0} {
  set channel [open $out/synth.v]
  set text [read $channel]
  close $channel
  foreach {flag box} $boxes {
    regsub -all "(\\m$box) #\\((\\.\\w+\\(\[^()\]*\\),? *)+\\)" $text {\1} text
  }
  set channel [open $out/synth.v w]
  puts -nonewline $channel $text
  close $channel
}
