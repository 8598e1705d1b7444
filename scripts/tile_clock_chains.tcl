# TILE CLOCK CHAINS: ARRIVALS OF EACH CANDIDATE
# Reads the routed top with its extracted parasitics at one corner (LIB_CORNER), takes out the delay
# chains that the clock tree stage put ahead of each tile's leaf buffer, and prints the arrival of
# core_clk at every tile clock pin without a chain (BASE) and with each candidate chain in place
# (CHAIN). scripts/tile_clock_chains.py reads one such file a corner and picks a chain a tile for
# the table in flow/pe_array/cts.tcl. The database is not written.
#
# A removed or added cell has no extracted wire of its own; the cells stand beside the leaf buffer,
# so the error is a short wire's delay, and the next routed build shows the real spread.
source flow/common/util.tcl
source flow/common/kit.tcl
set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]

foreach file [list $::env(DB) $::env(SDC_FUNC) $::env(SPEF)] {
  if {![file readable $file]} { error "no file $file" }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

proc pin_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} { error "no arrival at $pin" }
  return $value
}
proc leaf_of {tile} {
  set net [[[block] findITerm $tile/core_clk] getNet]
  set leaf ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
  }
  if {$leaf eq "" || [llength [$net getITerms]] != 2} { error "the clock pin of $tile has no leaf buffer of its own" }
  return $leaf
}

set tiles {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend tiles [$inst getName] }
}
set tiles [lsort $tiles]
if {[llength $tiles] != 12} { error "found [llength $tiles] tiles, not 12" }

# PRESENT CHAINS
# Walk back from each leaf buffer's input through the cells that the tree stage named after the tile.
set present {}
foreach tile $tiles {
  set leaf [leaf_of $tile]
  set net [[$leaf findITerm A] getNet]
  set chain {}
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match "${tile}_clock_delay*" [$driver getName]]} break
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  puts [format "PRESENT %s %s %.1f" $tile [join [lmap name $chain {[[[block] findInst $name] getMaster] getName}] ,] \
    [pin_arrival $tile/core_clk]]
  lappend present {*}$chain
}
if {[llength $present] > 0} {
  # remove_buffers with no names would take out every buffer, the tree's too.
  remove_buffers {*}$present
}

# CANDIDATES
# Every chain of one, two or three buffers from the cells below, first listed nearest the leaf, and
# the chains of four further down. The three threshold flavours scale apart between the corners, as
# wires and cells do, so a mix of them moves a pin's slow and fast arrivals by different ratios.
set sizes {}
foreach flavour {L R SL} {
  foreach size {BUFx2 BUFx4f BUFx8 BUFx12f} { lappend sizes ${size}_ASAP7_75t_$flavour }
}
set chains {}
foreach a $sizes { lappend chains [list $a] }
foreach a $sizes { foreach b $sizes { lappend chains [list $a $b] } }
foreach a $sizes { foreach b $sizes { foreach c $sizes { lappend chains [list $a $b $c] } } }
# Chains of four take only the two cells of each end of the range of slow-to-fast delay ratios, so
# that the fourth cell adds the most reach in t_SS - 1.8 t_FF, for trees whose pins differ in it by
# more than three cells can mend.
set extremes {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx8_ASAP7_75t_R}
foreach a $extremes { foreach b $extremes { foreach c $extremes { foreach d $extremes {
  lappend chains [list $a $b $c $d]
} } } }

set count 0
foreach tile $tiles {
  puts [format "BASE %s %.1f" $tile [pin_arrival $tile/core_clk]]
  set leaf [leaf_of $tile]
  foreach chain $chains {
    set load "[$leaf getName]/A"
    set added {}
    foreach cell $chain {
      incr count
      insert_buffer -buffer_cell $cell -load_pins [list $load] \
        -buffer_name trial_$count -net_name trial_net_$count
      foreach iterm [[[[block] findITerm $load] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set load "[[$iterm getInst] getName]/A"
          lappend added [[$iterm getInst] getName]
        }
      }
    }
    if {[llength $added] != [llength $chain]} { error "a trial chain of $tile was not inserted" }
    puts [format "CHAIN %s %s %.1f" $tile [join $chain ,] [pin_arrival $tile/core_clk]]
    remove_buffers {*}$added
  }
}
puts "CORNER $corner"
