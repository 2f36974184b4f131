Release 1.5.1
=============

Release 1.5.1 is commit ``31dc19b``. It changes no RTL, constraint or layout
stage: its layouts are release 1.5's. It writes the block's Liberty views
from flat timing and holds them to flat timing, drops the spine's own GDS
from the views, and brings the hand-off notes up to release 1.5.

A fresh clone at that commit with an empty build folder (a link to an empty
folder under ``/var/cache``) ran ``make signoff RUN_NAME=release-1.5.1
SIGNOFF_FLAGS=--record`` once (run ``release-1.5.1``, 5,355 s, exit 0),
alone on the machine.

============== ============================================================================
level          sign-off
============== ============================================================================
``ebs_tile``   SIGNOFF PASS, 29 passed; power 47.369 mW, setup +0.435 ns, hold +0.078 ns
``ebs_top``    SIGNOFF OPEN on the die-area goal alone, 29 passed; power 207.003 mW with the
               four tiles, setup +0.569 ns, hold +0.087 ns
============== ============================================================================

The layouts are release 1.5's byte for byte (tile DEF ``bee5cb9d``, top DEF
``00d56f47``). Every figure of both levels' sign-off reports equals run
``release-1.5``'s (85 figures of the tile, 93 of the top) but the bench's
run time, 57.6 s for the tile and 64.2 s for the top, where release 1.5 had
64.0 s and 49.8 s with release 1.4's rebuild on the machine. ``make
views`` printed PASS for ``flat_views`` (largest group difference 6 ps).
``make -k checks`` printed 57 lines that start with PASS, two XPROP PASS
and the counter carry's BENCH PASS, and no FAIL: release 1.5's 56 lines with
the same figures, and ``views_table``'s. ``--record``
left ``runs/signoff.csv`` as committed. The views of ``ebs_top`` and the
comparison table equal those of run ``views-1.5.1`` byte for byte, headers
aside, and the manifest notes each view as within 6, 5 and 4 ps of flat
timing. Every figure of the README's results table therefore stands for
release 1.5.1, and the layout pictures of release 1.5 show its layouts.

The block's Liberty from flat timing
------------------------------------

``scripts/flat_views.tcl`` loads the flat design as the flat timing check
does: the top's and the tile's final netlists linked as one with the
hierarchy kept, the tile's sign-off SPEF read on each of the four tile
instances and the top's on the rest, the kit's standard-cell and SRAM
Liberty of the corner. It reads the top's functional constraints without
their driving cells, propagates the clocks, sets their source latency to 0,
and writes the view of one corner in a session of its own (fast, then
typical, then slow). Every driven net with a load carried parasitics at all
three corners (0 unannotated, the loads across a tile edge from their driver
aside, as in flat timing).

It then times, at each corner, the flat design and the written view in the
same way: the view as the only cell of a wrapper whose ports have the top
netlist's names and ranges (712 pins linked to 712 ports), the flat design
as loaded; in both, zero external delays on every port of a group against
the port's clock, no clock uncertainty, no derate, ideal input transitions
and 10 fF on each output. For an input, the setup constraint is the clock
period less the worst setup slack from the port, and the hold constraint the
negated worst hold slack; for an output, the latest clock to output is the
period less the worst setup slack to it, and the earliest the worst hold
slack. The worst of each group is compared, and each port's own difference
is kept too. A third session at each corner times the flat design with the
constraints' 5% derate kept, to show what the chip's derate has to cover.

The first views were written with the derate in place, as release 1.5's
were. Timed against flat timing without derate, their clock-to-output arcs
agreed within 1 ps, while the input constraints, setup and hold alike, were
larger by up to 0.19 ns: the timing tool's model writer carried the derate
into the check arcs and not into the delay arcs. The views are therefore
written without derate, and the notes tell the chip to apply its own.

Run ``views-1.5.1`` (``make views RUN_NAME=views-1.5.1`` in the working
build at ``116894c``, whose layouts are release 1.5's byte for byte: tile
DEF ``bee5cb9d``, top DEF ``00d56f47``) gave, in ns, from
``build/checks/flat_views/comparison.csv`` through
``scripts/views_table.py``:

============================== ========================= ========== ========== =============== ========== ========== ===============
ports                          figure                    slow: view slow: flat slow: flat, OCV fast: view fast: flat fast: flat, OCV
============================== ========================= ========== ========== =============== ========== ========== ===============
``rx*_valid``, ``rx*_data``    setup constraint          -1.177     -1.177     -0.994          -0.621     -0.621     -0.539
``rx*_valid``, ``rx*_data``    hold constraint           1.847      1.847      1.998           0.823      0.823      0.889
``rx*_throttle``               clock to output, latest   3.664      3.663      3.846           1.519      1.518      1.594
``rx*_throttle``               clock to output, earliest 3.420      3.421      3.249           1.484      1.484      1.410
``tx*_valid``, ``tx*_data``    clock to output, latest   3.207      3.207      3.367           1.383      1.383      1.452
``tx*_valid``, ``tx*_data``    clock to output, earliest 3.074      3.074      2.921           1.327      1.327      1.260
``tx*_ready``                  setup constraint          0.283      0.283      0.471           -0.051     -0.051     0.028
``tx*_ready``                  hold constraint           1.820      1.820      1.962           0.805      0.805      0.867
``trig_valid``, ``trig_event`` setup constraint          -1.400     -1.400     -1.239          -0.652     -0.652     -0.582
``trig_valid``, ``trig_event`` hold constraint           1.597      1.597      1.753           0.711      0.711      0.780
APB inputs                     setup constraint          3.036      3.030      3.216           1.110      1.107      1.180
APB inputs                     hold constraint           0.088      0.088      0.132           0.038      0.038      0.057
APB outputs                    clock to output, latest   1.384      1.383      1.452           0.565      0.564      0.592
APB outputs                    clock to output, earliest 1.060      1.060      1.007           0.450      0.450      0.427
``scan_in``                    setup constraint          0.319      0.319      0.328           0.119      0.119      0.124
``scan_in``                    hold constraint           1.475      1.475      1.649           0.696      0.696      0.768
``scan_out``                   clock to output, latest   4.917      4.917      5.163           2.203      2.203      2.313
``scan_out``                   clock to output, earliest 1.007      1.007      0.957           0.414      0.414      0.394
============================== ========================= ========== ========== =============== ========== ========== ===============

Largest difference between view and flat timing: fast 4 ps (apb_in setup fast), slow 6 ps (apb_in setup slow), typ 5 ps (apb_in setup typ).

The typical corner, not shown, agrees within 5 ps too. The largest
difference of one port is the group's (6 ps, APB inputs' setup at the slow
corner). The manifest notes each of the three views as from flat timing and
within 6, 5 and 4 ps of it (slow, typical, fast), and ``scripts/views_table.py
--tolerance 0.020`` passes. Three runs of the script on the same inputs (two by hand
and ``views-1.5.1``) gave the same views byte for byte, headers aside, and
the same table.

A bad input
~~~~~~~~~~~

A copy of the slow view with 0.030 ns added to every value of the
``setup_rising`` tables of the eight ``tx*_ready`` pins (144 lines, a
throwaway edit) was compared with ``VIEWS_COMPARE_ONLY=1`` (run
``views-1.5.1-bad``). The script exited 1 with one problem::

    GROUP tx_ready     setup     slow     8    0.313    0.283   +0.030    0.030    0.471
    ERROR slow tx_ready setup: view 0.313 ns, flat 0.283 ns, +0.030 ns
    FAIL flat_views: 1 differences over 0.020 ns or unmatched

Every other group of every corner stayed within 6 ps. ``scripts/views_table.py``
fails the same way on a table with one group 30 ps apart
(``tests/cases/scripts/views/over.csv`` in the self-test), and on a missing
file, a missing corner and an unparsed value.

Release 1.5's views
~~~~~~~~~~~~~~~~~~~

Release 1.5's views of ``ebs_top`` (written on the routed top with the
tile's Liberty, with the derate in place) were compared with the same
script on the same layouts (run ``views-1.5-flat``), in ns:

============================== ========================= ========== ========== =============== ========== ========== ===============
ports                          figure                    slow: view slow: flat slow: flat, OCV fast: view fast: flat fast: flat, OCV
============================== ========================= ========== ========== =============== ========== ========== ===============
``rx*_valid``, ``rx*_data``    setup constraint          -0.779     -1.177     -0.994          -0.452     -0.621     -0.539
``rx*_valid``, ``rx*_data``    hold constraint           1.808      1.847      1.998           0.826      0.823      0.889
``rx*_throttle``               clock to output, latest   3.434      3.663      3.846           1.485      1.518      1.594
``rx*_throttle``               clock to output, earliest 3.172      3.421      3.249           1.437      1.484      1.410
``tx*_valid``, ``tx*_data``    clock to output, latest   3.053      3.207      3.367           1.343      1.383      1.452
``tx*_valid``, ``tx*_data``    clock to output, earliest 2.924      3.074      2.921           1.286      1.327      1.260
``tx*_ready``                  setup constraint          0.538      0.283      0.471           0.110      -0.051     0.028
``tx*_ready``                  hold constraint           1.784      1.820      1.962           0.814      0.805      0.867
``trig_valid``, ``trig_event`` setup constraint          -1.172     -1.400     -1.239          -0.552     -0.652     -0.582
``trig_valid``, ``trig_event`` hold constraint           1.674      1.597      1.753           0.751      0.711      0.780
APB inputs                     setup constraint          3.160      3.030      3.216           1.264      1.107      1.180
APB inputs                     hold constraint           0.124      0.088      0.132           0.058      0.038      0.057
APB outputs                    clock to output, latest   1.367      1.383      1.452           0.574      0.564      0.592
APB outputs                    clock to output, earliest 1.046      1.060      1.007           0.445      0.450      0.427
``scan_in``                    setup constraint          0.333      0.319      0.328           0.127      0.119      0.124
``scan_in``                    hold constraint           1.545      1.475      1.649           0.712      0.696      0.768
``scan_out``                   clock to output, latest   4.369      4.917      5.163           2.010      2.203      2.313
``scan_out``                   clock to output, earliest 0.990      1.007      0.957           0.417      0.414      0.394
============================== ========================= ========== ========== =============== ========== ========== ===============

Largest difference between view and flat timing: fast 193 ps (scan_out late_out fast), slow 548 ps (scan_out late_out slow), typ 307 ps (scan_out late_out typ).

They lay up to 548 ps from flat timing: the latest clock to output of
``scan_out`` was 548 ps early at the slow corner, and that of ``rx*_throttle`` 229 ps early; the setup constraint
of ``rx*_valid`` and ``rx*_data`` was 397 ps larger. Part of each input
difference is the derate in their check arcs.

The spine's GDS
---------------

``ebs_top_spine.gds`` was written from the assembled GDS with each tile
emptied, and no check read it. The kit's DRC on it would not be the top's
sign-off check, which reads the assembled GDS with the tiles as black boxes;
the file left the views instead (``scripts/spine_gds.py`` is gone), and the
manifest now fails on any file in a views folder that is not a view of the
release. The top level's layout reaches the chip inside ``ebs_top.gds``,
which sign-off's drc and lvs passed in run ``release-1.5``.

Reset branches
--------------

``scripts/reset_reach.tcl`` on release 1.5's routed top database (run
``resets-1.5``) follows each branch from its synchronizer's second stage to
the reset pins that it drives, and gives the nearest and farthest in x plus
y::

    gen_counter_reset[0]   257 reset pins              368.6 to  865.5 um
    gen_counter_reset[1]   193 reset pins              361.1 to  658.8 um
    gen_counter_reset[2]   225 reset pins              347.4 to  724.0 um
    gen_counter_reset[3]   193 reset pins              581.0 to 1030.1 um
    gen_counter_reset[4]   193 reset pins              186.8 to  465.9 um
    gen_counter_reset[5]   193 reset pins                9.4 to  270.2 um
    gen_counter_reset[6]   193 reset pins              213.4 to 1063.3 um
    gen_counter_reset[7]   193 reset pins               15.4 to  325.7 um
    gen_tile_reset[0]      the tile's rst_n           1082.2 um
    gen_tile_reset[1]      the tile's rst_n           1062.4 um
    gen_tile_reset[2]      the tile's rst_n            967.5 um
    gen_tile_reset[3]      the tile's rst_n            962.8 um
    u_centre_reset         205 reset pins               48.4 to 1113.0 um
    u_control_reset         96 reset pins               13.3 to  362.4 um
    u_deliver_reset        368 reset pins              172.2 to 1294.2 um
    u_spread_reset         368 reset pins              574.2 to 1117.5 um

The integration notes had said, from run ``release-1.0``, that the counters'
branches stand beside their registers and the others 0.7 to 1.2 mm from what
they reset. At release 1.5 a counter branch is placed in the outer part of
its arm, and some of its registers lie up to 1.06 mm away. The script
failed, as it must, on a missing database and on a pattern that matches no
synchronizer.

The notes, figure by figure
---------------------------

- Verdicts, the kit's DRC and LVS, outline, power, clock, grid and spare
  figures name run ``release-1.5``. The block's outline, the tile outline
  and placements were read back from that run's DEFs.
- Pin positions: every range in the pin tables was read back from the top
  DEF of run ``release-1.5`` by a throwaway script and matched.
- H-tree leaves: ``scripts/htree_leaves.py`` in run ``release-1.5``: 75.2 to
  76.4 um of TopMetal1 a leaf and at most 1.70 um below Metal5.
- Chain lengths: the scan shift simulation of run ``release-1.5`` (tile
  chains of 1,827 and 1,828 flops; top chains of 4,197 to 5,484 and 90).
  Release 1.0's lengths differed by one to two flops on chains 0 to 4.
- Port groups at the four tile placements: release 1.5's worst figures
  (+0.537 ns setup, +0.090 ns fast hold on the chip side) from
  ``build/checks/flat/port_groups.csv``; the tile budget's tables remain
  those of run ``checks-advance`` and say so.
- Reset branches: run ``resets-1.5`` above.
- The kit's other extraction rules: run ``views-magic-rules`` on an earlier
  layout, not measured again.
- The bench time of the open items: run ``release-1.5``.
- The memory-test and fault-coverage limits are written in the notes' Test
  section and the README's Weaknesses: the SRAMs are off the chains with
  their BIST inputs tied off, and no ATPG was run, so no fault coverage
  figure exists.

``runs/signoff.csv`` held release 1.4's ``ebs_top_eco`` rows, from a
configuration that left the branch at release 1.5. They were taken out;
commits ``10b575e`` and ``a77c2c6`` still hold them.

CI
--

CI at ``31dc19b``, from a fresh clone with an empty build folder and an
empty ``HOME``, alone on the machine after the release run, passed in
1,853 s, 30.9 minutes (run ``ci-1.5.1``): the self-test 50 of 50 (the five
new ``views_table`` cases among them), the sign-off command's lock, design,
bench, coverage and mutants groups on both levels, both flows, the floorplan
checks with their listed misses, the early sign-off runs and the
equivalence of both final netlists. Release 1.5's CI took
28.6 minutes (run ``ci-1.5``).

Later commits
-------------

The commits after ``31dc19b`` change the README, the documents in ``doc/``
and the records only: the README became a short front page with one table
of releases, and the release narratives moved into the records. CI at
``90d1c56``, from a fresh clone with an empty build folder and an empty
``HOME``, alone on the machine, passed in 1,821 s, 30.4 minutes (run
``ci-readme``), with the floorplan checks' listed misses as before. The
commits after ``90d1c56`` change the README and the records only.

Open
----

- Die area, tile outline and bench time stay pending, as at release 1.5.
- The views compare the worst figure of each port group; a port's own
  difference is kept in the table and was at most 6 ps, but the 20 ps bar
  judges groups.
- ``rst_n`` and ``presetn`` are not compared; the view holds the arcs that
  the model writer gives their exceptions.
- The comparison times the view in the same timing tool that wrote it; no
  other timer read the views.
