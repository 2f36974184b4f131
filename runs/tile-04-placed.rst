Tile: placement at a window of 12
=================================

This run holds the port registers and the SRAM read capture registers beside
their pins, places the rest by wire length and builds the reset and scan
enable trees with ``repair_design``. It was the placement of record for the
RTL as it first compiled (``WINDOW`` = 12); the record *Tile: the RTL at a
window of 8* follows it.
The figures below are at the slow corner (1.08 V, 125 C) with ideal clocks,
0.23 ns of setup uncertainty, 5% derates on cells and nets, the scan flops,
the stitched chains and the RTL's clock gates, on estimated wires.

Results
-------

======================================== ====================
figure                                   value
======================================== ====================
die                                      1411.68 x 1409.94 um
cell area (placed)                       693,616 um2
utilization of the placeable area        57.6%
registers held beside their pins         746 (604 ports, 142 SRAM)
scan chains                              1916, 1916, 1916, 1917
setup WNS                                -0.32 ns
setup TNS                                -3.46 ns
hold WNS, before hold repair             -0.66 ns
======================================== ====================

The worst paths are not the SRAM reads any more:

::

   u_middle1.tag_read_enable_q$_DFF_PN0_/D     7.21  7.53  -0.32
   u_middle1.read_ptr_q[1][4]$_DFFE_PN0P_/D    7.21  7.51  -0.29
   u_ingress1.xs_out[19]$_DFF_PN0_/D           7.05  7.26  -0.22

- ``ebs_middle``: from ``port_id1_q[1]`` through 24 levels of logic (the
  delivery queue ``port_id + slot``, its head and the read pointer) to the
  tag read enable and the read pointers. ``port_id1_q`` stands at its pin on
  the south edge and drives 0.17 pF across the tile (1.02 ns).
- ``ebs_ingress``: from ``slot_phase_q[1]`` through the word select, whose
  ``a21oi`` drives 0.14 pF (1.38 ns), and an ``or4`` into the ``xs_out`` port
  register at the east edge.

Placement repairs no setup. A trial of the next stage (the clock tree with
the constraints read again and ``repair_timing``) closed both at estimated
wires: setup +0.30 ns, hold +0.07 ns over both corners, 447 hold cells (0.81%
of the cell area), tree latency 1.27 to 1.40 ns with 129 ps of skew. The SRAM
clock advance of the plan is not built yet. A first global route of that
trial found 1234 gcell edges over the adjusted capacity by 2692 tracks, all
with free tracks; the tightest area (142% of what detailed routing can fill)
is the corridor between the column and the lower tag macro, at (720, 230) um.

Floorplan check
---------------

``make tile-check`` passes every target but the outline (1411.68 x
1409.94 um against 1237.88 um). The same check on the floorplan database
(chains not yet stitched) with a copy of ``config.mk`` that had an unread
``ifeq`` line and ``MAX_ROUTING_LAYER = TopMetal1`` failed eight items,
among them:

::

   FAIL ...bad_config.mk: line 75 is not read: ifeq ($(X),1)
   FAIL signals end at Metal5 (TopMetal1)
   FAIL chain 0 breaks after 0 flops at ebs_tile_1/L_LO
   check_floorplan: 8 failed

and with a missing database it stopped at ``FAIL /nonexistent.odb is
missing``. Its top-level part was run once, on a trial placement of the top
with a placeholder tile: the die, the orientations, the arms and the pin
edges passed, and the unstitched scan outputs failed as they should.

Not checked here: routing, antennas, the power grid's drop and the timing
views.
