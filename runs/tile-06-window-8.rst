Tile: the RTL at a window of 8
==============================

The RTL moved on after the first placements: ``WINDOW`` went from 12 to 8
and the ingress was reworked. The tile was synthesized and placed again at
full size, and two settings of the flow followed from these runs.

Synthesis
---------

=============================== ================= =================
figure                          window 12          window 8
=============================== ================= =================
cells                           23,024            20,620
registers (all kept)            7,665             7,169
clock gates                     398               334
standard-cell area (database)   537,839 um2       494,121 um2
derived die                     1411.68 x 1409.94 1377.60 x 1375.92
=============================== ================= =================

The reorder tags shrank from 1,045 to 757 registers a port. The outline still
exceeds the tile's share of the die (1237.88 um) by 11%; the open miss stands.

Registers that reset to 1
-------------------------

An intermediate ingress missed ``rx0_throttle`` by 1.03 ns: its register
resets to 1, so synthesis stores the complement in a flop with a clear pin and
inverts the output, and the placement hook, which followed buffers only,
left that register 1 mm from its pin (0.22 pF and 0.16 pF of wire). The hook
now follows inverters too: 611 port registers are held at their pins in place
of 604, and the miss went.

Corridor beside the column
--------------------------

With the corridor at 40 um the global route was again tightest at its mouth.
The floorplan hook now gives half of the width that the core has beyond the
least one to the corridor and half to the band east of the tag pair; here the
corridor became 111 um. The least core, and so the smallest outline that the
floorplan can reach, is unchanged.

====================================== ============= =============
figure                                  corridor 40   corridor 111
====================================== ============= =============
setup WNS, placed                       -1.47 ns      -0.90 ns
setup TNS, placed                       -44.17 ns     -26.35 ns
edges over adjusted capacity            1755          1316
tracks over, all free                   3925          2424
share of the die above 100%             1.9%          1.5%
trial clock tree: setup WNS             +0.23 ns      +0.27 ns
trial clock tree: hold WNS              +0.08 ns      +0.09 ns
hold cells (share of cell area)         365 (0.73%)   441 (0.80%)
====================================== ============= =============

The placed figures are at the slow corner with ideal clocks, 0.23 ns of
uncertainty, 5% derates and the stitched chains (1792, 1792, 1792 and 1793
flops), before any setup repair; the floorplan check passes everything but
the outline. The trial clock tree reads the constraints again and repairs,
on estimated wires. The worst placed paths end at the ingress's ``xs_out``
port registers: from ``slot_phase_q[1]`` through the word select and the
32-word buffer mux, whose last ``or4`` drives 0.13 pF to the register at the
east edge (0.79 ns). The assignment table's lookup (``lookup_hit0``,
-0.62 ns) follows.
