Bench: the exact lost-word outcome and the link lag
===================================================

Before
------

The interface gives the exact outcome of a fragment that lost a word at the
ingress (Interface, section Ingress): the words before the lost one, in
order, the last of them marked eof and err, and nothing of the fragment after
it; where the lost word is the sof, no word of the fragment. Up to release
1.0 the bench accepted any in-order subset of the fragment's words that ended
with eof and err, so it could not tell a wrong cut point from the right one
(pending row ``overflow_check``). Its link run sent ``LINK_LAG`` words after
the throttle rose, but did not know where in a cell or a slot the throttle
rose, nor whether the ingress then held its worst point.

Change
------

- The bench models each held ingress: while an egress is stopped it counts
  the places that each source's words take (33: the 32 buffer words and the
  staging register). The word after the 33rd is lost. A lost word inside a
  fragment cuts it: the expected fragment becomes the earlier words, the last
  one marked eof and err, and the rest of that fragment must not leave. A
  lost sof makes the whole fragment expected never to leave. Each egress word
  is compared in place with its expected word, and each loss must count one
  fragment error. The old loose acceptance is gone.
- For each throttle rise the bench notes the word position in the cell being
  sent, (words received - 1) mod 4, and the cycle of the slot, (cycle - first
  core cycle) mod 4.
- Run ``link`` replaces its earlier link-lag part with three held rounds. In
  rounds 0 and 1 every held source uses the full ``LINK_LAG``: it sends a
  short fragment of 2 to 5 words, at an offset of 2 to 5 cycles from a slot
  boundary, and then a 48-word fragment. Each such source must take 33 of 33
  places with exactly ``LINK_LAG`` words after the throttle rose and lose
  none, and the run fails unless the rises cover all 16 pairs of word
  position and slot cycle. In round 2 five sources ignore the throttle; each
  must lose exactly one word past ``LINK_LAG``, a sof at two of them and a
  word inside a fragment at three.
- Run ``errors`` loses sofs and words the same way, alternating between
  sources, in place of its earlier overflow part.
- The drain after a test waits for the last delivery and 40 cycles more, then
  for 64 quiet cycles, in place of 200: a fragment's last word leaves at most
  about 60 cycles after the egress takes its release decision.

On the design's RTL every run passes. Run ``link`` ends with ``full LINK_LAG
at 16 of 16 word positions and slot cycles, 33 of 33 places at each``.

Seen to fail
------------

Each fault was put into a scratch copy of the repository that was not
committed, and the bench was run on it in the simulator (``make sim``).

- A buffer that is full one word early (one word smaller, with the throttle
  level unchanged) cuts a fragment one word early. Run ``errors``, seed 6:
  ``tx1: word 31 of fragment from source 0 event 22403 is {sof 0 eof 1 err 1
  ...}, expected {sof 0 eof 0 err 0 ...} (33 words expected)``. Run
  ``link``, seed 8, in the full-lag round 0: ``tx6: word 27 of fragment from
  source 3 event 39999 is {sof 0 eof 1 err 1 ...}, expected {sof 0 eof 0 err
  0 ...} (48 words expected)``.
- A 64-word buffer that is full at 33 words, with the throttle level
  unchanged, cuts a fragment one word late. Run ``errors``, seed 6, 19
  errors, the first ``tx1: word 32 of fragment from source 1 event 22403 is
  {sof 0 eof 0 err 0 ...}, expected {sof 0 eof 1 err 1 ...} (33 words
  expected)``. Run ``link``, seed 8, in the lossy round 2: ``tx0: word 32 of
  fragment from source 3 event 40001 is {sof 0 eof 0 err 0 ...}, expected
  {sof 0 eof 1 err 1 ...} (33 words expected)``.
- Full-lag sources at ``LINK_LAG`` + 1 (a bench change). Run ``link``, seed
  8: ``held round 0: held source 1 lost its word sent 17 words after the
  throttle rose``, at every full-lag source of rounds 0 and 1, and then
  ``bench: no throttle rise at word 0 of a cell in slot cycle 0 used the full
  LINK_LAG`` for each of the 16 pairs.

With a lag of ``LINK_LAG`` + 1 the egress compare found no error: the RTL lost
exactly the word that the bench's model predicted, the 34th. That is the
buffer's sizing: no spare place at ``LINK_LAG`` (the specification, section
Throttle). A first try at the lag fault changed the lag at the start of the
held round only; the held model sets each held source's lag again, so that
try failed on the filler source instead (``the throttle of held source 0
stayed 1 for 3000 cycles``) and is not counted.

Run time
--------

The sign-off command's bench group on the tile (run ``bench-lost-word``),
with synthesis and the layout flow on the same machine, took 49 s for the
twelve runs (the sum of the simulator's CPU seconds), against 42 s in run
``release-1.0``. The largest runs: ``cases`` 7.4 s, ``reset_sweep`` 7.0 s,
``link`` 5.2 s, ``lengths`` 4.6 s. A profile of run ``cases`` (``perf``) put
a third of the time in the simulator's scheduling of timed and event
controls (its active-region trigger evaluation), a tenth in its
non-blocking-assignment region, and about half in the design's own logic, the
reorder unit the largest with a fifth.

Inside the whole sign-off runs the twelve runs took 56 s (tile, run
``tile-signoff-1.1``) and 61 s (top, run ``top-signoff-1.1``). The bench group
alone, with nothing else on the machine (run ``bench-quiet-1.1``), took 59 s,
and one run repeated by hand took 3.3 s where it had taken 3.0 s under load:
the figure moves by a fifth from one run to the next on this machine. The
item stays open in ``signoff/pending``. Beyond the drain, the runs' waits
were not shortened: the longer ones run with traffic on, which the checks
read, and the sign-off command builds the simulation with options of its
own, which the project does not set.
