Release 1.3: spare cells and revision field
============================================

Release 1.3 is a new base for both levels: ECO 1 in the source, spare-cell
clusters in the base layers of the tile and the top, and the revision bits
of ID driven by tie cells, so that a later change can be made in the metal
layers alone. Both levels were rebuilt through the flow from the source.

ECO 1 in the source
-------------------

``rtl/`` and ``tb/`` took the change of release 1.2.1's patch as it stood.
Release 1.2.1's ``rtl/``, ``tb/``, ``designs/`` and ``tests/`` were taken
from commit ``2e4ac48`` into a scratch folder, the patch was applied there,
and ``diff -r`` of its ``rtl/`` and ``tb/`` against the working tree came out
empty before the commit that took the change. The make stage that applied
the patch to a copy and put its cones into release 1.1's database left main
with it.

Revision field
--------------

``ebs_apb_regs`` instantiates one kit tie cell per revision bit
(``u_apb_regs.gen_revision[i].gen_high.u_tie`` or ``gen_low.u_tie``) for the
revision 0x01, and reads ``{0xEB5C01, revision}`` at ID. Synthesis keeps them
with dont_touch: the top's netlist holds the eight cells, each driving one
net with one load. The floorplan marks them dont_touch ahead of the repair
of tie fanout, and the spare stage places each one beside the cell that it
drives and fixes it. The simulator's run ``apb`` (seed 9) passed with the
kit's cell models, reading ID 0xEB5C_0101.

Spare stage
-----------

``flow/spares.tcl`` runs after global placement at both levels. It writes
the rows, the obstacles and the placed cells for ``flow/spare_plan.py``,
which chooses cluster places by a greedy cover at a reach of 120 um and
gives each cluster one row of abutted cells; the stage then creates the
cells, fixed, and their tie nets. The first versions failed as follows, and
each fix is in the stage.

============================================== ==============================================================
what was seen                                  change
============================================== ==============================================================
962 spares off the site grid (DPL-0006)        candidate places step by whole sites
36 top cells 150 to 178 um from a cluster,     the cover takes every free row site outside the port bands as
repair buffers in the hub and the vertical     well as the placed cells, and the top's clusters are placed
arm where global placement had no cells        after the hub's blockages are released
463 fixed spares under the port bands'         the top's clusters are placed before the bands are blocked
blockages (DPL-9532)                           again, so the blockages leave their places free
``htree_spine_n4_buffer`` over                 a blockage holds seven rows either side of the horizontal arm's
``spare_c40_mux2`` (DPL-0005) in the tree      middle, where the H-tree places its buffers, while the
stage                                          clusters are placed
============================================== ==============================================================

Tile routing with the clusters
------------------------------

The first tile with clusters (run ``spares-tile-1``) passed every
sign-off check but the clock slew: eight tag flops of
``u_reorder0.g_source[4].g_entry[3]`` read 178.88 ps at the typical corner
against 150 ps. Their leaf net, driven by one ``sg13g2_buf_8``, had been
routed from about x = 780 um out to x = 1267 um round the tag SRAM of
``u_middle0`` and back, where release 1.2.1 routed it within x <= 801 um; the
global route guides already held the detour. Clusters ``c4``, ``c15`` and
``c16`` stood in the channel between the data and the tag SRAMs, and the
global route's edges over capacity rose from 1,531 to 1,705.

A hook after global routing (``flow/ebs_tile/clock_slew.tcl``) that gives
the strongest buffer to leaf drivers whose registers read more than 0.17 ns
at the slow corner swapped two drivers; the rebuilt tile then failed on two
other flops behind a ``sg13g2_buf_16`` already (156.77 ps), and on the slew
of a data pin (run ``spares-tile-2``, sign-off's clocks, slack and
electrical groups), ``u_framer1.tx_data[1]`` at 2.559 ns against 2.507 ns, whose
net the routed repair's extraction read at 2.273 ns, under the limit.

Three changes closed it. The clusters keep 40 um from the east and west
sides of the SRAMs, so no cluster stands in the channels between the SRAM
columns; the routed repair works to a slew of 2.0 ns; and the tree aims at
a register clock slew of 0.2 ns at the slow corner (``-max_sink_slew``).
With all three, the hook swapped no driver and sign-off's clocks, slack and
electrical groups passed on the tile (run ``spares-tile-5``): setup +0.236
ns, hold +0.084 ns. The same tile without the tree's slew aim (run
``spares-tile-6``) built another tree (latency 1.54 to 1.65 ns against 1.28
to 1.42 ns), left two leaf nets behind a ``sg13g2_buf_16`` at 0.19 ns on the
global routes, and read setup +0.124 ns at the routed repair against
+0.361 ns, so the aim stays. The hook stays as a guard.

The top's port bands
--------------------

The top's whole sign-off at commit ``3f3bafd`` (run ``top-signoff-1.3a``)
failed the kit's DRC on rule NW.b (NWell space or notch under 0.62 um) at
three places in the south port band, at (1068.96, 15.12), (1122.72, 15.12)
and (1908.96, 15.12) um. There clusters ``c4``, ``c5`` and ``c9`` stood in
the band's first row, right under the port buffers of ``tx5`` and ``tx6``
in the band's middle row. The bands' blockages keep fillers out, so the
gaps between the port buffers stay open, and the clusters' NWell beneath
them made notches. No two cells in one row of that layout stood less than
0.62 um apart: the gaps of 1.92 um between the buffers had passed while
nothing lay beneath them, and a cluster's NWell beneath joined the buffers'
NWells into one shape with notches.

A first fix kept the clusters to the band rows that hold port buffers, 1.92
um from other cells (run ``spares-top-7``): the DEF then had no gap under
0.62 um, but 102 port buffers lay 150 to 179.8 um from every cluster, since
no cluster fitted inside a group of buffers. The fix of record leaves the
clusters where the cover puts them and fills every gap of up to 10 um
between the fixed cells of a band row with fixed fillers
(``flow/ebs_top/placed.tcl``), right after the clusters are placed and
before the bands are blocked. The tile's clusters do not change. On that
layout the NWell table of the kit's DRC (sign-off's drc group, run
``top-drc-1.3``, stopped once that table had ended) found no item, where
run ``top-signoff-1.3a`` had found the three NW.b items.
The release run started at that commit (``make signoff`` from a fresh
clone) was stopped in the top's sign-off, and the commit is not a release.

CI at ``3f3bafd`` (run ``ci-1.3a``, alone on the machine) failed after
1,240 s in the tile's floorplan check: it counted the 36 spare flops among
the scan flops that the chains must hold (7,347 against 7,311). Spare flops
stand off the chains by design, and the check now leaves them out.

Peak DC current density at the top
----------------------------------

``scripts/em_check.py`` on the IR solution of run ``top-signoff-1.3a``
puts the top's peak at 25.6% of the technology LEF's limit: VSS, the
Metal1 link from (1453.96, 1190.70) over (1454.10, 1190.26) to (1454.22,
1191.14) um, on the rail between the rows at y = 1186.92 and 1190.70 um in
the vertical arm, 300 um south of the hub's centre, where the cells
``_20115_`` (``sg13g2_a22oi_1``) and ``max_cap1928`` (``sg13g2_buf_1``)
meet. The solver's current file gives the link 66.6 uA, while the cells
beside it draw far less (``max_cap1928`` 9.1 uW in the solver's power
list, under 8 uA), so the link carries the rail's current, not one cell's.
The link zigzags across the 0.44 um rail into a cell's Metal1
supply finger, and the check judges a link by the narrowest shape that it
crosses: 0.0666 mA over 0.26 um is 0.256 mA/um against 1 mA/um.

Release 1.1's peak, 30.2%, is the same kind of link on the same rail
network 8 um away: VSS from (1456.85, 1182.70) to (1457.10, 1183.51) um,
78.6 uA, beside ``max_cap1998`` and ``tile_antenna_4932`` (run
``release-1.2.1``, top). So the peak is set by where the solver's node grid
draws a link across a narrow finger on a busy rail of the vertical arm near
the hub, and it moves with the cells' places from layout to layout; it was
not traced for release 1.0, and no wire of the grid comes near the limit.
