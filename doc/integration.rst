Integration notes
=================

These notes are for the chip team that places the array beside its global buffer. The
array is one L-shaped hard block, ``pe_array``, with twelve copies of the hard tile
``pe_tile`` inside it. The chip carries eight such arrays.

Hand-off views
--------------

``make views`` gathers the hand-off set in ``build/views`` from the routed databases of both
levels.

===============================  ==========================================================
view                             contents
===============================  ==========================================================
``pe_array.gds``                 top merged with the tile's GDS, outline the L
``pe_array.lef``                 abstract, pins on the west and notch edges; the SIZE is
                                 the bounding rectangle (the kit's technology LEF has no
                                 OVERLAP layer), and the obstructions on every layer cover
                                 only the L
``pe_array.v``                   final netlist of the top, tiles as instances
``pe_array_{SS,FF}.spef``        top parasitics
``pe_array_{func,shift}.sdc``    constraints by mode
``pe_tile.gds``, ``.lef``        tile views
``pe_tile_{SS,TT,FF}.lib``       tile timing models, each written with one corner loaded
``pe_tile.v``                    final tile netlist
``pe_tile_{SS,FF}.spef``         tile parasitics
===============================  ==========================================================

The README says which of them are built and whether they are signed off.

Clocks and resets
-----------------

* ``core_clk`` (850 MHz) and ``fab_clk`` (500 MHz) enter on the west edge and are
  asynchronous to each other. Both must run while either reset is asserted.
* The array's own tree takes ``core_clk`` from its port to every register, in the tiles and
  in the strip alike, with a mean insertion of 679 ps at SS, 510 ps at TT and 413 ps at FF
  (``signoff_array_05``, ``runs/signoff_03.rst``). ``fab_clk`` reaches its registers after
  115 ps at SS. A chip-level tree balances the array's ports against these figures.
* ``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. At power-up both must
  be held for at least 4 cycles of the slower clock. Either may later be asserted alone;
  the crossing's handshake then keeps the other domain consistent (``doc/spec.rst``,
  Resets of one domain).
* In scan shift both clocks run at 100 MHz from their own ports, with ``scan_en`` and
  ``scan_mode`` at 1.

Global-buffer channels
----------------------

* The eight channels sit on the two inner edges of the notch, channels 0 to 3 on its west
  edge (south to north) and 4 to 7 on its south edge (west to east), each in line with its
  tile's pins.
* Budgets are 0.47 ns of outside delay in and out, on ``core_clk``, against the mean clock
  arrival at the array's registers. The GB side drives with at most a BUFx4 and loads each
  output with at most 4 fF.
* The GB is in the core reset domain and follows the array's link rules
  (``doc/interface.rst``, Links and credits). It leaves reset with zero credits on
  ``gb_in``, drops words and credits that arrive in its first 8 cycles out of reset, and
  returns initial credits on ``gb_out`` only after 16 cycles out of reset, at most 7 of
  them. It sends a data word only while it holds at least 2 credits. Its release may
  differ from the array's by one cycle either way.
* Broadcast words enter only through channel 7. A broadcast-coded word on any other
  channel is dropped inside the array with its credit returned.
* Every result word carries a tag that names its sender on its channel: 4 tags on
  channels 0 to 3 and 8 on channels 4 to 7 (two notch codes each). The GB places results
  by tag, not by arrival order.

Host port
---------

AHB-Lite, 32-bit, on ``fab_clk``, with 1.1 ns of outside delay in and out. Only 32-bit
transfers are accepted. The register map is in ``doc/interface.rst``.

Power
-----

* The top's grid takes power from bumps on a 50 um lattice for each rail, with the VDD and
  VSS lattices offset by 25 um and a 16 um pad over the M9 straps. This lattice is assumed
  from the chip's bump plan and must be confirmed by the chip team.
* M8 and M9 carry power over the whole block and are not available to chip routing over
  it. Signal routing inside the block uses M1 to M7.
* The static IR-drop share of the block is 2.0% of the supply in the top's grid and 1.0%
  inside each tile.
