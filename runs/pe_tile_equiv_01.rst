pe_tile: equivalence of the placed netlist with the RTL
=======================================================

The last netlist of the placement flow (scan flops swapped in, chains stitched with lockup
latches, repair buffers and resized cells) was compared with the RTL in functional mode: the
scan enable held low and the scan outputs taken off both sides.

Cause and fix
-------------

On an earlier build of the tile, a single proof from the RTL to the placed netlist, guided by the
synthesis stages, was still searching after 10 minutes, when it was stopped. The stages describe
the synthesized netlist, and the placed netlist differs from it in every flop and in thousands
of buffers, so the guidance no longer fits.

The check now runs in two proofs, which together give the same claim:

1. the RTL against the synthesized netlist, guided by the synthesis stages;
2. the synthesized netlist, read back as a reference without its scan outputs, against the
   placed netlist without its scan outputs.

Both proofs match registers by behaviour rather than one to one by name, so the constant flops
that synthesis removed and the lockup latches need no partner.

Results
-------

=========================  ==============  ========
Proof                      Result          Time
=========================  ==============  ========
RTL to synthesized         equivalent      35 s
synthesized to placed      equivalent      44 s
whole make target                          57 to 79 s
=========================  ==============  ========

Both results carry a checked certificate; the checker's lines are kept with the tools' log
excerpts.

Seen to fail
------------

A copy of the placed database with one ``NAND2x1`` of ``u_engine1.u_fu`` swapped for a
``NOR2x1`` passed the first proof and failed the second: after 466 s of search the checker gave
up without a relation between the registers, and the script ended with exit 2, which fails the
make target. The checker does not name the gate, and a failure takes about 8 minutes against
about a minute for a pass.

Not covered: shift mode (scan muxes and chains), which the scan shift simulation must test, and
glitches and crossings, which the checker leaves out with one clock.
