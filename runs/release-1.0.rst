Release 1.0
===========

Release 1.0 is commit ``7f717ff``. A fresh clone of the repository at that
commit, with ``build/`` linked to an empty folder, ran ``make signoff
RUN_NAME=release-1.0`` once (run ``release-1.0``, 45 minutes at eight flow
threads). It synthesized and laid out both levels, built every hand-off view,
ran the whole sign-off of each level and then ``make -k checks``.

============ ============================================================ =================
level        verdict                                                      figures
============ ============================================================ =================
``ebs_tile`` SIGNOFF PASS, 29 checks passed, record compared and passed    as its README
``ebs_top``  SIGNOFF OPEN, 29 checks passed, open: goals (die area)        as its README
============ ============================================================ =================

``make signoff`` exited with status 2, because the project's channel check
fails on the listed tile utilization (60.87% against 62% +- 1). Every other
project check passed.

Figures against the README
--------------------------

The figures of the README at that commit come from runs ``tile-route-advance``,
``top-route-advance`` and ``checks-advance``, made on layouts built from
commit ``8edd009`` with the SRAM clock window of commit ``07ebebc``. The
release rebuilt both final DEFs byte for byte (sha256 ``e3e2c90c...`` for
the tile, ``03e15719...`` for the top). Each sign-off report gives 85 (tile)
and 93 (top) figures, and all but one are equal in both runs: the bench's
simulation time, 42.4 s against 45.2 s on the tile and 44.4 s against 51.0 s
on the top. Every ``FIGURE``, ``PORTS``, ``PASS`` and ``FAIL`` line of the
project's checks is equal as well, with one addition: the tile's current
density check, which the earlier recipe had not reached, ran in the release
and gave 24.3%, the figure that had been measured by hand on the same data.
Nothing needed mending.

Views
-----

``build/views/MANIFEST.rst`` names commit ``7f717ff`` and run
``release-1.0``, and lists 23 views: for each level the GDS, LEF, Liberty at
three corners, netlist, sign-off's SPEF at three corners and the SDC of the
``func`` and ``shift`` modes, and the top level alone as
``ebs_top_spine.gds``. The kit's DRC and LVS passed on the tile's GDS and on
the assembled GDS of the top, where sign-off takes each tile as a black box
by the tile's passing run on the same GDS and the SRAMs as the kit's black
boxes. Density was not checked by either run, and ``ebs_top_spine.gds`` was
not checked on its own.

Not run
-------

- The release bars (``signoff run --release``) were not run, since items
  stay open: the die-area goal at the top, the tile outline behind it, the
  tile utilization, the H-tree's leaf layer, the locked cell counts and the
  bench's run time (``signoff/pending``).
- The lock check was not applicable in the release, which ran outside the
  folder that holds the locked limits. ``signoff lock`` in the project folder
  passed at commit ``655142f`` (run ``lock-handoff``), and the limits files
  have not changed since.
- The equivalence check is not part of ``make signoff``; CI runs it.
