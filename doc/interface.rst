Fafnir-EBS interface
====================

This is what is seen at the ports and registers of ``ebs_top`` and of the
hardened tile ``ebs_tile``. It is written to be verified from: every rule
below can be checked at the pins. Word, fragment and cell formats are given in
:doc:`plan`. A cycle is a cycle of ``clk`` unless it says otherwise.

Top ports
---------

=================================== ===== ====== ======= ==============================================
port                                dir   width  edge    timing
=================================== ===== ====== ======= ==============================================
``clk``                             in    1      west    core clock, 7.81 ns
``rst_n``                           in    1      west    asynchronous, active low
``rx{n}_valid`` (n = 0..7)          in    1      N / S   5.1 ns input delay
``rx{n}_data``                      in    35     N / S   5.1 ns input delay
``rx{n}_throttle``                  out   1      N / S   5.1 ns output delay
``tx{n}_valid``                     out   1      N / S   3.5 ns output delay
``tx{n}_data``                      out   35     N / S   3.5 ns output delay
``tx{n}_ready``                     in    1      N / S   3.9 ns input delay
``trig_valid``                      in    1      west    3.1 ns input delay
``trig_event``                      in    16     west    3.1 ns input delay
``pclk``                            in    1      west    APB clock, 25 ns, asynchronous to ``clk``
``presetn``                         in    1      west    asynchronous, active low
``apb_paddr``                       in    12     west    10 ns on ``pclk``
``apb_psel``, ``apb_penable``,
``apb_pwrite``                      in    1      west    10 ns on ``pclk``
``apb_pwdata``                      in    32     west    10 ns on ``pclk``
``apb_prdata``                      out   32     west    10 ns on ``pclk``
``apb_pready``, ``apb_pslverr``     out   1      west    10 ns on ``pclk``
``scan_en``, ``test_mode``          in    1      west    shift mode only
``scan_in``                         in    8      west    shift mode only
``scan_out``                        out   8      west    shift mode only
=================================== ===== ====== ======= ==============================================

Ports 0 to 3 lie on the north edge and 4 to 7 on the south edge, in port order
from west to east.

Ingress
~~~~~~~

A word is taken in every cycle with ``rx{n}_valid`` at 1. There is no ready:
the port is valid-only. ``rx{n}_throttle`` at 1 asks the source to stop. A
source that sees the throttle at 1 in cycle t may still send words up to cycle
t+15 and sends none from cycle t+16 until it sees the throttle at 0 again. It
may send again in the cycle in which it sees the throttle at 0. The ingress
accepts every word that a source sends within this rule. A word that
a source sends against it can be lost. Its fragment then leaves as the words
that came before the lost word, in order, the last of them marked eof and
err; the words from the lost word up to the next sof are dropped, and one
fragment error is counted. Where the lost word is the sof, no word of the
fragment leaves. ``rx{n}_throttle`` is 1 during a core reset.

Egress
~~~~~~

``tx{n}_valid`` and ``tx{n}_data`` come from flops. A word is transferred in a
cycle with ``tx{n}_valid`` and ``tx{n}_ready`` both at 1. Once ``tx{n}_valid``
is 1 it stays 1, with ``tx{n}_data`` unchanged, until the word is transferred.
``tx{n}_ready`` may stay low for any time, and the switch loses nothing: the
egress stops taking cells from its window, the window fills, and the sources
for that egress run out of credits and throttle. ``tx{n}_valid`` is 0 during a
core reset.

Each egress fragment is an ingress fragment of one source, with the same
words, except that:

* the last word's data is the CRC-32 of the data of the words before it,
* the last word has err set if any word of the fragment had err,
* a fragment closed by the ingress (see below) ends at the word where it was
  closed, with eof and err on that word.

At one egress, the fragments of one source leave in the order in which they
entered. Fragments of different sources can leave in any order, but never
interleave: between a fragment's sof and eof only that fragment's words leave.

Ingress fragment handling
~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ ===========================================================================
received                                         outcome
================================================ ===========================================================================
a fragment of 2 to 256 words with a valid CRC    delivered to the destination of its event
a fragment whose last word holds a wrong CRC     delivered, err on the last word, one CRC error
a one-word fragment (sof and eof together)       dropped, one fragment error
a word without sof outside a fragment            dropped, one fragment error per word
sof while a fragment is open                     the open fragment ends at its last word received, with eof and err, one fragment error; the new fragment starts
IDLE_LIMIT cycles without a word inside a        the open fragment ends at its last word received, with eof and err, one fragment error
fragment, throttled cycles not counted
256 words without eof                            word 256 gets eof and err, one fragment error, words up to the next sof are dropped
a fragment whose event has no valid entry        dropped whole, ended by the rows above, with one assignment miss and no other count
================================================ ===========================================================================

Assignment and trigger
~~~~~~~~~~~~~~~~~~~~~~

Each cycle with ``trig_valid`` at 1 carries one event number on
``trig_event``. It is given the next destination after the previous one among
the bits set in DEST_ENABLE, in the order 0 to 7 and round again; the first
trigger after a core reset gets the lowest enabled destination. With
DEST_ENABLE at 0, triggers are ignored. A change of DEST_ENABLE takes effect
from the next trigger.

Where requests meet
-------------------

============================================================ ===================================================================
case                                                          outcome
============================================================ ===================================================================
a trigger and the first word of a fragment of the same        the fragment sees the entry if its first word reaches its rx port
event                                                         16 or more cycles after the trigger reaches ``trig_*``; earlier,
                                                              hit or miss is free
the trigger of event E+64 and a fragment of event E           the trigger overwrites E's entry; a fragment of E whose first word
                                                              comes after the overwrite misses (assignment miss), never takes
                                                              E+64's destination
a credit and a send for one destination in one cycle          the ingress's credit count is unchanged
a credit and a queue-status change in one cycle               independent: the credit counts at once; the status counts for the
                                                              slot that it is sampled for
two egresses returning credits to one source in one cycle     both count (one credit line per destination)
a cell written and read in one SRAM in one cycle              never on one address: a middle queue reads only complete cells, and
                                                              a window entry is written only after its credit came back, which
                                                              follows its last read; the wrappers assert it in simulation
an APB access to a core register during a core reset          ends with ``apb_pslverr`` within two pclk cycles, pending or new,
                                                              and has no effect. An access whose ``apb_pready`` is already 1
                                                              when ``rst_n`` falls ends normally
an APB access to a core register when ``presetn`` falls       abandoned on the APB side; a write already sent to the core may or
                                                              may not take effect
a counter read in the cycle of its increment                  the read returns the count without that increment; the count is
                                                              sampled two clk cycles before the register file takes it
COUNTER_CLEAR and an increment in one cycle                   the counter becomes 0
CNT_CLR and a fragment or CRC error of the same port in one   the counter becomes 0 and the ERR_FLAGS bit is set (ECO 1), so
cycle                                                         that no error goes unseen
CNT_CLR and an assignment miss of the same port in one cycle  the counter becomes 0 and the ERR_FLAGS bit is set (release 1.4)
an ERR_FLAGS read in the cycle of an error                    the read may return the bit without that error; a later read
                                                              returns it set (ECO 1)
============================================================ ===================================================================

Registers
---------

Registers are 32 bits wide at byte addresses on ``apb_paddr``. An APB access
is a setup cycle (``apb_psel`` 1, ``apb_penable`` 0) and an access phase that
lasts until ``apb_pready`` is 1. Registers of the APB domain answer in the
first access cycle. Core registers cross to the core clock by a four-phase
handshake and answer some cycles later. A write to a core register that ends
without ``apb_pslverr`` has taken effect in the core when ``apb_pready``
rises.

======================== ========= ====== ======== ============= ==============================================================
address                  name      access domain   reset         content
======================== ========= ====== ======== ============= ==============================================================
0x000                    ID        RO     pclk     see content   identification: bits 31:8 0xEB5C01, bits 7:0 the revision (table below)
0x004                    STATUS    RO     pclk     see content   bit 0: core in reset; bits 12:8: ``WINDOW``
0x008                    SCRATCH   RW     pclk     0             free for software
0x100                    DEST_ENA  RW     clk      0x0000_00FF   bits 7:0: destinations the assignment may give
0x104                    IDLE_LIM  RW     clk      0x0000_0040   bits 7:0: idle timeout in cycles; 0 turns it off, for test only.
                                                                 A new value applies to running idle gaps, and a gap that has
                                                                 already passed it ends within 256 counted cycles
0x108                    CNT_CLR   WO     clk      -             writing 1 to bit n clears the counters of port n
0x10C                    ERR_FLAGS RO     clk      0             bit n: port n had a fragment or CRC error (release 1.2 and later) or an assignment miss (release 1.4)
0x200 + 0x20 n + 4 k     COUNT     RO     clk      0             counter k of port n (n = 0..7, k = 0..5)
======================== ========= ====== ======== ============= ==============================================================

Unused bits read 0 and ignore writes. CNT_CLR reads 0. A write to a read-only
register is ignored without error. An access to any other address ends with
``apb_pslverr`` at 1, reads 0 and has no effect.

========= ================== ========================================================
k         counter            counts
========= ================== ========================================================
0         cells_in           cells that the ingress of port n sent into the switch
1         cells_out          cells that the egress of port n released
2         throttle_cycles    cycles with ``rx{n}_throttle`` at 1, outside reset, except
                             the first cycle after the core leaves reset, in which the
                             throttle still holds its reset value
3         frag_errors        fragment errors at the ingress of port n
4         crc_errors         CRC errors at the ingress of port n
5         asg_misses         fragments dropped for lack of an assignment
========= ================== ========================================================

Counters are 32 bits and wrap. They are cleared by a core reset and by
CNT_CLR.

Bits 7:0 of ID are the revision. From release 1.3 each bit is driven by a tie
cell of its own beside the register file's read path, so a later revision can
set any bit by a change of the metal layers alone.

======== ============ ============================================= ========================
release  ID           function                                      record
======== ============ ============================================= ========================
1.0      0xEB5C_0100  first release                                 *Release 1.0*
1.1      0xEB5C_0100  as 1.0, with a new top layout                 *Release 1.1*
1.2      0xEB5C_0101  ERR_FLAGS, by ECO 1 on the layout of 1.1      *Release 1.2*, *ECO 1:
                                                                    sticky error flags*
1.2.1    0xEB5C_0101  as 1.2, with a stronger bench                 *Release 1.2.1*
1.3      0xEB5C_0101  as 1.2, on a new base layout with spare cells *Release 1.3*
1.4      0xEB5C_0102  assignment misses set ERR_FLAGS, by ECO 2 on  *Release 1.4*, *ECO 2:
                      the metal layers of 1.3                       assignment misses in
                                                                    ERR_FLAGS*
1.5      0xEB5C_0102  as 1.4, on a new base layout with less power  *Release 1.5*
1.5.1    0xEB5C_0102  as 1.5, the same layouts, with the block's    *Release 1.5.1*
                      timing views from flat timing
1.6      0xEB5C_0102  a fragment that missed its assignment ends by *Release 1.6*
                      the idle timeout and the 256-word cut, on new
                      layouts of both levels
1.6.1    0xEB5C_0102  as 1.6, the same layouts, with the antenna    *Release 1.6.1*
                      diodes in the netlists of the views
======== ============ ============================================= ========================

Each release's record, in the project's table of runs and records, gives its
commit, its release run and its verdicts.

ERR_FLAGS exists from release 1.2 (ID 0xEB5C_0101). In releases 1.0 and 1.1
(ID 0xEB5C_0100) address 0x10C is unmapped and ends with ``apb_pslverr``. Bit n of ERR_FLAGS is set in the cycle in which counter 3
(frag_errors) or counter 4 (crc_errors) of port n counts an error, and it
stays set until a write of 1 to bit n of CNT_CLR or a core reset. Software
can therefore find the ports that saw an error since its last clear without
reading their counters. Bits 31:8 read 0, and ``presetn`` leaves the flags
unchanged.

From release 1.4 (ID 0xEB5C_0102) bit n is also set in the cycle in which
counter 5 (asg_misses) of port n counts, that is, when a fragment of port n
is dropped for lack of an assignment. It is cleared as before, and a clear
and a miss in one cycle leave it set. In releases 1.2 and 1.3 a miss sets no
flag.

Resets
------

Each reset must stay low for at least 100 ns. With ``test_mode`` at 1 the
``rst_n`` and ``presetn`` pins drive every reset of their domain directly,
past the synchronizers and the core reset's branches, so a reset then acts
and ends with its pin, also while the clocks stand still. With ``test_mode``
at 1 and ``scan_en`` at 0 the switch otherwise works as in functional mode,
and carries traffic, counts and answers register accesses.

========================= ===================================================================================
event                     outcome
========================= ===================================================================================
``rst_n`` low             at once: every ``rx*_throttle`` 1, every ``tx*_valid`` 0, STATUS bit 0 set, core
                          register accesses end with ``apb_pslverr``; all traffic and buffered words are lost;
                          credits, positions, tables, counters, DEST_ENA and IDLE_LIM return to reset values
``rst_n`` high again      the core leaves reset four clk cycles later (its synchronizer, then its branch).
                          An APB access that ends at the third pclk edge after the synchronizer releases,
                          or earlier, finds the core in reset (STATUS bit 0 reads 1, a core register
                          access ends with ``apb_pslverr``), and one that ends at the fourth edge or later
                          finds it out of reset. Where the release meets a pclk edge, counting that edge
                          as the first, an access that ends at the fourth edge may find either
``presetn`` low           the APB side returns to idle and SCRATCH to 0; the core, its registers and its
                          traffic are not affected
``presetn`` high again    the APB side leaves reset two pclk cycles later; the first access is served in full,
                          never with an acknowledge left from before the reset
========================= ===================================================================================

Tile ports
----------

The tile serves two local ports p = 0 and 1. ``port_id0`` and ``port_id1``,
tied by the top, give their global numbers. Every input goes into a port
register and every output comes from one.

======================================= ===== ====== ====================== =====================================================
port                                    dir   width  edge (local)           content
======================================= ===== ====== ====================== =====================================================
``clk``                                 in    1      south, midpoint        core clock
``rst_n``                               in    1      south                  core reset from its branch
``scan_en``, ``test_mode``              in    1      south                  test
``scan_in``                             in    4      south                  scan chains
``scan_out``                            out   4      south                  scan chains
``port_id0``, ``port_id1``              in    3      south                  global port numbers
``rx{p}_*``, ``tx{p}_*``                      as top north                  chip side, port 0 west of port 1
``xs_out{p}``                           out   46     south                  spread, ingress to spine
``xs_in{p}``                            in    46     south                  spread, spine to middle
``xd_out{p}``                           out   46     east                   deliver, middle to spine
``xd_in{p}``                            in    46     east                   deliver, spine to egress
``cr_out{p}``                           out   4      east                   {valid, source}
``cr_in{p}``                            in    8      east                   one credit line per destination
``vq_out{p}``                           out   8      east                   almost-full bit per queue
``vq_in{p}``                            in    8      east                   status of the middle reached in the next slot
``slot_num``, ``slot_phase``            in    3, 2   south                  slot broadcast
``asg_valid``, ``asg_event``,
``asg_dest``                            in    1, 16, 3 south                assignment broadcast
``cfg_idle_limit``                      in    8      south                  IDLE_LIM
``ev_cell_in{p}``, ``ev_cell_out{p}``,
``ev_throttle{p}``, ``ev_frag_err{p}``,
``ev_crc_err{p}``, ``ev_asg_miss{p}``   out   1      south                  one-cycle pulses for the counters
======================================= ===== ====== ====================== =====================================================

Spine-side timing
~~~~~~~~~~~~~~~~~

Let (S, P) be the value on ``slot_num`` and ``slot_phase`` in a cycle. It
advances by one phase each cycle (P from 0 to 3, then S + 1 modulo 8) and
reads (0, 0) in the first cycle after reset at the tile's pins. In the rules
below, (S, P) + 1 is the cycle after (S, P).

===================== ===================================================================================
port                  rule
===================== ===================================================================================
``xs_out{p}``         in the cycle (S, w), word w of the cell that ingress ``port_id{p}`` sends in slot S,
                      which goes to middle (``port_id{p}`` + S) mod 8
``xs_in{p}``          in the cycle (S, w) + 1, word w that ingress (``port_id{p}`` - S) mod 8 drove in (S, w)
``xd_out{p}``         in the cycle (S, w), word w of the head cell of queue (``port_id{p}`` + S) mod 8
``xd_in{p}``          in the cycle (S, w) + 1, word w that middle (``port_id{p}`` - S) mod 8 drove in (S, w)
``cr_out{p}``         {1, src} in a cycle: one credit from this egress to source src
``cr_in{p}[e]``       1 in the cycle after egress e drove ``cr_out`` = {1, ``port_id{p}``}
``vq_out{p}[q]``      every cycle, 1 while queue q of this middle holds 13 cells or more
``vq_in{p}``          in any cycle (S, P), ``vq_out`` of middle (``port_id{p}`` + S + 1) mod 8 as it was in
                      the cycle before
===================== ===================================================================================

A crossbar path word is 46 bits: bit 45 valid, bits 44 to 42 the word's sof,
eof and err, bits 41 to 10 its data and bits 9 to 0 a part of the cell tag. A
slot that carries a cell has valid at 1 in all four cycles, pad words
included, whose flags and data are 0.

====== ====================================================
word   tag bits 9:0
====== ====================================================
0      destination (3), source (3), window position (4)
1      event number bits 7:0 (8), first (1), last (1)
2      valid words minus one (2), then zeros
3      zeros
====== ====================================================
