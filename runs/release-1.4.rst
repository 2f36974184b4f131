Release 1.4
===========

Release 1.4 is commit ``10b575e``: release 1.3 and, on its routed top, ECO 2,
which lets an assignment miss set ERR_FLAGS and reads the ID 0xEB5C_0102
(record *ECO 2: assignment misses in ERR_FLAGS*). A fresh clone at that
commit, with ``build/`` an empty folder in the clone, ran ``make signoff
RUN_NAME=release-1.4 SIGNOFF_FLAGS=--record`` once (run ``release-1.4``,
5,992 s, with CI sharing the machine for its first 32 minutes). It built
both levels and ECO 2, signed off the tile, then the top and the ECO's top
side by side, each with ``--record``, ran ``make -k checks equiv-eco`` on
the same layouts and wrote release 1.4's hand-off views (``make
eco-views``); it exited 0.

What changed
------------

ECO 2 is the metal-only revision of release 1.3: bit n of ERR_FLAGS is also
set in the cycle in which counter 5 (asg_misses) of port n counts, and the
ID reads 0xEB5C_0102 (interface, section Registers). Every cell of release
1.3's top keeps its master and its place, and the tiles do not change.
Eight spare OR gates of the top take each flag's old next state and its
port's miss event, and the revision bits 0 and 1 swap their tie cells. The
change is routed on Metal1 to Metal3 with Via1 and Via2; the layers from
Via3 up, which carry the H-tree and the grid, are unchanged.

At this commit ``eco/asg_miss.patch`` holds the RTL and bench change, which
make applies to a copy of the sources; the copy's synthesis is the reference
netlist. ``eco/asg_miss.map`` names the spare that each gate of the change
becomes, and ``eco/asg_miss.tcl`` is the layout step on release 1.3's
routed top database. ``make equiv-eco`` proves the ECO's netlist equal to
the patched RTL, and ``signoff/ebs_top_eco.toml`` signs the ECO's top with
the top's locked limits, a frozen table (base layers, ports, pins, pin
order, outline, clock tree and every layer from Via3 up) and goals of no
cell added, removed, moved or resized. ``make eco-views`` writes release
1.4's hand-off views into ``build/views_eco``, whose spare list marks the
spares in use. Each new check of the patched bench was seen to fail on a
scratch copy of the patched RTL, and its mutants and coverage are those of
release 1.3 (record *ECO 2: assignment misses in ERR_FLAGS*).

.. image:: ../doc/pictures/ebs_top_eco_nets.png
   :alt: the nets that ECO 2 changed, highlighted on Metal1 to Metal3

The picture shows the 37 nets that ECO 2 changed on Metal1 to Metal3 over
the band of the top that holds them (the ECO's layout of this run).

Verdicts
--------

================ ======================================================= ============================================
level            verdict                                                  main figures
================ ======================================================= ============================================
``ebs_tile``     SIGNOFF PASS, 29 checks passed                           setup +0.236 ns, hold +0.084 ns, 54.1 mW
``ebs_top``      SIGNOFF OPEN, 29 checks passed, open: goals (die area)   setup +0.666 ns, hold +0.084 ns, 235.2 mW
``ebs_top_eco``  SIGNOFF OPEN, 30 checks passed, open: goals (die area)   setup +0.666 ns, hold +0.083 ns, 235.2 mW;
                                                                          cells added, removed, moved and resized 0,
                                                                          nets rerouted 37
================ ======================================================= ============================================

The project's checks printed 194 PASS lines and no FAIL, and the ECO's
netlist was proved equal to the patched RTL. On the ECO's top: flat setup
+0.235 ns and hold +0.248 ns slow and +0.083 ns fast, the flags' D pins at
+2.726 ns of setup and +0.268 ns of hold at the fast corner, every clock
target as for release 1.3, hold share 0.90% over the block, DC current
density at most 25.5%, eight spares in use, and the nets and layers that
the change touched (37 nets; Metal1, Via1, Metal2, Via2 and Metal3).

Release 1.3 was rebuilt unchanged: the tile's and the top's final DEFs are
those of run ``release-1.3`` byte for byte (sha256 ``3d79172e...`` and
``5b517742...``), with the same verdicts and the same recorded figures, and
the ECO's final DEF (``d64aba55...``) is that of the working build from
which its record, its picture and the run ``eco2-signoff-b`` were made. The
recorded figures of ``ebs_top_eco`` in ``runs/signoff.csv`` are this run's,
in place of ECO 1's. The headers of release 1.4's views (``build/views_eco``)
name commit ``10b575e-modified``,
since ``--record`` had written ``runs/signoff.csv`` in the clone by then.

CI at the same commit, from another fresh clone with an empty ``HOME`` (run
``ci-1.4``), passed in 1,903 s (31.7 minutes) while the release run shared the machine. CI
at ``1f41f9a``, whose tree differs from it only in the recipe of ``make
signoff`` and in what ``make eco`` builds, passed in 1,633 s (run
``ci-1.4a``), also sharing the machine. Alone on the machine, CI at commit
``6ada615``, whose changes to ``10b575e`` are records, documents, the
recorded figures, the excerpt script and the text of one pending row,
passed in 1,505 s, 25.1 minutes (run ``ci-1.4c``).

A first release run at ``0d1535c`` (run ``release-1.4a``) failed the ECO's
sign-off, since ``make eco`` did not build the patched sources and their
synthesis; the tile and the top passed as here (record *ECO 2: assignment
misses in ERR_FLAGS*).
