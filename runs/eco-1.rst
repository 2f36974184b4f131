ECO 1: sticky error flags
=========================

ECO 1 adds the read-only register ERR_FLAGS at 0x10C and changes the ID to
0xEB5C_0101. The tiles do not change. The change is the patch
``eco/err_flags.patch``, which ``make eco-src`` applies to a copy of
``rtl/``, ``tb/``, ``designs/`` and ``tests/`` in ``build/eco/src``. The
released sources, scripts and database stay as they are.

RTL
---

The patch touches three spine files. Each port gets one flag register in
``ebs_counters`` (``u_counters.gen_port[n].error_flag``), reset by the
port's counter reset and set by the increment events of counters 3 and 4. A
clear of its port resets it unless an increment falls in the same cycle.
``ebs_apb_regs`` decodes 0x10C as a core register, reads the flags through
``core_read_data`` and holds the new ID. ``ebs_top`` joins the two.

Layout
------

``make eco`` synthesizes the patched copy like the top (``build/eco/synth``)
and compares its netlist with the released synthesis (``eco/cones.py``).
Every input pin of a register, a clock gate or a tile is an endpoint. A
cone whose gates differ is compared by function, so that gates which
synthesis merely rebuilt are not copied. ``eco/err_flags.tcl`` then copies
the changed cones into the released ``6_final.odb``, read with sign-off's
parasitics, places the new cells beside the logic they join with every
unchanged cell locked, routes the touched nets incrementally and detailed,
fills and writes ``6_1_fill.odb``. The stock flow's final report and GDS
merge follow, in the flow variant ``eco``.

======================================== ==========================================
item                                     ECO 1 on release 1.1 (run ``eco-1``)
======================================== ==========================================
endpoints with changed cones             38 (14 pins of existing registers and gates)
registers added                          8, plain flops outside the scan chains
gates copied from the patched synthesis  106 (buffers of synthesis left out)
buffers added for the fanout limit       1 (``eco1_split_0`` on ``u_apb_regs.state``)
cells added / removed / moved            115 / 36 / 0 (the script's count)
nets routed again by the ECO             130, 114 of them new
router violations, antenna violations    0, 0
======================================== ==========================================

The changed endpoints are the D pins of ``apb_prdata[0]`` (the ID bit),
``state``, ``apb_pready``, ``apb_pslverr`` and ``core_read_data[7:0]``, the
enables of the response and hold clock gates, and the D, reset and clock
pins of the eight flags. A flag's D cone reads the events at the tile pins,
its port's ``counter_clear`` bit and its own output. The other endpoints
whose gates differ between the two synthesis netlists were proved equal by
function.

Each leaf of a copied cone joins the nearest net of its buffer tree that has
a load to spare. Every net of the ``u_apb_regs.state`` tree already had
eight loads, so one buffer was added on it, and it takes one of the new
gates. The flags' clocks join leaf nets of the register tree. Legalizing
moved three new flags by up to 75.7 um, because the rows beside the read
multiplexer are full; no unchanged cell moved.

The first try of this ECO was made on release 1.0's top, before the H-tree
leaf change. On release 1.1's top the same patch removes 36 gates where it
removed 37 there, so the frozen check's list of removed gates lost one name
(``_14084_``).

Before and after
----------------

Slack before the ECO is the layout tool's timer on sign-off's parasitics of
release 1.1's top; after it, on the router's extraction of the ECO layout
(``build/eco/reports``).

===================== ============ ==============
figure                release 1.1  ECO, router
===================== ============ ==============
worst setup (ns)      0.709        0.739
worst hold (ns)       0.078        0.086
setup TNS (ns)        0.000        0.000
wire length (um)      1,809,969    1,868,471
vias                  195,800      199,422
===================== ============ ==============

The wire grows by 58.5 mm, about 450 um for each net of the ECO, since the
flags stand beside the read multiplexer and their events come from the tile
pins at the hub.

Run time
--------

On four threads, the steps of ``eco/err_flags.tcl`` took 7.0 s in all:
reading 0.8 s, timing before 0.2 s, the route setup 0.3 s, legalizing
0.1 s, the incremental global route 0.4 s, detailed routing 3.1 s, fill
0.1 s and the extraction and timing after it 2.0 s; the cone, cell and net
steps took under 0.05 s each.

Checks
------

``make equiv-eco`` proved the ECO's final netlist equal to the patched RTL
(equivalent, exit 0, 4 s on 4 threads). The cone comparison was seen to
fail on a bad input in the first try: with one NAND of a counter's cone in
the patched netlist made a NOR, it reported 14 more changed endpoints, the D
pins of that counter's upper half.

The patched bench's checks of ERR_FLAGS and the ID run in run ``apb`` (seed
9). Each was seen to fail once on a scratch copy of the patched RTL, not
committed, with that behaviour broken; the patched RTL itself passes.

==================================== ========================================================================
RTL broken                           first error of run ``apb``
==================================== ========================================================================
ID left at 0xEB5C_0100               ``ID: read eb5c0100 from 000, expected eb5c0101``
no set by a fragment error           ``fragment errors on even ports: ERR_FLAGS: read 00000000 from 10c,
                                     expected 00000055``
no set by a CRC error                ``crc errors on odd ports: ERR_FLAGS: read 00000000 from 10c, expected
                                     000000aa``
cleared by a clean cell (not held)   ``clean traffic after fragment errors: ERR_FLAGS: read 00000000 from
                                     10c, expected 00000055``
cleared in the next cycle            ``fragment errors on even ports: ERR_FLAGS: read 00000000 from 10c,
                                     expected 00000055``
cleared by any port's CNT_CLR        ``CNT_CLR of port 1: ERR_FLAGS: read 00000000 from 10c, expected
                                     000000fd``
clear wins over an error             ``ERR_FLAGS bit 3 is 0 after its error met the clear in one cycle``
kept over a core reset               ``rst_n alone in mid-traffic: first ERR_FLAGS read returned 000000c1``
first read after presetn reads 0     ``first access after presetn: ERR_FLAGS: read 00000000 from 10c,
                                     expected 000000c1``
bits 31:8 not 0                      ``before any error: ERR_FLAGS: read 00010000 from 10c, expected
                                     00000000``
==================================== ========================================================================

Sign-off
--------

The ECO was signed in the clean ``make signoff`` of release 1.2, at commit
``2860710``, with ``ECO_SIGNOFF_FLAGS=--record`` (run ``release-1.2``,
record *Release 1.2*), after the tile's and the top's runs of the same build.
The ECO's final DEF came out byte for byte as in the first build of this
ECO on release 1.1's database (sha256 ``d6b67d85...``).

::

  SIGNOFF OPEN ebs_top_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
  OPEN  goals        2 of 3 items passed
          fail die_area_um2: 8.8327e+06 (at most 7e+06)
  PASS  frozen       10 of 10 items passed
          note: clock_tree: frozen.except allows 8 changes
          note: placement: frozen.except allows 36 changes
          note: logic: frozen.except allows 67 changes

Every check passed but the die-area goal, which is open as for release 1.1's
top (pending row ``ebs_top_eco:goals:die_area_um2``): the verdict is the
same as release 1.1's top. The frozen check found the tiles, the grid's
TopMetal2 layer, the clock tree apart from the eight new sinks and the
placement of every unchanged cell as in release 1.1's database.

===================================== ================ ================
figure (sign-off)                     release 1.1 top  ECO 1
===================================== ================ ================
setup slack, slow corner              +0.743 ns        +0.741 ns
hold slack                            +0.078 ns        +0.078 ns
power on the workload, with tiles     235.37 mW        235.47 mW
static IR drop                        0.72%            0.72%
cell area (top level)                 373,298 um2      374,367 um2
wire length                           1,809,970 um     1,868,472 um
cells at synthesis (spine)            14,729           14,745
registers (spine)                     2,793            2,801
coverage, lines and branches          100%, 100%       100%, 100%
mutants caught (all, control)         90.0%, 90.0%     90.0%, 90.0%
cells added, removed, resized, moved  -                115, 36, 0, 0
nets rerouted                         -                492
===================================== ================ ================

Setup lost 2 ps on the paths that the new gates join; hold and the drop did
not move. The sign-off command counts 492 rerouted nets against the
script's 130, since the detailed router also moved wires of neighbouring
nets. The ECO adds 0.1 mW on the workload.

Mutants on the patched copy
---------------------------

The ECO's mutant draw differs from the top's, since the design differs.
In run ``release-1.2`` five mutants survived:

- ``ebs_apb_regs.sv`` line 132 (line 130 of the frozen RTL), the state taken
  as idle in ``respond_error``, and ``ebs_tile.sv`` line 122,
  ``xs_in0_q`` without its reset: the specification's Verification section
  gives the reason for each.
- ``ebs_counters.sv`` line 30 (29 in the frozen RTL), the carry into a
  counter's upper half: caught by the top's project check
  ``counter_carry``, which is too long for the bench (the same section).
- ``ebs_ingress.sv`` line 256, ``close_by_overflow`` stuck at 0 in the
  fragment-error count of ``u_tile1.u_ingress1``, and line 266, bit 7 of
  that ingress's idle count stuck at 1. Neither is in code that the ECO
  changed, and neither was drawn in the tile's or the top's own runs. The
  record of release 1.2 named that ingress port 3; it is port 2 (the top
  gives ``u_tile1`` the port ids 3 and 2).

The bench lost a word inside a fragment only at ports 1, 3, 5 and 7 (run
``link``, third held round, and run ``errors``), and timed out idle
fragments at ports drawn at random, so port 2 was never tested for either.
At commit ``2e4ac48`` the patched bench's error-flag test in run ``apb``
(seed 9) gained two parts:

- two held rounds in which every port but the filler source loses one word
  inside a fragment past ``LINK_LAG``, the fillers being port 7 and then
  port 0; ``held_round`` checks the lost word, the words kept and every
  counter exactly, and ERR_FLAGS must read the lossy ports;
- at IDLE_LIMIT 20 and 150, every port pauses inside a fragment for one
  cycle less than the limit (counts unchanged, ERR_FLAGS 00) and then for
  the limit (one fragment error at each port, ERR_FLAGS FF).

Run ``apb`` grew from 22,959 to 34,076 cycles. On scratch copies of the
patched RTL, not committed, with each mutant written into port 2's ingress
alone, the run failed with the simulator, and it passed on the unchanged
copy:

================================== ======================================================================
RTL broken at port 2               first error of run ``apb``
================================== ======================================================================
lost word left out of frag_errors  ``a word lost inside a fragment on ports 7f: counter 3 of port 2
                                   reads 0, expected 1``
idle count bit 7 stuck at 1        ``tx6: word 6 of fragment from source 2 event 16170 is {...}, expected
                                   {sof 0 eof 1 err 1 ...} (7 words expected)``, then ``a pause of 20
                                   cycles on every port with IDLE_LIMIT 20: the switch did not drain``
================================== ======================================================================

The sign-off command's own mutants, bench and coverage on the patched copy
at that commit (run ``eco-bench-2``, ``--only bench,coverage,mutants``)
caught both: mutant 30 and mutant 108 fail run ``apb`` with the first
errors above. Its mutants caught 93.3% of the draw over all modules and
95.0% in control logic (90.0% and 90.0% before); coverage stayed 100% of
lines and branches, and the bench's runs took 53 s together. Three
survivors remain, each with its reason above.

Failed and open
---------------

- The die-area goal stays open under ``ebs_top_eco:goals:die_area_um2``, as
  for the released top.
- The eight flags are plain flops, so the scan chains do not reach them;
  the scan shift check passed on the ECO's netlist (run ``release-1.2``).
- The frozen check's ``except`` list names the removed gates by their
  released names; a different patch removes other gates, and the list must
  be written again from ``build/eco/reports/eco_cells.txt``.
- The check that no unchanged cell moved stops the script, but it was not
  seen to fail.

Project checks on the ECO
-------------------------

``make -k checks`` of run ``release-1.2`` measured the ECO's top with the
parasitics of its own sign-off run, beside release 1.1's unchanged tile
(``checks-eco``). Every check passed.

=========================================== ================ ================
flat over both levels, sign-off's SPEF      release 1.1      ECO 1
=========================================== ================ ================
setup, slow corner                          +0.239 ns        +0.239 ns
hold, slow corner                           +0.236 ns        +0.236 ns
hold, fast corner (and hub to tile)         +0.031 ns        +0.031 ns
tap arrivals, slow corner                   1.010-1.028 ns   1.026-1.040 ns
tap arrival spread, slow and fast           18 ps, 4 ps      15 ps, 3 ps
insertion delay, slow and fast              2.949, 1.377 ns  2.962, 1.382 ns
core-domain skew, slow and fast             0.486, 0.227 ns  0.482, 0.225 ns
SRAM clock advance, slow and fast           0.282, 0.123 ns  0.282, 0.123 ns
hold-buffer share, top and whole block      1.52%, 1.20%     1.51%, 1.19%
DC current density, top                     30.2%            30.2%
=========================================== ================ ================

The scan shift passed through all eight chains of the ECO's netlist and the
crossbar latency check found 3 registers on every path. Every clock target
is still met. The four tap arrivals moved 12 to 16 ps later at the slow
corner, all in the same direction, though the ECO adds no cell to the
H-tree. ``scripts/eco_wiring_compare.py`` traced the cause on the DEFs and
the slow-corner SPEFs of run ``release-1.2`` (release 1.1's top against the
ECO's top): every H-tree net is wired byte for byte as before, but its
extracted capacitance rose, because the ECO's cells stand in the spine's
band (y 1,417 to 1,539 um; ``htree_trunk0`` runs at y 1,504 um), and the
added and rewired nets cross under the tree's wires and run beside them.

::

  python3 scripts/eco_wiring_compare.py \
    --old-def build/ebs_top/results/ihp-sg13g2/ebs_top/base/6_final.def \
    --new-def build/ebs_top/results/ihp-sg13g2/ebs_top/eco/6_final.def \
    --old-spef build/signoff/top_rec/parasitics/slow_1p08V_125C.spef \
    --new-spef build/signoff/top_eco/parasitics/slow_1p08V_125C.spef

================== ========== ========== ======== ============= ==========
H-tree net         before pF  after pF   change   crossed below alongside
================== ========== ========== ======== ============= ==========
htree_trunk0       0.05042    0.05763    +14.3%   28            46
htree_trunk1       0.06229    0.06554    +5.2%    74            55
htree_trunk2       0.08318    0.08555    +2.8%    80            54
htree_branch       0.00460    0.00472    +2.5%    3             8
htree_branch_west  0.14281    0.14850    +4.0%    179           137
htree_branch_east  0.17558    0.17877    +1.8%    135           72
htree_leaf_nw      0.01328    0.01404    +5.8%    27            12
htree_leaf_sw      0.01441    0.01464    +1.6%    31            6
htree_leaf_ne      0.01361    0.01364    +0.2%    4             0
htree_leaf_se      0.01313    0.01311    -0.1%    3             1
================== ========== ========== ======== ============= ==========

"Crossed below" counts segments of the ECO's 115 added and 343 rewired nets
on the next layer down that cross the net's wire, and "alongside" those on
its own layer within 3 um. The trunks carry every tap and gained 13 fF together,
and each branch gained 3 to 6 fF more, so all four arrivals move together;
the spread between the taps did not grow (15 ps against 18 ps). The delays
themselves were not recomputed stage by stage. The hold
share falls only because the ECO adds cells that are not hold buffers.
