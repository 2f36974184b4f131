Top: closure of electrical, clocks and scan
===========================================

Run ``top-route-signoff`` left the top at SIGNOFF FAIL: electrical failed on
nine multiplexer select pins over the slew limit and on the 592 chip-side
ports wired straight to their tile pins, clocks failed on the port-register
skew, and the project's checks missed the core-domain skew and the hold-buffer
share. This record takes each class to its cause. Every run below is a whole
top flow from synthesis to GDS on the tile of run ``tile-route-signoff``, at
eight threads; ``top-route-closure`` is the last, signed off with
``--record``.

Slew
----

The sign-off report named ``_14315_/S`` and ``_19356_/S`` at 2.586 ns
against 2.507 ns. Tracing their net in the final netlist gave
``_01053_``, an ``sg13g2_inv_1`` of ``test_mode`` behind its port buffer that
drove eight reset bypass multiplexers and two buffers across the hub, not the
slot counter's selects that the pending row had named. The constraints hold
``test_mode`` at 0, so repair propagates a constant and sees no slew on any
net behind it. Lifting the case analysis in the flow's constraints timed
``rst_n`` straight into every reset pin (-4.85 ns at placement), and an extra
``repair_design`` with the case lifted at placement strung the control reset
branch into a chain of about forty buffers (-1.48 ns placed). The fix that
stands gives every buffer and inverter on the ``test_mode`` nets its
strongest drive once repair is done (``flow/ebs_top/test_drivers.tcl``);
sign-off's slew then passes at every corner.

Port buffers
------------

Three rows now stand between the die edge and each row of tiles, and each
``rx*`` and ``tx*`` port has an ``sg13g2_buf_2`` in the middle row straight
over its tile pin (``flow/ebs_top/port_buffers.tcl``). Four faults came up on
the way:

- The row cut took every band row under the tiles, so the buffers stood off
  the rows and their supply pins were cut off (PSM-0069, 592 parts). The
  bands' rows are laid again after the cut (``flow/ebs_top/rows.tcl``).
- With the bands open after global placement, legalizing dropped a reset
  synchronizer into the north band, and its tap's tree ran 1,500 um round
  the hub (18 levels, 1.8 ns). The bands stay blocked to the end, all but the
  buffers' own sites, since a fixed cell may not lie under a blockage
  (DPL-0033).
- The diodes that the antenna step put on the 592 short nets between band
  buffer and tile pin crowded the band (16,487 tracks of overflow before
  detailed routing); nets under 40 um of span get none.
- Hold repair put a buffer between a band buffer and its tile pin, which cost
  ``tx5_ready`` 0.32 ns of setup (-0.110 ns). Those nets are now kept from
  repair, like the port nets.

The die grows by 22.68 um in height to 2961.60 x 2982.42 um.

Counters and the read stage
---------------------------

The placed setup of ``top-route-signoff`` (-1.09 ns) was a counter reset
branch whose counters the placer had split between both ends of the arm. Each
port's counters and reset branch now take the outer part of the arm on their
tile's side. With the read multiplexer at the west end, its 1,536 inputs from
both sides left 153,306 tracks of global-route overflow, 646% at the
multiplexer (run ``top-grt-read-west``). The read stage is split by side in
the RTL (``rtl/ebs_counters.sv``), so 32 bits of each side travel on; the
west end shrank from 450 to 250 um after the western counters overflowed
their region (102.6%, GPL-0301). Global route then ended with 205 tracks of
overflow (run ``top-grt-read-by-side``).

Clocks
------

The spine's taps were balanced on their mean alone. Measured after the tree,
before any change, the spine's registers spread from 2.20 to 3.51 ns against
a target of 3.03 ns, and one tap's tree went 18 levels deep. Every spine
branch is now built to one target, the tile pin's arrival plus the tile's
insertion delay (``flow/ebs_top/balance.tcl``): each tap's delay chain is
lengthened or shortened from its registers' mean, and each clock gate is fed
from the chain stage that brings its registers to the target. A twelfth tap
gave the west half branch nine loads against the fanout limit of eight; taps
are now dropped while a half branch has more than six chains. On the routed
layout the hub's longest trees came out up to 0.3 ns later than placement's
estimate (core skew 0.730 ns flat), so the chains and feeds are set once more
on the global routes (``flow/ebs_top/routes_balance.tcl``).

Capacitance
-----------

Tile outputs that cross the hub to eight multiplexers read 300.7 to 309.3 fF
against 300 fF at sign-off, about 10% over the flow's own extraction, and the
routed repair undid its rounds on them. Capacitance now keeps 30% in hand at
placement and global route, where limits and timing are repaired once more.

Scan
----

Chains 0 to 4 now hold two tile chains each and chains 5 and 6 three, and the
spine's flops fill the shorter chains; the longest chain holds 5,484 flops,
the least that sixteen tile chains over seven clk chains allow. The scan
shift simulation passes through all eight chains of the routed top.

Results
-------

================================ =========================== ===========================
figure                           top-route-signoff           top-route-closure
================================ =========================== ===========================
sign-off                         FAIL (electrical, clocks)   28 checks pass; levels
                                                             waits on the tile's new
                                                             run; goals open (die area)
setup, hold (sign-off)           +0.068, +0.019 ns           +0.436, +0.075 ns
slew, slow corner                2.586 ns (limit 2.507)      pass
chip-side port buffers           none                        592 in the bands
port-register skew, clk          0.70 ns (limit 0.5)         0.032 ns
spine registers after global     -                           2.533 to 2.643 ns against
route                                                        2.602 ns
tap spread (tree report)         11.2 ps                     0.9 ps
core-domain skew, flat           1.243 ns                    0.551 ns
SRAM advance, flat               0.344 ns                    0.344 ns
top hold-buffer share            3.70%                       1.34%
placed setup                     -1.09 ns                    met
global-route overflow            1,938 tracks                198 tracks
longest scan chain               7,311 flops                 5,484 flops
static drop, worst rail          0.21%                       0.71% (at a band buffer)
power on the workload            230.7 mW                    232.3 mW
die                              8,765,566 um2               8,832,735 um2
================================ =========================== ===========================

Flat figures are from ``scripts/clock_report.tcl`` on the final netlists and
SPEF of both levels; the hold share is ``scripts/hold_share.py`` on the final
DEF.

Open
----

- The die area stays an open miss (records of the three outline attempts).
- The SRAM advance of one tag SRAM is 0.344 ns flat against the plan's
  0.3 ns; it is the tile's, and the core-domain skew with it meets 0.6 ns.
- The sign-off run of this layout counts the tile's record as older than the
  RTL change of the counters, which is shared with the tile's bench, so the
  tile's sign-off runs again on the unchanged tile.
