Tile: area recovery at the 7 mm2 share
======================================

The routed tile holds 699,970 um2 of cells, which at 62% needs the outline
of record, 1388.16 x 1387.26 um, and a die of 8.77 mm2. This run looks for
area that has a removable cause, sizes every flop store from the
specification's own figures, and takes the recovered netlist through
placement, clock tree and global route at the 7 mm2 share of the die. Runs
were judged at global route. None was detailed-routed.

Budget
------

At a die of 2645.75 um, with arms of 165.12 um (vertical) and 162.54 um
(horizontal) and 10 um margins, a tile may be (2645.75 - 165.12 - 20) / 2 =
1230.32 um wide and (2645.75 - 162.54 - 20) / 2 = 1231.61 um tall. On the
site and row grid, with the core inset by ten sites and one row, that is a
die of 1230.24 x 1228.50 um and a core of 1220.64 x 1220.94 um of 2543 sites
and 323 rows, 1,490,328 um2. The macros take 717,642 um2 and their keep-outs
43,353 um2 more (``tile_plan::keepouts``, 5 um around each macro and the
10 um between the facing pairs), which leaves 729,333 um2 of placeable area.
At 62% the tile's cells, with scan, clock tree and repair, may fill
452,187 um2.

Where the area is
-----------------

``scripts/area_report.tcl`` splits the cell area of a database or a netlist
by unit and kind. Unnamed cells take the unit of the cells that they drive,
and the tile's port registers fall to the unit that they feed. Routed tile
(run ``tile-route-signoff``), in um2:

==================  =======  =======  =======  ======  =====  ======  ======  =====  =======  =======  =====
unit                flops    scan     logic    repair  hold   clock   tie     port   antenna  total    flops
==================  =======  =======  =======  ======  =====  ======  ======  =====  =======  =======  =====
``u_ingress0``      79,766   23,631   24,393   8,965   648    6,532   0       312    0        144,247  1,628
``u_ingress1``      79,659   23,611   24,540   8,629   1,334  6,280   0       298    0        144,350  1,626
``u_assign_table``  48,261   14,307   15,747   7,601   561    5,015   116     298    0        91,905   985
``u_reorder0``      39,527   11,699   16,522   6,154   702    6,341   1,858   356    0        83,159   806
``u_reorder1``      39,200   11,598   16,224   4,986   423    4,935   1,858   305    0        79,529   799
``u_middle0``       20,339   6,024    6,940    2,192   2,212  1,807   2,896   454    0        42,863   415
``u_middle1``       19,802   5,882    6,844    2,157   1,872  2,007   2,896   327    0        41,787   404
``u_framer0``       15,872   4,703    10,034   1,537   7      1,219   240     7      0        33,619   324
``u_framer1``       15,872   4,703    9,780    1,845   22     1,263   247     7      0        33,739   324
tile                0        34       11       0       777    47      0       2,134  1,769    4,772    0
total               358,300  106,191  131,034  44,066  8,557  35,446  10,110  4,496  1,769    699,970  7,311
==================  =======  =======  =======  ======  =====  ======  ======  =====  =======  =======  =====

Flops count as the plain flop, and scan as the difference to its scan twin.
Clock holds the 334 clock gates (10,302 um2) and the tree.

From the synthesized netlist (507,529 um2) to the routed tile the area grows
by 192,441 um2: the scan swap 106,191, repair 44,066, the tree 25,144, tie
cells 10,066, hold cells 8,557, port buffers 4,496 and antenna diodes 1,769,
less 8,109 of synthesis buffers that the flow removes. The repair follows the
library's fanout limit of eight: the trees of ``rst_n`` (11,481 um2) and
``scan_en`` (10,197 um2) each reach all 7,311 flops, and the rest buffers the
106 nets that synthesis leaves to layout (FLOW-045). Scan, both trees and the
clock tree grow with the flop count, and the kit has no scan flop without a
reset. The tie cells sit on the macros' BIST, mask and unused data pins, one
a pin. Sharing one tie cell among eight pins of a macro was tried after the
floorplan, and the placement repair split them again (RSZ-9912, 1,138 added),
so that growth stays. No growth was found whose cause can be removed apart
from the flops themselves.

Stores
------

=======================  ============  ============  ===============================================
store                    before        after         bound
=======================  ============  ============  ===============================================
ingress word buffer      32 x 38 bits  29 x 38 bits  throttle level above the full-rate occupancy,
                                                     plus the throttle's lag
ingress parse register   35 + 32       35            one register; the CRC data term is taken in the
                                                     CRC cycle
ingress window position  8 x 4         8 x 3         log2(WINDOW)
ingress cell in flight   7 bits        0             word 0 is fetched only in the decision cycle
assignment table         64 x 14       64 x 14       64 entries and the whole event number
table compare register   2 x 10        0             the parser's register holds the same bits
reorder window tags      64 x 8        64 x 7        first bit from the release lock
reorder next position    8 x 4         8 x 3         log2(WINDOW)
framer output buffer     8 words       8 words       two cells
=======================  ============  ============  ===============================================

Ingress word buffer. A word that arrives at full rate waits at most ten cycles
from the staging register to its read. The fourth word of a cell reaches the
buffer four cycles after the first entered the staging register, the
registered head sees it a cycle later, the decision comes at the next phase 1
within four cycles, and the four words are read and freed in the four cycles
after it. At one word a cycle that holds at most ten places, which the
workload reaches (occupancy 10 in 575 of its cycles at seed 1), so the
throttle level is 11 and the throttle never rises at full rate. The throttle
is registered and a source may send up to LINK_LAG (16) words after it sees
it, with two more words in the rx and parse registers, so LINK_LAG + 4 = 20
places must stay free above the level (the formula in ``ebs_ingress`` is
unchanged). That gives 11 + 20 - 1 = 30 places, the staging register and 29
words. The pointers count modulo 29 with a lap bit.

Assignment table. The interface fixes the depth (the trigger of event E+64
overwrites E's entry) and the outcome of a fragment whose entry holds another
event, so each entry keeps the valid bit, the upper ten bits of the event and
the destination. Its compare register duplicated ``word_q[15:6]`` of the
parser, so the compare now takes the parser's register.

Window tags. A source stays locked from its pick until its last cell, so every
pick starts a fragment, and the first bit of each cell equals the inverse of
the lock at its release (the design check already asserted this). The release
keeps it in one flop beside the read source, and the check now compares it
with the first bit as the cell arrived.

Framer output buffer. Eight words are two cells: the release reserves four
words at its decision, and the next decision four cycles later still has the
first cell's words in the loop (read, data register, framer, ``word_sent``).
With seven words the workload fell to 6.34 words a cycle.

Results
-------

Same flow and settings as the outline of record, at the 7 mm2 share (run
``tile-grt-7mm2-before`` with the RTL of record, ``tile-grt-7mm2-recovered``
with this RTL) and at the outline that the floorplan hook derives from the
recovered netlist (``tile-grt-recovered-derived``). Utilization is cell area
over placeable area, from ``scripts/area_report.tcl``.

========================================  ==================  =================  ==================
figure                                    7 mm2, before       7 mm2, recovered   recovered, derived
========================================  ==================  =================  ==================
die (um)                                  1230.24 x 1228.50   1230.24 x 1228.50  1367.04 x 1368.36
registers, synthesized                    7,311               6,837              6,837
cells, synthesized (um2)                  507,529             483,710            483,710
cell area, placed (um2)                   654,877 (89.8%)     623,315 (85.5%)    623,578 (57.4%)
setup WNS and TNS, placed, ideal clocks   -2.79, -35.50 ns    +0.15, 0 ns        -0.07, -0.09 ns
cells after tree and repair (um2)         691,622 (94.8%)     662,261 (90.8%)    657,361 (60.5%)
hold cells after the tree                 605                 451                522
setup WNS after repair (repair's figure)  +0.19 ns            +0.33 ns           +0.41 ns
global route                              stopped             stopped            finished
overflow at the last iteration (tracks)   18,116              11,118             3,275
share of the tile above 100%              11.2%               7.5%               1.6%
tightest gcell                            216% at (662, 230)  176% at (634, 43)  133% at (0, 922)
cells after global route repair (um2)     -                   -                  669,597 (61.6%)
========================================  ==================  =================  ==================

The placed WNS of the run before is the lookup path from ``rx0_data_q`` into
``u_assign_table.entry_event0_q``, spread over a placement at 90% of the
placeable area. The recovered netlist placed with +0.15 ns on the
asynchronous group and +0.32 ns on ``clk``. At both 7 mm2 runs the router reports the band from
the south edge to y = 252 um, which holds the middle pair and its channel,
with 717 and 590 nets to cross 300 tracks (GRT-1285).

The recovered netlist needs 657,361 um2 after the tree and repair at its
derived outline, 45% over the 452,187 um2 that the 7 mm2 share allows, and
took 90.8% of the share's placeable area there.
It does not route there. At 62% of its own cells after the tree and repair it
needs a core of 1345.92 x 1353.24 um (a die of 1355.52 x 1360.80 um), and
with the repair of the global route 1366.56 x 1364.58 um, so a chip of 8.41
to 8.50 mm2 against 8.77 mm2 today. The stores that the specification lets
the tile size (the ingress buffers, the table, the window tags and the
framer buffers) hold 4,614 of its 6,837 flops. Each flop taken out saved 62
to 77 um2 after the tree and repair in these runs, so reaching 452,187 um2
would take another 2,700 to 3,300 flops out, 40 to 50% of all. The 7 mm2
outline stays an open miss that area recovery alone cannot close.

Bench and model
---------------

Every bench run (workload, resets, reset_sweep, backpressure, lengths,
errors, assign, link, apb, random, cases) passes at seeds 1 to 3 on the
recovered RTL, and the workload gives 8.00 words a cycle with no throttled
cycle. A throttle level one higher than the formula's lost words in the link
run at seeds 1 and 2. The model's self-test passes, and its sweep follows the
new buffer depth: at WINDOW 8 every length up to four cells stays at 8.00,
and longer fragments move by up to 0.26 words a cycle either way.

Open and not checked
--------------------

- A buffer of 28 words (throttle level 10) also passed the workload with no
  throttled cycle in the counters, although the occupancy reaches 10 at full
  rate in other seeds' alignments and the throttle then rises for a cycle a
  slot. The bench does not see a throttle pulse shorter than LINK_LAG.
- The stage report after the tree's repair gives -1.42 ns (recovered,
  asynchronous group, ``rst_n`` to a clock gate) and -3.03 ns (before, the
  table lookup) at the 7 mm2 share, against the repair's own final setup
  figures above. The two were not reconciled.
- At a first try of the recovered netlist at 1358.40 x 1360.80 um, the SRAM
  clock advance found no tap for ``u_middle1.u_data_ram`` between 0.12 and
  0.28 ns (FLW-0911), and that run stopped at the tree.
- Equivalence, sign-off, detailed routing and the top were not run on the
  recovered netlist.

Decision
--------

The RTL of record keeps its stores as they are. The recovered netlist misses
the 7 mm2 share by 45%, as the frozen one did, and it would take the die
from 8.77 only to about 8.5 mm2, so the changes above, which touch the
ingress buffering and the release, are not taken into the RTL; they stand
here as derived bounds, and the design review holds no entry for them. The
outline of record stays the derived one, and the die area stays an open
miss (record *Tile: outline by placeable area* for the second attempt).
