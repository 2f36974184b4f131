Top: H-tree leaf nets on the clock layers
=========================================

The specification puts the H-tree on Metal5 and TopMetal1 from the west clock
pin to the tap of each tile. In release 1.0 (run ``top-route-advance``) the
trunk and the half branches were routed there, but each of the four leaf
nets, from its leaf buffer to the tile's clock pin, ran about 78 um on
Metal4. Only the top changed in this run; the tile, its clock pin and its
views are those of release 1.0, rebuilt from the same commit with the same
DEF.

Cause
-----

Three things meet at a leaf net.

- The tile's clock pin is on Metal4, in the middle of the tile's south edge
  (local frame), 0.72 um long inside the edge. The tile's abstract blocks
  Metal1 to Metal5 over the whole tile, so a route from above can only drop
  onto the pin beside the tile's edge. That is a via stack at the pin, which
  the specification allows.
- The leaf buffer stands at the pin's x in the row beside the middle of the
  horizontal arm, so that the four leaves mirror about the centre. The
  vertical run of about 75 um from that row to the tile's edge belongs to the
  leaf net.
- The global router applies the clock layer range (Metal5 to TopMetal1) only
  to clock nets that reach no register clock pin. The tile's timing view
  makes ``clk`` a register clock, so each leaf net counted as a leaf of the
  clock and was given the signal layers. With a Metal4 pin at one end and a
  vertical run, the router took Metal4 the whole way.

The pin and the buffer's place were therefore not the cause, and the tile did
not need to change. The fix is at the net: ``flow/ebs_top/htree.tcl`` hands
the four leaf nets to a hook (``tools/``) that sets their routing layers to
Metal5 to TopMetal1 with the router's own per-net setting, which is kept in
the database through global and detailed routing. Pin access may leave the
range, so the router drops to the buffer's and the tile's pins with vias.

Leaf routes
-----------

``scripts/htree_leaves.py`` reads the routed DEF and fails a leaf net with
more than 2 um of wire below Metal5; it is now part of the top's checks and of
the self-test. On release 1.0's DEF (run ``release-1.0``):

::

  FAIL htree_leaf_nw: 78.93 um of wire (Metal3 0.06, Metal4 76.80, Metal5 2.08 um), 76.86 um below Metal5 (longest piece 73.92 um), 5 vias
  FAIL htree_leaf_ne: 79.25 um of wire (Metal2 0.42, Metal3 1.23, Metal4 77.61 um), 79.25 um below Metal5 (longest piece 74.76 um), 3 vias
  FAIL htree_leaf_sw: 78.93 um of wire (Metal3 0.06, Metal4 77.69, Metal5 1.19 um), 77.75 um below Metal5 (longest piece 50.45 um), 5 vias
  FAIL htree_leaf_se: 79.28 um of wire (Metal3 1.45, Metal4 77.83 um), 79.28 um below Metal5 (longest piece 57.27 um), 3 vias

On the new layout (run ``top-htree-leaves``):

::

  PASS htree_leaf_nw: 84.29 um of wire (Metal3 0.06, Metal4 1.19, Metal5 7.44, TopMetal1 75.60 um), 1.25 um below Metal5 (longest piece 0.94 um), 7 vias
  PASS htree_leaf_ne: 92.97 um of wire (Metal3 0.02, Metal4 1.59, Metal5 14.92, TopMetal1 76.44 um), 1.61 um below Metal5 (longest piece 1.36 um), 9 vias
  PASS htree_leaf_sw: 84.29 um of wire (Metal3 0.06, Metal4 1.19, Metal5 7.44, TopMetal1 75.60 um), 1.25 um below Metal5 (longest piece 0.94 um), 7 vias
  PASS htree_leaf_se: 92.55 um of wire (Metal3 0.02, Metal4 1.59, Metal5 14.93, TopMetal1 76.02 um), 1.61 um below Metal5 (longest piece 1.36 um), 9 vias

The DEF of ``htree_leaf_nw`` shows the shape of every leaf: the via stack at
the buffer, the vertical run on TopMetal1, a Metal5 jog to the pin, and 1 um
of Metal4 onto the pin beside the tile's edge.

::

  NEW TopMetal1 ( 699150 1496460 ) ( * 1571640 )
  NEW Metal5 ( 699150 1571640 ) ( 703905 * )
  NEW Metal4 ( 704160 1571640 ) ( * 1572580 )
  NEW Metal4 ( 703905 1571640 ) ( 704160 * )

The east leaves reach a free TopMetal1 track 10 um east of their pin and
take a longer Metal5 jog (14.9 um against 7.4 um), so the mirror symmetry of
the tree is no longer exact in the wiring.

Figures
-------

Flat over both levels with sign-off's parasitics (``make -k checks``), and
the top's sign-off run:

=========================================== ================ ==================
flat over both levels, sign-off's SPEF      checks-advance   top-htree-leaves
=========================================== ================ ==================
setup, slow corner                          +0.239 ns        +0.239 ns
hold, slow corner                           +0.236 ns        +0.236 ns
hold, fast corner                           +0.034 ns        +0.031 ns
hold, hub register to tile, fast corner     +0.034 ns        +0.031 ns
tap arrivals, slow corner                   1.015-1.027 ns   1.010-1.028 ns
tap arrival spread, slow corner             12 ps            18 ps
tap arrival spread, fast corner             1 ps             4 ps
insertion delay to the latest flop, slow    2.948 ns         2.949 ns
insertion delay to the latest flop, fast    1.376 ns         1.377 ns
core-domain skew, slow corner               0.480 ns         0.486 ns
core-domain skew, fast corner               0.223 ns         0.227 ns
SRAM clock advance, slow corner             0.282 ns         0.282 ns
SRAM clock advance, fast corner             0.123 ns         0.123 ns
=========================================== ================ ==================

=========================================== ================ ==================
hold-buffer share of cell area (DEF)        checks-advance   top-htree-leaves
=========================================== ================ ==================
tile                                        1.15%            1.15%
top                                         1.64%            1.52%
whole block                                 1.21%            1.20%
=========================================== ================ ==================

Every clock target is still met. The east taps now arrive 17 ps after the
west ones at the slow corner, from the longer Metal5 jogs of the east leaves.
The top's hold repair placed 558 hold cells (5,659 um2) against the earlier
1.64%; the cause of that change was not traced.

Sign-off
--------

One sign-off run of the top was made on this layout (run
``top-signoff-leaves``, 79 min, against about 25 min for a run alone). It
passed 26 checks, among them slack (setup +0.743 ns, hold +0.078 ns),
clocks, electrical, routing, antenna, grid, ir, equiv, rtl, bench, coverage
and mutants. It did not reach a verdict on the rest:

- drc: ``klayout exited with -9``; the machine's memory limit stopped one of
  its rule decks while other runs shared the machine.
- lvs and levels: the tile's own passing run was not in that build folder
  (``nothing shows that this macro is clean``).
- record: ``power_mw`` read 18.9 mW against 232.0 mW, because the tiles'
  power comes from the tile's own run, which was missing too.

The tile is unchanged. Both levels were rebuilt once more after the routed
repair hooks moved into ``tools/``, and both final DEFs came out byte for
byte as in this run. The top has therefore not been re-signed, and
``runs/signoff.csv`` still holds release 1.0's figures; ``signoff/pending``
lists that.

Not checked here: the views of this run were built and its flat and clock
checks ran, but the current-density check needs the top's sign-off run and
did not run.

Sign-off in release 1.1
-----------------------

Both levels were signed off again with ``--record`` at commit ``8708653``,
one run at a time on a machine with no other sign-off, in a build folder
that held the tile's passing run for the top's (runs ``tile-signoff-1.1``
and ``top-signoff-1.1``). The final DEFs were the ones above: the tile's
sha256 ``e3e2c90c...``, as in release 1.0, and the top's ``2f64551e...``.

=============================== ===================== =====================
run                             verdict               changed figures
=============================== ===================== =====================
``tile-signoff-1.1``            SIGNOFF PASS, 29      power 54.09 mW (53.27); the layout is the
                                checks passed         same, so the activity of the changed bench
                                                      moved it
``top-signoff-1.1``             SIGNOFF OPEN on the   hold +0.078 ns (+0.073), power 235.37 mW
                                die-area goal alone,  (231.98), cell area 373,298 um2 (373,977),
                                29 checks passed      wire 1,809,970 um (1,813,090)
=============================== ===================== =====================

The top's DRC, LVS and levels checks, which run ``top-signoff-leaves`` did not
reach, passed: DRC in 2,366 s of the run, with the machine to itself. The
project's checks on the same layouts (run ``checks-1.1``, ``make -k
checks``) gave every flat timing and clock figure of the table above, to the
picosecond, and the same leaf-route lines. The current-density check, which
had not run on this layout, gave 30.2% of the limit at most in the top,
against 26.2% in release 1.0 (Metal1 of ``VSS`` near x 1457 um, y 1183 um);
that is still far within the limit, and its cause was not traced. The tile
gave 24.4% (24.3% in release 1.0, with the bench's new activity). The
channel check fails on the listed tile utilization alone, as in release 1.0.
