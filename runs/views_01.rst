Hand-off views: first read-back
===============================

``make views`` gathers the GDS, LEF, Liberty, netlists and SPEF of both levels in
``build/views``. We read each view back once, the way chip integration will use it, on a build
of commit acc8f1d with the change to the two abstract scripts described below (working tree, not
yet committed). The build was ``make THREADS=3 views`` from an empty build folder and took about
ten minutes. The checks were then run as::

   make THREADS=3 views-check     # pins, routed netlists, parasitics (about 3 min)
   make THREADS=3 views-timing    # tile model against flat timing (2 min)
   make THREADS=3 own-flat-timing # the existing flat check, for comparison (4 min)

=========================  ==============================================================  ======
key                        figure                                                          result
=========================  ==============================================================  ======
views_pins_pe_tile         514 pins, 564 shapes, 0 differences                             pass
views_pins_pe_array        574 pins, 7,400 shapes, 0 differences                           pass
views_equiv_pe_tile        routed tile equal to the RTL (1,515 and 32,631 points)          pass
views_equiv_pe_array       routed top equal to the RTL, tiles as boxes (3,423 points)      pass
views_spef_pe_tile_SS/FF   80,666 nets, every driver annotated, 72 drivers without load    pass
views_spef_pe_array_SS/FF  10,203 nets, every driver annotated, 769 drivers without load   pass
views_timing               18 path pairs, model minus flat -30.9 to +18.3 ps               pass
=========================  ==============================================================  ======

Parasitics of the timing views
------------------------------

Both abstract scripts read ``6_final_SS.spef`` for every corner, so the FF view would have been
written from slow-corner wires. Each corner now reads its own file. The final stage writes only
``6_final_SS.spef`` and ``6_final_FF.spef`` (the repair corners), so the TT view reads the SS file.
This is exact for now, because the kit has one set of extraction rules and the two files of
each level are byte-identical (``cmp``). A missing file now stops the script. The logs show the
files read::

   pe_tile SS: read build/pe_tile/6_final_SS.spef
   pe_tile TT: read build/pe_tile/6_final_SS.spef
   pe_tile FF: read build/pe_tile/6_final_FF.spef

For the same reason the change leaves every figure of this build as it was. The Liberty files are
byte-identical to those of an earlier build of the same layout that read the SS file throughout.
The change will matter once the extraction has rules of its own for each corner.

Tile model against flat timing
------------------------------

The model run times the top netlist and the top SPEF, with each tile read as its Liberty cell of
one corner. The flat run reads both netlists with the hierarchy kept and each tile's SPEF under
its instance, as the flat timing check does. Both use the functional constraints with propagated
clocks. Each method takes the worst path of three kinds (into a tile from the top's registers and
ports, out of a tile to them, and from tile to tile), and then times the other method's worst
path by its top start or end and the tile pins it crosses. The check fails where the model meets
a path that flat timing misses.

Slacks in ps, worst path of each method and the same path timed by the other:

=========  =============  =====  =====  =======  ============================================
check      category       model  flat   worst    path
=========  =============  =====  =====  =======  ============================================
setup SS   into a tile    167.7  149.4  both     ``gb_in_valid[4]`` to ``u_tile_x2_y1/n_in_valid[0]``
setup SS   out of a tile  227.5  258.4  model    ``u_tile_x2_y1/n_out_data[14]`` to ``gb_out_data[78]``
setup SS   out of a tile  227.9  243.4  flat     ``u_tile_x1_y2/e_out_tag[2]`` to ``gb_out_tag[2]``
setup SS   tile to tile   161.1  162.9  model    ``u_tile_x0_y2/scan_out[3]`` to ``u_tile_x0_y3/scan_in[3]``
setup SS   tile to tile   161.2  162.5  flat     ``u_tile_x1_y1/scan_out[3]`` to ``u_tile_x1_y2/scan_in[3]``
hold SS    into a tile     32.2   47.4  both     ``scan_in[1]`` to ``u_tile_x0_y0/scan_in[1]``
hold SS    out of a tile  140.4  122.7  both     ``u_tile_x1_y3/e_in_credit[1]`` to ``gb_in_credit[3]``
hold SS    tile to tile   198.5  199.2  both     ``u_tile_x0_y1/n_in_credit[0]`` to ``u_tile_x0_y2/s_out_credit[0]``
hold FF    into a tile     15.7   24.2  both     ``scan_in[1]`` to ``u_tile_x0_y0/scan_in[1]``
hold FF    out of a tile   64.3   62.2  both     ``u_tile_x1_y0/sts_out_data[6]`` to ``u_task_tracker.event_data_q[14]``
hold FF    tile to tile    89.8   90.4  both     ``u_tile_x2_y1/w_in_credit[0]`` to ``u_tile_x1_y1/e_out_credit[0]``
=========  =============  =====  =====  =======  ============================================

The column "worst" names the method that found the path. The flat figures agree with
``own-flat-timing`` on the same build, which reports 149.4 ps of setup and 47.4 ps (SS) and
24.2 ps (FF) of hold across tile edges, on the same paths.

We split each difference with the path reports (``build/checks/views/timing/*.rpt``):

=========  =============  ============  ================  ===============  ====
check      category       model - flat  budget reference  CRPR, reference  rest
=========  =============  ============  ================  ===============  ====
setup SS   into a tile    +18.3         +15.9             0                +2.4
setup SS   out of a tile  -30.9         -12.4             -15.4            -3.2
setup SS   tile to tile   -1.8          --                0                -1.8
hold SS    into a tile    -15.2         -12.4             0                -2.8
hold SS    out of a tile  +17.7         +15.9             0                +1.8
hold SS    tile to tile   -0.7          --                0                -0.7
hold FF    into a tile    -8.5          -6.2              0                -2.3
hold FF    out of a tile  +2.1          --                0                +2.1
hold FF    tile to tile   -0.6          --                0                -0.6
=========  =============  ============  ================  ===============  ====

- Port budgets. The constraints place the budgets of the global-buffer and scan ports at the
  mean clock arrival over the registers that the timer sees. With the model those are the
  strip's registers alone, flat they include every tile register, so the reference moves::

     model  721.23  721.23   clock network delay (propagated)      (late, SS)
     flat   737.09  737.09   clock network delay (propagated)

  With the model the reference is 15.9 ps earlier on late paths and 12.4 ps earlier on early
  paths at SS, and 6.2 ps earlier on early paths at FF. This moves every path to or from a top port and none between registers.
- CRPR at the reference. An output budget is taken from one register near the mean
  (``gen_head[3].u_chain_head...value[13]`` with the model, ``u_tile_x3_y0/u_engine0.u_issue
  .count_q[1]`` flat). Flat, a path launched in the tiles shares more of the tree with that
  register, so it gets 42.9 ps of pessimism back against 27.5 ps with the model.
- Clock latency in the model. The tile's own tree (about 150 ps at FF and 270 to 310 ps at SS
  from the clock pin) is folded into the model's arcs: setup and hold at the input pins, clock to
  output at the output pins. The top reaches each tile clock pin through the same cells in both
  methods, and CRPR between two tiles is the same (25.45 ps on the setup path above).
- Arcs at the boundary. What is left is 0.6 to 3.2 ps. The model's clock-to-output arc is 3.4 ps
  (SS) and 3.7 ps (FF) longer than the flat path to the tile's output buffer, and the first top
  cell after the pin is 0.2 to 1.5 ps faster in the model, where flat timing adds the tile's own
  wire to the pin. On the input side the model sees the top SPEF up to the pin and the Liberty
  pin capacitance, flat timing sees both SPEF files.
- Driving cell. The views are written from constraints without ``set_driving_cell``, and no arc
  carries a port driver's delay. A driver counted into the arcs would shift every path through a
  tile pin by a similar amount, which none of the pairs shows.

The model is optimistic against flat timing by 2.4 ps for setup into a tile and by 1.8 to 2.1 ps
for hold out of a tile, apart from the budget reference. Every such path has more than 60 ps of
slack in both methods. A top closed on the model alone needs those few picoseconds of margin,
and its port budgets should be judged flat.

Pins of the LEF against the GDS
-------------------------------

``scripts/pin_views.py`` reads every pin rectangle of the LEF and the pin shapes (datatype 251)
and labels (datatype 2) of the GDS cell of the same name, with the layer numbers taken from the
kit's KLayout technology. A pin shape is named by the label on it. The DEF reader labels only one
shape of a pin that has many, so the other supply straps are named by the net that the reader
stores on each shape, and they are counted apart. A pin without any label, a label on no shape,
a shape with two names and any rectangle on one side only are differences.

========  ========  ==========  =====================  ===========
level     LEF pins  LEF shapes  GDS shapes by net      differences
========  ========  ==========  =====================  ===========
pe_tile   514       564         50 (VDD, VSS on M6)    0
pe_array  574       7,400       6,822 (supply straps)  0
========  ========  ==========  =====================  ===========

Routed netlists against the RTL
-------------------------------

``make equiv-pe_array`` already proves the routed top, with the tiles as boxes. The new target
``make equiv-pe_tile-routed`` runs the two proofs of ``equiv-pe_tile`` on the routed tile: the
RTL against the synthesized netlist (1,515 compare points, 33 to 34 s), then the synthesized netlist
against the netlist of ``build/pe_tile/6_final.odb`` without taps, fill and decap cells (32,631
points, 35 to 47 s). Both ended equivalent, in 69 to 91 s for the target over four runs. The
top's proof took 5 to 6 s (3,423 points). The checker's lines are kept with the tools' log excerpts.

Parasitics read back
--------------------

``scripts/spef_annotation.tcl`` reads the hand-off netlist and one SPEF in OpenROAD, the top with
the tile's LEF and Liberty of the same corner, and lists the drivers that
``report_parasitic_annotation`` finds without parasitics or with them only in part. A driver whose
net reaches no other pin and no port has no wire, so the file cannot hold it. Those are counted
apart, and the report of each run (``build/checks/views/*.annotation``) lists them:

- 72 in the tile: 32 unused ``CON`` outputs of full adders, and 40 gates whose output nothing
  reads (32 of them in the mode engine's schedulers, 2 in each engine);
- 769 in the top: 760 tile outputs on the outer edges of the mesh and at the ends of the
  configuration chain, and 9 unused ``CON`` outputs of the strip's adders.

The 40 unread gates are left from synthesis and serve no function. They were not removed here.

Every other driver is annotated at both levels and both corners, and none only in part.

The check runs in OpenROAD and not in the router's timer. On a copy of the tile's SS file with
one net renamed, the router's timer found the net by its pins and passed, while OpenROAD left the
driver unannotated, as a timer that matches nets by name will.

Seen to fail
------------

==========================  ===========================================================  ==========================
check                       bad input                                                    result
==========================  ===========================================================  ==========================
views_pins_pe_tile          LEF copy with ``n_in_valid[0]`` moved 0.192 um along the     FAIL, 2 differences
                            edge
views_pins_pe_tile          LEF copy without the pin ``n_in_valid[0]``                   FAIL, pin in the GDS only
equiv-pe_tile-routed        routed database copy with ``u_engine1.u_fu._05734_``         no relation found, exit 2
                            changed from AND2x2 to OR2x2                                 after 2 min 55 s
views_spef_pe_tile          tile SS file without the net ``_1103_``                      FAIL, ``u_engine0._1904_/Y``
                                                                                         without parasitics
views_spef_pe_tile          tile SS file with the net ``_1103_`` renamed                 FAIL, same driver
views_spef_pe_tile          a views folder that does not exist                           FAIL, no file
views_timing                tile SS file with 1 Mohm in the ``n_in_valid[0]`` net        FAIL, model +167.7 ps,
                                                                                         flat -347.6 ps
views_timing                a views folder that does not exist                           FAIL, no file
views-check                 ``TILE_ROUTED_DB`` set to the copy with the changed gate     exit 2, views_equiv_pe_tile
                                                                                         without result, 7 parts pass
==========================  ===========================================================  ==========================

Each ran through its make target on copies in ``build/negative`` (``VIEWS_DIR``, ``CHECKS_DIR`` or
``TILE_ROUTED_DB`` set on the command line), except the two pin cases, which ran the script on
the copied LEF.

Not checked
-----------

- Shift mode and ``fab_clk`` paths through the tile model. The comparison covers functional mode
  on ``core_clk``.
- The TT views against anything. No TT parasitics exist, and the TT Liberty was not read back.
- The top's own Liberty (``pe_array_*.lib``) and LEF as the chip would read them, beyond the
  pin check of the LEF.
- The SDC views. They were not read back.
- Antenna data in the LEF abstracts, and the GDS of both levels beyond their pin shapes and labels.
- The abstract scripts' change was not run against a kit with different SS and FF extraction.

On the layout of the sign-off of record
---------------------------------------

Both targets ran again on the build of commit c04f721 (``runs/signoff_04.rst``), whose tile is
stitched in the order of its clock tree, with the abstract scripts above (``make THREADS=3
views-check`` and ``make THREADS=3 views-timing``). Every part passed: 514 tile pins and 574 top
pins against the GDS with no difference, both routed netlists equivalent to the RTL, every driver
of both SPEF files annotated at both corners (74,379 nets in the tile's file, 10,208 in the top's),
and the tile model against flat timing with no path that the model meets and flat timing misses::

   check      category         model     flat  worst path by both methods
   setup SS   into a tile      100.3     65.4  scan_in[13] to u_tile_x3_y0/scan_in[1]
   setup SS   out of a tile    172.1    204.5  u_tile_x3_y1/n_out_data[15] to gb_out_data[111]
   setup SS   tile to tile      78.0     79.1  u_tile_x0_y1/scan_out[1] to u_tile_x0_y2/scan_in[1]
   hold SS    into a tile       45.8     71.7  scan_in[0] to u_tile_x0_y0/scan_in[0]
   hold SS    out of a tile    113.6     62.3  u_tile_x1_y2/e_in_credit[0] to gb_in_credit[0]
   hold SS    tile to tile     210.6    211.0  u_tile_x1_y1/sts_out_valid to u_tile_x1_y0/sts_in_valid
   hold FF    into a tile       33.4     29.8  scan_in[0] to u_tile_x0_y0/scan_in[0]
   hold FF    out of a tile     38.2     41.3  u_tile_x1_y2/e_in_credit[0] to gb_in_credit[0]
   hold FF    tile to tile     111.3    111.3  u_tile_x1_y0/n_out_data[14] to u_tile_x1_y1/s_in_data[14]

The model reads 34.9 ps better than flat timing for setup into a tile (the first scan link from the
west port) and 3.6 ps better for hold into a tile at FF. We did not take these two differences
apart on this layout; on the first layout the budgets' reference explained up to 15.9 ps of such a
difference, as above, so at least 19 ps of the setup difference is not explained here. Both paths
meet by both methods.
