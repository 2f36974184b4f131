Tile: first synthesis and placement
===================================

The tile was synthesized at full size from the RTL as it stood when it first
compiled, and taken through the floorplan to placement at 8 threads.

Synthesis
---------

Synthesis kept every register of the RTL under its own name (register policy
keep) and the 398 instantiated clock gates. Ten input port register bits that
nothing reads went (``xs_in*_q[44:43]``, ``xd_in*_q[44:43]``, ``xd_in*_q[7]``).

======================================== ===============
figure                                   value
======================================== ===============
cells                                    23,024
registers                                7,665
clock gates                              398
standard-cell area                       537,839 um2
macro area                               717,642 um2
estimated slack at 7.81 ns               +0.05 ns
======================================== ===============

Registers are 70% of the cell area (375,450 um2): the two ingress buffers
(1,505 registers each), the reorder tags (1,045 each) and the assignment table
(904) lead.

Outline
-------

The floorplan hook derives the outline from these cells, the scan swap
(+111,259 um2 for 7,665 flops) and a growth of 1.15 to the routed tile, at
the specification's 62% of the placeable area:

::

   cells, final (um2)             746463
   macros and keep-outs (um2)     760995
   least core (um)                1215.51 x 1199.53
   core (um)                      1402.08 x 1402.38
   die (um)                       1411.68 x 1409.94

The outline is 1411.68 x 1409.94 um against the tile's share of the 7 mm2
die, 1237.88 um. Four such tiles and a 150 um spine give a die of about
2.99 mm, 8.9 mm2. This is an open miss of the outline, attacked by cell area
and the floorplan only; the floorplan check fails on it.

Placement
---------

Placement met its floorplan and scan targets but for the outline, and missed
setup by 5.65 ns at the slow corner:

::

   wns max -5.65
   tns max -1038.99
   u_middle0.xd_out[42]$_DFF_PN0_/RESET_B ... 7.32 12.97 -5.65 (VIOLATED)

The reset path ran through about 90 ``rebuffer`` cells of 0.1 ns each. They
came from the floorplan step, which repairs setup on the unplaced netlist
when synthesis buffers are kept; there the reset net looked 43 ns late and
was strung into chains. ``REMOVE_ABC_BUFFERS = 1`` removes the synthesis
buffers instead, and placement buffers the nets.
