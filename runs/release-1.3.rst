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
release run are one run here, so the README's figures were not compared
with a second run.

CI at the same commit, from another fresh clone with an empty ``HOME`` (run
``ci-1.3``), passed in 1,634 s while the release run shared the machine. It
was not timed alone at this commit.
