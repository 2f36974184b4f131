Tile: SRAM clock advance and the flat checks on sign-off's parasitics
=====================================================================

The flat checks over both levels had read the flow's own SPEF of each level,
which the router extracts with the platform's layer settings, about 2 ohm on
every via. Sign-off extracts the same layouts again, with each cut layer's
resistance from the technology LEF (20 ohm on Via1), and its help on levels
advises its SPEF of each corner for a flat run of one's own. Read that way,
the layouts of run ``top-route-closure`` (rebuilt unchanged, run
``checks-closure``) kept the listed SRAM advance miss and added one: the
core-domain skew with every SRAM clock pin rose from 0.551 ns to 0.641 ns,
over the 0.6 ns limit.

Extraction
----------

Two other extractions were tried on the same layouts and dropped:

- The router's own extraction with the LEF's via resistances, and 1.12 times
  its capacitance for max RC, read the tile's worst setup path at -0.003 ns
  where sign-off reads +0.084 ns (run ``checks-router-spef``). On the sampled
  port net ``rx0_data[34]`` its capacitance was 2.56 fF against sign-off's
  2.22 fF.
- The kit's min, nominal and max OpenRCX rule files for another flow gave
  2.4 to 3.3 times the capacitance of the flow's rules, and the tile then
  missed setup by 6 to 9 ns (run ``views-magic-rules``).

The views and the flat checks therefore take sign-off's parasitics: ``make
views`` runs its parasitics check on each level and hands its SPEF of each
corner on.

SRAM clock taps
---------------

The advance comes from the SRAM clock taps. ``flow/ebs_tile/sram_clock.tcl``
chooses each SRAM's tap in the clock tree step, by placement estimates,
within a window of 0.12 to 0.28 ns (target 0.22 ns). Flat on the routed
layouts the worst advance came out at 0.339 ns, about 0.06 ns above the
window's top. The window moved down (0.08 to 0.22 ns, target 0.16 ns). The
tree step then estimated 0.14 to 0.17 ns at the slow corner, and flat on the
routed layouts the advance is 0.08 to 0.28 ns. The placement is unchanged.

Both levels were rebuilt from that change (commit ``8edd009`` with the
window of commit ``07ebebc``, which adds only a comment to it) and signed off
with ``--record`` (runs ``tile-route-advance`` and ``top-route-advance``),
and the project's checks ran on the same layouts (run ``checks-advance``).
The lock check was not applicable in those runs, which were made outside the
folder that holds the locked limits; ``signoff lock`` in the project folder
passed at commit ``655142f`` (run ``lock-handoff``).

=========================================== ============== ==============
flat over both levels, sign-off's SPEF      checks-closure checks-advance
=========================================== ============== ==============
setup, slow corner                          +0.083 ns      +0.239 ns
hold, slow corner                           +0.246 ns      +0.236 ns
hold, fast corner                           +0.042 ns      +0.034 ns
hold, hub register to tile, fast corner     +0.050 ns      +0.034 ns
core-domain skew, slow corner               0.641 ns       0.480 ns
SRAM clock advance, slow corner             0.339 ns       0.282 ns
insertion delay to the latest flop          3.033 ns       2.948 ns
tap arrival spread, slow corner             12 ps          12 ps
=========================================== ============== ==============

=========================================== ============== ==============
hold-buffer share of cell area (DEF)        checks-closure checks-advance
=========================================== ============== ==============
tile                                        1.22%          1.15%
top                                         1.34%          1.64%
whole block                                 1.24%          1.21%
=========================================== ============== ==============

On the tile alone, sign-off's setup slack rose from +0.084 ns to +0.241 ns
and its hold slack from +0.042 ns to +0.074 ns. The worst setup path is still
the release loop (``u_reorder0.read_source_q`` to ``word_flags_q``), and the
worst hold path is a write data input of a data SRAM. Paths launched by the
SRAMs lose up to 0.20 ns (``u_middle1.half1_q[2]``, from +2.059 to
+1.858 ns), and the worst of them, ``u_middle0.data_capture_q[7]``, lost
0.096 ns and has +0.406 ns. The top's hold share rose from 1.34% to 1.64%,
within the 2% limit; its cause was not traced. The routed tile now holds
5,799 um2 less cell area, 60.87% of its placeable area against the
project's 62% +- 1, and that miss is listed.

Not checked here: each column is one build; the release run repeats the
second from an empty build folder.
