# LEF
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $lef
}

# LIBERTY
# One corner a session, the slow one unless LIB_CORNER names another. Repair after the clock tree
# names several in LIB_CORNERS (slow first), so that setup at the slow corner and hold at the fast
# one are mended together.
proc read_corner_libs {corner {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach lib $::env(LIBS_$corner) {
    read_liberty {*}$options $lib
  }
  foreach lib [expr {[info exists ::env(BLOCK_LIBS_$corner)] ? $::env(BLOCK_LIBS_$corner) : ""}] {
    read_liberty {*}$options $lib
  }
}
if {[info exists ::env(LIB_CORNERS)] && [llength $::env(LIB_CORNERS)] > 1} {
  define_corners {*}$::env(LIB_CORNERS)
  foreach corner $::env(LIB_CORNERS) {
    read_corner_libs $corner $corner
  }
  set corner [lindex $::env(LIB_CORNERS) 0]
} else {
  set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
  read_corner_libs $corner
}

# CELL CHOICE
set_dont_use $::env(PNR_DONT_USE)
