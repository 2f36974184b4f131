Fafnir-EBS integration notes
============================

Fafnir-EBS is the event builder of the detector data-aggregation ASIC, built
in IHP SG13G2 at 128 MHz. The chip receives it as one hard block,
``ebs_top``, in which four placements of the hardened port-pair tile
``ebs_tile`` stand around a cross-shaped spine that holds both crossbars. The
24 SRAM macros lie inside the tiles. These notes describe release 1.6.1,
whose DEFs are release 1.6's byte for byte and whose GDS differs from
release 1.6's in its time stamps alone. The tile is signed off
(SIGNOFF PASS, run ``release-1.6.1``). All checks of the top's sign-off pass
but the die area, so the block is not signed off (SIGNOFF OPEN, same run, see
Open items). The views come from commit ``5f262c3`` in run
``release-1.6.1``. On the sign-off
workload the block draws 47.6 mW a tile and 207.8 mW with its four tiles
(run ``release-1.6.1``). What is seen at the ports and registers
is given in the interface, and the derivation of the floorplan, clocking and
budgets in the specification.

Outline
-------

The block is a rectangle of 2961.60 x 2982.42 um (8.83 mm2, run
``release-1.6.1``), with its origin at the south-west corner. Each tile is
1388.16 x 1387.26 um. The vertical arm of the spine is 165.12 um wide
(x from 1398.24 to 1563.36 um) and the horizontal arm 162.54 um, or 43 rows
(y from 1409.94 to 1572.48 um). The tiles stand 10.08 um from the west and
east edges and 22.68 um from the north and south edges, which is an
11.34 um margin and a band of three rows that holds the chip-side port
buffers. The specification, section Floorplan, derives these sizes.

========= ============= ========================= ================================
instance  orientation   lower-left corner (um)    ports (local 0, local 1)
========= ============= ========================= ================================
u_tile0   R0            10.08, 1572.48            0, 1
u_tile1   MY            1563.36, 1572.48          3, 2
u_tile2   MX            10.08, 22.68              4, 5
u_tile3   R180          1563.36, 22.68            7, 6
========= ============= ========================= ================================

The top routes its signals on Metal2 to TopMetal1 and carries its grid on
TopMetal1 and TopMetal2. Over the tiles it routes on TopMetal1 between the
tiles' straps. The tiles route on Metal1 to Metal5.

Pins
----

Signal pins lie on the north, south and west edges. The east edge has none.
Ports 0 to 3 are on the north edge and ports 4 to 7 on the south edge, in port
order from west to east. Clock, reset, trigger, APB and scan pins are on the
west edge, within the horizontal arm. The positions below follow from the pin
scripts and the outline, and were read back from the routed top's DEF of run
``release-1.6``, which run ``release-1.6.1`` rebuilt byte for byte.

Each ``rx`` and ``tx`` pin is on Metal2, 0.2 um wide and 0.8 um deep, and
stands straight over the tile pin that its net reaches, so the pitch within a
port is the tile's, 3.84 um. Behind each pin an ``sg13g2_buf_2`` in the middle
row of the port band drives the tile pin (inputs) or the port (outputs). Tiles
1 and 3 are mirrored, so their ports list their pins in the reverse order. A
range is written in the order of the pins, so ``rx0_data[0:34]`` starts with
bit 0 at the west.

===== ==== ============================================================ ==================
edge  port pins from west to east                                       pin centres, x (um)
===== ==== ============================================================ ==================
north 0    ``rx0_data[0:34]``, ``rx0_throttle``, ``rx0_valid``,         215.04 to 495.36
           ``tx0_data[0:34]``, ``tx0_ready``, ``tx0_valid``
north 1    as port 0                                                    909.12 to 1189.44
north 2    ``tx2_valid``, ``tx2_ready``, ``tx2_data[34:0]``,            1772.16 to 2052.48
           ``rx2_valid``, ``rx2_throttle``, ``rx2_data[34:0]``
north 3    as port 2                                                    2466.24 to 2746.56
south 4    as port 0                                                    215.04 to 495.36
south 5    as port 0                                                    909.12 to 1189.44
south 6    as port 2                                                    1772.16 to 2052.48
south 7    as port 2                                                    2466.24 to 2746.56
===== ==== ============================================================ ==================

The west edge pins are on Metal3, 0.8 um deep and 0.2 um wide, at a pitch of
0.84 um. ``clk`` takes the middle of the die's height, where the clock trunk
runs, and each group starts 3.36 um from it.

=============================================================== ======================
pins from south to north                                        pin centres, y (um)
=============================================================== ======================
``scan_out[7:0]``                                               1458.45 to 1464.33
``scan_in[7:0]``                                                1465.17 to 1471.05
``test_mode``, ``scan_en``                                      1471.89, 1472.73
``trig_event[15:0]``                                            1473.57 to 1486.17
``trig_valid``, ``rst_n``                                       1487.01, 1487.85
``clk``                                                         1491.21
``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,           1494.57 to 1497.93
``apb_pwrite``
``apb_paddr[0:11]``                                             1498.77 to 1508.01
``apb_pwdata[0:31]``                                            1508.85 to 1534.89
``apb_prdata[0:31]``                                            1535.73 to 1561.77
``apb_pready``, ``apb_pslverr``                                 1562.61, 1563.45
=============================================================== ======================

Inside the block, the tile's abstract has its chip-side pins on its local
north edge (Metal4, 3.84 um pitch, each port centred on its half of the
edge), the spread crossbar, broadcast, configuration, event, reset and test
pins on its local south edge (Metal4, 1.92 um pitch, ending 11.52 um from the
inner corner), and the deliver crossbar, credit and queue-status pins on its
local east edge (Metal3, 1.68 um pitch, from 10.08 um). Its ``clk`` pin is at
the midpoint of the local south edge. The interface, section Tile ports,
lists the tile's ports.

Clock
-----

``clk`` enters at the middle of the west edge. A scripted H-tree carries it
along the horizontal arm to the centre of the die, splits it east and west by
equal lengths, and takes it north and south to the four tile clock pins at the
midpoints of the tiles' inner edges. The trunk has an ``sg13g2_buf_16`` at
intervals of at most 700 um, starting 10 um inside the core. A centre buffer
drives one half-branch buffer on each side, 20 um from the centre, and each
half branch drives one leaf buffer (``sg13g2_buf_16``) at each of its tiles'
pin positions, in the rows beside the middle of the arm. The trunk, the half
branches and the four leaf nets are routed on Metal5 and TopMetal1 and kept
from later repair. Each leaf net runs about 75 um on TopMetal1 and drops to
the tile's Metal4 clock pin beside the tile's edge, with at most 1.7 um of
wire below Metal5 at its two pins (75.2 to 76.4 um on TopMetal1, run
``release-1.6.1``, ``scripts/htree_leaves.py``). The tap chains are
left to the router and run mostly on Metal3 and Metal2.

The spine's registers hang on ``sg13g2_buf_8`` taps at even steps along the
horizontal arm. Each tap is fed from its half branch through a chain of
``sg13g2_buf_4`` delay stages (eight before balancing; from release 1.5,
``sg13g2_buf_8`` before), a tap keeps at least
40 clock sinks, and no half branch drives more than six chains. The trees below
the taps, behind the clock gates and on ``pclk`` are built by the tree builder
with a skew bound of 0.1 ns, and from release 1.5 they aim the leaves at
0.15 ns of slew at the slow corner.

Each spine branch is built to one target arrival, the arrival at the tile
clock pin plus the tile's insertion delay, which is the first entry of
``max_clock_tree_path`` in the tile's slow Liberty. Each tap's chain is then
lengthened or shortened from its registers' mean arrival, each clock gate is
fed from the chain stage that brings its registers to the target, and both
are set once more on the global routes. So the tile's port registers and the
hub registers on the other side of each boundary see one arrival.

The block's port budgets count from the mean clock arrival at its port
registers, with the insertion delay excluded. The chip must therefore balance
the clock of each neighbour (link receivers, serializers and the trigger
source) to the mean ``clk`` arrival at the block's port registers, and the
APB master's clock to the mean ``pclk`` arrival at the register file.
Sign-off gives these means over the top's port registers, 22 on ``clk`` and
85 on ``pclk`` (run ``release-1.6.1``):

======== =============== =============== ===============
clock    slow corner     typical         fast corner
======== =============== =============== ===============
``clk``  2.631 ns        1.677 ns        1.153 ns
``pclk`` 0.629 ns        0.397 ns        0.263 ns
======== =============== =============== ===============

The resolved SDC views give the register clock pin that each budget is
counted from.

The figures below are flat over both levels, from the clock reports of
``make checks`` with sign-off's parasitics, and the hold-buffer counts of the
routed DEFs (run ``release-1.6.1``). A tap
arrival is the arrival at the first cells on a tile's ``clk`` pin, and the
insertion delay runs to the latest flop of the block.

=============================================== ========== ========================= =========================
quantity                                        limit      slow corner               fast corner
=============================================== ========== ========================= =========================
tap arrival, ``u_tile0``, ``u_tile1``           none       1.017 ns, 0.997 ns        0.482 ns, 0.469 ns
tap arrival, ``u_tile2``, ``u_tile3``           none       1.017 ns, 0.997 ns        0.482 ns, 0.470 ns
tap arrival spread                              0.1 ns     0.020 ns                  0.013 ns
insertion delay to the latest flop              5.1 ns     3.007 ns                  1.313 ns
core-domain skew, SRAM clock pins included      0.6 ns     0.521 ns                  0.218 ns
SRAM clock advance on its tile's mean arrival   0.3 ns     0.213 ns at most          0.073 ns at most
=============================================== ========== ========================= =========================

================================================ ========== ============ ==========================
hold buffers, share of standard-cell area        limit      measured     run
================================================ ========== ============ ==========================
in the tile                                      2%         1.43%        ``release-1.6.1``
in the top's own cells                           2%         0.45%        ``release-1.6.1``
over the whole block (the top and four tiles)    2%         1.31%        ``release-1.6.1``
================================================ ========== ============ ==========================

Sign-off's own clock check at the top gives the ``clk`` port registers a
skew of 0.075 ns at the slow corner and 0.043 ns at the fast one (limit
0.5 ns), and the ``pclk`` port registers 0.427 ns (limit 0.75 ns), in run
``release-1.6.1``.

Port budgets
------------

The budgets below are the specification's limits for the block, and the
top's sign-off limits lock those of the chip-side, trigger and APB ports. A
delay is the share of the cycle taken outside the block at the slow corner
with 5% OCV, counted from the mean clock arrival at the port registers. The
last column is what is left inside the block once the setup uncertainty is
taken off (the specification, section Timing budgets). The constraints drive
each input from an ``sg13g2_buf_4`` and load each output with 10 fF.

===================================== ===== ====== ======== ======== ===========
ports                                 dir   clock  max (ns) min (ns) inside (ns)
===================================== ===== ====== ======== ======== ===========
``rx*_valid``, ``rx*_data``           in    clk    5.1      0.0      2.48
``rx*_throttle``                      out   clk    5.1      0.0      2.48
``tx*_valid``, ``tx*_data``           out   clk    3.5      0.0      4.08
``tx*_ready``                         in    clk    3.9      0.0      3.68
``trig_valid``, ``trig_event``        in    clk    3.1      0.0      4.48
``apb_paddr``, ``apb_psel``,          in    pclk   10.0     0.0      14.25
``apb_penable``, ``apb_pwrite``,
``apb_pwdata``
``apb_prdata``, ``apb_pready``,       out   pclk   10.0     0.0      14.25
``apb_pslverr``
``scan_in``                           in    clk    3.9      0.0      static
``scan_out``                          out   clk    3.5      0.0      static
===================================== ===== ====== ======== ======== ===========

In the functional mode the constraints hold ``test_mode`` and ``scan_en`` at 0
and time ``scan_in[7]`` and ``scan_out[7]``, whose chain holds the pclk flops,
at 10 ns on ``pclk``. In the shift mode both clocks run at 40 ns, and the
limits ask for at least 3.1 ns on each input and 3.5 ns on each output. The
shift constraints keep the functional budgets on the chip-side and trigger
ports and give the APB and scan ports 10 ns, which meets those limits.

``rst_n`` and ``presetn`` are asynchronous. Their release is taken by
synchronizers, so the functional constraints bound only the wire to them
(7.81 ns for ``rst_n`` and 25 ns for ``presetn``) and check no hold. In the
shift mode, where ``test_mode`` bypasses the synchronizers, both reach every
register within 40 ns.

The tile's budgets are given in the tile port budget. On the chip-side ports
they are the budgets above plus the 0.12 ns leg through the port band. Its
section The four placements gives the worst flat setup and hold slack
through each group of tile ports at each of the four tile instances (tables
of run ``checks-advance``, on release 1.0's layouts). In run ``release-1.6.1``
every group meets its budget in every placement, the chip-side groups with
at least +0.865 ns of setup (``tx*_ready`` of ``u_tile1``) and +0.127 ns of
hold at the fast corner (``tx*_ready`` of ``u_tile0`` and ``u_tile2``).

Supply grid
-----------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the
TopMetal2 straps, which run from the west edge to the east edge across the
whole die. They are 10 um wide, with ``VDD`` and ``VSS`` alternating 50 um
apart (each net on a 100 um pitch), and three of them lie in the horizontal
arm.
Each strap is a pin where it meets the west and east edges. The chip's grid
must join each strap at both ends, because the block's grid is designed to
be fed from both edges.

Under TopMetal2 the top has TopMetal1 straps, 2.2 um wide on a 75.6 um
pitch, in the spine and over the port bands, and Metal1 rails in its rows.
Over the tiles, TopMetal2 drops vias onto the tiles' TopMetal1 straps
(2.2 um on a 75.6 um pitch), which are the tile's supply pins. Inside a tile,
the Metal1 rails join those straps, and Metal5 straps (2.0 um on a 20 um
pitch) over each SRAM take its Metal4 supply pins up to TopMetal1.

The drops of the two levels add, so the specification's static drop limit of
3% (36 mV) is shared out between them.

============================ ================ =============================== =========================
figure                       limit            measured                        run
============================ ================ =============================== =========================
static drop, ``ebs_tile``    1.5% (18 mV)     0.11%                           ``release-1.6.1``
static drop, ``ebs_top``     1.5% (18 mV)     0.68%                           ``release-1.6.1``
DC current density, tile     technology LEF   24.8% of the limit at most      ``release-1.6.1``
DC current density, top      technology LEF   28.5% of the limit at most      ``release-1.6.1``
============================ ================ =============================== =========================

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously and released through two-stage
synchronizers at the west end of the horizontal arm. Each must be held low
for at least 100 ns, which covers four pclk cycles and twelve clk cycles.

The synchronized core reset feeds sixteen branches, one for each tile, each
port's counters, each crossbar, the centre of the hub and the control logic.
Each branch releases through a two-stage synchronizer of its own, and the
tiles take their branch on their ``rst_n`` pin. The flow places each port's
counter branch in the outer part of the arm that holds that port's counters,
and the control logic's at the west end of the horizontal arm with the
control logic; the others stand in the spine. On release 1.6's routed top,
the distance from each branch's second synchronizer stage to the reset pins
that it drives, counted in x plus y, is as below (run ``resets-1.6``,
``scripts/reset_reach.tcl``).

============================== ============== =====================
branch                         reset pins     distance
============================== ============== =====================
a tile (four)                  its ``rst_n``  1.03 to 1.28 mm
a port's counters (eight)      193 to 257     16 um to 1.06 mm
control logic                  96             23 to 347 um
the spread crossbar            368            0.68 to 1.12 mm
the deliver crossbar           368            0.12 to 1.18 mm
the centre of the hub          205            0.15 to 1.23 mm
============================== ============== =====================

Every reset register of the core leaves reset four clk
cycles after ``rst_n`` rises, or one cycle later where the release meets the
clock edge. The APB domain's
copy of the core reset is released two pclk cycles after the core
synchronizer, and the APB domain leaves reset two pclk cycles after
``presetn`` rises. What the ports show during and after each reset is given in
the interface, section Resets.

Test
----

``test_mode`` and ``scan_en`` must both be 0 in the functional mode and both 1
in the shift mode, in which ``clk`` and ``pclk`` run at 25 MHz (40 ns). With
``test_mode`` at 1, the reset synchronizers and branches are bypassed, so
``rst_n`` and ``presetn`` act directly on the registers. With ``scan_en`` at
1, each flop takes its scan input, the clock gates are open and both enables
of each SRAM are held low.

The SRAMs are not on the chains and their BIST inputs are tied off, so the
memory arrays cannot be tested through this block: a memory test needs a
change to the block. The chains are shown to shift by simulation only (the
scan shift simulation of ``make checks`` on the final netlists), and no ATPG
was run on the block, so no fault coverage figure exists.

Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. The tile cuts its 7,311
flops into four chains. Each of the top's clk chains takes two or three tile
chains, the spine's clk flops fill the shorter chains, and chain 7 holds the
pclk flops alone, so no chain mixes the two clocks. The lengths are those of
the scan shift simulation on the final netlists of run ``release-1.6.1``, which
passes through all eight chains of the top and all four of the tile (1,827
or 1,828 flops each).

===== ======= ======================================= ========
chain clock   tile chains                             flops
===== ======= ======================================= ========
0     clk     tile 0 chains 0, 1                      4,198
1     clk     tile 0 chains 2, 3                      4,198
2     clk     tile 1 chains 0, 1                      4,197
3     clk     tile 1 chains 2, 3                      4,198
4     clk     tile 2 chains 0, 1                      4,197
5     clk     tile 2 chains 2, 3, tile 3 chain 0      5,483
6     clk     tile 3 chains 1, 2, 3                   5,484
7     pclk    none                                    90
===== ======= ======================================= ========

Spare cells
-----------

Both levels hold spare cells in their base layers, for changes in the metal
layers alone. They stand in clusters, one row of abutted cells each, placed so
that every logic cell of the level lies within 150 um of a cluster centre.
The figures are those of the final DEFs of run ``release-1.6.1``, measured by
``scripts/spares.py``.

================================ ============= ============
kind                             ``ebs_tile``  ``ebs_top``
================================ ============= ============
clusters                         74            87
``sg13g2_inv_1``, ``inv_4``      74 each       87 each
``sg13g2_buf_1``, ``buf_4``      74 each       87 each
``sg13g2_nand2_1``, ``nor2_1``   74 each       87 each
``sg13g2_and2_1``, ``or2_1``     74 each       87 each
``sg13g2_xor2_1``, ``mux2_1``    74 each       87 each
``sg13g2_a21oi_1``, ``o21ai_1``  74 each       87 each
``sg13g2_tiehi``, ``tielo``      74 each       87 each
``sg13g2_sdfrbpq_1``             37            44
spares                           1,073         1,262
share of the level's cells       3.40%         6.33%
input tie cells (not spares)     296           348
================================ ============= ============

Cluster ``c<k>`` holds ``spare_c<k>_<kind>``, with the flop in every even
cluster. The inputs of each spare, the flop's clock and reset too, are held
low by the cluster's own tie cells ``spare_c<k>_tie0`` to ``tie3`` through
nets ``spare_c<k>_lo0`` to ``lo3``, and every output is open. The spares are
fixed and have no timing arc to any register, so they take no part in timing
or scan. ``ebs_tile_spares.csv`` and ``ebs_top_spares.csv`` among the views
list every spare and tie cell with its master, place and cluster.

A metal-only change takes spares from the nearest cluster: it cuts the input
from its ``lo`` net, connects the input and output to the logic, and leaves
the unused spares as they are. A spare flop gets the clock from a leaf net of
the tree nearby, whose skew then needs timing again, and its reset from the
nearest reset branch. A tie cell of the other kind from the nearest cluster
sets a constant.

Bits 7:0 of ID come from eight tie cells, ``u_apb_regs.gen_revision[i]``,
beside the register file's read path at the west end of the horizontal arm,
within 76.2 um of a cluster (run ``release-1.6.1``). A new revision moves a
bit's load from its tie cell to a tie cell of the other kind (interface,
section Registers).

Release 1.4 (ECO 2, on release 1.3's layout) used eight of the top's spares,
the OR gates ``spare_c28_or2``, ``c29``, ``c33``, ``c35``, ``c46``, ``c48``,
``c49`` and ``c52``, one for each port's error flag, and set the revision to
0x02 by swapping the loads of bits 0 and 1 between their two tie cells. From
release 1.5 that change is in the source: the revision tie cells give 0x02
from the base layers, and every spare of both levels is free.

Views
-----

``make views`` writes the views of each level into ``build/views/ebs_tile``
and ``build/views/ebs_top``, and a manifest beside them names the commit and
the run that they come from.

.. list-table::
   :header-rows: 1

   * - view
     - ``ebs_tile``
     - ``ebs_top``
   * - layout
     - ``ebs_tile.gds``
     - ``ebs_top.gds``, the assembled block with the tiles and SRAMs inside
   * - abstract
     - ``ebs_tile.lef``
     - ``ebs_top.lef``
   * - Liberty, slow (1.08 V, 125 C)
     - ``ebs_tile_slow.lib``
     - ``ebs_top_slow.lib``
   * - Liberty, typical (1.20 V, 25 C)
     - ``ebs_tile_typ.lib``
     - ``ebs_top_typ.lib``
   * - Liberty, fast (1.32 V, -40 C)
     - ``ebs_tile_fast.lib``
     - ``ebs_top_fast.lib``
   * - netlist
     - ``ebs_tile.v``
     - ``ebs_top.v``
   * - SPEF, slow corner (max RC)
     - ``ebs_tile_slow.spef``
     - ``ebs_top_slow.spef``
   * - SPEF, typical corner (nominal RC)
     - ``ebs_tile_typ.spef``
     - ``ebs_top_typ.spef``
   * - SPEF, fast corner (min RC)
     - ``ebs_tile_fast.spef``
     - ``ebs_top_fast.spef``
   * - SDC, functional mode
     - ``ebs_tile.func.sdc``
     - ``ebs_top.func.sdc``
   * - SDC, shift mode
     - ``ebs_tile.shift.sdc``
     - ``ebs_top.shift.sdc``
   * - spare cells
     - ``ebs_tile_spares.csv``
     - ``ebs_top_spares.csv``

Each netlist holds every cell of the routed layout that has a signal pin, the
antenna diodes included, so that it names every pin that the SPEF names.
Fillers and decaps are left out. The equivalence proof, the scan shift
simulation and the four-state run read the flow's final netlists, which differ
from these by the antenna diodes alone. Each Liberty view is written in a
separate session with one corner loaded, from the final constraints without
their driving cells, because a driving cell would count the clock port's
driver into every arc. The tile's come from the routed tile, and the top's
from flat timing (next section). The SPEF of each corner is sign-off's own
extraction of the final layout, with each via's resistance from the technology
LEF. The flow's extraction rules hold one model, so the three files hold the
same values, and sign-off's timing takes 1.12 times their capacitance at the
slow corner (max RC) and 0.88 times at the fast one (min RC), and an STA of
the chip should do the same. The kit also holds min, nominal and max rule
files written for another flow. They gave 2.4 to 3.3 times the capacitance of
the flow's rules on this layout (run ``views-magic-rules``, on an earlier
layout and not measured again) and are not used. The SDC of each mode is
written out with the budgets resolved against a register clock pin of the
routed tree, so it reads without the project's scripts. ``MANIFEST.rst`` lists
every view with its size and checksum, and each text view starts with a
comment line that names the commit and the run.

The kit's DRC and LVS passed on the tile's GDS and on the assembled GDS in
run ``release-1.6.1`` (sign-off's drc and lvs groups of each level). At the
top, sign-off takes each tile as a black box, covered by the tile's passing
run on the same GDS, and at both levels the SRAMs as the kit's black boxes.
Neither level's run checks metal density. The top level's layout is handed
over only inside ``ebs_top.gds``, where sign-off checked it. The views of a
release come from its release run at the commit that the release's record
names (record *Release 1.6.1* for this release).

The tile's abstract blocks Metal1 to Metal5 over the whole tile and TopMetal1
only at its straps, which are its supply pins. Arcs through the SRAMs rest
on the kit's SRAM Liberty. Note that the kit gives the SRAM's fast view at
1.32 V and -55 C, which the fast corner uses.

The block's timing views
------------------------

From release 1.5.1 the Liberty views of ``ebs_top`` come from flat timing
(``scripts/flat_views.tcl``, called by ``make views``): the netlists of
the top's and the tile's views linked as one, each level's sign-off SPEF on
its own instances (the tile's on each of the four), the SRAMs from the kit's
Liberty, and the functional constraints without driving cells, with one
session for each corner. Release 1.5's views rested on the tile's Liberty
instead, and were estimates. The views hold the block's own delays, without
the constraints' 5% OCV derate and without clock uncertainty, which the
chip's timing applies itself. ``rst_n`` and ``presetn`` are asynchronous and
are not compared below.

The same script then times each view, as one cell in a wrapper, and the flat
design alike: zero external delays, no clock uncertainty, no derate, ideal
input transitions, 10 fF on each output and the clocks propagated from
``clk`` and ``pclk``. For each group of ports it compares the worst setup
and hold constraint of the inputs, and the latest and earliest clock to
output of the outputs, each counted from the block's ``clk`` or ``pclk``
pin. A group that differs by more than 20 ps fails ``make checks``, and the
manifest then calls the view an estimate. The table gives both figures at the slow
and fast corners, and beside them the flat figure with the 5% derate kept,
to show what the chip's own derate has to cover. It is the output of
``scripts/views_table.py`` on ``build/checks/flat_views/comparison.csv``
of run ``release-1.6.1``, in ns:

============================== ========================= ========== ========== =============== ========== ========== ===============
ports                          figure                    slow: view slow: flat slow: flat, OCV fast: view fast: flat fast: flat, OCV
============================== ========================= ========== ========== =============== ========== ========== ===============
``rx*_valid``, ``rx*_data``    setup constraint          -1.589     -1.589     -1.437          -0.725     -0.725     -0.660
``rx*_valid``, ``rx*_data``    hold constraint           1.817      1.817      1.965           0.806      0.806      0.871
``rx*_throttle``               clock to output, latest   3.333      3.332      3.498           1.426      1.426      1.497
``rx*_throttle``               clock to output, earliest 3.282      3.282      3.118           1.397      1.397      1.327
``tx*_valid``, ``tx*_data``    clock to output, latest   3.394      3.393      3.563           1.454      1.453      1.526
``tx*_valid``, ``tx*_data``    clock to output, earliest 3.187      3.187      3.028           1.373      1.373      1.304
``tx*_ready``                  setup constraint          -0.045     -0.045     0.135           -0.167     -0.167     -0.091
``tx*_ready``                  hold constraint           1.852      1.852      1.998           0.809      0.809      0.873
``trig_valid``, ``trig_event`` setup constraint          -1.426     -1.426     -1.263          -0.668     -0.668     -0.598
``trig_valid``, ``trig_event`` hold constraint           1.635      1.635      1.793           0.731      0.731      0.801
APB inputs                     setup constraint          3.724      3.718      3.944           1.402      1.399      1.487
APB inputs                     hold constraint           0.142      0.142      0.183           0.068      0.068      0.086
APB outputs                    clock to output, latest   1.295      1.294      1.358           0.536      0.535      0.562
APB outputs                    clock to output, earliest 1.047      1.047      0.995           0.446      0.446      0.424
``scan_in``                    setup constraint          0.331      0.331      0.341           0.123      0.123      0.128
``scan_in``                    hold constraint           1.444      1.444      1.607           0.724      0.724      0.794
``scan_out``                   clock to output, latest   5.269      5.270      5.534           2.154      2.153      2.260
``scan_out``                   clock to output, earliest 1.049      1.049      0.996           0.428      0.428      0.407
============================== ========================= ========== ========== =============== ========== ========== ===============

Largest difference between view and flat timing: fast 3 ps (apb_in setup fast), slow 6 ps (apb_in setup slow), typ 5 ps (scan_out late_out typ).

The typical view was compared the same way. Every group of every corner
agrees within 20 ps, so neither the manifest nor these notes call the
views estimates. With the derate, an input's constraints grow by up to
0.23 ns at the slow corner and the clock to output moves by up to 0.26 ns,
since it runs through the whole clock tree of the block: the chip's timing
must derate the block's check arcs as well as its delays, or keep that
margin. The comparison was seen to fail on a bad input: a copy of release
1.5.1's slow view with every setup arc of ``tx*_ready`` raised by 30 ps
failed on that group alone, with +0.030 ns (run ``views-1.5.1-bad``, record
*Release 1.5.1*).

Release 1.5's views, timed the same way against flat timing, were up to
548 ps off (the latest clock to output of ``scan_out`` at the slow corner);
their clock to output of ``rx*_throttle`` was 229 ps early and their setup
constraint of ``rx*_valid`` and ``rx*_data`` 397 ps larger than flat
timing's at the slow corner (run ``views-1.5-flat``; record *Release 1.5.1*
gives the whole table). A chip that timed
against them should take release 1.6.1's.

Open items
----------

These items stand open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - die area, a goal of the locked limits
     - 8,832,735 um2 (2961.60 x 2982.42 um) against 7,000,000 um2. Flops are
       70% of the tile's cell area, and the tile derived at 62% utilization
       is 1388.16 x 1387.26 um. Three attempts at the 7 mm2 share failed
       global routing (91.6%, 90.8% and 90.5% utilization after the tree),
       and the smallest die whose tile routes globally at 62% is about
       8.5 mm2 (records *Tile: outline at the 7 mm2 share of the die*,
       *Tile: area recovery at the 7 mm2 share* and *Tile: outline by
       placeable area*).
     - ``release-1.6.1``
   * - tile outline
     - The floorplan check fails the tile outline of 1388.16 x 1387.26 um
       against the 7 mm2 share of 1237.875 um, for the same reason.
     - ``make ci`` (floorplan check)
   * - bench run time
     - The bench runs took 43.2 s (tile) and 43.1 s (top) inside the
       sign-off runs of release 1.6.1, against 40 s. The time is simulated
       cycles that carry checked behaviour.
     - ``release-1.6.1``
