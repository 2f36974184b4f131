Release 1.6.1
=============

Release 1.6.1 is commit ``5f262c3``. It changes no RTL, constraint or layout
stage, so its layouts are release 1.6's. Flat timing, the clock report and the
top's timing views now read netlists that hold the antenna diodes, the three
scripts check each SPEF against the netlist before reading it, and the
hand-off views carry those netlists. The interface and the specification now
say that after a lost word the words up to the next sof are dropped (commit
``d24e638``). That text was checked against the ingress's RTL by reading,
and no simulation was run for it.

A fresh clone at that commit with an empty build folder (a link to an empty
folder under ``/var/cache``) ran ``make signoff RUN_NAME=release-1.6.1
SIGNOFF_FLAGS=--record`` once (run ``release-1.6.1``, 2,936 s, exit 0). CI
ran beside it for its first 22 minutes, the tile's bench among them, and the
top's bench ran alone.

============== ============================================================================
level          sign-off
============== ============================================================================
``ebs_tile``   SIGNOFF PASS, 29 passed; power 47.56 mW, setup +0.292 ns, hold +0.073 ns
``ebs_top``    SIGNOFF OPEN on the die-area goal alone, 29 passed; power 207.85 mW with the
               four tiles, setup +0.769 ns, hold +0.092 ns
============== ============================================================================

The DEFs are release 1.6's byte for byte (tile ``2069fc58``, top
``d1d6f8e3``). The GDS files differ from release 1.6's in their time stamps
alone: compared record by record, only the library's and each structure's
date records differ (343 in the tile, 355 in the top). Every figure of both levels' sign-off reports equals run
``release-1.6``'s (85 figures of the tile, 93 of the top, compared from the
two runs' ``report.json``) but the bench's run time: 43.2 s for the tile and
43.1 s for the top, where release 1.6 had 56.8 s and 53.8 s. ``--record``
left ``runs/signoff.csv`` as committed. ``make -k checks`` printed 58 lines
that start with PASS, two XPROP PASS and two BENCH PASS, and no FAIL, as in
release 1.6. The layout pictures of release 1.6 show these layouts.

Netlists with the antenna diodes
--------------------------------

The flow's final netlists leave out every cell of an antenna class, while
sign-off's extraction, which reads the routed database, names the diodes'
input pins on the nets that they guard. Flat timing, the clock report and
the top's views had read the final netlists, so the timer dropped each
diode's pin load with a warning and no check counted them. Each top session
of run ``release-1.6``'s flat timing printed 2,010 warnings, the timer
stopping after 1,000 of one kind. In run ``release-1.6.1`` each prints 8,
all saying that the tile's SPEF holds several entries for one net, which
are summed.

``scripts/timing_netlist.tcl`` now writes each level's netlist from its
routed database into ``build/netlists``: every instance whose cell has a
signal pin, the diodes included, and no cell without one. In run
``release-1.6.1``:

============ =============== ============== ==========================
level        instances kept  antenna diodes left out
============ =============== ============== ==========================
``ebs_tile`` 31,845          326            40,059 fillers
``ebs_top``  26,123          6,182          50,236 fillers and decaps
============ =============== ============== ==========================

``scripts/parasitics.tcl`` holds the annotation check that the three scripts
had each held a copy of, and ``read_parasitics``, which they now call in
place of reading a SPEF directly. Before it reads a SPEF, it fails if the
SPEF names a pin of an instance that the netlist lacks, and, when the SPEF
is read at the design's own level, if a net of that level joining two or
more pins or ports has no entry in it.

Run ``flat-diodes`` (by hand, on the build of run ``release-1.6``) timed the
same databases both ways. With the old final netlists, flat timing now
fails: 326 instances named by the tile's SPEF are not in the netlist. With
the timing netlists it passes, with the same worst figures as before (setup
+0.292 ns, hold +0.178 ns slow and +0.073 ns fast, held address +1.133 ns)
and the same clock report. The port-group figures moved by up to 65 ps:
setup of ``slot_asg`` at ``u_tile1`` from 2.923 to 2.858 ns, slow hold by up
to +29 ps, fast hold by up to +10 ps. Run ``release-1.6.1`` gave the same
table byte for byte: every group at every placement meets its budget, the
chip-side groups with at least +0.865 ns of setup (``tx*_ready`` of
``u_tile1``, against +0.869 ns in release 1.6) and +0.127 ns of fast-corner
hold (``tx*_ready`` of ``u_tile0`` and ``u_tile2``, against +0.126 ns).

The top's views moved by at most 6 ps against release 1.6's. The setup
and hold constraints of ``rx*_valid`` and ``rx*_data`` moved by 4 ps, the
setup constraint of ``tx*_ready`` by 4 ps and its hold constraint with the
derate by 4 ps, the hold constraint of ``scan_in`` by 6 ps, and the rest by
3 ps or less. ``flat_views`` printed PASS with the largest group difference of
view and flat timing still 6 ps (APB inputs' setup, slow). The integration
notes give the table of run ``release-1.6.1``.

The self-test has 64 cases, all as expected with both timers on the
machine. A SPEF of the model that names a pin of an instance missing from
the model's netlist, at the top or in the tile, fails flat timing and the
clock report. A model in which one tile's output drives another tile's
input with no top cell on the net passes, and fails once that net's top
SPEF entry is taken out. The scripts before this release also failed that last case, through
the partly annotated nets of the annotation report. The weakness listed for
such a net when release 1.6 closed was therefore not seen in the model, and
the new check names the net directly.

Hand-off views
--------------

The views' netlists are the timing netlists, with the manifest's note
"every cell with a signal pin, antenna diodes included; fillers and decaps
left out" (``ebs_top.v`` holds 6,182 ``sg13g2_antennanp`` instances,
``ebs_tile.v`` 326). The equivalence check, the scan shift and four-state
simulations and the crossbar latency check still read the final netlists,
which differ from these by the diodes alone.

CI
--

CI at ``5f262c3``, from a fresh clone with an empty build folder and an
empty ``HOME``, passed in 1,346 s, 22.4 minutes (run ``ci-1.6.1``), with the
release run on the machine: the self-test 64 of 64, the ``WINDOW`` 16
simulation, the sign-off command's lock, design, bench, coverage and mutants
groups on both levels, both flows, the floorplan checks with their listed
misses, the equivalence of both final netlists and the early sign-off runs.
CI at ``9adb814``, the same way and alone on the machine, passed in 1,157 s,
19.3 minutes (run ``ci-1.6.1-head``). The commits after it change the views'
stamp, which CI does not build, and the records. A CI run at ``6485816`` was
stopped in its sign-off groups to make way for that one.

Later commits
-------------

After the release, the parasitics check prints how many instances and nets
it compared and fails when no net of the netlist joins two pins (seen
failing on a one-cell netlist with its only input left open, by hand). ``make
checks`` now depends on the top's views, so that it never judges a
comparison left from earlier views. Three sign-off reasons were reworded
into sentences, and the scripts' comments shortened. Run
``checks-1.6.1-head`` timed release-1.6.1's databases with those scripts:
flat timing, the flat views and both clock reports passed, with the port
group table and the view comparison byte for byte those of run
``release-1.6.1``. The top SPEF's 25,949 instances and 20,240 nets, and the
tile SPEF's 31,697 instances and 30,918 nets, were found in the netlists.

The top's views now also name ``scripts/parasitics.tcl`` among their inputs.
In run ``views-stamp-1.6.1`` (release-1.6.1's build, checkout moved to
``1ccfa93``, the views and their stamp saved beforehand and put back
afterwards), ``make`` of the top's abstract rewrote both timing netlists,
found the views' stamp changed and wrote the views again in two minutes,
with the comparison table byte for byte that of run ``release-1.6.1``. A
second ``make`` of the same target ran nothing but the stamps and ended in
under a second.

Runs that were stopped
----------------------

A release run and a CI run at ``0076fc5`` were stopped by hand a few
minutes in (runs ``release-1.6.1-0076fc5``, in the tile's global placement,
and ``ci-1.6.1-0076fc5``, in the tile's early sign-off groups), so that the
hand-off views would carry the timing netlists too (``5f262c3``). Their logs
were not kept.

Open
----

- Die area, tile outline and bench time stay pending. The bench took 43.2 s
  and 43.1 s against 40 s.
- The hand-off netlists leave out fillers and decaps, so a chip LVS must
  extract the block's layout itself, as sign-off's lvs does.
- The equivalence proof, the scan shift simulation and the four-state run
  read the flow's final netlists, which differ from the handed-over ones by
  the antenna diodes alone.
- The bench's lost-word rounds, read for this release, follow each loss with
  a sof, so the count that the interface now gives for words without sof
  after a lost word is not simulated.
- The parasitics check compares instance and net names, not pin names, and
  takes the escapes out of both sides before comparing.
- The held-address check judges slack against the constraints' own bound.
- The flat views' tile session has no self-test case of its own. The shared
  parasitics checks have theirs through flat timing and the clock report.
