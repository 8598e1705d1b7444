read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)

# Clock nets and blocks only, on the layers that the tree uses.
set options {}
foreach kind {Signal Power Ground Reset Analog Scan} {
  lappend options -display_option [list Nets/$kind false]
}
foreach layer {M1 M2 M3 V1 V2 V3 M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PNG)
