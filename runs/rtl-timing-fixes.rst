Tile RTL timing fixes
=====================

The tile's placement at a window of 8 showed three cones that the RTL could
shorten cheaply (record *Tile: placement of record* and its successors). The
fixes were judged at synthesis of the whole tile (slow corner, ideal clocks,
wires estimated from area, before repair), and the port behaviour was held
fixed: the twelve bench runs were simulated before and after with every tile
output traced in every cycle, and the traces of all four tiles are equal.

=========== ================================================== ========= =========
unit        path                                               before    after
=========== ================================================== ========= =========
ingress     slot phase, 32-word buffer mux, ``xs_out``         +0.883    +1.900
table       rx data, 64-entry mux and compare, lookup hit      +1.639    +1.896
framer      reorder word flags, CRC step, ``crc_q``            -1.253    +4.420
middle      port and slot, queue index, read pointers          +0.324    +2.553
=========== ================================================== ========= =========

The ingress builds each crossbar word a cycle early into a staging register
with a registered read index, so the multiplexer and the wire to the east-edge
port register have a cycle each. The table registers the indexed entry and
compares in the next cycle; a fragment still sees its entry from 3 cycles
after its trigger, inside the 16-cycle rule. The framer's CRC step is two XOR
matrices with the start-of-fragment select at the last gate. The middle stage
registers the next slot's delivery queue and its one-hot a cycle ahead.

The tile grew from 20,620 to 21,230 cells (7,169 to 7,311 registers, area
+1.1%). The worst remaining path is the 512x32 read data into its capture
flop, +0.468 ns at synthesis, which has no logic and is helped only by the
SRAM clock advance. The routed tile from these files met setup (worst slack
+0.43 ns at the slow corner in the flow's own report) with no hold violation
and no router DRC violation; sign-off timing has not been run on it.
