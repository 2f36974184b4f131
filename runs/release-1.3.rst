Release 1.3
===========

Release 1.3 is commit ``6a5bb36``: release 1.2's function built from
``rtl/``, with spare clusters in both levels and a revision field of tie
cells (record *Release 1.3: spare cells and revision field*). A fresh clone
at that commit, beside the folder that holds the locked limits, with
``build/`` linked to an empty folder, ran ``make signoff RUN_NAME=release-1.3
SIGNOFF_FLAGS=--record`` once (run ``release-1.3``, 5,401 s, with CI sharing
the machine for its last 27 minutes and a stopped DRC probe for its first
60). It built both levels, signed each off with ``--record`` and ran ``make
-k checks`` on the same layouts; it exited 0.

What changed
------------

- ECO 1 is in the source. Release 1.2.1's patch applied to its own ``rtl/``
  and ``tb/`` gives exactly the new ``rtl/`` and ``tb/`` (an empty ``diff
  -r``), and the make stage of the ECO left main.
- Both levels hold spare-cell clusters in their base layers, placed by a
  flow stage after global placement: 72 clusters with 1,044 spares in the
  tile and 80 with 1,160 at the top, every logic cell within 124.5 um (tile)
  and 129.0 um (top) of a cluster (``scripts/spares.py``, this run). The
  integration notes give the spares by kind and how a metal-only change uses
  them; the views list every spare.
- Bits 7:0 of ID come from eight kit tie cells beside the register file's
  read path, each within 150 um of a cluster with spare tie cells of both
  kinds.
- The routed tile holds 62.20% of its placeable area with the spares, inside
  the project's 62% +- 1, so the tile utilization no longer fails and ``make
  signoff`` exits 0.

Verdicts
--------

============ ======================================================= ============================================
level        verdict                                                  main figures
============ ======================================================= ============================================
``ebs_tile`` SIGNOFF PASS, 29 checks passed                           setup +0.236 ns, hold +0.084 ns, 54.1 mW
``ebs_top``  SIGNOFF OPEN, 29 checks passed, open: goals (die area)   setup +0.666 ns, hold +0.084 ns, 235.2 mW
============ ======================================================= ============================================

The project's checks printed 116 PASS lines and no FAIL: flat setup +0.235
ns and hold +0.084 ns, tap spread 0.002 ns, core skew 0.581 ns, SRAM
advance 0.267 ns at the slow corner, the spares of both levels and the
revision field, hold share 0.90% over the block, DC current density at
most 25.6%, and the tile utilization 62.20%.

The tile's final DEF came out byte for byte as in the working build and in
the first release attempt at ``3f3bafd`` (sha256 ``3d79172e...``), and the
top's as in the working build at ``6a5bb36`` (``5b517742...``), which the
layout pictures and the DC current density record were read from. The
recorded figures in ``runs/signoff.csv`` are this run's; the tile's lie
within 2% of those of run ``tile-signoff-1.3``. The record run and the
release run are one run here, so the figures of the README at that commit
were not compared
with a second run. A first release run at ``3f3bafd`` was stopped when that
commit's top failed the kit's DRC on rule NW.b in the port bands (record
*Release 1.3: spare cells and revision field*, section The top's port
bands), and that commit is not a release.

CI at the same commit, from another fresh clone with an empty ``HOME`` (run
``ci-1.3``), passed in 1,634 s (27.2 minutes) while the release run shared the machine. It
was not timed alone at this commit.
