Tile: outline by placeable area
===============================

The 7 mm2 share of the die was derived again, this time from the arm widths
that the routed top needs and from the tile's placeable area with trimmed
keep-outs. The tile was then built at that share from the committed netlist
and taken through placement, the clock tree with its repair, and global
routing. The smallest outline that holds the tile's cells at 62% with the same
keep-outs was built as well. Both runs used four threads and the netlist of
the outline of record, which was not synthesized again.

Arms
----

The arm widths follow from the routed top of run ``top-route-first``. Cell
areas are from its final placement. Wires are the routed segments of its final
layout that cross a cut at right angles to the arm, and guides are those of
its global route.

=================================== ======================= =======================
figure                              horizontal arm          vertical arm
=================================== ======================= =======================
width                               162.54 um               165.12 um
cells, hub (within 500 um)          67,673 um2              75,022 um2
cells, rest of the arm              170,628 um2             1,085 um2
cell area per um of hub length      95 um2 (58%)            105 um2 (63%)
routed wires, most at one cut       679 (x = 1650 um)       594 (y = 1300 um)
routed wires at the centre          577 to 629              537 to 588
tracks across the arm               774                     760
routed wires over the tracks        88%                     78%
guides, most at one cut             780                     726
global router capacity              about 565               about 642
gcells over capacity                574 of 1,141            507 of 1,141
=================================== ======================= =======================

The horizontal arm cannot narrow. Its wires run east and west, and only
Metal3 and Metal5 carry them there, because the tiles take Metal1 to Metal5,
TopMetal1 runs north and south, and TopMetal2 carries the grid. At the centre
346 of the 577 wires are spread source wires straight from tile pins. The arm
already routes at 88% of its tracks, and half of the top's gcells over
capacity lie in its hub. The counters fill the rest of the arm at about 65%.

The vertical arm can narrow to 150.24 um. Its hub holds 75,022 um2 of cells
in 717 um of arm (the hub radius less the centre square and the clear
length on each side), which is 70% of a 150.24 um arm. Its tracks then
number 691, and the peak of 594 wires is 86% of them, about what the
horizontal arm routes today. To keep the global router's demand at its capacity there, about
140 of the 368 deliver source wires that cross the centre must run on
TopMetal1 over the tiles. The tile obstructs TopMetal1 only at its straps (2.2
um every 37.8 um), which leaves about 0.38 tracks a micron. So the 140 wires
need about 180 um of each tile beside the arm, within the 500 um that holds
the tiles' spine pins. The top of record routes only one or two wires there.
This narrowing is derived, not built.

Budget
------

With the vertical arm at 150.24 um, the horizontal arm at 162.54 um and the
top's margins (10.08 um across, 11.34 um up and down), the 2645.75 um die
leaves a tile of 1237.67 x 1230.27 um. On the site and row grid that is
1237.44 x 1228.50 um, a core of 1227.84 x 1220.94 um and a die of
2645.28 x 2642.22 um (6.989 mm2). The macros take 717,642 um2 and the trimmed
keep-outs 28,039 um2, so 753,438 um2 can be placed. At 62% the tile's cells,
with scan, clock tree and repair, may fill 467,132 um2. The routed tile holds
about 700,000 um2, 93% of that placeable area.

Changes
-------

The keep-outs and channels were trimmed where the congestion map of the
outline of record showed free tracks. The west halves of both pin channels
and the strip under the lower middle-stage macro held few cells and no
overflow. All of the overflow stood in the corridor beside the column and at
the mouth of the middle stages' channel.

===================================== ============= =============
setting (``flow/ebs_tile/plan.tcl``)  before        after
===================================== ============= =============
keep-out, sides without pins          5 um          2 um
keep-out, pin side                    5 um          5 um
middle stages' channel                100 um        100 um
reorder pair's channel                100 um        70 um
south strip                           40 um         20 um
band east of the tag pair, least      60 um         40 um
spare width                           half to the   all to the
                                      corridor      corridor
===================================== ============= =============

The outline settings in ``flow/ebs_tile/config.mk`` are the share above.

Results
-------

Utilization is the standard-cell area over the placeable area. Timing is at
the slow corner from the flow's own reports, with ideal clocks at placement.

=================================== ================= ================= =================
figure                              outline of record share             smallest
=================================== ================= ================= =================
run                                 tile-route-       tile-grt-         tile-grt-
                                    signoff           placeable-share   placeable-smallest
die                                 1388.16 x 1387.26 1237.44 x 1228.50 1382.40 x 1375.92
placeable area                      1,141,004 um2     753,438 um2       1,132,804 um2
cells, placed                       655,642 um2       654,717 um2       654,898 um2
utilization, placed                 57.5%             86.9%             57.8%
placement density                   0.70              0.84 (raised by   0.70
                                                      the placer)
setup WNS / TNS, placed             -0.51 / -4.39 ns  -0.58 / -40.46 ns -0.45 / -1.96 ns
worst core-clock endpoint, placed   +0.24 ns          -0.36 ns          0.00 ns
cells after tree and repair         680,699 um2       681,497 um2       684,654 um2
utilization after tree and repair   59.7%             90.5%             60.4%
setup WNS / TNS after tree          -1.00 / -99.77 ns -1.26 / -74.68 ns -0.89 / -83.71 ns
hold buffers at the tree            577               434               404
hold buffers at global route        207               -                 71
global route                        finished          stopped,          finished
                                                      congested
overflow, last pass                 4,653 tracks      7,920 tracks      3,873 tracks
share of the tile above 100%        1.9%              7.0%              1.4%
tightest gcell                      133% at (0,       166% at (705.6,   140% at (1310.4,
                                    921.6)            216.0)            345.6)
cells after global route            699,808 um2       -                 697,898 um2
utilization after global route      61.3%             -                 61.6%
=================================== ================= ================= =================

The worst setup paths at placement are reset recovery paths in all three
runs. The figures after the tree include the tile's input ports, whose
budget is met later against the clock at the port registers.

Cause
-----

At the share the router reports that 572 nets must cross the line
y = 237.6 um, along the top of the lower middle-stage macro and the lower tag
macro, and that it counts 320 tracks across it. The earlier attempt at the
same share had 689 nets across 321 tracks (record *Tile: outline at the 7 mm2
share of the die*). Below that line only the corridor and the band east of
the tag pair let wires pass north, because the macros block Metal1 to Metal4
and Metal5 runs east and west. The macros in that band are 1105.44 um wide
in a core of 1227.84 um, so the two gaps hold 116 um, and no trim of the
keep-outs can add more than 6 um.
The congestion map shows the whole of the middle stages' channel, the
corridor, the strip under the lower middle-stage macro and the band east of
the tags over capacity, with the channels now filled by cells. At 87%
utilization no part of the tile has free tracks to spread into.

Trimming gained 15,315 um2 of placeable area and about 56 um of height. That
is 2% of the placeable area, against the 50% more that the cells need. The
share fails on area before it fails on routing. Even a 7 mm2 die that is not
square does not help. A core about 1320 um wide, which the gaps would need for
572 nets at today's track density, leaves a core about 1137 um tall, below
the least height of 1143.61 um.

Smallest outline
----------------

With the trimmed keep-outs and the arms above, 700,000 um2 of cells at 62%
need 1,129,032 um2 of placeable area and a core of 1,874,713 um2. The
nearest-square die on the grid takes a tile of 1382.40 x 1375.92 um (core
1372.80 x 1368.36 um) and a die of 2935.20 x 2937.06 um, 8.62 mm2. With the
vertical arm at its present 165.12 um the die is 2950.08 x 2937.06 um,
8.66 mm2. The outline of record gives 8.77 mm2.

The smallest outline placed at the stock density and finished its global
route with less overflow than the outline of record, though its tightest
gcell is higher (140% against 133%). All the spare width went
to the corridor, which is now clear. The tightest gcells moved to the 40 um
band east of the tag pair, beside the deliver crossbar's pins. A split of the
spare width between both gaps would likely relieve it, but that was not run.

Pictures
--------

``flow/ebs_tile/pictures.tcl`` drew the layout, density and congestion
pictures of both global routes, the failed database for the share:
``placeable_area_grt_*.png`` and ``smallest_grt_*.png``.

Not run
-------

- Neither outline was detailed-routed, and nothing here was signed off. The
  timing figures are on estimated wires.
- The top was not built. The narrower vertical arm, and the TopMetal1 routes
  over the tiles that it needs, are derived from the routed top of record
  only. The top's router would need a rule to put the deliver source wires on
  TopMetal1.
- The 2 um keep-outs have not been through detailed routing or the kit's DRC.
- Each setting was run once. No split of the spare width and no other
  channel width was tried.
- The die area stays an open miss. At the share the tile would hold its cells
  at about 93%, against 62%.

Decision
--------

The trimmed keep-outs and the narrower vertical arm are not taken into the
flow of record: at the share the tile misses on area by half, and the
smallest outline gains 0.15 mm2 of die for keep-outs and an arm that have not
been through detailed routing. The outline of record stays the derived one,
the die area stays an open miss with this record, the area recovery record
and the first attempt (*Tile: outline at the 7 mm2 share of the die*) as its
three attempts.
