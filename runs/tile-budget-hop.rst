Tile budget: a measured crossbar hop
====================================

The tile port budget rests on one crossbar hop, timed as a placed path rather
than estimated. The path is a scan flop (``sg13g2_sdfrbpq_1``) driving four
``sg13g2_buf_4`` repeaters placed 300 um apart, 1.2 mm in all, then the hub's
``sg13g2_mux4_1`` and ``sg13g2_mux2_1`` into a second scan flop. The cells were
placed by hand in a 1300 x 40 um die and timed in the place-and-route tool
with the platform's wire resistance and capacitance (``estimate_parasitics
-placement``), the slow and fast Liberty files and 5% derates on cells and
nets, with ideal clocks.

Result
------

========================= ============ ============
part                       slow, max    fast, min
========================= ============ ============
launch, clock to output    0.298 ns     0.119 ns
four repeaters, 1.2 mm     0.980 ns     0.325 ns
mux4 and mux2              0.464 ns     0.195 ns
arrival at the capture     1.742 ns     0.639 ns
setup, hold of capture     0.330 ns     -0.099 ns
========================= ============ ============

Setup slack at 7.81 ns was 5.74 ns, and hold slack at the fast corner
0.74 ns. The budget in *Tile port budget* (section Basis) splits the cycle on these
figures. The clock tree's share (0.35 ns of derated uncommon latency and
0.3 ns of skew) is taken from the plan's clock budget, not from this run, and
the hub's real placement and wire lengths are checked only by the flat timing
of both levels.
