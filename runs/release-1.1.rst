Release 1.1
===========

Release 1.1 is commit ``96b51f9``. A fresh clone of the repository at that
commit, beside the folder that holds the locked limits, with ``build/``
linked to an empty folder, ran ``make signoff RUN_NAME=release-1.1`` once
(run ``release-1.1``, 88.5 minutes at eight flow threads, with a CI run
sharing the machine for its first 35 minutes). It synthesized and laid out
both levels, built every hand-off view, ran the whole sign-off of each level
and then ``make -k checks``.

============ ============================================================ =================
level        verdict                                                      figures
============ ============================================================ =================
``ebs_tile`` SIGNOFF PASS, 30 checks passed, record compared and passed    as its README
``ebs_top``  SIGNOFF OPEN, 30 checks passed, open: goals (die area)        as its README
============ ============================================================ =================

``make signoff`` exited with status 2, because the project's channel check
fails on the listed tile utilization (60.87% against 62% +- 1). Every other
project check passed.

What changed
------------

Release 1.1 changes the top's layout and the bench; the tile's layout is
release 1.0's, byte for byte.

- The H-tree's four leaf nets run on TopMetal1 and Metal5 to the tile clock
  pins, with at most 1.6 um of lower metal at each pin, where they ran 78 um
  on Metal4 (record *Top: H-tree leaf nets on the clock layers*). The top was
  signed off again on this layout (run ``top-signoff-1.1``): SIGNOFF OPEN on
  the die-area goal alone, as in release 1.0.
- The bench checks the exact outcome of a fragment that lost a word at the
  ingress, and the full link lag with the throttle rising at each word
  position of a cell in each cycle of a slot; each check was seen to fail on
  a scratch copy (record *Bench: the exact lost-word outcome and the link
  lag*). The tile was signed off again with the new bench (run
  ``tile-signoff-1.1``, SIGNOFF PASS).
- The bench gained checks that catch three of the seven mutants that
  survived release 1.0, and the specification's Verification section gives
  the reason for each remaining survivor.
- CI runs the sign-off command's mutants on both levels (section CI below).

Figures against the README
--------------------------

The figures of the README at that commit come from runs ``tile-signoff-1.1``, ``top-signoff-1.1``
and ``checks-1.1``, made at commit ``8708653`` on the same layouts. The
release rebuilt both final DEFs byte for byte (sha256 ``e3e2c90c...`` for
the tile, as in release 1.0, and ``2f64551e...`` for the top). The sign-off
reports give 85 (tile) and 93 (top) figures, and all but one are equal: the
bench's simulation time, 52.6 s against 56.1 s on the tile and 42.7 s
against 61.0 s on the top. The record check compared the recorded figures
of ``runs/signoff.csv`` and passed at both levels (17 and 18 items). All
269 ``FIGURE``, ``PASS``, ``FAIL``, ``XPROP`` and ``BENCH`` lines of the
project's checks are equal to those of run ``checks-1.1``. Nothing needed
mending.

The mutants that survived are the three that the README at that commit lists: the
framer's ``crc_q`` without its reset (tile), and at the top the APB register
file's state taken as idle in ``respond_error`` and a tile's ``xs_in0_q``
without its reset. The specification's Verification section gives the
reason for each.

Views
-----

``build/views/MANIFEST.rst`` names commit ``96b51f9`` and run
``release-1.1`` and lists 23 views, as in release 1.0.

CI
--

The CI recipe of this commit, which now runs the mutants of both levels,
ran from another fresh clone with an empty ``HOME`` (``.ci/run``, run
``ci-1.1``) and passed in 35.5 minutes, over its 30-minute aim. It shared
the machine with this release run's flows and tile sign-off the whole time,
so the figure is not the time alone; it was not measured alone. Of it, the
tile's sign-off groups (lock, design, bench, coverage and mutants) took 6.4
minutes. CI keeps the mutants of both levels, so that a bench change that
lets a tile mutant survive shows in CI and not only in a whole sign-off run.

Not run
-------

- The release bars (``signoff run --release``) were not run, since items
  stay open: the die-area goal at the top, the tile outline behind it, the
  tile utilization, the locked cell counts and the bench's run time
  (``signoff/pending``).
- Density was not checked by either sign-off run, and ``ebs_top_spine.gds``
  was not checked on its own.
