Fafnir-EBS specification
========================

Fafnir-EBS is the event builder of the detector data-aggregation ASIC. It
takes event fragments from eight 5.12 Gb/s link receivers, one 35-bit word a
cycle each at 128 MHz, and sends whole fragments to eight output serializers.
Every fragment of one event leaves through one egress port, so the serializer
behind that port sees the whole event.

The switch is a two-stage load-balanced design. Each ingress port cuts its
fragments into cells of four words and spreads them over eight middle stages
by a rotating permutation. Each middle stage queues the cells by destination
and delivers them, by a second rotating permutation, to the egress port that
owns the event. The egress port puts each source's cells back in order and
sends whole fragments, closed by a CRC-32, to its serializer.

The design is built in IHP SG13G2 at 128 MHz (7.81 ns). It has two levels:
``ebs_tile``, a hardened partition that serves two ports and is placed four
times, and ``ebs_top``, which holds the four tiles and the spine between them.
The port and register behaviour is given in :doc:`interface`, and the tile's
port budgets in :doc:`tile_budget`.

Data format
-----------

Word
~~~~

Every ingress and egress word has 35 bits.

======= ======= ==========================================================
bits    name    meaning
======= ======= ==========================================================
34      sof     first word of a fragment
33      eof     last word of a fragment
32      err     the word is known to be in error
31:0    data    payload; in the first word, bits 15:0 hold the event number
======= ======= ==========================================================

Fragment
~~~~~~~~

A fragment is 2 to 256 words long (``MAX_WORDS``). Its first word carries the
16-bit event number. Its last word is reserved for the CRC: the source writes
into it the CRC-32 of the data of all earlier words, and the egress writes the
same CRC, computed afresh, in its place. So a fragment that crossed the switch
without fault leaves exactly as it entered. A one-word fragment has no room for
the CRC and is rejected.

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final inversion). Each word's data enters as four bytes,
least significant byte first. The CRC of the nine bytes "123456789" is
0xCBF43926.

Cell
~~~~

A cell is four words. Cell k of a fragment holds words 4k to 4k+3. The last
cell of a fragment holds one to four valid words and carries their count, and
its pad words are zero. The egress drops the pad words, so a fragment of any
length leaves with exactly its own words.

Cell tag
~~~~~~~~

Each cell carries a tag through both crossbars. The middle stage stores it in
two 16-bit entries of its tag memory. The destination is implied by the queue,
and the full event number travels in word 0, so the stored tag fits in 32 bits.

============ ===== ====================================================
field        bits  meaning
============ ===== ====================================================
src          3     source port
pos          4     window position, the cell's sequence number per flow
first        1     first cell of a fragment
last         1     last cell of a fragment
cnt_m1       2     valid words in the cell, minus one
err          4     err flag of each word
evt_lo       8     event number, bits 7:0
(spare)      9
============ ===== ====================================================

That is 23 of the 32 stored bits. The sof and eof flags are rebuilt from first,
last and cnt_m1 when the cell leaves the middle stage.

Units
-----

Each tile holds two of each unit below, one per port, and one assignment table.

==================== ===================================================================
unit                 function
==================== ===================================================================
``ebs_ingress``      parses fragments, looks up their destination, checks the source's
                     CRC, buffers words, cuts cells, holds a credit counter per
                     destination, sends one cell a slot into the spread crossbar, drives
                     the throttle
``ebs_middle``       eight virtual output queues of 16 cells in a 512x32 SRAM, their tags
                     in a 256x16 SRAM, sends the head cell of the queue that the deliver
                     crossbar reaches in each slot, reports which queues are almost full
``ebs_reorder``      a window of ``WINDOW`` cells per source in a 512x32 SRAM, tags and the
                     release logic in flops, one SRAM read a cycle, one credit back per
                     released cell
``ebs_framer``       drops pad words, writes the CRC-32 into the last word, sets err on the
                     last word of a fragment that carried an error, valid/ready output
``ebs_assign_table`` the tile's copy of the event-to-destination table
==================== ===================================================================

The spine holds:

==================== =====================================================================
unit                 function
==================== =====================================================================
``ebs_xbar``         an 8x8 crossbar of 46-bit paths with one hub register a path; one for
                     spread and one for deliver
``ebs_return``       credit return from egress to source ingress, and queue status from
                     middle to the ingress that reaches it in the next slot
``ebs_slot``         the slot counter, the crossbar selects and the slot broadcast
``ebs_assign``       gives each triggered event the next enabled destination, broadcasts it
``ebs_counters``     six 32-bit counters per port
``ebs_apb_regs``     the APB register file and the crossing to the core clock
``ebs_reset``        reset synchronizers, bypassed by ``test_mode``
``ebs_reset_branch`` one branch of the core reset, resynchronized beside its registers
==================== =====================================================================

Every SRAM, clock gate and synchronizer stands behind a wrapper
(``ebs_sram_512x32``, ``ebs_sram_256x16``, ``ebs_clock_gate``, ``ebs_sync``).

Slots and crossbars
-------------------

A slot is four cycles and carries one cell on every crossbar path, one word a
cycle. In slot s (0 to 7) the spread crossbar connects ingress i to middle
(i + s) mod 8, and the deliver crossbar connects middle j to egress (j + s)
mod 8. Middle j sends in slot s the head cell of its queue (j + s) mod 8, which
is the queue of exactly that egress. So every middle takes and sends at most
one cell a slot, every egress receives at most one, and each queue is served
once in eight slots.

A crossbar path is 46 bits a cycle: valid, the word's three flags, 32 data bits
and 10 tag bits. Word 0 carries destination, source and window position, which
both SRAM write addresses need first, and words 1 and 2 carry the rest of the
tag. Every path holds three registers: the sending tile's output port register,
one hub register after the 8:1 multiplexer near the spine's centre, and the
receiving tile's input port register. Tile to tile takes three cycles through
either crossbar, inside the four-cycle limit. The credit and queue-status
paths are built alike.

Flow control and ordering
-------------------------

Credits
~~~~~~~

Ingress i holds a credit counter for each destination d, which starts at
``WINDOW``. It sends a cell for d only while it holds a credit, and the cell's
window position is a per-destination counter modulo ``WINDOW``. Egress d frees
a window entry and returns one credit naming the source only once the fourth
word of that cell has been read from its SRAM. So a source's window at an
egress never overflows, no entry is rewritten while it is still being read,
and egress always accepts the cell that the deliver crossbar brings. A credit
and a send for one destination in one cycle leave the counter unchanged.

Queue status
~~~~~~~~~~~~

Each middle stage reports every cycle one almost-full bit per queue, set while
the queue holds ``AF_LEVEL`` (13) cells or more, counting a cell from the
arrival of its first word until its fourth word is read out. Before slot s+1
the spine gives ingress i the status of middle (i + s + 1) mod 8. An ingress
whose head cell would enter a queue marked almost full sends nothing in that
slot, and never passes its head cell. The status is at most two slots old when
it is used, and each middle takes at most one cell a slot, so at most two
cells can enter a queue that the status has not yet counted, and a queue of
16 cells never overflows. Queues always drain, because egress always accepts.

Release
~~~~~~~

Egress releases each source's cells in window-position order and never sends
one fragment's cells with a gap filled by another source. When no fragment is
being released, a source is eligible if its window, read from the next
position to release, holds a complete fragment (contiguous cells ending in a
last cell) or is entirely filled with in-order cells. The egress picks among
eligible sources by round-robin, starting after the last one picked, so a
fragment longer than the window cannot deadlock. Once a source is picked, its
cells are released in order as they become valid, until its last cell. A cell
is picked only when the output buffer has room for all four of its words,
because ``tx*_ready`` can stop the reads at any word. The room counts the
words in the output buffer and the word in the read data register.

A released cell takes four SRAM reads, one a cycle, and its window entry is
freed and its credit returned when the fourth read is issued. The next release
decision is taken in the following cycle, so it sees the tags as that read
left them, and it drives the SRAM read address of the picked cell's first word
in the same cycle. A decision taken while an earlier cell is still being read
would see that cell's entry as valid and could release it twice. The tag
compare over the window, the pick and the SRAM read address therefore close in
one cycle (the release loop), and reads still follow each other every cycle.

Assignment
~~~~~~~~~~

The trigger stream gives each event number, in order, the next destination
among those enabled in DEST_ENABLE, in rotation. The spine broadcasts each
(event, destination) pair to every tile, whose table of 64 entries is indexed
by the event number's low six bits and stores the full event number. An
ingress looks up a fragment's destination when its first word arrives. A
fragment whose event has no entry, or whose entry holds another event number,
is dropped and counted as an assignment miss, so an event is never split over
two destinations. A fragment's first word must arrive at least 16 cycles after
its trigger. The trigger of event E+64 overwrites the entry of event E, so the
trigger stream may not lead the slowest source's fragments by 64 events.

Fragments at the ingress
~~~~~~~~~~~~~~~~~~~~~~~~

A fragment that does not end properly is closed by the ingress, so that the
egress always receives a last cell and the release can never wait for ever.
The last word received gets eof and err when one of these happens:

* a new sof arrives while a fragment is open,
* no word arrives for IDLE_LIMIT cycles (64 after reset), not counting
  cycles with the throttle raised,
* the fragment reaches 256 words without eof (later words are dropped up to
  the next sof).

Each of these, a rejected one-word fragment, a stray word outside a fragment
and a word lost to overflow counts one fragment error. A fragment that lost a
word ends at the word before it (where the lost word is its sof, no word of it
leaves), and the words from the lost word up to the next sof are dropped
without a further count. A fragment that missed its assignment ends by the
same rules, but it is dropped whole and only its assignment miss is counted.

IDLE_LIMIT at 0 turns the timeout off, for test only. With it off, a link that
stops inside a fragment whose release has begun holds its egress for ever: the
other sources' windows at that egress fill, their credits run out, and their
head cells block every other destination too. A fragment that ends
properly but whose last word does not hold the CRC of the earlier words gets
err on its last word and counts one CRC error.

Throttle
~~~~~~~~

The ingress is valid-only. ``rx*_throttle`` asks the source to stop, and a
source may still send up to ``LINK_LAG`` (16) words after it sees the throttle
raised, which the ingress always accepts. The ingress buffers 32 words in
flops and raises the throttle while its free space is too small for the words
that the link and its own input pipeline can still bring.

Sizing. The ingress has 33 places for words: the 32 buffer words and the
staging register in front of them. The throttle level is set so that the
``LINK_LAG`` words and the words in the ingress's own input registers fit
exactly: at the worst point, a source that uses the whole ``LINK_LAG`` while
the egress takes nothing, all 33 of the 33 places are taken, whatever word of
a cell and whatever cycle of a slot the throttle rises in. The buffer has no
spare place at ``LINK_LAG``, and a source that sends one word more loses that
word (Fragments at the ingress). The bench's run ``link`` holds this sizing:
its held rounds raise the throttle at each of the four word positions of a
cell in each of the four cycles of a slot, with the full ``LINK_LAG`` at
every held source, and fail unless all 16 of these points are reached with
33 of 33 places taken and no word lost (section Verification).

Full rate
~~~~~~~~~

Each port sustains one word a cycle, eight in aggregate, under all-to-all
event traffic with every destination enabled and every ``tx*_ready`` at 1,
when every source sends the fragments of each event together and every
fragment has one length of at most ``WINDOW``/2 whole cells. Each source's
window at an event's destination must then hold two fragments while the
credits of the first travel back, and the credit loop takes about 13 slots.
Other traffic, such as lengths that change from event to event or sources
out of step, can be carried at a lower rate, which is not specified. The rate
at a ``WINDOW`` below 8 is not specified.

Sizing parameter
----------------

``WINDOW`` (package ``ebs_pkg``) sets the reorder window, and with it the tag
flops and release logic of every egress and the credit counters of every
ingress. Its accepted range is 4 to 16, and the value is chosen within 8 to
16. It is 8.

The first synthesis counted the cells at three values (registers kept, before
scan, clock tree and repair; record *Sizing at the first synthesis*).

======== ============== ================ ================= ================
WINDOW   cells a tile   registers a tile std-cell area a   whole design
                                         tile (mm2)
======== ============== ================ ================= ================
8        20,613         7,089            0.492             97,100
12       23,024         7,665            0.538             106,700
16       25,288         8,257            0.584             115,800
======== ============== ================ ================= ================

The spine adds 14,643 cells at every value. No value comes near the
estimated 133,000 cells, and 16 comes nearest. The cells are larger than the
estimate assumed, because three quarters of a tile's area is flops (the
ingress buffers, the window tags and the assignment table), and at 12 the
placed tile already needs 0.73 mm2 of cells against about 0.80 mm2 of
placeable area in the largest tile that fits the 7 mm2 die. The area limit
binds before the cell estimate, so the window takes the smallest value of
its chosen range, 8. The planned size is corrected to 97,100 cells at
synthesis.

The locked cell figures, 54,000 a tile and 50,000 at the top, are ceilings at
twice each level's estimate of 27,000 and 25,000 cells, because synthesis
settings alone move a count by about half. They are not planned sizes.

Memories
--------

================ ================================= ======== ===== ===================
memory           macro                             per tile total size (um)
================ ================================= ======== ===== ===================
middle queues    RM_IHPSG13_2P_512x32_c2_bm_bist   2        8     685.49 x 219.77
middle tags      RM_IHPSG13_2P_256x16_c2_bm_bist   2        8     419.95 x 136.97
reorder window   RM_IHPSG13_2P_512x32_c2_bm_bist   2        8     685.49 x 219.77
================ ================================= ======== ===== ===================

Port A of each SRAM only writes and port B only reads. The queue memory is
addressed by queue, cell slot and word, the tag memory by queue, cell slot and
half, and the window memory by source, window position and word. The logic
never reads and writes one address in one cycle, and the wrappers assert it.
The wrappers hold both memory enables low while ``scan_en`` is 1, tie the BIST
inputs off, tie ``A_DLY`` and ``B_DLY`` to 1 and set all byte-mask bits.

At the slow corner the 512x32 gives read data 6.56 ns after its clock and the
256x16 5.07 ns, so read data goes straight into flops placed at the macro's
pins. Address and data into the macros need 0.85 to 1.03 ns of hold at the
slow corner and 0.34 to 0.40 ns at the fast one.

Clocks, resets and modes
------------------------

======== ========= ========== =================== ================== =================================
clock    port      period     setup uncertainty   hold uncertainty   domain
======== ========= ========== =================== ================== =================================
clk      ``clk``   7.81 ns    0.23 ns             0.05 ns            every tile and most of the spine
pclk     ``pclk``  25 ns      0.75 ns             0.05 ns            APB register file
======== ========= ========== =================== ================== =================================

The clocks are asynchronous. The modes are functional and scan shift. In
shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz
(40 ns). Every flop is on a scan chain, and chains do not mix the two clocks.
Register banks with an enable are clock-gated, and each clock gate's test
enable is ``scan_en``.

The tile cuts its 7,311 flops into four chains of equal length. The top's
eight chains take the sixteen tile chains and the spine's flops as below;
the spine's clk flops fill the shorter chains, and chain 7 holds the pclk
flops alone. Sixteen tile chains over seven clk chains leave two chains with
three, so the longest chain cannot be shorter than three tile chains. The
lengths are those of the scan shift simulation on the routed top (run
``top-route-closure``).

===== ==================================== ========
chain tile chains                          flops
===== ==================================== ========
0     tile 0 chains 0, 1                   4,196
1     tile 0 chains 2, 3                   4,197
2     tile 1 chains 0, 1                   4,196
3     tile 1 chains 2, 3                   4,196
4     tile 2 chains 0, 1                   4,195
5     tile 2 chains 2, 3, tile 3 chain 0   5,483
6     tile 3 chains 1, 2, 3                5,484
7     none (pclk flops)                    90
===== ==================================== ========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asynchronous at the pins and are released through two-stage synchronizers in
the spine. The synchronized core reset then feeds sixteen branches
(``ebs_reset_branch``), one for each tile, each port's counters, each
crossbar, the centre of the hub (slot counter and returns) and the control
logic (assignment and the register file's core side). Each branch
resynchronizes the release with a two-stage synchronizer of its own, so that
no single reset net spans the die. The flow places
the counters' and the control logic's branches beside their registers; the
tiles', the crossbars' and the centre's branches stand in the spine, 0.7 to
1.2 mm from what they reset, and their recovery paths meet timing there. All branches have the same depth, so every core
register leaves reset in the same cycle, four clk cycles after ``rst_n``
rises. The tiles get their branch on their ``rst_n`` pin. The APB domain
also keeps its own copy of the core reset, set at once by ``rst_n`` and
released through a pclk synchronizer two pclk cycles after the core
synchronizer, which is after the branches have released the core. With
``test_mode`` at 1 every synchronizer and branch is bypassed.

Each reset must be held low for at least 100 ns, which covers the two-stage
synchronizers and handshakes of both domains (four pclk cycles, twelve clk
cycles). A core reset alone ends all traffic, empties every buffer, and
returns credits, positions, tables, counters and core configuration to their
reset values. While it lasts, every ``rx*_throttle`` is 1, every ``tx*_valid``
is 0, and an APB access to a core register, pending or new, ends with
``apb_pslverr``, unless it had already been answered when the reset began. An
APB reset alone returns the APB side to idle and leaves the core, its
configuration and its traffic as they are. Every transfer
between the clocks is a four-phase handshake that either reset clears.

Floorplan
---------

The die is a near-square of about 2.63 x 2.63 mm and never more than 2645.75 um
a side (7 mm2); the die of record is larger (see Area). The four tiles stand
in a 2x2 around a cross-shaped spine with a 10 um margin at the die edge, on
the site and row grid 10.08 um at the west and east edges and 11.34 um at the
north and south edges, and a band of three rows (11.34 um) between the margin
and each row of tiles on the north and south edges. Each of the 592
``rx*`` and ``tx*`` ports has a buffer in the middle row of its band, straight
over the tile pin that it serves, and the bands hold no other cell. Every wire between the west and east halves
of the die crosses the horizontal arm at the centre, and every wire between
the north and south halves the vertical arm, and each crossbar alone brings
368 wires to its crossing. So both arms are as wide as the 166 um limit
allows: the vertical arm 165.12 um, the horizontal arm 162.54 um (43 rows). Tile 0 is placed
R0 in the north-west, tile 1 MY in the north-east, tile 2 MX in the
south-west and tile 3 R180 in the south-east, so every tile's local east and
south edges face the spine and its local north edge faces the die edge.

========= ============= ========================
tile      orientation   ports (local 0, local 1)
========= ============= ========================
u_tile0   R0            0, 1
u_tile1   MY            3, 2
u_tile2   MX            4, 5
u_tile3   R180          7, 6
========= ============= ========================

Inside a tile, the four 512x32 macros stand in a column against the local west
edge as two facing pairs that share a pin channel about 100 um wide, which also
holds their capture flops. The middle-stage pair is nearer the spine's
horizontal arm and the reorder pair nearer the port edge. The two 256x16 sit
beside the middle-stage pair with their pins towards the logic. The port
flops, the parser front end and the framer lie in a strip along the north
edge, within about 50 um of their pins, and the tile's spine pins lie on its
east and south edges within about 500 um of its inner corner, so crossbar
wires run across the arms into the hub rather than along them. Each crossbar
keeps its pins on one edge, so that none of its wires turns the tile's inner
corner: the spread crossbar's pins and the assignment, configuration, event
and test pins on the south edge, which faces the horizontal arm in every
placement, and the deliver crossbar's, the credits' and the queue status's
pins on the east edge, which faces the vertical arm.

In the spine the hub (both crossbars' multiplexers and hub registers, 736
flops, and the return networks) sits within 500 um of the centre: the
spread crossbar in the horizontal arm, the deliver crossbar and the returns
in the vertical arm. Each hub register and its multiplexer stand on the side
of the centre of the tile pins that they drive, so only the source wires
cross the centre. The centre square and 60 um of each arm beside it hold no
cells, so that all their tracks serve the crossing wires. ``ebs_assign``,
``ebs_apb_regs``, ``ebs_reset`` and the trigger registers sit in the west
250 um of the horizontal arm near their pins. The counters of each port and
their reset branch stand in the horizontal arm beyond the hub on the side of
the port's tile (ports 0, 1, 4 and 5 west, 2, 3, 6 and 7 east), and each side
selects and registers its own counters' count, so only 32 bits of each side
travel to the read register. Tiles route signals on Metal1 to Metal5 and
carry their grid on TopMetal1. The top routes signals up to TopMetal1, over
the tiles between their straps, and carries its grid on TopMetal1 and
TopMetal2.

Area
~~~~

One tile holds 0.718 mm2 of macros. At the specification's 62% utilization of
the placeable area (standard cells over the area left after macros and their
keep-outs, with clock tree, repair and scan included), the tile's outline
follows from the measured cell area. The outline is derived from the first
placement and fixed at RTL freeze. The die limit of 7 mm2 stands whatever the
measurement: a derived outline above it is an open miss.

The first placements measured it. The routed tile of run
``tile-route-signoff`` holds 699,970 um2 of cells (fill cells left out) in
1,140,447 um2 of placeable area, 61.4% at the outline of record, 1388.16 x
1387.26 um, which was derived at 62% from the measured cell area and the
macros' keep-outs (``flow/ebs_tile/config.mk``). With arms of 165.12 and
162.54 um and the port bands the die is 2961.60 x 2982.42 um (8.83 mm2).
Three attempts at the 7 mm2 share failed global routing: the frozen netlist
at 1237 um (91.6% after the tree), a netlist with every flop store sized to
its bound (90.8%) and trimmed keep-outs and channels with the vertical arm
at what its wires need (90.5%), in the records *Tile: outline at the 7 mm2
share of the die*, *Tile: area recovery at the 7 mm2 share* and *Tile:
outline by placeable area*. At the share, without the port bands, a tile may
hold 452,000 to 467,000 um2 of cells at 62% (about 8,000 um2 less with the
bands), against about 700,000 um2, so 62% at the share needs a third of the
cell area gone, and flops are 70% of it; the smallest die whose tile routes
globally at 62% is about 8.5 mm2. So the derived outline is the
outline of record and the die area is an open miss.
Flops are 70% of the tile's cell area: the two 32-word ingress buffers, the
window tags and the 64-entry assignment table.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``4e018eb`` (*Register the counters' read port
beside the counters*), made for the top's global route. The reset branches
before it came from the top's placed timing, and the outline above follows
the cell area of the frozen RTL. From here on an RTL change needs a reason
from a report, a review or a failing test. Two changes to the top's RTL
followed, neither of which touches the tile: the scan wiring of the chains
above (the scan report's 7,311-flop chain), and the counters' read stage by
side (153,306 tracks of global-route overflow at a read multiplexer that
gathered all 48 counters at one end of the arm).

ECO 1 changed the top's RTL after the freeze, for software that must find the
ports with errors without reading 48 counters: the register ERR_FLAGS at
0x10C, one sticky flag per port for fragment and CRC errors, with the ID
0xEB5C_0101. It was released as 1.2, a patch put into the routed top of
release 1.1 (record *ECO 1: sticky error flags*). Release 1.3 takes the
change into the source as it stood, and adds the revision field of ID as one
tie cell a bit (section Spare cells and revision field). ECO 1 left the
tile's RTL unchanged.

ECO 2 lets an assignment miss set the port's ERR_FLAGS bit as well, with the
ID 0xEB5C_0102, for software that polls the flags alone. It is release 1.4,
made on the metal layers of release 1.3's routed top from its spare cells
and revision tie cells (record *ECO 2: assignment misses in ERR_FLAGS*).
Release 1.5 takes ECO 2 into the source as it stood, for a new base of both
levels: the RTL and bench changes of the ECO's patch are in ``rtl/`` and
``tb/``, equal to the patched copy of release 1.4's sources (an empty
``diff -r``), and the revision tie cells give 0x02 from the base layers. The
bench is locked from here on, as release 1.4's patched bench.

Release 1.5 also changes the tile's RTL for power, with the function and
registers as they stand: the same outputs in every cycle from the same
inputs. Each change answers a line of the power breakdown of release 1.4
(record *Power of release 1.4 by unit and kind*), on the sign-off workload:

- ``ebs_ingress``: the 32 word-buffer entries are written from one copy of
  the staged word a bank of eight entries, and only the bank that the write
  pointer stands in sees the word; the other copies stay at 0. The entries'
  clocks were gated (2.2% of cycles), but their 1,216 data inputs moved with
  every staged word: 1.9 mW of register internal power a port.
- ``ebs_ingress``: the parse word and its CRC term load only with a valid
  word (a clock gate on ``rx_valid``); they are read only with the word's
  valid bit. They were 67 registers a port clocked in every cycle.
- ``ebs_framer``: the output store's seven entries take the framed word only
  while the output register holds a word that ``tx_ready`` does not take, or
  the store holds words; else their shared input stays at 0. The store was
  written in almost no cycle, but its 245 data inputs moved with every word:
  0.4 mW a port.
- ``ebs_reorder``: each source's 16 valid bits are clocked only with an
  arrival from that source or its fourth read, where all 128 were clocked in
  every cycle (0.3 mW a port).
- ``ebs_middle``: each queue's pointers and count are clocked only when that
  queue changes, where the 120 registers of all eight queues were clocked at
  every change of any queue (70.8% of cycles).

Release 1.6 changes ``ebs_ingress`` so that a fragment that missed its
assignment is ended by the idle timeout and the 256-word cut as any other
(section Fragments at the ingress). Its word counter, with a clock gate of
its own, now also counts the words of such a fragment. The ID stays
0xEB5C_0102, the value that the locked bench reads, so software cannot tell
release 1.6 from 1.5 by the ID.

Spare cells and revision field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 both levels hold spare cells in their base layers, so that a
later change can be made in the metal layers alone. A spare cluster is one row
of abutted cells: inverters and buffers at drive strengths 1 and 4, NAND2,
NOR2, AND2, OR2, XOR2, MUX2, AOI21 and OAI21, a tie-high and a tie-low cell,
and in every even-numbered cluster a scan flop with reset
(``sg13g2_sdfrbpq_1``). Four more tie-low cells hold every input of the
cluster, the flop's clock and reset too, at most eight inputs a cell, within
the kit's fanout limit. Outputs are open. The flop is off the clock tree.

A flow stage after global placement places the clusters (``flow/spares.tcl``
with ``flow/spare_plan.py``). It covers every placed cell, and every free
site of the rows where repair and the clock tree can add cells, within 120
um of a cluster centre, which leaves 30 um for legalizing and later cells
under the 150 um that a metal-only change may span. The clusters are fixed,
and every cell but the flop is kept from repair; the tree builder stops on a
flop that may not be touched, and the flop is fixed and has no clock net, so
nothing moves it. The top's port bands hold clusters beside the port
buffers; the bands' blockages keep the flow's fillers out, so the gaps of up
to 10 um between the fixed cells of a band row get fixed fillers when the
clusters are placed, since a cluster's NWell beneath an open gap between two
buffers made a notch under rule NW.b. The hub holds clusters too, since repair buffers
the crossing nets there. In the tile the clusters keep 40 um from the east
and west sides of the SRAMs, out of the channels between the SRAM columns,
which are the tile's most crowded routing.

Bits 7:0 of ID, the revision, come from eight kit tie cells that the RTL
instantiates (``ebs_apb_regs``, one ``sg13g2_tiehi`` or ``sg13g2_tielo`` a
bit). Synthesis keeps them, the floorplan keeps the repair of tie fanout off
them, and the spare stage places each beside the cell of the read path that
it drives, with a spare cluster nearby. A metal-only revision connects a bit's
load to a tie cell of the other kind, a revision tie cell whose bit changes
the other way or a spare tie cell, and leaves the old tie open.

``scripts/spares.py`` measures each level's final DEF: spares at least 1% of
the level's cells, the content and ties of every cluster, every logic cell
within 150 um of a cluster centre, and at the top the revision field. It
writes the list of spares into the hand-off views.

Clock tree and power grid
-------------------------

A scripted H-tree on Metal5 (horizontal) and TopMetal1 (vertical) runs from
``clk`` on the west edge along the horizontal arm to the centre, east and west
by the same length, and north and south to the four tile clock pins at the
midpoints of the tiles' inner edges. Its branches have equal lengths and equal
buffers, for an arrival spread of 100 ps or less at the taps. The spine's own
registers hang on taps at even steps along the horizontal arm, which the
branch drives through a chain of buffers each, and no half branch drives more
than six chains. Every spine branch, gated or free, is built to one target
arrival, the tile pin's arrival plus the tile's insertion delay (the first
entry of ``max_clock_tree_path`` in the tile's slow view), so port registers
on both sides of a boundary see one arrival. Once the tree is built, each
tap's chain is lengthened or shortened from its own registers' mean arrival,
and each clock gate is fed from the chain stage that brings its registers to
the target; on the global routes the chains and feeds are set once more from
the routed estimate. The tree report of each top run gives the tap spread,
the spine registers' arrivals against the target and the hold buffers'
share of the top's cell area.

From release 1.5 the trees of both levels aim their leaves at 0.15 ns of
clock slew at the registers at the slow corner (about 0.11 ns at the typical
one, against the 150 ps that sign-off allows there), where the tree builder
had aimed at the libraries' own pace of 84 ps and driven eight registers with
8x and 16x buffers; and the spine's delay chains are built of 4x buffers,
where 8x buffers drew 1.5 mW (record *Power of release 1.4 by unit and
kind*).

============================ =========== ======================================
quantity                     limit       share
============================ =========== ======================================
tap arrival spread           0.1 ns      H-tree
SRAM clock advance           0.3 ns      earlier SRAM clock pins in each tile
tile and spine tree spread   0.2 ns      together
core-domain skew             0.6 ns      sum of the above
insertion delay              5.1 ns      to any flop
============================ =========== ======================================

Each tile has Metal1 rails, Metal5 straps over its SRAMs (whose supply pins
run upright on Metal4) and TopMetal1 straps, which carry its supply pins. The
top has TopMetal1 straps in the spine and over the port bands, and TopMetal2 straps across the die that
join the tiles' TopMetal1 pins, fed at both ends on the west and east edges.
The static drop limit of 3% (36 mV) is shared out: 1.5% for the top's grid and
1.5% for the tile's, since their drops add.

Timing budgets
--------------

============================================== =================================================
path                                           budget at the slow corner with 5% OCV
============================================== =================================================
ingress pin to first flop                      7.81 - 5.1 - 0.23 = 2.48 ns
last flop to ``tx*`` and to ``rx*_throttle``   7.81 - 3.5 - 0.23 = 4.08 ns, and 2.48 ns
``tx*_ready`` to first flop                    7.81 - 3.9 - 0.23 = 3.68 ns
trigger pin to first flop                      7.81 - 3.1 - 0.23 = 4.48 ns
tile port register to hub register and back    one cycle each way, about 1.2 mm of wire
SRAM read data to capture flop                 about 0.6 to 0.8 ns after the access
release loop                                   one cycle from the tag flops to ``B_ADDR``
============================================== =================================================

Budgets count from the mean clock arrival at the port registers. The tile's
budget is written once, per tile port, and holds in all four placements
because each tile is a mirror of the first and the hub lies at the same
distance from each tile's pins.

Hold between hub registers and tile port registers is met by the balanced
trees and about 1 mm of wire on every boundary path. Under 5% OCV, the
uncommon clock latency of such a pair, about 3.5 ns at the slow corner, costs
about 0.18 ns of hold margin, which that wire covers. Hold buffers stay under
2% of cell area at each level.

Verification
------------

Lost words and the link lag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface gives the exact outcome of a fragment that lost a word at the
ingress, and the bench checks exactly that outcome. While an egress is
stopped, the bench counts the places that each held ingress has taken; a
word that a source sends after the 33rd is lost. The bench then expects the
fragment's words before the lost one, the last of them marked eof and err,
and no later word of that fragment; where the lost word is the sof, it
expects no word of the fragment at all. Each egress word is compared in
place, so a fragment cut one word early or one word late fails, and each
loss must count one fragment error.

The run ``link`` holds three rounds with one egress stopped. In each, one
source fills that egress's output and every other source fills its window,
then sends a short fragment and a long one that meets the throttle. In the
first two rounds every held source uses the full ``LINK_LAG``, and the
round fails unless the source took 33 of 33 places with exactly ``LINK_LAG``
words after the throttle rose and lost none; the run fails unless the
throttle rose at all four word positions of a cell in all four cycles of a
slot. In the third round five sources ignore the throttle, and each must
lose exactly one word past ``LINK_LAG``: the sof of a new fragment at two of
them and a word inside a fragment at the other three. The run ``errors`` loses words and sofs
the same way, alternating between sources.

Surviving mutants
~~~~~~~~~~~~~~~~~

Four mutants survive the design's bench runs. Three of them change nothing at
the ports, and the fourth needs more cycles than the runs can spend.

``rtl/ebs_apb_regs.sv`` line 149 (130 before ECO 2), the state taken as idle in the logic of
``respond_error``, gives the request state the idle state's error decode. In
the request state ``apb_pready`` is 0, and an APB master holds ``apb_psel``,
``apb_penable`` and ``apb_paddr`` until it rises, so the idle decode sees a
held access to a core register and gives exactly the core reset, as the
request state does. Only a master that breaks the protocol could tell them
apart.

``rtl/ebs_tile.sv`` line 122, ``xs_in0_q`` without its reset, keeps a stale
crossbar word over a reset. In functional mode, and in test mode with the
clock running, the register loads the hub's zeros during the reset. After a
reset with the clock stopped, the slot registers read phase 3 in the first
cycle, so the middle stage takes the stale word as word 2 of a cell for queue
0, slot 0. It writes that word and the cell's count and error bits, but moves
no pointer, and the next cell written to that slot rewrites all of them before
the slot can be read.

``rtl/ebs_framer.sv`` line 80, ``crc_q`` without its reset, is read only for a
word without sof. Every fragment reaches the framer with its sof word first,
because a fragment whose sof was lost leaves no word. The sof word uses the
initial CRC in place of ``crc_q`` and loads it, so the value left after a
reset is never read. The proof cannot show this, since it cuts out the
memories that feed the framer.

``rtl/ebs_counters.sv`` line 30 (29 before ECO 2), ``low == 16'hFFFF`` stuck at 0 in
``high_enable``, stops the carry into a counter's upper half. It shows at the
pins only once a count passes 0xFFFF. The counters have no preset, and
``cells_out`` counts at most one cell in four cycles, so the cheapest test
takes 65,536 cells, or 262,144 cycles. The bench test ``counter_carry`` carries
``cells_in`` and ``cells_out`` of every port past 0xFFFF in 265,792 cycles,
which took 47.7 s of simulation (``+test=counter_carry +seed=13``). That is more
than the 40 s allowed for all the design's bench runs together, so it is not
one of them and runs in the top's project checks (``make checks``) instead. With the mutant applied by hand it fails with
``counter 1 of port 4 reads 224, expected 65760``.

The tile's draw of release 1.6 holds two mutants that the locked bench
misses. ``rtl/ebs_reorder.sv`` line 42, bit 2 of a source's next window
position read as 1 in the window state's "at or after the next position"
compare, changes only when a fragment is released: a fragment with a cell
missing in the middle is taken as complete, and its first cells leave before
the missing one arrives. The words and their order are unchanged, and the
top-level bench checks words and order, not that a fragment waits until it is
complete (section Release). ``rtl/ebs_ingress.sv`` line 207, the term of a
word of a missed fragment stuck at 0 in ``u_ingress0``, stops the 256-word
cut of a fragment that missed its assignment at local port 0 of every tile.
The locked bench does not catch either. These are weaknesses
of the locked bench, which stays as it is. Two directed benches outside the
locked set answer them, and sign-off runs both as extra benches of the tile:
``tests/benches/ebs_tile_release_tb.sv`` drives cells into one tile's deliver
input out of order for every source and next position and fails on any word
that leaves before its fragment is complete, and
``tests/benches/ebs_top_missed_tb.sv`` sends missed fragments that the
timeout and the cut must end at every port of the block. The top's
configuration runs the second as well, since its draw takes the tiles'
instances too. With them the tile's draw is caught to 96.7%, and to 90.0%
by the locked bench alone, which is what a release's bars count. The top's
control draw holds the same ingress term, inverted in ``u_tile1``'s
``u_ingress1`` (port 2), which the missed-fragment bench catches there too:
95.0% of that draw, 90.0% by the locked bench alone.

Three earlier survivors are answered by bench checks at the ports.

=============================== ============================================ ==============================================================
mutant                          change                                       answered by
=============================== ============================================ ==============================================================
``rtl/ebs_tile.sv`` 86          ``asg_valid_q`` without its reset            run ``resets``: a reset with the clock stopped after a run of
                                                                             triggers, then an untriggered fragment of event 0 at every
                                                                             port must miss
``rtl/ebs_reset_branch.sv`` 19  ``rst_n`` inverted in the test-mode select   run ``resets``: traffic and counter reads with ``test_mode``
                                                                             kept at 1 after that reset
``rtl/ebs_ingress.sv`` 162      ``!stage_valid_q`` stuck at 1 in             run ``errors``: a sof sent while the ingress buffer is full,
                                ``stage_available``                          after a fragment that lost words
=============================== ============================================ ==============================================================
