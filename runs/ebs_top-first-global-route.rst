Top: first global route and the hub's congestion
================================================

The first global route of the top answers finding R9 of the design review:
whether the 150 um arms carry the crossbar wires once the tiles' spine pins
face the hub. The run took the top from synthesis (the tile as a black box)
through the floorplan, placement, the H-tree and the spine's clock trees to a
first global route, at 8 threads.

The tile's own views did not exist yet. The tile was represented by a
placeholder abstract of the planned size (1230.24 x 1228.50 um) with the pins
of the specification, section Floorplan: chip-side pins on the local north
edge, spine pins on the local east and south edges within 500 um of the inner
corner, the clock pin at the middle of the local south edge, and TopMetal1
supply straps. Its timing arcs are assumed values (an insertion delay of
1.5 ns at the slow corner). Every timing figure here is therefore an estimate,
and the congestion depends on the real tile's pin order. The run of record
took the RTL as it stood when it was first marked complete (14,616 cells after
synthesis); the runs that led to its settings took the working copy shortly
before, as noted below.

Floorplan
---------

The die came out at 2630.88 x 2630.88 um (6.922 mm2), with arms of 150.24 um
(vertical) and 151.20 um (horizontal) and margins of 10.08 and 11.34 um, each
snapped to the site and row grid. The four tiles stand in the orientations of
the specification, and every rx and tx pin stands on the die edge over its
tile pin (15 um of Metal2 in the global route). The grid's TopMetal1 straps
stay in the spine; TopMetal2 straps of 10 um in pairs on a 100 um pitch cross
the die and drop onto the tiles' straps, and both supplies check as one
connected grid. The H-tree has two trunk segments of 647.7 um and branches of
690.0 um.

Runs
----

The first placement spread the crossbars' multiplexers along all four arms,
up to 700 um from the centre, because synthesis names only the hub registers
and the hub region held them alone. Each tile output then reached eight
multiplexers far apart, and the route asked for 5.0 m of wire, more than the
arms' tracks hold. The changes that followed, each kept for the next run:

- The hub region takes the whole logic cone in front of the hub registers.
- The antenna diodes beside the tile pins move behind the first route. Placed
  before it, 2,432 diodes added 0.8 m of wire, because legalizing pushed many
  of them away from crowded pins.
- The global-route adjustments fall from 0.65, 0.5 and 0.15 to 0.3, 0.2 and
  0.1 on Metal2, Metal3 and the layers above.
- The counters and the register file get a region in the horizontal arm
  beyond the hub, so that their read path runs along the arm to the apb pins
  instead of round the tiles, whose corners have no horizontal tracks.
- The tile's spine pins are ordered so that each crossbar keeps to one arm
  (order B below).
- Each crossbar is held in the arm that its tile pins face, and the slot
  counter and the return networks in the centre square.
- Global placement goes by wire length alone. Timing-driven placement buffered
  nets while the regions still closed the arms, and those buffers landed in
  the free ends of the vertical arm, far from their nets.

The placer closes a region to every other cell, so the regions guide global
placement only and are released after it. With order A, each local port's
spine pins share one edge of the placeholder (port 0 east, port 1 south);
with order B, the spread crossbar's pins of both ports take the south edge
and the deliver crossbar's the east edge.

====================================== ===== ========= ========= ==========
run                                     hub   wire (m)  overflow  max H / V
====================================== ===== ========= ========= ==========
hub registers alone, order A            500   5.03      170,497   46 / 27
hub cones                               500   3.90      143,832   39 / 18
no diodes, new adjustments              250   2.27      25,138    15 / 19
counter region                          250   1.89      6,850     19 / 15
order B                                 250   1.87      6,207     10 / 8
project synthesis, density 0.5          350   2.28      13,147    14 / 13
RTL as marked complete                  350   2.47      27,288    39 / 17
each crossbar in its arm                350   2.40      15,502    12 / 17
wire-length placement (run of record)   350   2.19      9,937     10 / 14
====================================== ===== ========= ========= ==========

The hub column is the radius of the hub region in um, and overflow counts
gcell-edge tracks. The first five runs used a synthesis with default effort
and free registers (13,255 cells); the later ones used the project's synthesis
script (registers kept, high effort), with about 5,200 cells ahead of the hub
registers against 4,115.

The placer's own draw moves the result about as much as most settings. Three
draws of the RTL as marked complete, before the crossbars got an arm each,
gave 11,034 to 27,288; with an arm each they gave 12,476 to 15,502, and with
placement by wire length (the run of record) 11,292 and 13,934 at 3 threads
against 9,937 at 8. Before the crossbars got an arm each, other settings over
three draws stayed within the same spread: a hub radius of 250 um (13,080 to
19,516), arms of 162 um, the most that the outline allows with this tile
(9,321 to 21,859), and timing-driven placement off (14,943 to 17,154). After
it, holding every cell in a region gave 12,044 to 14,901. Single runs with a
radius of 300 or 400, a density of 0.4 or 0.45, spine pins kept 40 um off the
inner corner, or each crossbar bit held in its own strip across an arm
(44,830) did no better.

The tile's own pin plan, as its floorplan script now places the pins (order
C: the middle stages' ``xs_in``, ``xd_out`` and ``vq_out`` on the south edge,
the ingress and egress ports ``xs_out``, ``xd_in`` and the credits on the
east edge), was tried on the placeholder with the settings of the run of
record. Each crossbar then faces both arms. Held in one arm each, the crossbars
gave 29,672 tracks of overflow; sharing both arms of the hub, 24,358, against
9,937 with order B.

The route of the run of record, in gcell-edge tracks:

=================================== ==============
figure                               run of record
=================================== ==============
capacity after the adjustments       959,151
demand                               248,200 (26%)
overflow                             9,937
largest overflow, horizontal         10
largest overflow, vertical           14
share of the die above capacity      2.9%
wire                                 2,190,140 um
=================================== ==============

Of the 8,082 tracks of overflow that the router's report lists, 5,762 lie in
the arms within 350 um of the centre, 898 over the tiles' inner corners, and
1,422 over the tiles beside the vertical arm further out, where the deliver
crossbar's pins are. 6,529 of them are on the horizontal layers. The tightest
gcell (210% of capacity) is at the inner corner of ``u_tile0``, where the
spine pins of two edges meet.

Clock tree
----------

The tap arrivals after the global route were 0.816, 0.820, 0.814 and 0.820 ns
at the slow corner (spread 6.1 ps) and 0.421 to 0.427 ns at the fast corner
(5.8 ps), against the target of 100 ps. The spine's registers hang on eight
taps along the branches. Their latencies at the slow corner run from 0.98 to
2.47 ns; the registers behind the counters' clock gates are the late ones,
because the tree builder, given the gated nets, does not balance them against
the rest. The spine's trees are not yet balanced to the tile's insertion delay
either.

Timing
------

Setup after the tree and setup repair, on the global routes of the run of
record: worst slack 0.36 ns (a spread hub register), none failing. Tile output
to hub register: 2.01 ns of slack on the spread crossbar and 3.74 ns on the
deliver crossbar; hub register to tile input: 6.36 ns. In the draw with
27,288 tracks of overflow, two deliver hub registers failed setup by up to
1.67 ns, reached over detoured wires of about 0.33 pF. At placement, before
the tree, the worst paths were the recovery of the counters from the core
reset and the read path from the held apb address to
``u_apb_regs.core_read_data``; repair closed both.

Hold was not repaired, by choice, until the trees are balanced: 1,247
endpoints fail at the fast corner (worst -0.43 ns) and 1,143 at the slow
corner (worst -0.82 ns), the worst of them from hub registers to tile inputs,
which rests on the placeholder's hold arcs, and from the counters' clear to
the gated counter registers.

Checks and pictures
-------------------

The sign-off command's early run (``--early``) took the synthesized netlist
and the placed DEF in both modes, with a configuration written for the run
outside the project, since the top's own sign-off configuration does not exist
yet. It named the locked limits, the placeholder's views at three corners and
one entry for every other port (``sg13g2_buf_4``, 10 fF). The checks sdc,
constrained and exceptions passed (21, 19 and 3 items), lock and placement had
nothing to judge, and it noted that ``rst_n`` and ``presetn`` are timed by
their bounds alone.

``make top-pictures`` draws the whole die, the hub's placement and density,
and the router's congestion marks over the die and the hub, into the build
folder.

Open
----

- The first global route overflows by 9,937 tracks (9,937 to 13,934 over the
  draws tried), in the hub and beside the vertical arm. Order B of the tile's
  spine pins, each crossbar's pins on one edge, is proposed for the tile; its
  present order C gives about 2.5 times the overflow. The rest needs either
  wider arms, which the outline allows only to about 162 um, or a hub with
  fewer wires through its centre.
- The spine's clock trees need balancing to the tile's insertion delay and
  across the clock gates, and then hold repair.
- Detailed routing, the antenna diodes behind the route (7,181 with an earlier
  netlist, tried once and stopped by the overflow) and the drop in the power
  grid were not run.
- Every figure is to be repeated on the tile's own views.
