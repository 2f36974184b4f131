Release 1.2
===========

Release 1.2 is ECO 1 on release 1.1 (record *ECO 1: sticky error flags*),
at commit ``2860710``. A fresh clone of the repository at that commit,
beside the folder that holds the locked limits, with ``build/`` linked to an
empty folder, ran ``make signoff RUN_NAME=release-1.2
ECO_SIGNOFF_FLAGS=--record`` once (run ``release-1.2``, 126.6 minutes at
eight flow threads, with a CI run sharing the machine for its first 29
minutes). It rebuilt release 1.1's tile and top, built the ECO on the top's
final database, ran the whole sign-off of the tile, the top and the ECO's top,
and then ``make -k checks`` on all three.

================ ================================================================ ===============================
level            verdict                                                          figures
================ ================================================================ ===============================
``ebs_tile``     SIGNOFF PASS, 30 checks passed, record compared and passed        as release 1.1
``ebs_top``      SIGNOFF OPEN, 30 checks passed, open: goals (die area)            as release 1.1
``ebs_top_eco``  SIGNOFF OPEN, 30 checks passed, open: goals (die area); record    record *ECO 1: sticky error flags*
                 written
================ ================================================================ ===============================

The ECO's top gives the same verdict as release 1.1's top. ``make signoff``
exited with status 2, because the project's channel check fails on the
listed tile utilization, as in release 1.1. Every other project check
passed, those on the ECO among them.

What changed
------------

Release 1.2 is ECO 1 on release 1.1's routed top: the read-only register
ERR_FLAGS at 0x10C, a sticky flag per ingress port for fragment and CRC
errors, and the ID 0xEB5C_0101 (interface, section Registers). The frozen
sources, scripts and databases stay release 1.1's, so ``make`` still
rebuilds release 1.1. At that commit, ``eco/err_flags.patch`` holds the RTL and bench
change; ``make eco`` applies it to a copy, synthesizes the copy, and puts
the changed cones into release 1.1's final top database with every
unchanged cell locked (``eco/err_flags.tcl``): 115 cells added, 36
removed, none moved. The tiles do not change. ``make equiv-eco`` proves the
ECO's netlist equal to the patched RTL, and ``signoff/ebs_top_eco.toml``
signs the ECO's top with the same locked limits and a frozen table. In this
run the ECO's top had setup +0.741 ns and hold +0.078 ns at sign-off, and
met every flat timing and clock target.

Release 1.1 rebuilt unchanged
-----------------------------

The tile's and the top's final DEFs came out byte for byte as in release
1.1 (sha256 ``e3e2c90c...`` and ``2f64551e...``), and the ECO's as in its
first build (``d6b67d85...``). The tile's and the top's sign-off reports
give the same 85 and 93 figures as run ``release-1.1``, the bench's
simulation time aside (56.6 s and 55.7 s here), and their record checks
compared the recorded figures and passed. The 269 lines of the project's
checks on release 1.1's layouts are equal to those of run ``release-1.1``.

The ECO's sign-off wrote its 16 figures to ``runs/signoff.csv``, which was
copied into the repository from the clone.

CI
--

``.ci/run`` at the same commit, from another fresh clone with an empty
``HOME`` (run ``ci-1.2``), built the ECO and proved it equal to the patched
RTL, with everything that it ran for release 1.1, and passed in 29.2
minutes, within its 30-minute aim, while the release run shared the
machine.

Open
----

- Two mutants drawn on the patched copy in the tile's ingress survived
  without a better test or a written reason (record *ECO 1: sticky error
  flags*, section Mutants on the patched copy); release 1.2.1 answers
  them with better tests (record *Release 1.2.1*).
- The release bars were not run, since items stay open
  (``signoff/pending``). Density was not checked by any sign-off run.
