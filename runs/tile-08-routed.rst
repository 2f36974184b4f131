Tile: clock tree and routing
============================

The tile was taken from synthesis to a routed, filled and extracted layout at
the outline of record, with the SRAM clock advance built, timing repaired at
both corners, and its views written. The RTL had moved on since the outline
comparison (the assignment table's registered compare, and changes in the
ingress, the middle stage, the reorder buffer and the framer), so the netlist
has 21,230 cells, 7,311 registers and 507,529 um2, and the outline follows it
at 1388.16 x 1387.26 um.

Flow
----

- Clock tree from ``clk`` at the midpoint of the south edge, with leaves of at
  most eight sinks and a skew bound of 0.1 ns.
- SRAM clock advance (``flow/ebs_tile/sram_clock.tcl``). After the tree is
  built, each macro's ``A_CLK`` and ``B_CLK`` leave their leaf net and hang on
  an earlier net of the tree through a driver of their own, placed beside that
  net's driver. The forty taps nearest an estimate are timed one by one and the
  one closest to 0.22 ns ahead of the mean register arrival is kept, within
  0.12 to 0.28 ns at both corners, on nets that stay within the fanout limit.
- The constraints are read again against the built tree, then timing repair at
  both corners with a hold margin of 0.1 ns.
- Global route, with the input antenna diodes, repair of slew, capacitance and
  timing on the routed estimate, and antenna repair. The route was judged
  here before detailed routing started.
- Detailed route on Metal2 to Metal5 with pin access on Metal1, antenna repair,
  then fill cells without decap, extraction and the final timing report.

Results
-------

Figures at the slow corner (1.08 V, 125 C) for setup and the fast corner for
hold, with 5% derates and 0.23 ns and 0.05 ns of uncertainty.

============================================ ====================
figure                                       value
============================================ ====================
die                                          1388.16 x 1387.26 um
placeable area                               1,141,004 um2
cell area, placed                            655,234 um2 (57.4%)
setup WNS, placed, ideal clocks              -0.46 ns
tree latency (estimate), skew                1.49 to 1.61 ns, 123 ps
setup WNS after the tree and repair          +0.40 ns
hold WNS after the tree and repair           +0.10 ns
hold cells at the tree, at global route      427, 169
global route, demand over adjusted capacity  2,918 tracks, all with free tracks
share of the tile above 100%, tightest gcell 1.4%, 135% at (0, 230) um
setup WNS at global route                    +0.45 ns
detailed route violations                    1134, 74, 75, 46, 43, 9, 4, 0, 0
antenna repair                               57 nets, then none left
router violations at the end                 0
wire length                                  2,061,802 um
setup WNS, extracted                         +0.44 ns
hold WNS, extracted                          +0.01 ns
slew, capacitance, fanout violations         0, 0, 0
cells, routed (without fill)                 29,906, 697,942 um2 (61.2%)
hold cells (project's script)                614, 0.911% of cell area
============================================ ====================

The worst extracted hold path ends at ``u_reorder0.u_window.u_macro``, from
``u_reorder0.write_data_q[12]``, at +0.01 ns: repair left 0.1 ns there on the
global route's estimate, and extraction took 0.09 ns of it.

SRAM clock advance
------------------

Measured on the routed tile, with its extraction, against the mean arrival of
the clock at the 7,311 registers and the 12 SRAM clock pins (1.441 ns slow,
0.628 ns fast):

================================ ============ ============
macro                            slow         fast
================================ ============ ============
``u_middle0.u_data_ram``         0.201 ns     0.085 ns
``u_middle0.u_tag_ram``          0.243 ns     0.101 ns
``u_middle1.u_data_ram``         0.219 ns     0.093 ns
``u_middle1.u_tag_ram``          0.240 ns     0.101 ns
``u_reorder0.u_window``          0.201 ns     0.092 ns
``u_reorder1.u_window``          0.222 ns     0.100 ns
================================ ============ ============

Every advance is within the plan's 0.3 ns. Against the trial tree without it
(record *Tile: outline at the 7 mm2 share of the die*), the hold cells after
the tree fell from 441 to 427 with a larger netlist.

Runs that failed
----------------

- The first routed run left one capacitance violation, a flop driving an SRAM
  data input through 0.35 pF against 0.30 pF, which the detours of detailed
  routing had lengthened. Repair of capacitance and slew now keeps 20% in hand
  (``CAP_MARGIN`` and ``SLEW_MARGIN``), and the violation went.
- The next run hung two macros on one leaf net, which then drove nine pins
  against the library's limit of eight. The tap search now skips nets at that
  limit.
- A hold margin of 0.15 ns, tried to widen the +0.01 ns at the SRAM input,
  took 1,730 hold cells (2.355% of the cell area, over the 2% limit), because
  it reaches the scan shift paths too. The margin stays at 0.1 ns.
- The abstract writer blocked TopMetal1 over the whole tile. The views step now
  replaces that obstruction with the 111 strap shapes, so the top can route
  north to south over the tile between the straps.

Views
-----

``make tile-views`` writes ``ebs_tile.lef``, ``ebs_tile_slow.lib`` and
``ebs_tile_fast.lib`` into ``build/ebs_tile/views``, one corner a session
(fast, then slow), from the final constraints without their driving cells.
The fast view gives ``xs_out0[0]`` 0.78 ns from the clock against 1.75 ns in
the slow one. The views stay out of the results folder, because the layout
merge reads every LEF beside the DEF and stopped on the tile's own abstract as
a second cell of the same name.

Pictures
--------

``make tile-pictures`` draws ``ebs_tile_grt_layout.png``,
``ebs_tile_grt_congestion.png`` and ``ebs_tile_routed_layout.png`` in
``build/ebs_tile/pictures``. The congestion marks lie at the mouth of the
middle pair's pin channel and in the corridor beside the column, as in the
comparison of outlines.

Open and not checked
--------------------

- The outline exceeds the tile's share of the 7 mm2 die (1237.88 um), and
  the floorplan check fails that item alone.
- Hold at the SRAM inputs is +0.01 ns on the flow's own extraction. Sign-off
  extracts afresh and times one corner a session, so its figure may differ.
- The timing figures come from the flow's final report, which reads one
  parasitics file for both corners. Sign-off's slack, clocks, DRC, LVS, IR
  drop and antenna checks were not run on this layout.
- Skew: at the slow corner the registers' clock arrivals run from 1.20 to
  1.59 ns, and 42 registers lie more than 0.15 ns from the mean. The tile's
  share of the skew budget was not measured flat with the top.
