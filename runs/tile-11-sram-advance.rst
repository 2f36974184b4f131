Tile: SRAM clock advance and the flat checks on sign-off's parasitics
=====================================================================

The flat checks over both levels had read the flow's own SPEF of each level,
which the router extracts with 2 ohm on every via. Sign-off extracts the same
layouts again, with each cut layer's resistance from the technology LEF, and
its help on levels advises its SPEF of each corner for a flat run of one's
own. Read that way, the layouts of run ``top-route-closure`` missed two
targets that the flow's SPEF had met.

A third extraction, the router's own with the LEF's via resistances and
1.12 times the capacitance for max RC, read the tile's worst setup path at
-0.003 ns, where sign-off reads +0.084 ns, and a sampled port net 15% heavier
than sign-off's extraction. The views and the flat checks therefore take
sign-off's parasitics (``make views`` runs its parasitics check on each
level), and the router's extraction is not used for either.

The misses were the SRAM clock advance, 0.339 ns at one tag SRAM against the
plan's 0.3 ns, and the core-domain skew with every SRAM clock pin, 0.641 ns
against the 0.6 ns limit. Both come from the SRAM clock taps: the window that
``flow/ebs_tile/sram_clock.tcl`` chooses the taps by is set on placement
estimates (0.12 to 0.28 ns), and after repair and routing the advance came
out up to 0.12 ns larger. The window moved down by 0.06 ns (0.08 to 0.22 ns,
target 0.16 ns). The placement is unchanged, since the taps are chosen in the
clock tree step.

Both levels were rebuilt from that change and signed off with ``--record``
(runs ``tile-route-advance`` and ``top-route-advance``), and the project's
checks ran on the same layouts (run ``checks-advance``).

=========================================== ============== ==============
flat over both levels, sign-off's SPEF      before         after
=========================================== ============== ==============
setup, slow corner                          +0.083 ns      +0.239 ns
hold, slow corner                           +0.246 ns      +0.236 ns
hold, fast corner                           +0.042 ns      +0.034 ns
hold, hub register to tile, fast corner     +0.050 ns      +0.034 ns
core-domain skew, slow corner               0.641 ns       0.480 ns
SRAM clock advance, slow corner             0.339 ns       0.282 ns
insertion delay to the latest flop          3.033 ns       2.948 ns
tap arrival spread, slow corner             12 ps          12 ps
hold-buffer share, tile / top / block       1.22 / 1.34 /  1.15 / 1.64 /
                                            1.24%          1.21%
=========================================== ============== ==============

On the tile alone, sign-off's setup slack rose from +0.084 ns to +0.241 ns
and its hold slack from +0.042 ns to +0.074 ns. The worst setup path is still
the release loop (``u_reorder0.read_source_q`` to ``word_flags_q``), and the
worst hold path is a write data input of a data SRAM. The SRAM read paths
lose up to 0.06 ns, and the worst of them has +0.406 ns. The top's hold
share rose from 1.34% to 1.64%, within the 2% limit; its cause was not traced.

Not checked here: the figures above are from one build each way; the release
run repeats the second from an empty build folder.
