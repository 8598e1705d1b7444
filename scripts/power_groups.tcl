# POWER OF THE TILE WITH ONLY THE REGISTER CLOCKS TOGGLING
# Reads the layout, parasitics, port loads and activity that a sign-off power run of the tile read,
# holds every register pin but the clock still (each keeps its duty), and writes the power of every
# instance (OUTPUT, tab-separated as the sign-off run's instances.tsv). scripts/power_table.py takes
# the registers' clock-pin energy from it. Run in openroad from the folder where OUTPUT goes.
# INPUTS
# Every input defaults to the file that the sign-off power run read, found from its folder.
set signoff [expr {[info exists ::env(SIGNOFF_POWER_DIR)] ? $::env(SIGNOFF_POWER_DIR) : ""}]
proc input {name default} {
  global signoff
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "" || $signoff eq ""} {
    puts "Error: set $name or SIGNOFF_POWER_DIR"
    exit 1
  }
  return [file join $signoff $default]
}
set db [input DB ""]
set spef [input SPEF ../parasitics/TT.spef]
set ports_sdc [input PORTS_SDC ports.sdc]
set activity [input ACTIVITY ../activity/activity.tcl]
set libs [input LIBS ""]
set output [input OUTPUT ""]
set lefs {}
# The timer can be older than the router that wrote the database and refuse its schema. A DEF is
# then given instead and read over the kit's LEFs.
if {[file extension $db] eq ".def"} {
  set lefs [list [input TECH_LEF ""] {*}[input SC_LEFS ""]]
}
foreach file [list $db $spef $ports_sdc $activity {*}$libs {*}$lefs] {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}

# DESIGN
foreach lib $libs {
  read_liberty $lib
}
if {[llength $lefs]} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $db
} else {
  read_db $db
}
read_spef $spef
# The port loads were written in picofarads, and the kit's own unit is the femtofarad.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc

# ACTIVITY
# The activity file keeps its table in the so namespace, which must exist before it is sourced.
namespace eval ::so {}
source $activity
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [$pin net] eq "NULL"} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}
puts "ANNOTATED $annotated of $pins pins"
if {$annotated == 0} {
  puts "Error: no pin took an activity from $activity"
  exit 1
}

# CLOCK ONLY
# Each register keeps its clock pin's activity, and every other pin stops toggling. The duty is kept,
# because the clock pin's internal power and the leakage are weighted by the state of D, SI, SE and QN.
# It is taken from the activity file's table, because the pin's activity property rounds it to three
# decimals, which would shift the registers' leakage.
set registers 0
set held 0
foreach inst [all_registers -cells] {
  incr registers
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin net] eq "NULL" || [get_property $pin is_register_clock]} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} {
      puts "Error: $activity gives no activity for register pin $name"
      exit 1
    }
    set_power_activity -pins $pin -density 0 -duty [lindex $::so::activity($name) 1]
    incr held
  }
}
puts "REGISTERS $registers with $held pins held"
if {$registers == 0} {
  puts "Error: no registers in $db"
  exit 1
}

# POWER BY INSTANCE
set table [open $output.tmp w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  incr count
}
close $table
file rename -force $output.tmp $output
puts "INSTANCES $count written to $output"
