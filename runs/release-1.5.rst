Release 1.5
===========

Release 1.5 is commit ``01fa59b``: a new base for both levels with release
1.4's function and registers (ID 0xEB5C_0102) built from ``rtl/``, and a
power recovery. A fresh clone at that commit with an empty build folder (a
link to an empty folder under ``/var/cache``) ran ``make signoff
RUN_NAME=release-1.5 SIGNOFF_FLAGS=--record`` once (run ``release-1.5``,
5,273 s, exit 0). For about 35 of its 88 minutes the rebuild of release 1.4
for the comparison below shared the machine.

============== ============================================================================
level          sign-off
============== ============================================================================
``ebs_tile``   SIGNOFF PASS, 29 passed; power 47.369 mW, setup +0.435 ns, hold +0.078 ns
``ebs_top``    SIGNOFF OPEN on the die-area goal alone, 29 passed; power 207.003 mW with the
               four tiles, setup +0.569 ns, hold +0.087 ns
============== ============================================================================

``make -k checks`` on the same layouts printed 56 lines that start with PASS,
two XPROP PASS and the counter carry's BENCH PASS, and no FAIL. The layouts
are those of the working build that the branch's commits measured (tile DEF
``bee5cb9d``, top DEF ``00d56f47``, the same bytes), and every figure below
equals the one measured there (runs ``power-tile-1`` and ``power-top-1``).

ECO 2 in the source
-------------------

``rtl/`` and ``tb/`` took ``eco/asg_miss.patch`` as it stood: a copy of
``10b575e`` with the patch applied and the new ``rtl/`` and ``tb/`` have an
empty ``diff -r``, and ``signoff lock`` passes (18 of 18 locked files). The
revision tie cells give 0x02 from the base layers (``scripts/spares.py
--revision``: 8 tie cells, the farthest 38.7 um from a cluster). The ECO 2
stage, its sign-off configuration and design file left the branch; a fresh
clone at ``10b575e`` rebuilds release 1.4, and release 1.4's ECO sign-off
excerpt is ``signoff/reports/ebs_top_eco.txt`` at that commit.

Power, before and after
-----------------------

The goal was set against runs ``release-1.3`` and ``release-1.4``: 54.1 mW a
tile and 235.2 mW for the block. The locked bench (release 1.4's patched
bench) runs the workload 41 cycles longer, 10,148 cycles against 10,107, with
the same 3,425 fragments, so release 1.4 was also measured on the locked
bench's workload: a clone at ``10b575e`` with the patch applied to ``tb/``
rebuilt the tile byte for byte (DEF ``3d79172e``) and gave 53.850 mW (sign-off
``--only power``), and a clean clone rebuilt the ECO's top byte for byte (DEF
``d64aba55``), whose spine gave 18.809 mW (run ``power-1.4-locked``).

=================== ========== ========== ========== ========== =========== ===========
kind (mW)           tile 1.4   tile 1.5   spine 1.4  spine 1.5  block 1.4   block 1.5
=================== ========== ========== ========== ========== =========== ===========
clock tree buffers  6.53       5.36       6.24       4.76       32.36       26.19
clock gates         0.78       0.85       0.25       0.25       3.35        3.65
flop clock pins     10.96      8.98       6.32       6.31       50.18       42.22
register internal   6.66       3.68       1.17       1.15       27.80       15.89
logic and wires     7.60       7.17       4.79       5.02       35.18       33.72
SRAM macros         21.31      21.32      0          0          85.25       85.26
leakage             0.01       0.01       0.04       0.04       0.08        0.08
total               53.85      47.37      18.81      17.53      234.21      207.00
=================== ========== ========== ========== ========== =========== ===========

Block = four tiles and the spine. On the same workload the tile draws 12.0%
less and the block 11.6% less; against the goal's reference runs, 12.4% and
12.0% less. The goal (release 1.5's own, not a locked limit: tile at most
48.7 mW, block at most 211.7 mW, 90% of the reference runs' 54.1 and 235.2
mW) is met at the first rebuild, so no further
attempt was made. The SRAM macros do not change (their accesses are all
used, record *Power of release 1.4 by unit and kind*).

Tile by unit, run ``release-1.5``::

    unit              clock tree buffers  clock gates  flop clock pins  register internal  logic and wires  SRAM macros   leakage     total
    middle                         0.000        0.136            1.779              0.590            1.245       11.359     0.002    15.111
    reorder                        0.000        0.344            1.287              0.386            1.084        9.957     0.002    13.060
    ingress                        0.000        0.203            3.142              2.039            2.390        0.000     0.003     7.777
    clock tree                     5.357        0.000            0.000              0.000            0.000        0.000     0.001     5.358
    port registers                 0.000        0.000            1.747              0.375            1.051        0.000     0.000     3.173
    framer                         0.000        0.044            0.759              0.223            1.095        0.000     0.001     2.122
    assignment table               0.000        0.123            0.264              0.071            0.309        0.000     0.001     0.768
    spares                         0.000        0.000            0.000              0.000            0.000        0.000     0.000     0.000
    physical cells                 0.000        0.000            0.000              0.000            0.000        0.000     0.000     0.000
    total                          5.357        0.850            8.978              3.684            7.174       21.316     0.010    47.369

Top by unit, run ``release-1.5`` (the tiles from the tile's own run)::

    unit                   hardened tiles  clock tree buffers  clock gates  flop clock pins  register internal  logic and wires  SRAM macros   leakage     total
    tiles                         189.476               0.000        0.000            0.000              0.000            0.000        0.000     0.000   189.476
    crossbars                       0.000               0.000        0.000            4.083              1.064            4.202        0.000     0.001     9.350
    H-tree and clock tree           0.000               4.756        0.000            0.000              0.000            0.000        0.000     0.001     4.757
    counters                        0.000               0.000        0.237            0.766              0.039            0.050        0.000     0.002     1.094
    return networks                 0.000               0.000        0.000            0.705              0.019            0.068        0.000     0.000     0.791
    slot counter                    0.000               0.000        0.000            0.407              0.020            0.140        0.000     0.000     0.566
    ports                           0.000               0.000        0.000            0.000              0.000            0.393        0.000     0.000     0.393
    reset                           0.000               0.000        0.000            0.173              0.003            0.000        0.000     0.000     0.176
    tile pins                       0.000               0.000        0.000            0.000              0.000            0.161        0.000     0.000     0.161
    assignment                      0.000               0.000        0.003            0.104              0.007            0.007        0.000     0.000     0.121
    register file                   0.000               0.000        0.008            0.074              0.001            0.002        0.000     0.000     0.085
    physical cells                  0.000               0.000        0.000            0.000              0.000            0.000        0.000     0.032     0.032
    spares                          0.000               0.000        0.000            0.000              0.000            0.000        0.000     0.000     0.000
    total                         189.476               4.756        0.248            6.312              1.152            5.023        0.000     0.036   207.002

The new clock-gate groups and the store and buffer entries, run
``release-1.5`` (gates, flops behind them, share of cycles enabled)::

    u_ingress0.u_word_gate                                     1     67   71.4%
    u_ingress1.u_word_gate                                     1     67   71.4%
    u_ingress0.g_entry[*].u_gate                              32   1216    2.2%
    u_ingress1.g_entry[*].u_gate                              32   1216    2.2%
    u_middle0.g_queue[*].u_queue_gate                          8    120    8.8%
    u_middle1.g_queue[*].u_queue_gate                          8    120    8.8%
    u_reorder1.g_source[*].u_valid_gate                        8     64    4.1%
    u_reorder0.g_source[*].u_valid_gate                        8     64    4.1%
    u_assign_table.g_entry[*].u_gate                          64    896    0.1%
    u_framer0.g_store[*].u_entry_gate                          7    245    0.0%
    u_framer1.g_store[*].u_entry_gate                          7    245    0.0%
    flops on the free-running clock: 983

Against the three named shares: the ingress buffers' register internal power
fell from 4.51 to 2.04 mW a tile (the entries' data inputs now move in one
bank of eight), the tile's clock tree buffers from 6.53 to 5.36 mW and the
spine's from 6.24 to 4.76 mW, and the tile's flops on the free-running clock
from 1,245 to 983 (flop clock pins 10.96 to 8.98 mW). The framer's register
internal power fell from 0.98 to 0.22 mW.

The changes
-----------

One rebuild took every change below; the specification's RTL freeze and
Clock tree sections give the reasons.

- ``ebs_ingress``: the word buffer's write word reaches one bank of eight
  entries at a time; the parse word and its CRC term load only with
  ``rx_valid``.
- ``ebs_framer``: the output store's entries see the framed word only while
  the store can be written.
- ``ebs_reorder``: one clock gate a source for the window's valid bits.
- ``ebs_middle``: one clock gate a queue for its pointers and count.
- Both levels' trees aim the leaves at 0.15 ns of slew at the slow corner
  (``-max_slew``); the tile's tree has 1,486 buffers (1,991 before), and
  the clock-pin slew is 94 ps in the tile and 87 ps at the top at the typical
  corner (limit 150 ps).
- The spine's delay chains are 4x buffers.

Judges
------

- The locked bench passes at both levels, and ``make sim`` passes.
- Coverage 100% of lines and branches at both levels.
- Mutants: tile 96.7% and 100% (93.3% and 100% by the locked bench alone,
  below release 1.4's 96.7%), top 93.3% and 95.0%, as in release 1.4. The changed RTL moved the tile's
  draw onto a window-state mutant that only changes when a fragment leaves,
  which the locked bench misses; the tile's directed bench
  ``tests/benches/ebs_tile_release_tb.sv``, an extra bench of the tile's
  configuration, catches it (run ``tile-func-1``: 93.3% without it; run
  ``tile-func-2``: 96.7% with it). The specification's Verification section
  and the README list the weakness.
- Equivalence: sign-off's equiv check passes at both levels, and ``make
  equiv-tile equiv-top`` proved each final netlist equal to its RTL (in CI).
- Gate-level simulation of the locked bench's twelve runs on the synthesized
  and the final netlist passes at both levels. Sign-off's gate-level check
  takes the design's own bench, so the tile's directed bench ran on the RTL
  and its mutants only.

Everything else held
--------------------

============================================== =============== ===============================================
target                                         limit           release 1.5
============================================== =============== ===============================================
flat setup, slow corner with 5% OCV            0               +0.435 ns
flat hold, slow and fast                       0               +0.258 ns, +0.078 ns (+0.106 ns on a hub to
                                                               tile boundary path)
tap arrival spread                             0.1 ns          0.005 ns slow, 0.006 ns fast
insertion delay to any flop                    5.1 ns          2.846 ns slow, 1.278 ns fast
core skew, SRAM clock pins included            0.6 ns          0.459 ns slow, 0.227 ns fast
SRAM clock advance                             0.3 ns          0.210 ns slow, 0.085 ns fast, at most
hold buffers, share of cell area               under 2%        tile 1.020%, top 1.032%, block 1.021%
tile to tile through either crossbar           4 cycles        3 registers on every path
release decision                               one cycle       one register stage, met with +0.435 ns or more
static IR drop                                 1.5%, 1.5%      tile 0.097%, top 0.686%
DC current density                             LEF limits      tile 28.8%, top 22.3% of the limit at most
throughput                                     7.99            8.00 words a cycle
tile utilization in the frozen outline         62% +- 1        61.65%; die, tile outline and pins unchanged
spares                                         1%, 150 um      tile 1,059 (3.44%), worst 129.6 um; top 1,320
                                                               (6.56%), worst 126.7 um; revision field 0x02,
                                                               38.7 um from a cluster at most
scan shift through every chain                 pass            tile and top pass
four-state run, no unknown control output      pass            RTL and final netlists pass
router DRC, kit DRC, LVS                       0, clean        0, clean at both levels
cells at synthesis                             about 133,000   21,628 a tile and 14,772 in the spine; sign-off
                                                               counts 95,718 logic cells over all levels
============================================== =============== ===============================================

Worst paths
-----------

Flat over both levels (``make checks``, ``build/checks/flat``), the three
worst paths of each check, one of each path that the four tiles repeat:

===== ============= ======= ======================================================== =================
check corner        slack   start -> end                                             unit
===== ============= ======= ======================================================== =================
setup slow          +0.435  u_tile0/u_reorder0.u_window.u_macro/B_DOUT[3] ->          reorder: window
                            u_reorder0.read_data_q[3]/D                              SRAM read
setup slow          +0.437  u_tile1/u_reorder0.u_window.u_macro/B_DOUT[1] ->          same
                            u_reorder0.read_data_q[1]/D
setup slow          +0.438  u_tile0/u_reorder0.u_window.u_macro/B_DOUT[2] ->          same
                            u_reorder0.read_data_q[2]/D
hold  slow          +0.258  u_counters.gen_port[1].gen_counter[0].low[7]/Q ->        spine counters,
                            u_counters.gen_port[0].gen_counter[4].low[6]/SCD          scan path
hold  slow          +0.260  u_tile0/u_middle0.tag_write_data_q[0]/Q ->               middle: tag SRAM
                            u_middle0.u_tag_ram.u_macro/A_DIN[0]                     write data
hold  slow          +0.267  u_counters.gen_port[1].gen_counter[0].low[4]/Q ->        spine counters,
                            u_counters.gen_port[0].gen_counter[4].low[3]/SCD          scan path
hold  fast          +0.078  u_tile0/u_ingress0.g_entry[8].data_q[24]/Q ->            ingress buffer,
                            u_ingress0.g_entry[14].data_q[24]/SCD                    scan path
hold  fast          +0.083  u_tile1/u_middle0.tag_write_data_q[8]/Q ->               middle: tag SRAM
                            u_middle0.u_tag_ram.u_macro/A_DIN[8]                     write data
hold  fast          +0.087  u_counters.gen_port[1].gen_counter[0].low[7]/Q ->        spine counters,
                            u_counters.gen_port[0].gen_counter[4].low[6]/SCD          scan path
===== ============= ======= ======================================================== =================

What would be tried next on each:

- The window SRAM's read into ``read_data_q`` is the macro's 6.56 ns access
  time and a short wire; the SRAM clock advance (0.210 ns at most, budget
  0.3 ns) could give the window macros more, or the capture flops a
  stronger cell at the pin.
- The counters' scan hops (``SCD``) hold by the chain's own order; a chain
  reordered by place or one delay cell on the hop would add margin.
- The tag SRAM's write data hold is the budgeted delay cell on each input
  (specification, section Memories); one more delay cell on those inputs, or
  the flow's hold margin into the macro pins raised above 0.1 ns, would add
  margin.
- The ingress buffer's fast-corner scan hop is the shortest hop of the
  chain; the flow's hold repair keeps 0.1 ns in hand at the slow corner and
  leaves 0.078 ns at the fast one, so a hold margin at the fast corner
  would be the first try.

Bench runs that fail
--------------------

``make sim`` runs the bench through the make include's ``simulate_bench``,
which fails unless the run's last line is BENCH PASS and no BENCH FAIL is
printed. On a scratch copy with one RTL line broken (the framer's CRC not
inverted, ``rtl/ebs_framer.sv``), ``make sim`` stopped with exit 2 after
``test workload: too many errors`` and BENCH FAIL; the clean tree passes.

The routed tile
---------------

.. image:: ../doc/pictures/ebs_tile_routed_1.5.png
   :alt: the routed tile of release 1.5

The routed tile of this run (``make tile-pictures``, scaled by ``make
doc-pictures``).

CI
--

CI at ``01fa59b`` from a fresh clone with an empty ``HOME`` (``.ci/run``),
alone on the machine, passed in 1,717 s, 28.6 minutes (run ``ci-1.5``): the
self-test, sign-off's lock, design, bench, coverage and mutants of both
levels (tile mutants 96.7%, top 93.3%), both flows to GDS with their
floorplan checks, equivalence of both final netlists and sign-off's early
runs.

Runs of the branch
------------------

On the working build, before the release run: ``tile-func-1`` and
``top-func-1`` (sign-off's lock, design, bench, coverage and mutants on the
new RTL; tile mutants 93.3%, top as release 1.4), ``power-tile-1`` and
``power-top-1`` (sign-off's power, slack, clocks and electrical on the
rebuilt layouts: 47.369 mW a tile, 17.526 mW of spine cells), ``tile-func-2``
(the same as ``tile-func-1`` with the tile's directed bench: mutants 96.7%),
and a gate-level run of the tile with the directed bench configured (24 of 24
passed). ``power-1.4-locked``: release 1.4 rebuilt at ``10b575e`` and its
power on the locked bench's workload (above).

Differences and notes
---------------------

- ``runs/signoff.csv`` holds the figures that the run wrote for both levels;
  its ``ebs_top_eco`` rows are release 1.4's, from the ECO's configuration,
  which left the branch.
- The bench runs took 64 s (tile) and 50 s (top), against the 40 s that the
  sign-off command asks for (``signoff/pending``).
