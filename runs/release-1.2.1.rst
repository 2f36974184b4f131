Release 1.2.1
=============

Release 1.2.1 is release 1.2 with two more checks in the ECO's patched
bench (record *ECO 1: sticky error flags*, section Mutants on the patched
copy), at commit ``2e4ac48``: the patched bench's run ``apb`` makes every
port lose a word inside a fragment and pause past IDLE_LIMIT, with exact
counts and ERR_FLAGS, and both ingress mutants that survived release 1.2
fail it (run ``eco-bench-2``: 93.3% of the draw, 95.0% in control logic).
The RTL, the scripts and the frozen sources are release 1.2's; only
``eco/err_flags.patch`` changed, in its bench part.
A fresh clone of the repository at that commit, beside the folder that
holds the locked limits, with ``build/`` linked to an empty folder, ran
``make signoff RUN_NAME=release-1.2.1 ECO_SIGNOFF_FLAGS=--record`` once (run
``release-1.2.1``, 143 minutes at eight flow threads, with a CI run
sharing the machine for its first 36 minutes). It rebuilt release 1.1's
tile and top, built the ECO on the top's final database, ran the whole
sign-off of the tile, the top and the ECO's top, and then ``make -k
checks`` on all three.

================ ================================================================ ===============================
level            verdict                                                          figures
================ ================================================================ ===============================
``ebs_tile``     SIGNOFF PASS, 30 checks passed, record compared and passed        as release 1.1
``ebs_top``      SIGNOFF OPEN, 30 checks passed, open: goals (die area)            as release 1.1
``ebs_top_eco``  SIGNOFF OPEN, 30 checks passed, open: goals (die area); record    as release 1.2, but mutants
                 written                                                          and simulation time
================ ================================================================ ===============================

The ECO's top gives the same verdict as in release 1.2 and as release 1.1's
top. Its 16 recorded figures came out as in ``runs/signoff.csv`` of
release 1.2, so that file did not change. Of its report's figures only
three moved: the mutants caught 93.3% of the draw over all modules and
95.0% in control logic (90.0% and 90.0% in run ``release-1.2``), and the
bench's simulation took 50.4 s (44.5 s there). The mutants of the ECO's
draw numbered 30 and 108, in the ingress of port 2, were caught by run
``apb``; three survivors remain (the APB register file's state taken as
idle in ``respond_error``, a tile's ``xs_in0_q`` without its reset, and the
counter carry), each with its reason in the specification's Verification
section.

``make signoff`` exited with status 2, because the project's channel check
fails on the listed tile utilization, as in releases 1.1 and 1.2. The 81
PASS and FAIL lines of the project's checks on all three layouts are equal
to those of run ``release-1.2``.

Layouts rebuilt unchanged
-------------------------

The tile's, the top's and the ECO's final DEFs came out byte for byte as in
release 1.2 (sha256 ``e3e2c90c...``, ``2f64551e...`` and ``d6b67d85...``).
The patched bench does not enter the ECO's synthesis, so the ECO's netlist
and layout did not change.

CI
--

``.ci/run`` at the same commit, from another fresh clone with an empty
``HOME`` (run ``ci-1.2.1``), passed in 35.6 minutes, over its 30-minute
aim, while the release run shared the machine; it was not timed alone. CI
builds the ECO and proves it, but does not run the ECO's bench or mutants:
those run in ``make signoff``.

Open
----

- The release bars were not run, since items stay open
  (``signoff/pending``). Density was not checked by any sign-off run.
