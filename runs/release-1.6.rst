Release 1.6
===========

Release 1.6 is commit ``569f15b``: new layouts of both levels with the
ingress ending a fragment that missed its assignment by the idle timeout and
the 256-word cut, the tile budget's chip-side ports with the port band's
leg, the held APB address bounded to the counters' read stages by one clk
period, and flat timing, the views and the clock report that fail on any
load without parasitics. A fresh clone at that commit with an empty build
folder (a link to an empty folder under ``/var/cache``) ran ``make signoff
RUN_NAME=release-1.6 SIGNOFF_FLAGS=--record`` once (run ``release-1.6``,
3,778 s, exit 0), with CI at the same commit sharing the machine for its
first 30 minutes.

============== ============================================================================
level          sign-off
============== ============================================================================
``ebs_tile``   SIGNOFF PASS, 29 passed; power 47.56 mW, setup +0.292 ns, hold +0.073 ns
``ebs_top``    SIGNOFF OPEN on the die-area goal alone, 29 passed; power 207.85 mW with the
               four tiles, setup +0.769 ns, hold +0.092 ns
============== ============================================================================

``make -k checks`` printed 58 lines that start with PASS, two XPROP PASS,
the BENCH PASS of ``make sim-window16`` and of the counter carry, and no
FAIL. ``make views`` printed PASS for ``flat_views``, and the manifest notes
the block's Liberty as within 3, 5 and 6 ps of flat timing (fast, typical,
slow). The final DEFs have sha256 ``2069fc58...`` (tile) and ``d1d6f8e3...``
(top). The ID stays 0xEB5C_0102, the value that the locked bench reads.

The changes
-----------

- ``ebs_ingress``: a fragment that misses its assignment now waits in the
  state ``MISSED``, in which the idle count runs as in ``OPEN``, and the word
  counter, with a clock gate of its own, counts its words. The timeout ends
  it in ``IDLE`` and a 256th word without eof sends it to ``DROP_TO_SOF``,
  both without a count. Before, it left its drop state only at an eof or a
  sof, so words after a timed-out missed fragment went uncounted (frag_errors
  0 instead of 3, and an ERR_FLAGS bit lost after a clear) and words after
  a long one counted as strays (3 instead of 0).
- ``ebs_reorder``: the check of a cell's window position compares in
  ``int``. At ``WINDOW`` 16 the cast to the 4-bit position made it fire on
  every cell. The netlist does not change.
- Top constraints: the held APB address reaches the counters' two read
  stages within one clk period (7.81 ns, clock latency ignored). Both stages
  sample it in every cycle, and the register file takes the read register
  two cycles after the request's first synchronizer stage, which may take
  the request 25 ns after the address loads. The other held registers keep
  25 ns. The crossing entry of the top's sign-off configuration gives the
  same count.
- Tile constraints and sign-off configuration: the chip-side ports' external
  delays add the port band's 0.12 ns (rx 5.22 ns in and out, tx 3.62 ns
  out, ready 4.02 ns in).
- Flat timing, the views and the clock report read the top's SPEF first and
  then each tile's with ``-path``, check each level's parasitics alone, and
  fail on any load without parasitics.
- Tile flow: the SRAM clock advance window moved from 0.08 to 0.22 ns (aim
  0.16 ns) to 0.04 to 0.14 ns (aim 0.10 ns), after the first full run below.
- Benches: ``tests/benches/ebs_top_missed_tb.sv`` runs the missed-fragment
  cases at all eight ports, as an extra bench of both levels, and ``make
  sim-window16`` runs it at ``WINDOW`` 16 with the RTL's checks on.

Each bench was seen to fail on the RTL it answers: on the previous ingress
the missed-fragment bench gave frag_errors 0, 0 with ERR_FLAGS 0 after the
clear, and 3 for the cut; on the previous reorder ``make sim-window16``
stopped on "cell position 0 outside the window".

The runs before this one
------------------------

=========== =========== ====================================================================
commit      run         outcome
=========== =========== ====================================================================
``2906cd9`` CI          stopped in the checks' self-test: the held-address figure, new in
                        flat timing, failed the good case of the self-test's four-tile
                        model, which has no register file (``531db6b`` made the path a
                        setting)
``2906cd9`` release     stopped by hand at the views, after that CI failure
``531db6b`` CI          passed in 1,709 s, with the release run sharing the machine
``531db6b`` release     3,793 s, exit 2: tile SIGNOFF PASS, top SIGNOFF OPEN on the die
                        area, ``make -k checks`` failed on the clock report alone
                        (``release-1.6a`` in the table of runs; it ran, and its views
                        name it, as ``release-1.6``)
``39d0e73`` release, CI stopped by hand, for the bench at all eight ports: the release
                        run in the tile's global route, CI in the tile's sign-off
``569f15b`` CI          passed in 1,771 s, with the release run sharing the machine
``569f15b`` release     this record
=========== =========== ====================================================================

In run ``release-1.6a`` the flat clock report at the slow corner gave::

  FIGURE sram_advance_ns 0.300 at u_tile1/u_middle0.u_tag_ram.u_macro/A_CLK
  FAIL sram_advance_ns 0.300 ns (limit 0.3) at slow_1p08V_125C

The tree stage had tapped that SRAM at an advance of 0.154 ns, and the mean
register arrival grew by 0.146 ns after it (insertion delay 2.931 ns against
2.846 ns in release 1.5, core skew 0.521 ns against 0.459 ns), more than
the 0.12 ns that the advance window allowed for. The window moved to 0.04 to
0.14 ns with its aim at 0.10 ns (``39d0e73``).

============================ =============== ================== =================
slow corner, flat            limit           ``release-1.6a``   ``release-1.6``
============================ =============== ================== =================
SRAM clock advance, most     0.3 ns          0.300 ns           0.213 ns
SRAM clock advance, least                    0.098 ns           0.101 ns
insertion delay              5.1 ns          2.931 ns           3.007 ns
core skew                    0.6 ns          0.521 ns           0.521 ns
tap arrival spread           0.1 ns          0.006 ns           0.020 ns
tile setup (sign-off)        0 ns            +0.351 ns          +0.292 ns
============================ =============== ================== =================

In run ``release-1.6a`` the tile's worst setup path (+0.351 ns) ran from
``u_ingress0.fetch_index_q`` to ``path_q``, and the window SRAM's read into
``read_data_q`` came second at +0.371 ns. With the smaller advance that read
lost 0.079 ns and is now the tile's worst path.

The same run's mutants left two survivors in the new logic:
``rtl/ebs_ingress.sv`` line 207, the missed-word term stuck at 0 in
``u_ingress0`` (the tile's draw), and the same term inverted in ``u_tile1``'s
``u_ingress1`` (the top's control draw, port 2). The bench then drove port 5
alone, a ``u_ingress1``, and was not an extra bench of the tile. It now runs
at every port and is an extra bench of both levels. Each mutant, put into its
one instance by hand, fails the new bench ("port 4, length, missed:
frag_errors 3, expected 0" and "port 2, length, missed: frag_errors 3,
expected 0") and passed the old one, and in run ``release-1.6`` sign-off
catches both with ``ebs_top_missed_tb``.

Judges
------

- The locked bench passes at both levels (57 s tile, 54 s top), and both
  directed benches pass as extra benches.
- Coverage 100% of lines and branches at both levels (99.7% and 99.6% in the
  tile, 99.8% and 99.7% in the top, by the locked bench alone).
- Mutants: tile 96.7% and 100% (90.0% and 100% by the locked bench alone),
  top 93.3% and 95.0% (93.3% and 90.0% alone). The survivors are those that
  the specification's Verification section explains: the framer's
  ``crc_q`` without reset (tile), the APB state decode and the tile's
  ``xs_in0_q`` without reset (top), and the counter carry (top, control).
- Equivalence: sign-off's equiv check passes at both levels, and CI's
  ``make equiv-tile equiv-top`` proved each final netlist equal to its RTL.
- Gate-level simulation of the locked bench's twelve runs passes at both
  levels. The directed benches ran on the RTL and its mutants only.

The held address
----------------

Flat timing at the slow corner in the functional mode::

  FIGURE held_address_slack_ns_func_slow_1p08V_125C 1.133
  FIGURE held_address_delay_ns_func_slow_1p08V_125C 5.747
  PATH held_address func_slow_1p08V_125C u_apb_regs.hold_address[5]$_DFF_PP0_/Q -> u_counters.gen_side[1].data[2]$_DFF_PP0_/D

The worst path from the held address into the counters' read stages takes
5.747 ns from the launching register's output. Its slack of +1.133 ns
against the 7.81 ns bound includes the register's clock to output and the
capturing register's setup, so both stages take the addressed counter at
every clk edge from 6.7 ns after the address loads, more than 18 ns before
the first edge at which the request can be taken.

Reset branches
--------------

``scripts/reset_reach.tcl`` on this run's routed top database (run
``resets-1.6``, outside make, after the release run) gives, from each branch's second synchronizer
stage to the reset pins that it drives, in x plus y::

    gen_counter_reset[0..7]  193 to 257 reset pins     16.2 to 1064.5 um
    gen_tile_reset[0..3]     the tile's rst_n        1025.8 to 1275.6 um
    u_centre_reset           205 reset pins           154.1 to 1231.9 um
    u_control_reset           96 reset pins            23.1 to  347.0 um
    u_deliver_reset          368 reset pins           117.8 to 1175.0 um
    u_spread_reset           368 reset pins           681.5 to 1120.8 um

Every recovery and removal check of both levels' sign-off passes at these
distances (top recovery +1.710 ns, removal +0.709 ns at the slow corner).

Everything else held
--------------------

============================================== =============== ===============================================
target                                         limit           release 1.6
============================================== =============== ===============================================
flat setup, slow corner with 5% OCV            0               +0.292 ns
flat hold, slow and fast                       0               +0.178 ns, +0.073 ns (+0.129 ns on a hub to
                                                               tile boundary path)
tap arrival spread                             0.1 ns          0.020 ns slow, 0.013 ns fast
insertion delay to any flop                    5.1 ns          3.007 ns slow, 1.313 ns fast
core skew, SRAM clock pins included            0.6 ns          0.521 ns slow, 0.218 ns fast
SRAM clock advance                             0.3 ns          0.213 ns slow, 0.073 ns fast, at most
hold buffers, share of cell area               under 2%        tile 1.432%, top 0.452%, block 1.314%
tile to tile through either crossbar           4 cycles        3 registers on every path
static IR drop                                 1.5%, 1.5%      tile 0.108%, top 0.682%
DC current density                             LEF limits      tile 24.8%, top 28.5% of the limit at most
throughput                                     7.99            8.00 words a cycle
tile utilization in the frozen outline         62% +- 1        62.02%; die, tile outline and pins unchanged
spares                                         1%, 150 um      tile 1,073 (3.40%), worst 124.8 um; top 1,262
                                                               (6.33%), worst 128.8 um; revision field 0x02,
                                                               76.2 um from a cluster at most
power, release 1.5's own goal                  48.7, 211.7 mW  tile 47.56 mW, block 207.85 mW
scan shift through every chain                 pass            tile and top pass
four-state run, no unknown control output      pass            RTL and final netlists pass
router DRC, kit DRC, LVS                       0, clean        0, clean at both levels
cells at synthesis                             about 133,000   21,610 a tile and 14,787 in the spine; sign-off
                                                               counts 95,847 logic cells over all levels
============================================== =============== ===============================================

The chip-side port groups of flat timing, which run from the block's ports
through the port band into the tiles, keep at least +0.869 ns of setup
(``tx*_ready`` of ``u_tile1``) and +0.126 ns of hold at the fast corner
(``build/checks/flat/port_groups.csv``).

Worst paths
-----------

Flat over both levels (``make checks``, ``build/checks/flat``), the three
worst paths of each check, one of each path that the four tiles repeat:

===== ============= ======= ======================================================== =================
check corner        slack   start -> end                                             unit
===== ============= ======= ======================================================== =================
setup slow          +0.292  u_tile1/u_reorder0.u_window.u_macro/B_DOUT[12] ->        reorder: window
                            u_reorder0.read_data_q[12]/D                             SRAM read
setup slow          +0.298  u_tile1/u_reorder0.u_window.u_macro/B_DOUT[0] ->         same
                            u_reorder0.read_data_q[0]/D
setup slow          +0.300  u_tile1/u_reorder0.u_window.u_macro/B_DOUT[5] ->         same
                            u_reorder0.read_data_q[5]/D
hold  slow          +0.178  u_tile1/u_middle0.data_write_data_q[10]/Q ->             middle: data SRAM
                            u_middle0.u_data_ram.u_macro/A_DIN[10]                   write data
hold  slow          +0.251  u_tile1/u_middle0.data_write_data_q[8]/Q ->              same
                            u_middle0.u_data_ram.u_macro/A_DIN[8]
hold  slow          +0.253  u_tile3/u_reorder0.g_source[1].g_entry[6].tag_q[0]/Q ->  reorder tags,
                            u_reorder0.g_source[6].g_entry[7].tag_q[2]/SCD           scan path
hold  fast          +0.073  u_tile1/u_ingress1.g_entry[8].data_q[25]/Q ->            ingress buffer,
                            u_ingress1.g_entry[26].data_q[2]/SCD                     scan path
hold  fast          +0.075  u_tile2/u_ingress1.g_entry[30].dest_q[1]/Q ->            same
                            u_ingress1.g_entry[31].dest_q[2]/SCD
hold  fast          +0.075  u_tile2/u_ingress1.g_entry[9].data_q[9]/Q ->             same
                            u_ingress1.g_entry[26].data_q[25]/SCD
===== ============= ======= ======================================================== =================

The window SRAM's read path is the macro's access time and a short wire,
and the smaller SRAM clock advance took 0.079 ns from it; the scan hops
hold by the chains' own order.

Pictures
--------

``make tile-pictures top-pictures doc-pictures`` in the release clone drew
``doc/pictures`` from this run's layouts; release 1.5's routed tile stays as
``ebs_tile_routed_1.5.png`` for its record. The routed tile:

.. image:: ../doc/pictures/ebs_tile_routed.png
   :alt: the routed tile of release 1.6

Later commits
-------------

``2865c2f`` adds bad cases to the checks' self-test: copies of its model's
SPEFs without a crossbar net that ends at a tile pin, without the tile's
output net and without the H-tree trunk, on which flat timing and the clock
report must fail (they do). The other later commits change documents and
records only. CI at ``8695017`` (fresh clone, empty build folder, empty
HOME, alone on the machine) passed in 1,424 s, 23.7 minutes (run
``ci-1.6-alone``), with the floorplan checks' listed misses as before.

Open
----

- The die area (8.83 mm2 against 7 mm2), the tile outline and the bench's
  run time (57 s tile and 54 s top, against 40 s) stay pending.
- The ID does not tell release 1.6 from 1.5, since the locked bench reads
  0xEB5C_0102.
- The directed benches run on the RTL and its mutants, not in gate-level
  simulation; the missed-fragment bench catches the ingress mutants above
  with one check each, frag_errors in the length case.
- Flat timing, the clock report and the views read the flow's final
  netlists, which leave out the antenna diodes (6,182 in the top, 326 in the
  tile). The timer drops their pins from the SPEF loads with a warning each,
  about 1.1 fF a pin, and nothing counts them.
- The held-address check judges the path's slack against the constraints'
  bound, so it would pass against 25 ns if the 7.81 ns bound were dropped.
- The router's timer reports a net with one SPEF half missing as annotated,
  so the scripts check each level's parasitics alone as well; a net that
  runs from one tile's pin to another's with no cell of the top on it would
  still pass with its top half missing.
