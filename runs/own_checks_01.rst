Own checks: first runs
======================

The project's own checks cover the targets that the sign-off command does not measure. They are
run by ``make own-checks`` (``scripts/checks.mk``), which prints one line per result with its key,
and each check fails when an input, a report line or a verdict is missing. They read the routed
views of both levels. With ``OWN_ALLOW_PLACED=1`` they read the placed ones, and every line names
the files it read.

======================  ====================================================================
key                     what it measures
======================  ====================================================================
own_scan_pe_tile        a 96-bit pattern through each of the 4 tile chains of the stitched
                        netlist, shift mode at 100 MHz, kit cell models without delays
own_scan_pe_array       the same through the 18 chains of the array (16 column chains through
                        their tiles, one ``core_clk`` and one ``fab_clk`` strip chain)
own_reset_x             four-state RTL of a lone tile and of the array from unknown state: 19
                        control outputs each must be 0 or 1 from the first cycle after reset
own_utilization_*       tile utilization at the floorplan (58% +- 1) and in the final layout
own_slices_pe_tile      displacement of every slice register from its scripted site (2 um)
own_slvt_*              SLVT share of the tile, the top's own cells and the whole array (28%)
own_channels_pe_array   width of every channel between neighbouring tiles (10 um)
own_clock_*             clock insertion at each level and the spread of the twelve tile clock
                        pins at the top (20 ps), at SS
own_ir_*                static drop per rail, tile fed along its M6 pins (1.0%), top fed at
                        the power bumps (2.0%)
own_flat_MODE_CORNER    flat timing of both netlists with each tile's parasitics read under
                        its instance: setup at SS, hold at SS and FF, and the worst paths
                        through a tile's pins
======================  ====================================================================

Chain lengths and inversions come from the chain order files. Every scan flop passes QN on, so a
chain of odd length inverts, and a lockup latch adds no cycle.

Run on the placed layouts
-------------------------

Neither level was routed, and the top had not been placed in ``build/pe_array``. The top was
therefore placed for this run from the committed flow scripts into ``build/checks/dev/pe_array``
(RTL of the working copy at the time), against the tile's placed abstract. The run was
``make own-checks OWN_ALLOW_PLACED=1 CHECKS_ARRAY_DIR=build/checks/dev/pe_array``, with the RTL
of commit 7a87d10 for the reset bench, in 114 s at 4 threads::

   PASS  own_scan_pe_tile  4 chains of 3411 to 3412 flops, 96 bits each (build/pe_tile/3_place.v)
   PASS  own_scan_pe_array  18 chains of 425 to 13648 flops, 96 bits each (...)
   PASS  own_reset_x  tile 300 and array 477 samples of 19 control outputs each ... none unknown (RTL)
   FAIL  own_ir_pe_array  VDD 2.05% (14.3 mV), VSS 3.94% (27.5 mV) of 0.70 V, limit 2.0%; 373.9 mW ...
   FAIL  own_flat_func_FF  hold WNS -10.5 ps TNS -1982.7 ps, across tiles -10.5 ps
         (gb_in_data[44] -> u_tile_x1_y3/port_data_q[44]$_DFF_P_/D); placement estimates, ideal clocks

=========================  ==============================================  ======
key                        figure                                          result
=========================  ==============================================  ======
own_scan_pe_tile           4 chains, 3411 to 3412 flops                    pass
own_scan_pe_array          18 chains, 425 to 13,648 flops                  pass
own_reset_x                no unknown control output in 777 samples        pass
own_utilization_start      57.99% at the floorplan                         pass
own_utilization_final      59.23% after placement (reported only)          note
own_slices_pe_tile         3,072 registers, largest move 0.000 um          pass
own_slvt_pe_tile           3.43% of 58,178 cells                           pass
own_slvt_pe_array          3.16% of 4,999 cells                            pass
own_slvt_array_total       3.43% of 703,135 cells                          pass
own_channels_pe_array      6.054 to 6.072 um                               pass
own_clock_pe_tile          no clock tree                                   fail
own_clock_pe_array         no clock tree                                   fail
own_ir_pe_tile             analysis stops (PSM-0069)                       fail
own_ir_pe_array            VDD 2.05%, VSS 3.94%                            fail
own_flat_func_SS           setup +11.3 ps, hold -6.7 ps                    fail
own_flat_func_FF           hold -10.5 ps                                   fail
own_flat_shift_SS          setup +239.5 ps, hold -6.7 ps                   fail
own_flat_shift_FF          hold -10.5 ps                                   fail
=========================  ==============================================  ======

- The clock checks find the clock port driving registers directly, so nothing was measured.
- The tile's placed database comes from global placement alone, with cells off the rails, so its
  grid cannot be solved. On a legalized copy (``detailed_placement`` into ``build/checks/dev``)
  the tile read VDD 0.30% and VSS 0.33% at 30.9 mW. Both drops assume every net toggles 0.2 times
  a cycle at TT, which is an estimate until a workload's activity is read.
- The top's worst VSS drop lies at the clock gates of the request FIFO in the south-west corner of
  the strip, below the first row of bumps. The strip's M1 and M2 rails reach the bumps only
  through the M7 pairs, which is the likely cause but was not confirmed. The tile pins see at
  most 14.4 mV on VDD. The top's power counts each tile at the tile's own figure.
- The hold misses are GB inputs into the port registers of ``u_tile_x1_y3`` with ideal clocks and
  no hold repair, so they say nothing yet about the routed design. About 650 nets a tile had no
  estimate (constants, unloaded outputs), which the placement estimates leave out.

Seen to fail
------------

Each check was run once on a spoiled input, from copies under ``build/checks/faults``:

======================  ================================================  =================================
check                   spoiled input                                     result
======================  ================================================  =================================
own_scan_pe_tile        SI of ``u_sched1.g_entry[3].entry_q[19]`` cut     chain 2: 96 of 96 bits unknown
own_scan_pe_tile        chain 1 listed one flop longer                    chain 1: 42 of 96 bits wrong
own_scan_pe_array       ``u_tile_x1_y3`` scan_in[1] cut at the top        chain 5: 96 of 96 bits unknown
own_reset_x             ``word_valid_q`` not reset in ``pe_chain_node``   1 unknown tile sample (cfg_out_valid)
own_reset_x             ``state_q`` not reset in ``pe_ahb_slave``         8 unknown array samples (hreadyout, hresp)
own_utilization_start   the placed tile given as the floorplan            59.23% against 58% +- 1
own_slices_pe_tile      one site in the sites file moved 2.5 um           1 register beyond 2.0 um
own_slvt_pe_array       two of five top cells swapped to SLVT             41.63%
own_channels_pe_array   east column moved 5 um east                       channels up to 11.054 um
own_clock_spread        an unbalanced trial tree on the top               spread 795.8 ps against 20 ps
own_ir_pe_tile          the unlegalized placed tile                       stops at PSM-0069
own_ir_pe_array         a bump file with a wrong header                   unexpected bump file header
own_flat_func_SS        a tile SPEF that does not exist                   no file
======================  ================================================  =================================

The unreset ``word_valid_q`` is known again one edge after reset, so it is caught only because the
bench samples the cycle that holds the last edge in reset.

Not run
-------

- Nothing ran on a routed database, on extracted parasitics or with propagated clocks, and no
  clock insertion or tile clock-pin spread was measured.
- The top's checks ran on a placement made for this run, not on the top's own build.
- The scan runs have not yet seen a netlist after the clock tree and hold repair.
