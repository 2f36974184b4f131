Power of release 1.4 by unit and kind
=====================================

Before any change for release 1.5, the power of release 1.4's two layouts on
the sign-off workload (``+test=workload +seed=1``, 79.0 us at 7.81 ns, with
the typical corner and extracted parasitics) is split by unit and by kind.

Inputs
------

- Tile: sign-off's power and activity results of run ``release-1.3``
  (tile DEF ``3d79172e``, which is release 1.4's tile byte for byte), 54.094
  mW, as in run ``release-1.4``.
- Top: sign-off's power and activity results of the ECO top in the working
  build (DEF ``d64aba55``, release 1.4's top), 235.212 mW with the four tiles,
  equal to run ``release-1.4``'s figure to 0.001 mW. Sign-off adds each
  tile's power from its own run; the spine's own cells give 18.836 mW.
- ``scripts/power_table.py`` on sign-off's ``power/instances.tsv``, the
  workload's pin activity and each level's final netlist. A cell without a
  hierarchical name goes to the unit of the first named cell that it drives.
  A flop's clock-pin share is its clock pin's toggle rate times 23.38 fJ (tile)
  or 21.64 fJ (top), the median of internal power over clock toggles of the
  flops whose output never toggled; the rest of a flop's internal power is
  register internal, and its output wire's switching counts as logic and wires.
- ``scripts/sram_use.py`` on the RTL of commit ``ef09f18`` (release 1.4's
  function) for each SRAM port's enabled and used cycles.

Tile (mW)
---------

::

    unit              clock tree buffers  clock gates  flop clock pins  register internal  logic and wires  SRAM macros   leakage     total
    middle                         0.000        0.104            2.575              0.478            1.446       11.453     0.002    16.058
    reorder                        0.000        0.309            1.910              0.358            1.152       10.040     0.002    13.771
    ingress                        0.000        0.193            3.562              4.526            2.712        0.000     0.003    10.997
    clock tree                     6.536        0.000            0.000              0.000            0.000        0.000     0.001     6.537
    framer                         0.000        0.047            0.804              0.983            1.182        0.000     0.001     3.017
    port registers                 0.000        0.000            1.847              0.283            0.824        0.000     0.000     2.954
    assignment table               0.000        0.123            0.277              0.061            0.296        0.000     0.001     0.758
    spares                         0.000        0.000            0.000              0.000            0.000        0.000     0.000     0.000
    physical cells                 0.000        0.000            0.000              0.000            0.000        0.000     0.000     0.000
    total                          6.536        0.776           10.975              6.690            7.613       21.493     0.010    54.094

Top (mW)
--------

::

    unit                   hardened tiles  clock tree buffers  clock gates  flop clock pins  register internal  logic and wires  SRAM macros   leakage     total
    tiles                         216.376               0.000        0.000            0.000              0.000            0.000        0.000     0.000   216.376
    crossbars                       0.000               0.000        0.000            4.088              1.091            4.142        0.000     0.001     9.322
    H-tree and clock tree           0.000               6.244        0.000            0.000              0.000            0.000        0.000     0.001     6.245
    counters                        0.000               0.000        0.235            0.769              0.038            0.050        0.000     0.002     1.095
    return networks                 0.000               0.000        0.000            0.706              0.017            0.063        0.000     0.000     0.786
    slot counter                    0.000               0.000        0.000            0.406              0.022            0.138        0.000     0.000     0.565
    ports                           0.000               0.000        0.000            0.000              0.000            0.379        0.000     0.000     0.379
    reset                           0.000               0.000        0.000            0.173              0.005            0.001        0.000     0.000     0.178
    assignment                      0.000               0.000        0.003            0.104              0.007            0.007        0.000     0.000     0.121
    register file                   0.000               0.000        0.008            0.074              0.001            0.002        0.000     0.000     0.085
    physical cells                  0.000               0.000        0.000            0.000              0.000            0.000        0.000     0.031     0.031
    tile pins                       0.000               0.000        0.000            0.000              0.000            0.028        0.000     0.000     0.028
    spares                          0.000               0.000        0.000            0.000              0.000            0.000        0.000     0.000     0.000
    total                         216.376               6.244        0.246            6.320              1.181            4.809        0.000     0.036   235.212

By kind, over the block: the four tiles' SRAM macros 86.0 mW (36.6%), flop
clock pins 50.2 mW (21.4%), clock tree buffers and gates 35.7 mW (15.2%),
logic and wires 35.3 mW (15.0%), register internal 27.9 mW (11.9%),
leakage 0.08 mW.

Clock-gate groups
-----------------

Gates, flops behind them, and the mean share of cycles in which each gate is
enabled (its gated clock's toggles against the clock's), tile:

::

    u_middle0.u_pointer_gate                                   1    120   70.8%
    u_middle1.u_pointer_gate                                   1    120   70.8%
    u_framer0.u_out_gate                                       1     36  100.0%
    u_framer1.u_out_gate                                       1     36  100.0%
    u_reorder1.u_arrive_gate                                   1     49   71.2%
    u_reorder0.u_arrive_gate                                   1     49   70.3%
    u_ingress0.u_fragment_gate                                 1     43   71.6%
    u_ingress1.u_fragment_gate                                 1     43   71.6%
    u_middle0.u_data_write_gate                                1     41   71.4%
    u_middle1.u_data_write_gate                                1     41   71.4%
    u_ingress0.g_entry[*].u_gate                              32   1216    2.2%
    u_ingress1.g_entry[*].u_gate                              32   1216    2.2%
    u_ingress0.u_stage_gate                                    1     33   71.6%
    u_ingress1.u_stage_gate                                    1     33   71.6%
    u_framer1.u_fragment_gate                                  1     33   69.1%
    u_framer0.u_fragment_gate                                  1     33   68.3%
    u_middle0.u_data_capture_gate                              1     32   70.1%
    u_middle1.u_data_capture_gate                              1     32   70.1%
    u_reorder1.u_data_gate                                     1     32   69.1%
    u_reorder0.u_data_gate                                     1     32   68.3%
    u_middle0.u_tag_write_gate                                 1     24   35.7%
    u_middle1.u_tag_write_gate                                 1     24   35.7%
    u_ingress0.u_credit_gate                                   1     32   24.3%
    u_ingress1.u_credit_gate                                   1     32   24.3%
    u_ingress0.u_send_gate                                     1     42   17.9%
    u_ingress1.u_send_gate                                     1     42   17.9%
    u_middle0.u_data_read_gate                                 1      9   70.2%
    u_middle1.u_data_read_gate                                 1      9   70.2%
    u_ingress0.u_write_ptr_gate                                1      6   71.6%
    u_ingress1.u_write_ptr_gate                                1      6   71.6%
    u_ingress0.u_free_ptr_gate                                 1      6   71.4%
    u_ingress1.u_free_ptr_gate                                 1      6   71.4%
    u_middle0.u_tag_read_gate                                  1      8   35.1%
    u_middle1.u_tag_read_gate                                  1      8   35.1%
    u_middle0.u_word0_gate                                     1     15   17.8%
    u_middle1.u_word0_gate                                     1     15   17.8%
    u_middle0.u_half0_gate                                     1     15   17.5%
    u_middle1.u_half0_gate                                     1     15   17.5%
    u_reorder1.u_release_gate                                  1     11   17.3%
    u_reorder0.u_release_gate                                  1     11   17.1%
    u_reorder1.g_source[*].g_entry[*].u_entry_gate            64    512    0.3%
    u_reorder0.g_source[*].g_entry[*].u_entry_gate            64    512    0.3%
    u_middle0.u_half1_gate                                     1      8   17.5%
    u_middle1.u_half1_gate                                     1      8   17.5%
    u_middle0.u_select_gate                                    1      7   17.6%
    u_middle1.u_select_gate                                    1      7   17.6%
    u_reorder1.g_next_pos[*].u_position_gate                   8     32    2.2%
    u_reorder0.g_next_pos[*].u_position_gate                   8     32    2.1%
    u_assign_table.g_entry[*].u_gate                          64    896    0.1%
    u_middle0.u_word1_gate                                     1      3   17.8%
    u_middle0.u_word2_gate                                     1      3   17.8%
    u_middle1.u_word1_gate                                     1      3   17.8%
    u_middle1.u_word2_gate                                     1      3   17.8%
    u_ingress0.u_evt_lo_gate                                   1      8    4.5%
    u_ingress1.u_evt_lo_gate                                   1      8    4.5%
    u_framer0.g_store[*].u_entry_gate                          7    245    0.0%
    u_framer1.g_store[*].u_entry_gate                          7    245    0.0%
    flops on the free-running clock: 1245

Top:

::

    u_counters.gen_port[*].gen_counter[*].u_low_gate          48    768    5.8%
    u_assign.u_gate                                            1     19    4.6%
    u_apb_regs.u_response_gate                                 1     32    1.0%
    u_apb_regs.u_read_gate                                     1     32    1.0%
    u_apb_regs.u_hold_gate                                     1     16    1.0%
    u_apb_regs.u_dest_enable_gate                              1      8    0.0%
    u_apb_regs.u_idle_limit_gate                               1      8    0.0%
    u_apb_regs.u_scratch_gate                                  1     32    0.0%
    u_counters.gen_port[*].gen_counter[*].u_high_gate         48    768    0.0%
    flops on the free-running clock: 1108

SRAM ports
----------

Every write port's enabled cycles carry a valid word, and every read port's
enabled cycles but a handful carry a read whose data is captured and leaves
as a valid word: over the 48 ports of the four tiles, 115 of 283,324 enabled
cycles carry no used access, 112 of them reads cut short by the workload's
two resets and 3 reads of pad words. By port (four tiles together): middle
data RAM A 71.3% enabled, all used; B 70.1%, 70.0% used; tag RAM A 35.7%, all
used; B 35.1%, 35.0% used; window A 69.7 to 70.3%, all used; B 67.7 to 68.3%,
67.6 to 68.3% used. So the macros' 21.5 mW a tile is access energy of the kit's
macros on real accesses, and no SRAM change is made.

Largest shares with a removable cause
-------------------------------------

Named from the tables above, before any change:

1. The ingress word buffers' data inputs: 3.87 mW of register internal power
   a tile (15.5 mW of the block). The 2 x 1,216 entry flops are clocked in
   2.2% of cycles, but their data inputs hang on one staged word that moves
   with every word accepted.
2. The clock tree's leaves, sized for the tree builder's default aim of 84 ps
   of slew at the registers: 6.54 mW of clock buffers a tile, 4.7 mW of them
   in the free-running tree (106 8x, 36 16x and 118 4x buffers, about eight
   registers each); in the spine, 1.5 mW in the 129 8x buffers of the delay
   chains that bring the spine's registers to the tiles' arrival.
3. Registers clocked in cycles in which their value cannot change: 1,245 of
   the tile's flops on the free-running clock. Among them the reorder
   windows' valid bits (2 x 64, changed only by their source's arrival or
   fourth read), the ingress parse word and CRC term (2 x 67, read only with
   a valid word), and, behind one gate for all eight queues, the middle
   stages' 2 x 120 queue pointers and counts.

The framer's output store is a smaller case of the first (0.8 mW a tile: 490
entry flops written in almost no cycle, whose inputs move with every word).
The crossbars' hub registers (736 flops, 9.3 mW with their wires) are left
as they are: their data is zero when a path is idle, and a hold there would
put a clock-gate enable at the end of the hub's 1.2 mm hop.
