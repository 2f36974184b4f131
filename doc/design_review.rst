Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. A second
reading of the plan and the requirements added cases S1 to S4, and the
protocol and reference models added M1 and M2. Each row names the bench run
(``+test=NAME`` of the top-level testbench), model or flow run that covers it.
The state of each run is given in the README's results table and in
``signoff/pending``.

Plan review
-----------

===== =================================================================== ======== ================================================================ ===================================================
id    failing case                                                        severity fix                                                              covered by
===== =================================================================== ======== ================================================================ ===================================================
R1    the stored tag had no room for the flags of every word, so an       critical stored tag of 23 bits within 32 (source, position, first, last,  bench ``errors``: err in each word position of a
      err on word 2 was lost and a valid CRC written over a corrupted              count, err per word, event low bits); the full event number      cell, checked at egress; tag layout in :doc:`plan`
      fragment                                                                     travels in word 0
R2    entry and credit freed at the release decision: with ``tx_ready``   critical entry and credit freed only after the fourth read; a cell is     bench ``backpressure``: ``tx_ready`` low longer
      low after word 1, cell n+12 overwrote words 2 and 3                          picked only with room for four words                             than the credit loop at every word position;
                                                                                                                                                    SRAM wrapper assertion; release model
R3    full rate claimed from ``WINDOW`` 8 for any fragment length         major    full rate needs fragments of at most ``WINDOW``/2 cells; the     reference model sweep; bench ``workload``
                                                                                   pick takes only a complete fragment or a full window             (throughput figure) and ``lengths`` (fragments of
                                                                                                                                                    ``WINDOW`` cells and longer, no deadlock)
R4    tile to tile counted five registers                                 major    three registers a path: tile output, hub, tile input             ``scripts/xbar_latency.py`` on the final netlists
                                                                                                                                                    (run make-checks: 3 registers a path)
R5    "a whole number of cells" gave a 6-word fragment no correct         major    any length from 2 to 256 words, the last cell padded and         bench ``lengths``: 2, 3, 5, 6 and 256 words, and a
      outcome                                                                      carrying its count, pad words dropped at egress                  rejected 1-word fragment
R6    the APB side could not see the core reset; after ``presetn``        major    a pclk copy of the core reset, pslverr while it is set,          bench ``resets`` and ``reset_sweep``: each reset
      alone the first access took the old acknowledge                              four-phase handshakes that either reset clears, reset lengths    alone in traffic, at its minimum length, in each
                                                                                   that cover both synchronizer depths                              cycle of a crossing, and the first access after
R7    in shift the SRAM ports were driven from scan data                  minor    wrappers hold both memory enables low while ``scan_en`` is 1     ``scripts/scan_shift.sh`` on the routed netlists
                                                                                                                                                    (run make-checks: every chain shifts)
R8    the area budget overstated the placeable area and let the outline   critical die at most 2645.75 um square; tile outline derived from the     ``scripts/check_floorplan.tcl`` and
      grow past 7 mm2                                                              measured cell area at 62%                                        ``scripts/channels.py`` on the placed levels
R9    150 um arms could not carry the crossbar wires lengthwise           major    no stations; tile spine pins near the inner corner; TopMetal1    first global route of the top (runs/)
                                                                                   open over the tiles between straps
                                                                                                                                                    and *Top: the centre crossing*
R10   hold between stations and tile port registers failed under OCV      major    no short hops, about 1 mm of wire on every boundary path         ``scripts/flat_timing.tcl`` (slow and fast hold),
                                                                                                                                                    ``scripts/hold_share.py``
                                                                                                                                                    (run make-checks: boundary hold +0.158 ns)
R11   an SRAM clock advance of 0.5 ns took nearly all the skew limit      major    advance at most 0.3 ns within a written skew budget              ``scripts/clock_report.tcl`` with SRAM clock pins
                                                                                                                                                    (run make-checks: 0.344 ns, listed miss)
===== =================================================================== ======== ================================================================ ===================================================

Second reading
--------------

===== =================================================================== ======== ================================================================ ===================================================
id    failing case                                                        severity fix                                                              covered by
===== =================================================================== ======== ================================================================ ===================================================
S1    words that arrive after the throttle rises had no stated limit or   major    a source may send 16 words after it sees the throttle; the       bench ``link``: sources that send the full 16
      buffer, so a slow link could lose words silently                             ingress buffers 32 words and raises the throttle with room for   words after the throttle rises at each word of a
                                                                                   them and its own input pipeline                                  cell in each slot cycle, filling 33 of 33 places
                                                                                                                                                    with no loss; a word past the lag is lost exactly
                                                                                                                                                    as the interface gives
S2    a link that stops inside a fragment longer than the window, after   major    the ingress closes an open fragment with eof and err after       bench ``link``: a link that stops after the
      its early release has begun, stopped every egress until reset                IDLE_LIMIT idle cycles or at an unexpected sof                   early release began; traffic on other ports goes on
S3    a table indexed by low event bits let event E take the entry of     major    the table stores the full 16-bit event number; a mismatch is a   bench ``assign``: E and E+64, a fragment ahead of
      event E+64 and split an event over two destinations                          miss; depth 64, trigger lead rules in :doc:`interface`           its trigger, DEST_ENABLE changes
S4    the CRC overwrote the last data word, and a one-word fragment       major    the source reserves the last word for its own CRC, the minimum   bench ``errors`` and ``lengths``: CRC mismatches,
      lost its event number                                                        length is two words, shorter fragments are rejected and          one-word fragments; the reference model's CRC
                                                                                   counted; the whole-cell statement is gone                        against zlib
===== =================================================================== ======== ================================================================ ===================================================

Model findings
--------------

===== =================================================================== ======== ================================================================ ===================================================
id    failing case                                                        severity fix or reason for none                                           covered by
===== =================================================================== ======== ================================================================ ===================================================
M1    with sources out of step and one-cell fragments, two sources can    minor    none in the design: the specified workload has every source      reference model sweep with offset starts, described in
      share a phase of the rotation, so one middle queue gets twice its            send the fragments of one event together, and :doc:`plan`        *Reference model*, section Performance model. The design's rate
      drain rate, reaches almost full, and the head cell blocks its                (section Full rate) states the loss as a limit of the traffic    with sources out of step is not measured
      ingress; throughput falls to 5.7 (``WINDOW`` 4) to 7.3 (12)                  for full rate
M2    the plan's fall to about ``WINDOW``/8 below a window of 8 does not  minor    the specification states the condition that the model shows      reference model sweep
      appear in event traffic: full rate holds for fragments of one                (fragments of one length of at most ``WINDOW``/2 cells) and
      length of at most ``WINDOW``/2 cells at every window from 4 to 16            keeps 8 as the smallest window chosen
===== =================================================================== ======== ================================================================ ===================================================

Verification and sign-off findings
----------------------------------

These came from the mutant runs and the first sign-off runs of the layouts.

===== =================================================================== ======== ================================================================ ===================================================
id    failing case                                                        severity fix or reason for none                                           covered by
===== =================================================================== ======== ================================================================ ===================================================
V1    mutant: the register file's error response in its request state     minor    none: while ``pready`` is low an APB master holds ``psel``,      listed as a surviving mutant; no bench run can
      taken from the idle-state decode survives, since that decode                 ``penable`` and ``paddr``, so the two decodes agree; only a      tell them apart within the protocol
      gives the same value in every cycle of a held access                         master that breaks the protocol would show it
V2    mutant: a lost reset on a tile's ``xs_in0`` port register survives  minor    none: in functional mode the synchronizers give four clock       listed as a surviving mutant; the reasoning is
                                                                                   edges that load zeros from the hub, and after a reset with the   from the RTL, not from a run
                                                                                   clocks stopped the middle stage takes the stale word as the
                                                                                   third word of a cell, which the next cell overwrites unread
V3    the tile's SRAM clock advance hung a data SRAM on a net behind a    critical the advance taps only nets of the free clk tree                  sign-off ``rtl`` and ``equiv`` on the routed tile
      clock gate, because gated trees' nets look alike by name and
      arrive early too
V4    the detailed router took a tile net 1,646 um round a crowded        major    a repair round on extracted parasitics after detailed routing,   sign-off ``slack`` and ``electrical`` on the tile
      place, which global routing never showed (-0.31 ns)                          with margins for the slow corner's larger capacitance
V5    the top's reset, a single net from the core synchronizer to every   major    sixteen reset branches, each resynchronized beside its           placed timing of the top (runs/); bench runs
      core register, became a chain of sixty buffers (-4.69 ns)                    registers, all of one depth                                      ``resets`` and ``workload``
V6    hub registers stood on the far side of the centre from the tile     major    each crossbar held on the side of the pins that its registers    global route of the top (runs/)
      pins that they drive, which doubled the wires across the centre              drive, and the centre kept clear of cells
V7    mutant: the framer's running CRC without its reset survives,        minor    none: a fragment whose sof was lost leaves no word, so no word   listed as a surviving mutant; the reasoning is from
      because every fragment reaches the framer with its sof word first,           reads the register before a sof has loaded it; the proof cannot  the RTL, not from a run
      and that word takes the initial value in place of the register               show this with the memories cut out
V8    mutant: the carry into the upper half of a counter, stuck at 0,     minor    none in the design: ``cells_out`` counts at most one cell in     bench ``counter_carry``, run on its own (265,792
      survives, since no bench run carries a counter past 0xFFFF                   four cycles and has no preset, so the cheapest carry takes       cycles); it fails on the mutant
                                                                                   262,144 cycles, beyond the time budget of the design's bench
                                                                                   runs
===== =================================================================== ======== ================================================================ ===================================================

Closure review
--------------

The changes made for closure (the port bands, the counters by side with
their read stage, the top's scan chain plan and the spine's clock balancing)
were reviewed in the same way, by a reviewer given only the requirements and
the changed specification. The three outline attempts changed neither the
ingress buffering nor the arms of record.

===== =================================================================== ======== ================================================================ ===================================================
id    failing case                                                        severity fix or reason for none                                           covered by
===== =================================================================== ======== ================================================================ ===================================================
C1    the spine target is the tile pin plus the first max_clock_tree_path major    none: with this target the measured skew and hold meet their     run top-route-closure: flat core skew 0.551 ns;
      entry, the tile's latest register at the smallest slew, not the              limits                                                           sign-off port skew 0.032 ns, hold +0.075 ns
      mean port-register arrival, so the spine lands late and the tree
      spread budget is spent
C2    the tile budget gave the tile the whole chip-side budget, with no   major    the band leg is stated in the tile budget with its measured      sign-off slack of the top through the band buffers
      share for the band buffer and its wire                                       delay (0.12 ns); the tile's slack on those paths covers it       and the tile's views (run top-route-closure: +0.436
                                                                                                                                                    ns on ``tx5_ready``)
C3    the band rows had no stated supply feed, so their rails would be    major    none needed: the spine's TopMetal1 straps run over the bands,    sign-off grid and ir (run top-route-closure: worst
      fed only at the vertical arm                                                 which lie outside the tiles; the grid paragraph now says so      drop 0.71% of 1.5%, at a band buffer)
C4    the share figures ignored the bands, and no attempt cut the 36% of  major    the Area paragraph gives the share with the bands and states the records of the three attempts; signoff/pending
      cell area that 62% at the share needs                                        miss as arithmetic; latch storage is excluded by full scan
C5    the Floorplan section gave a 2.63 mm die and a 10 um margin while   minor    one set of die figures, with the margins snapped to the site and the specification, Floorplan
      the Area paragraph gave 2961.60 x 2982.42 um                                 row grid
C6    with the counters beside their tiles an ``ev_*`` hop is 0.1 to 0.5  minor    none in the plan: hold repair at the top pads a short hop,       sign-off hold of the top (run top-route-closure)
      mm, short of the 0.30 ns minimum delay that the tile budget assumes          within the hold share
C7    tile chain joins at the top are plain wires, shorter than the 0.60  minor    none in the plan: shift-mode hold is repaired at the top         sign-off hold in shift mode; scan shift simulation
      ns that the scan ports' minimum delays assume
C8    a counter read "in the cycle of its increment" cannot be observed   minor    none: the interface gives the two-cycle sampling, and the bench  bench counter checks after each drain
      at the pins, and two cycles of increments are now missed                     compares counters after traffic has drained
C9    the hold cost of the uncommon clock under OCV is 0.35 ns, not 0.18  minor    none in the design: flat hold is measured                        ``scripts/flat_timing.tcl`` (boundary hold)
      ns, since both sides derate
C10   the tile budget still times ``rst_n`` from the west arm over 2 mm,  minor    none: the budget is looser than the path, so it holds            sign-off slack and hold of both levels
      while each tile has its own reset branch beside it
===== =================================================================== ======== ================================================================ ===================================================
