Tile port budget
================

Every port of ``ebs_tile`` has one budget, written once in the tile's
constraints and counted from the mean clock arrival at the tile's port
registers. The spine's registers are balanced to that arrival, so the budget
is the share of the cycle that the logic outside the tile may take. The same
budget serves all four placements (R0, MY, MX and R180): each tile is a mirror
of tile 0, its spine pins lie within 500 um of its inner corner, and the hub
lies within 500 um of the die's centre, so every hop has the same bound on
its wire in every placement.

The clock is 7.81 ns with 0.23 ns of setup and 0.05 ns of hold uncertainty.
A path between two registers therefore has 7.58 ns, less what the 5% derates
take at the slow corner (1.08 V, 125 C).

Basis
-----

One crossbar hop was timed as a placed path in the place-and-route tool, with
the flow's wire resistance and capacitance and the 5% derates (record
*Tile budget: a measured crossbar hop*). A scan flop launches into 1.2 mm of
wire with four ``sg13g2_buf_4`` repeaters 300 um apart, then through the
hub's ``sg13g2_mux4_1`` and ``sg13g2_mux2_1`` into a scan flop.

===================================== ============ ============
part of the hop                        slow, max    fast, min
===================================== ============ ============
clock to output of a scan flop         0.30 ns      0.12 ns
1.2 mm of buffered wire                0.98 ns      0.33 ns
8:1 multiplexer                        0.46 ns      0.19 ns
setup of a scan flop                   0.33 ns
===================================== ============ ============

Two further terms apply to every boundary path at the slow corner:

- The uncommon part of the clock tree, about 3.5 ns from the H-tree's split
  to the registers, costs 5% of its length on each side of a setup check,
  0.35 ns in all.
- The skew budget outside the SRAM advance is 0.3 ns: 0.1 ns of tap spread and
  0.2 ns for the spread of the tile's and the spine's trees.

Spine side
----------

A crossbar, credit or queue-status path runs from a tile port register to a
hub register, or from a hub register to a tile port register, in one cycle.
Its worst case, from a tile output through the wire and the multiplexer, needs
0.5 ns inside the tile (clock to output, an output buffer and at most 50 um of
wire), 1.77 ns in the spine (wire, multiplexer and the hub register's setup),
0.35 ns of derated clock and 0.3 ns of skew: 2.92 ns of the 7.58 ns. The
cycle is split so that the tile keeps 2.0 ns, about four times what its port
paths need, and the spine gets the remaining 5.58 ns, about twice its need.
The spine's longer wires (the broadcast from the west arm reaches tile 1 and
tile 3 over about 2 mm, 1.95 ns with its launch flop) stay inside that share.

================================= ===== ================ ================ ===========================
ports                             dir   delay, max       delay, min       the tile must meet
================================= ===== ================ ================ ===========================
``xs_in*``, ``xd_in*``            in    5.58 ns          0.30 ns          2.0 ns from pin to register
``cr_in*``, ``vq_in*``            in    5.58 ns          0.30 ns          2.0 ns from pin to register
``xs_out*``, ``xd_out*``          out   5.58 ns          0.30 ns          2.0 ns from register to pin
``cr_out*``, ``vq_out*``          out   5.58 ns          0.30 ns          2.0 ns from register to pin
================================= ===== ================ ================ ===========================

What the spine must meet follows from the same numbers: 5.58 ns from a tile
pin to the hub register's setup, or from the hub register's clock to a tile
pin, with the derates and the skew above counted in.

Broadcast, identity and events
------------------------------

The broadcast and configuration registers sit in the spine's west arm and
the counters along the arms. They take the spine's share of the cycle too.

================================================= ===== ========== ========== ===========================
ports                                             dir   max        min        the tile must meet
================================================= ===== ========== ========== ===========================
``slot_num``, ``slot_phase``, ``asg_*``           in    5.58 ns    0.30 ns    2.0 ns from pin to register
``cfg_idle_limit``, ``port_id0``, ``port_id1``    in    5.58 ns    0.30 ns    2.0 ns from pin to register
``ev_*``                                          out   5.58 ns    0.30 ns    2.0 ns from register to pin
================================================= ===== ========== ========== ===========================

Chip side
---------

The chip-side ports take the top's budgets, less the leg through the port
band: the tile's north edge lies 22.68 um from the die edge (an 11.34 um
margin and the 11.34 um band of three rows), and each port passes a
``sg13g2_buf_2`` in the band straight over its tile pin. At the slow corner
the buffer and its wires take about 0.12 ns (0.005 ns of pin wire, 0.116 ns
of buffer, 0.001 ns to the tile pin on ``tx*_ready``, run
``top-route-advance`` on release 1.0's layout), which the tile's external
delays add to the top's.
No repair cell stands between band buffer and tile pin.

===================== ===== ========== ========== ============================
ports                 dir   max        min        the tile must meet
===================== ===== ========== ========== ============================
``rx*_valid``,        in    5.22 ns    0.0 ns     2.36 ns from pin to register
``rx*_data``
``rx*_throttle``      out   5.22 ns    0.0 ns     2.36 ns from register to pin
``tx*_valid``,        out   3.62 ns    0.0 ns     3.96 ns from register to pin
``tx*_data``
``tx*_ready``         in    4.02 ns    0.0 ns     3.56 ns from pin to registers
===================== ===== ========== ========== ============================

Reset and test
--------------

``rst_n`` leaves the spine's synchronizer in the west arm on the clock. Its
path to tile 1 or tile 3 is about 2 mm, 1.95 ns with the launch flop and 2.6 ns
with the derated clock and the skew, so the spine gets 3.0 ns and the tile
keeps 4.58 ns for its reset tree and the recovery check. In the functional
mode the scan ports and ``scan_en`` only carry static values; their 2.0 ns keeps
the flow's repair off them. Sign-off holds ``scan_en`` at 0 in that mode.
``test_mode`` has no load in the tile, so no mode holds it.

===================== ===== ========== ========== ===========================
ports                 dir   max        min        the tile must meet
===================== ===== ========== ========== ===========================
``rst_n``             in    3.0 ns     0.30 ns    4.58 ns to every reset pin
``scan_en``,          in    2.0 ns     0.30 ns    5.58 ns
``test_mode``,
``scan_in``
``scan_out``          out   2.0 ns     0.30 ns    5.58 ns
===================== ===== ========== ========== ===========================

In the shift mode (40 ns) every port other than ``clk`` and ``scan_en``
takes 10 ns on the outside, a quarter of the period, and ``scan_en`` is held
at 1.

Clock at the registers
----------------------

Every budget counts from the mean clock arrival at the tile's registers, which
the tile's own tree sets, and the spine's trees are balanced to this arrival.
On release 1.0's routed tile, with sign-off's parasitics at the slow corner,
that arrival was 1.70 ns after the ``clk`` pin, and sign-off gave the tile a
clock skew of 0.27 ns (run ``tile-route-advance``). On those layouts the SRAM
clock pins were tapped 0.08 to 0.28 ns ahead of the mean arrival of their
tile at the slow corner, and 0.03 to 0.12 ns ahead at the fast one (flat over
both levels, run ``checks-advance``). The integration notes, section Clock,
give the clock figures of the current release. Every input, ``clk``
included, is driven by an ``sg13g2_buf_4`` in the constraints, and every
output sees 10 fF.

Hold
----

The shortest hop from a hub register to a tile pin is the hub register's
clock to output and the wire beyond it. At the fast corner a 1.2 mm hop takes
0.45 ns, and the plan gives every boundary path about 1 mm of wire, so the
spine guarantees at least 0.30 ns after the mean clock arrival at a tile input
(the -min input delay). The same 0.30 ns of wire and multiplexer stands
between a tile output and the hub register's hold check (the -min output
delay), so neither side of a boundary pads its port paths for hold. The
derated uncommon clock at the slow corner takes about 0.18 ns of that margin,
and the hold uncertainty 0.05 ns.

The four placements
-------------------

Flat timing over both levels shows the budget holding in every placement. It
reads both levels' netlists, in which every cell with a signal pin stands, the
antenna diodes included (run ``checks-advance``, whose tables follow, read
netlists without the diodes), with sign-off's parasitics of each level, the
top's functional constraints and the 5% derates, and gives the worst slack of
the paths through each group of tile ports at each tile instance (run
``checks-advance``, ``build/checks/flat/port_groups.csv``). The chip-side
groups run from the block's ports through the port band, so their slack holds
the block's own budgets as well. The port numbers are tied at the top, so no
path runs through them. The tables below are those of run ``checks-advance``,
on release 1.0's layouts. In run ``release-1.6.1`` every group at every
instance meets its budget too, the worst setup being +0.865 ns through
``tx*_ready`` of ``u_tile1`` and the worst fast-corner hold +0.127 ns through
``tx*_ready`` of ``u_tile0`` and ``u_tile2``
(``build/checks/flat/port_groups.csv`` of that run).

Setup at the slow corner, in ns:

============================== ============== ============== ============== ==============
ports                          u_tile0 (R0)   u_tile1 (MY)   u_tile2 (MX)   u_tile3 (R180)
============================== ============== ============== ============== ==============
``xs_in*``, ``xd_in*``         +6.037         +6.067         +6.012         +6.084
``cr_in*``, ``vq_in*``         +6.200         +6.201         +6.095         +6.222
``slot_*``, ``asg_*``          +3.956         +2.938         +3.955         +2.939
``cfg_idle_limit``             +5.141         +4.463         +5.136         +4.464
``port_id0``, ``port_id1``     no path        no path        no path        no path
``xs_out*``, ``xd_out*``       +3.071         +2.905         +3.302         +3.271
``cr_out*``, ``vq_out*``       +3.862         +3.557         +4.275         +4.152
``ev_*``                       +5.388         +5.258         +5.028         +4.975
``rx*_valid``, ``rx*_data``    +1.281         +1.291         +1.282         +1.293
``rx*_throttle``               +1.453         +1.367         +1.392         +1.366
``tx*_valid``, ``tx*_data``    +3.055         +2.968         +2.993         +2.968
``tx*_ready``                  +0.735         +0.745         +0.735         +0.747
``rst_n``                      +2.671         +2.531         +2.620         +2.416
============================== ============== ============== ============== ==============

Hold at the fast corner, in ns. Hold at the slow corner is larger in every
group and instance.

============================== ============== ============== ============== ==============
ports                          u_tile0 (R0)   u_tile1 (MY)   u_tile2 (MX)   u_tile3 (R180)
============================== ============== ============== ============== ==============
``xs_in*``, ``xd_in*``         +0.040         +0.064         +0.034         +0.077
``cr_in*``, ``vq_in*``         +0.106         +0.097         +0.116         +0.103
``slot_*``, ``asg_*``          +0.286         +0.153         +0.284         +0.154
``cfg_idle_limit``             +0.243         +0.550         +0.242         +0.549
``port_id0``, ``port_id1``     no path        no path        no path        no path
``xs_out*``, ``xd_out*``       +0.389         +0.383         +0.386         +0.418
``cr_out*``, ``vq_out*``       +0.446         +0.446         +0.422         +0.460
``ev_*``                       +0.511         +0.555         +0.573         +0.605
``rx*_valid``, ``rx*_data``    +0.095         +0.095         +0.095         +0.095
``rx*_throttle``               +0.114         +0.119         +0.113         +0.171
``tx*_valid``, ``tx*_data``    +0.109         +0.114         +0.109         +0.172
``tx*_ready``                  +0.107         +0.107         +0.107         +0.107
``rst_n``                      +0.448         +0.493         +0.466         +0.546
============================== ============== ============== ============== ==============

