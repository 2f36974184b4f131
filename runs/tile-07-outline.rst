Tile: outline at the 7 mm2 share of the die
============================================

The outline derived from the cell area at 62% makes a tile of 1377.60 x
1375.92 um, and four such tiles with the spine make a die of about 8.6 mm2,
over the specification's 7 mm2. The largest tile that fits the 7 mm2 die
beside 150 um arms and 10 um margins is 1237.88 um square. That outline was
built with the same floorplan rules (the 512x32 column as two facing pairs
with 100 um pin channels, the tag pair beside the middle pair, the pins as
before) and taken through placement, a trial clock tree with its timing repair
and a first global route. The derived outline was built again from the same
netlist for comparison.

The 7 mm2 share was built as 1237.44 x 1232.28 um. The top snaps its arms and
margins up to the site (0.48 um) and the row (3.78 um), which leaves a tile of
at most 1237.68 x 1235.94 um, and the tile's own outline is a whole number of
sites and rows (2578 by 326).

Results
-------

Both runs used the netlist at a window of 8 (20,620 cells, 494,121 um2),
the scan swap and stitching, the slow corner with 5% derates and ideal clocks
for the placed figures, and the trial clock tree of the flow (no SRAM
advance yet) with ``repair_timing`` at both corners and a 0.1 ns hold
margin. Utilization is standard-cell area over the placeable area (the core
less the macros and their keep-outs).

============================================ ================== ==================
figure                                       7 mm2 share        derived
============================================ ================== ==================
die                                          1237.44 x 1232.28  1377.60 x 1375.92
placeable area                               742,765 um2        1,110,921 um2
cell area, placed                            640,608 um2        641,421 um2
utilization, placed                          86.2%              57.7%
placement density                            0.83 (raised by    0.70
                                             the placer)
setup WNS, placed                            -1.42 ns           -0.90 ns
setup TNS, placed                            -37.06 ns          -26.35 ns
cell area after tree and repair              680,542 um2        672,226 um2
utilization after tree and repair            91.6%              60.5%
setup WNS after repair                       +0.02 ns           +0.27 ns
hold WNS after repair (margin 0.1 ns)        +0.10 ns           +0.10 ns
hold buffers                                 579                441
global route                                 stopped, congested finished
demand over the adjusted capacity            15,133 tracks      3,019 tracks
share of the tile above 100%                 10.1%              1.5%
tightest gcell                               204%               135%
============================================ ================== ==================

The 7 mm2 share fails all three conditions for an outline of record. It
placed legally, but the placer had to raise its density from 0.70 to 0.83, and
the placed slack fell by 0.52 ns against the derived outline, more than the
0.39 ns allowed. The global route stopped with congestion: 10.1% of the tile
asked for more than detailed routing can fill, up to 204% at (245, 230) um,
and 689 nets had to leave the band from the south edge to y = 252 um across
only 321 tracks.

Cause
-----

The congestion map and the layout picture show the cause. At 1237 um the
macro column and the tag pair fill 1215.5 um of the 1227.8 um core width,
so the band along the south edge, which holds the middle pair's strip and its
pin channel, is joined to the logic band only through the 46 um corridor and
the 12 um east of the tag pair. The 689 nets that leave that band find 321
tracks. Congestion covers the whole south strip, both pin channels and the
corridor, and at 91.6% there is no room in the logic band to spread the cells.
The derived outline is congested only at the mouth of the middle pair's
channel and in the corridor, where every gcell edge over the adjusted capacity
still has free tracks.

Decision
--------

The derived outline stays the tile's outline of record, and is now a setting
of the flow (``TILE_DIE_WIDTH`` and ``TILE_DIE_HEIGHT``) with its derivation
beside it. The floorplan hook still derives the outline from each new netlist
and warns when the two differ. For the netlist of this comparison the outline
is 1377.60 x 1375.92 um. The RTL grew to 21,230 cells before the routed run,
and the setting follows it at 1388.16 x 1387.26 um (record *Tile: clock tree
and routing*).

The die area stays an open miss: four tiles of 1388.16 x 1387.26 um, the
150 um spine and the margins give a die of about 2.95 mm a side, 8.7 mm2
against 7 mm2. The utilization at the 7 mm2 outline would be about 92% after
the clock tree and repair, against 62%.

Pictures
--------

The pictures were drawn by ``flow/ebs_tile/pictures.tcl`` from the DEF of each
global route (the failed database for the 7 mm2 share), with the router's
congestion report as markers: ``outline_7mm2_grt_layout.png``,
``outline_7mm2_grt_congestion.png``, ``outline_derived_grt_layout.png`` and
``outline_derived_grt_congestion.png``.

Not run
-------

Neither outline was detailed-routed in this comparison, and no other
floorplan than the plan's was tried at 1237 um. The timing figures are on
estimated wires.
