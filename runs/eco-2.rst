ECO 2: assignment misses in ERR_FLAGS
======================================

ECO 2 makes bit n of ERR_FLAGS set also in the cycle in which counter 5
(asg_misses) of port n counts, and changes the ID to 0xEB5C_0102. It is made
on the metal layers of release 1.3's routed top, from the spare cells and the
revision tie cells of its base layers, and is released as 1.4. The tiles do
not change.

RTL and bench
-------------

``eco/asg_miss.patch`` adds ``events[port][5]`` to the set condition of each
port's flag in ``ebs_counters`` and sets ``REVISION`` to 0x02 in
``ebs_apb_regs``; ``make eco-src`` applies it to a copy of ``rtl/``, ``tb/``,
``designs/`` and ``tests/`` in ``build/eco/src``, and the copy's synthesis
(``build/eco/synth``) is the reference netlist of the ECO's sign-off. The
released sources stay as they are, so ``make`` still builds release 1.3.

The patched bench predicts ERR_FLAGS from its expected counts at every
counter check, with bit n due once counter 3, 4 or 5 of port n has counted
since its clear, and run ``apb`` (seed 9) tests the new rule at every port.
Each new check was seen to fail once on a scratch copy of the patched RTL,
not committed, with that behaviour broken; the unchanged copy passes (37,671
cycles, against 34,076 before the change).

==================================== ============================================ ==================================================================
behaviour broken                     change in the scratch copy                   first error of run ``apb``
==================================== ============================================ ==================================================================
a miss sets no flag                  ``events[port][5]`` out of the set condition ``assignment misses on even ports: ERR_FLAGS: read 00000000 from
                                                                                  10c, expected 00000055``
a miss sets it on even ports only    the miss term only where ``port % 2 == 0``   ``assignment misses on odd ports: ERR_FLAGS: read 00000055 from 10c,
                                                                                  expected 000000ff``
not held over clean traffic          a miss flag of its own, cleared by cells_in  ``clean traffic after assignment misses: ERR_FLAGS: read 00000000
                                                                                  from 10c, expected 000000ff``
cleared by any port's CNT_CLR        the miss flag cleared by any clear bit       ``CNT_CLR of port 0 after assignment misses: ERR_FLAGS: read
                                                                                  00000000 from 10c, expected 000000fe``
a clear wins over a miss             the clear tested ahead of the miss           ``ERR_FLAGS bit 2 is 0 after its assignment miss met the clear in
                                                                                  one cycle``
kept over a core reset               the miss flag without ``rst_n``              ``rst_n alone in mid-traffic: first ERR_FLAGS read returned
                                                                                  000000ff``
ID left at 0xEB5C_0101               ``REVISION = 8'h01``                         ``ID: read eb5c0101 from 000, expected eb5c0102``
==================================== ============================================ ==================================================================

A clear and a miss meet in one cycle at each of the eight ports within nine
to ten tries, found by asg_misses reading 0 at one port and 1 at the next in
the order of the misses. With a miss setting no flag at all, the per-check
prediction fails in runs ``assign``, ``workload`` and ``resets`` too.
Sign-off's bench, coverage and mutants on the patched sources (run
``eco2-bench``, in a clone with the patch applied to ``rtl/`` and ``tb/``,
under the top's configuration) passed: lines and branches 100%, mutants
93.3% of the draw and 95.0% in control logic, as in release 1.3, none drawn
in the flag logic. The ECO's sign-off in run ``release-1.4`` gave the same
figures.
The apb run's seeds 1 to 8 pass as well.

Map and layout
--------------

``eco/asg_miss.map`` names the spare of each gate. Each flag gets a spare OR
gate that takes the flag's old next state and the tile's miss event, and
drives the flag's D pin. The spares were chosen by the distances to the
flag, its old driver and the miss event's nearest load; for port 7
``spare_c28_or2`` stands in for the nearer ``spare_c26_or2`` (below).

============ ============== ======================== =============================== ==============================================
spare        master         place (um)               becomes                         connects
============ ============== ======================== =============================== ==============================================
c46_or2      sg13g2_or2_1   848.16, 1523.34          OR of port 0's flag set         ``_12657_``, ``_00492_`` -> ``eco2_flag_set[0]``
c48_or2      sg13g2_or2_1   757.44, 1523.34          OR of port 1's flag set         ``_12659_``, ``_00498_`` -> ``eco2_flag_set[1]``
c35_or2      sg13g2_or2_1   1997.28, 1523.34         OR of port 2's flag set         ``net5227``, ``_00722_`` -> ``eco2_flag_set[2]``
c33_or2      sg13g2_or2_1   2167.20, 1538.46         OR of port 3's flag set         ``_12663_``, ``_00716_`` -> ``eco2_flag_set[3]``
c49_or2      sg13g2_or2_1   607.20, 1455.30          OR of port 4's flag set         ``_12665_``, ``_00268_`` -> ``eco2_flag_set[4]``
c52_or2      sg13g2_or2_1   254.40, 1455.30          OR of port 5's flag set         ``_12667_``, ``_00274_`` -> ``eco2_flag_set[5]``
c29_or2      sg13g2_or2_1   2502.24, 1455.30         OR of port 6's flag set         ``_12669_``, ``_00946_`` -> ``eco2_flag_set[6]``
c28_or2      sg13g2_or2_1   2612.16, 1523.34         OR of port 7's flag set         ``_12671_``, ``_00940_`` -> ``eco2_flag_set[7]``
============ ============== ======================== =============================== ==============================================

The spares are ``spare_c<k>_or2``. The revision bits swap their tie cells:
bit 0's load (``_13817_/B1``) moves to the tie-low of bit 1
(``u_apb_regs.gen_revision[1].gen_low.u_tie``, at 89.28, 1523.34 um) and bit
1's load (``_13826_/A2``) to the tie-high of bit 0 (``gen_revision[0]``, at
85.92, 1523.34 um), which gives 0x02. The other 1,152 spares of the top, all
the tile's and the six other revision tie cells are left as they are; the
tie-low that held each used OR gate's inputs keeps its other loads. The
hand-off views' spare list (``ebs_top_spares.csv`` of ``make eco-views``)
gives each spare in use the net that it drives.

``eco/asg_miss.tcl`` reads release 1.3's final top database with sign-off's
parasitics of that top, rewires by the map, and routes only the nets that
the change touched, with every other net dont_touch and no cell moved, so
the fillers stay. The nets with new ends (each flag's old next state, the
new net to its D pin, the used spares' tie nets and the two revision nets)
are routed whole on Metal2 and Metal3. A miss event runs from the tile pin
on a Metal5 trunk to the counters, so it keeps its wires and gains only a
branch: for the route its wires and other pins stand on a dont_touch
stand-in net, and the event's net holds just the OR gate's input and the
antenna diode beside the counters nearest to the gate. A last route on the
joined nets, with their layers free again, mends the gap that the router
left at each diode pin. ``make eco`` then runs the flow's final report and
GDS merge in the flow variant ``eco``.

What failed on the way
----------------------

Each attempt below is a run of the layout step on release 1.3's top in the
working build; the layers are those of eco/changes.py or the router's report.

=============== ================================================ =================================================================
run             attempt                                          outcome
=============== ================================================ =================================================================
eco2-layout-1   every touched net held to Metal2 and Metal3      the miss events were routed again whole: 77 Metal5 and 61 Via4
                                                                 statements of their trunks removed
eco2-layout-2   the miss events left free                        branches on Metal2 to Metal4, but five of them (``_00268_``,
                                                                 ``_00498_``, ``_00716_``, ``_00940_``, ``_00946_``) met their
                                                                 trunks with a new Via4, and one added Metal5
eco2-layout-3   the layers set after the global route            routed again whole, as in eco2-layout-1
eco2-layout-4   the events' wires made special wires of their    the router found no access to 16 pins under them (DRT-0073)
                own nets
eco2-layout-5   the stand-in net, branching from the nearest     no access to four pins, two of them the chosen loads under the
                load                                             stand-in's vias (DRT-0073)
eco2-layout-6   the stand-in, branching from the nearest         branches on Metal2 and Metal3, but the router took the stand-in's
                antenna diode                                    Via1 off each diode pin: eight opens after the join
eco2-layout-7   a last route of the joined nets, layers reset    clean, but for port 7 at ``spare_c26_or2`` the router moved
                                                                 neighbour ``net4061`` with a Metal4 jog and two Via3
eco2-layout-8   port 7 at ``spare_c28_or2``                      clean, Metal1 to Metal3 with Via1 and Via2 only
=============== ================================================ =================================================================

A last route with the miss events still held to Metal2 and Metal3 routed
them again whole as well. Two tries that moved a wire to the stand-in by
detaching and attaching it lost the wire, and the wire is now copied
instead. A route held to Metal2 alone was not tried: Metal2 runs upright
only, and the branches reach up to 175 um across the rows.

Nets and layers
---------------

The sign-off frozen check passed every item, and eco/changes.py agrees with
its count of nets rerouted (run ``release-1.4``).

=========================================== ============================================
item                                        ECO 2
=========================================== ============================================
cells added, removed, moved, resized        0, 0, 0, 0 (frozen: base_layers, 0 changes)
spares used                                 8 OR gates; 2 revision tie cells rewired
nets rerouted (sign-off's figure)           37
new nets                                    8, ``eco2_flag_set[0..7]``
nets with other pins                        26: 8 miss events, 8 old next states, 8 tie
                                            nets, 2 revision nets
neighbours routed again by the router       3: ``_12656_``, ``net4615``,
                                            ``u_counters.gen_port[4].gen_counter[3].low[15]``
layers changed                              Metal1, Via1, Metal2, Via2, Metal3
layers unchanged (frozen, 0 changes each)   Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
                                            TopVia2, TopMetal2
branch lengths of the miss events           88.4 to 175.4 um
=========================================== ============================================

So five masks change. Metal1 changes with the vias' pads on the pins. Metal3
is the least that the branches could take.

The 37 nets, as eco/changes.py lists them (``build/checks/eco_changed_nets.txt``):

- with other pins and wires: the miss events ``_00268_``, ``_00274_``,
  ``_00492_``, ``_00498_``, ``_00716_``, ``_00722_``, ``_00940_`` and
  ``_00946_``; the flags' old next states ``_12657_``, ``_12659_``,
  ``net5227``, ``_12663_``, ``_12665_``, ``_12667_``, ``_12669_`` and
  ``_12671_``; the tie nets ``spare_c28_lo1``, ``spare_c29_lo1``,
  ``spare_c33_lo1``, ``spare_c35_lo1``, ``spare_c46_lo1``, ``spare_c48_lo1``,
  ``spare_c49_lo1`` and ``spare_c52_lo1``; the revision nets ``_02025_`` and
  ``_02037_``;
- new: ``eco2_flag_set[0]`` to ``eco2_flag_set[7]``;
- other wires alone: ``_12656_``, ``net4615`` and
  ``u_counters.gen_port[4].gen_counter[3].low[15]``.

Timing
------

Before: the router's timer on sign-off's parasitics of release 1.3's top;
after: the router's extraction of the ECO layout (``build/eco/reports``).
Sign-off and flat figures are from run ``release-1.4``, which signed release
1.3's top and the ECO's top from one build.

=============================================== ============ ============
figure                                          release 1.3  ECO 2
=============================================== ============ ============
flags' D pins, worst setup, slow (router)       +2.93 ns     +2.94 ns
flags' D pins, worst hold, fast (router)        +0.23 ns     +0.24 ns
flags' D pins, flat setup, slow                 -            +2.726 ns
flags' D pins, flat hold, slow / fast           -            +0.756 / +0.268 ns
sign-off setup / hold, top                      +0.666 /     +0.666 /
                                                +0.084 ns    +0.083 ns
flat setup, slow                                +0.235 ns    +0.235 ns
flat hold, slow / fast                          +0.248 /     +0.248 /
                                                +0.084 ns    +0.083 ns
power on the workload                           235.2 mW     235.2 mW
static IR drop, top                             0.69%        0.69%
DC current density, top's worst                 25.6%        25.5%
=============================================== ============ ============

The worst new path into a flag is the miss event of port 2 from
``u_tile1/u_ingress1.ev_asg_miss`` to ``u_counters.gen_port[2].error_flag``,
at +0.268 ns of hold at the fast corner, flat.

Run time
--------

In run ``release-1.4`` the copy of the sources with the patch applied took
under a second and its synthesis 17.5 s. The layout step's own clock, on
four threads, gave reading 0.9 s, timing before 0.2 s, the route setup
0.3 s, the rewiring 0.2 s, the global route 0.4 s, the detailed route 1.5 s,
the join and its second route 1.8 s, and the extraction and timing after it
2.1 s, 7.4 s in all. The flow's final report took 3.1 s, the GDS merge
16.2 s and the equivalence check 8 s. The ECO's whole sign-off ran 2,600 s
beside the top's, the kit's DRC the longest part.

Checks
------

``make equiv-eco`` proved the ECO's netlist equal to the patched RTL
(EQUIVALENT, exit 0, 12 s on 4 threads); the same check of release 1.3's
unchanged netlist against the patched RTL found the difference (run
``eco2-equiv-bad``: NOT-EQUIVALENT, exit 1, at ``apb_prdata[0]`` with the
flags' next-state gates among the suspects). ``scripts/spares.py --used``
passes the ECO's top with eight spares in use and fails the same DEF without
the option; its selftest case ``used.def`` passes with it and fails without.
eco/changes.py failed on a missing and on a truncated DEF. Flat timing's
``FLAT_ENDPOINTS`` failed on a pattern that matches no pin.

Sign-off
--------

The ECO's top, signed by ``signoff/ebs_top_eco.toml`` in run
``release-1.4``, gave SIGNOFF OPEN on the die-area goal alone, the verdict
of release 1.3's top in the same run, with 30 checks passed (frozen among
them), where release 1.3's top has 29 and no frozen table. Lines from the
excerpts (``signoff/reports/ebs_top.txt`` before, ``ebs_top_eco.txt``
after):

::

    before  N/A   frozen       the configuration freezes nothing
    before  OPEN  goals        1 of 2 items passed
    before  SIGNOFF OPEN ebs_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    after   PASS  frozen       14 of 14 items passed
    after   OPEN  goals        5 of 6 items passed
    after   SIGNOFF OPEN ebs_top_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
    after   cells_added,0  cells_removed,0  cells_moved,0  cells_resized,0  nets_rerouted,37

The figures of both excerpts agree but for the ECO's setup slack (+0.6665
against +0.6664 ns), hold slack in both modes (+0.0834 against +0.0838 ns),
clock latency (2.4329 against 2.4328 ns), power (235.18 against 235.21 mW),
IR drop (0.690% against 0.693%), its synthesis cells (14,765 against 14,701)
and all-level cells (94,433 against 94,414), which count the patched
synthesis, and the frozen figures that only the ECO has.

Its bench, coverage and mutants ran on the patched copy: lines and branches
100%, mutants 93.3% and 95.0% in control logic, the survivors those of
release 1.3. ``make -k checks`` measured the ECO's top like release 1.3's:
scan shift through its eight chains, crossbar latency, hold share 0.40%,
the H-tree leaves, the spares with eight in use, flat timing, DC current
density at most 25.5% and every clock target, all passed.

Not done or not checked
-----------------------

- The bench's flags are checked at the register; the OR gates' own inputs
  are covered by the equivalence check and the gate-level simulation of
  sign-off.
- The bench's run time stays over 40 s (55 s for the patched bench in run
  ``release-1.4``), as for release 1.3 (``signoff/pending``).
- A first release run at ``0d1535c`` (run ``release-1.4a``) failed the ECO's
  sign-off: ``make eco`` built the layout but not the patched sources and
  their synthesis, which the ECO's sign-off reads, so its design group and
  every group that reads the sources failed. ``make eco`` builds both since
  ``10b575e``. An attempt before it at ``1f41f9a`` was stopped during its
  builds, because it would have started the ECO's sign-off beside the tile's,
  whose report the ECO's sign-off reads.
- The router's second route, which mends the gaps at the diode pins, is a
  way round: the next metal-only change should look at the router's branch
  handling again before it relies on the stand-in.
