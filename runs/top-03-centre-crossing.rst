Top: the centre crossing, placement to GDS
==========================================

The top's first global routes on the tile's own views overflowed by 27,744
to 47,290 tracks (record *Top: first global route on the tile's own
views*). This record follows the top from there to its first routed layout.
Each run went to global routing on the committed RTL and scripts of its
time; the trial runs used four threads in folders of their own, the runs of
record eight threads in the build folder.

Cause
-----

Every wire between the west and east halves of the die crosses the
horizontal arm at the centre, and every wire between the north and south
halves the vertical arm. The spread crossbar alone brings 368 wires to the
first crossing and the deliver crossbar 368 to the second. The router gives
a gcell of the horizontal arm about 28 tracks (Metal5 counts at its via
pitch of 0.62 um), about 630 across the arm.

A count of the route guides that cross the centre line (run
``top-grt-arms-scan`` below) found 602 wires across the horizontal arm and
575 across the vertical one. 89 of them were hub register outputs and 141
deliver register outputs that stood on the far side of the centre from the
tile pins that they drive. After the split by side (below) the counts were
535 and 459, nearly all source wires and their repair buffers.

Changes, in order
-----------------

================================ ======================================================= ========== ===========
run                              change                                                  overflow   placed WNS
================================ ======================================================= ========== ===========
top-grt-order-b                  tile pins of each crossbar on one edge                  14,608     -0.76 ns
top-grt-west-region              control logic held at the west end                      223,762    -
top-grt-read-register            counters' read port registered beside them              36,874     -0.13 ns
top-grt-arms-scan                arms at 165.12 and 162.54 um, spine scan chains         18,955     +0.57 ns
top-grt-centre-clear             centre square and 60 um of each arm without cells       12,999     -0.58 ns
top-grt-side-split               each crossbar held on the side that it serves           5,687      +0.10 ns
top-grt-returns-east             queue status pins on the tile's east edge (8 threads)   1,662      -0.59 ns
top-grt-radius-500               hub radius 500 um, adjustments 0.2 and 0.15 (8 thr.)    283        -1.04 ns
top-route-first                  the same on the final tile views, to GDS (8 threads)    634        -0.08 ns
================================ ======================================================= ========== ===========

- ``top-grt-west-region``: the register file took the counters' 48-way read
  multiplexer with it to the west end, which pulled 1,536 counter bits along
  the arm. Registering the read port beside the counters fixed it.
- Lost constraints: the scan flop swap makes new instances, and the
  exceptions that named the old ones were dropped, so the first runs with
  scan timed the held APB request as a one-cycle path (-8.19 ns). The swap
  now reads the constraints again.
- Lost arm: from ``top-grt-arms-scan`` on, the scan enable's net, which
  reaches every tile, made the deliver crossbar face both arms. The arm test
  now leaves out clock, reset and scan pins.
- Hold cells on the chip-side port nets stood in the arms a millimetre away
  and added about 9,400 tracks in one trial run; those nets are now left to
  the tiles' budgets.
- Draws: the same settings on slightly different tile views gave 10,807 and
  16,912 tracks before the split by side, so single runs were compared only
  where a change moved the count by more than that.
- Trials that did not help and were not kept: a placement density of 0.40
  (15,273 and 18,708), a clear band of 100 um (the crossbar regions then
  overfilled at a radius of 350 and 450 um), and a radius of 550 um with
  that band (12,894).

Run of record
-------------

``top-route-first`` is the first top routed to GDS, on the tile of run
``tile-route-signoff``. Figures from the flow's own reports at the slow
corner:

================================== ======================
figure                             top-route-first
================================== ======================
die                                2961.60 x 2959.74 um
placed setup WNS / TNS             -0.08 / -0.75 ns
setup after global route           +0.74 ns
global route overflow              634 tracks
routed setup WNS                   +0.70 ns
router violations                  0
antenna diodes beside tile pins    7,184
tap arrival spread (slow)          5.2 ps
spine registers, slow              1.92 / 2.39 / 3.08 ns (min, mean, max)
spine target (tile pin + 1.676)    2.571 ns, mean 0.178 ns early
scan chains                        0-5: 4,095-4,096 flops, 6: 7,311, 7: 90
================================== ======================

The detailed router cleared the 634 tracks of overflow in under a minute.
The equivalence check proved the top's final netlist equal to its RTL
(``make equiv-top``, exit 0).

Open
----

- The die is 8.77 mm2, above the 7 mm2 limit (listed miss).
- The spine's mean clock arrival is 0.18 ns ahead of the tiles' registers;
  the delay chains have eight buffers, and the spread over the spine's
  registers is 1.16 ns at the slow corner.
- Chain 6 holds all four of tile 3's chains (7,311 flops against about
  4,096 on the others), because of the chain plan in the RTL.
