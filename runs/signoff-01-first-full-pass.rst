First full pass: sign-off of both levels
========================================

Both levels were built from committed files in the build folder, the tile
with the routed repair's margins of commit f6a51ad, the top on that tile
with the changes up to commit b0e457e, and the sign-off command ran whole
on each with ``--record``. Excerpts of both reports are in
``signoff/reports``.

Sign-off
--------

=============================== ====================== ======================
figure                          tile-route-signoff      top-route-signoff
=============================== ====================== ======================
verdict                         SIGNOFF PASS            SIGNOFF FAIL
checks passed                   28                      28
setup, slow corner              +0.084 ns               +0.068 ns
hold, fast corner               +0.042 ns               +0.019 ns
power on the workload           53.3 mW                 230.7 mW
static drop                     0.17%                   0.21%
kit DRC, router violations      0, 0                    0, 0
LVS                             clean                   clean (tiles by their
                                                        own run)
cells                           21,224                  14,626 (94,304 over
                                                        all levels)
coverage, lines and branches    99.7%, 99.6%            99.8%, 99.7%
mutants, all and control        93.3%, 95.0%            93.3%, 90.0%
=============================== ====================== ======================

The top failed electrical on nine crossbar select pins at 2.586 ns against
the 2.507 ns slew limit, and on the 592 chip-side ports, which meet the
tiles' pins with no buffer between, and clocks on the port-register skew
(0.70 ns against 0.5 ns). All three are rows in ``signoff/pending``; the
slew row was added after the run, and ``signoff run --only electrical``
then ended OPEN. The run before it, on the top of commit cae93f9, had also
failed crossings (the register file's crossings were unlisted), eight west
port buffers that repair had removed, and one tile pin 0.9 fF over its
load limit; those were mended.

Earlier whole runs found faults that the flow's own reports did not show,
each fixed before this pass: a data SRAM clocked from a gated tree (rtl and
equiv), a tile net routed 1,646 um round a crowded place (slack), scan
inputs without buffers (electrical), and H-tree cells named like their nets,
which made the top's netlist unreadable.

Project checks (make-checks)
----------------------------

``make -k checks`` on the same layouts; a failing figure stops the rest of
its recipe, so the top's last four checks were run from the same commands
by hand.

================================ ============ ==================== ======
check                            limit        figure               result
================================ ============ ==================== ======
scan shift, tile (4 chains)      all shift    1,827 to 1,828 flops pass
scan shift, top (8 chains)       all shift    90 to 7,311 flops    pass
four-state, RTL and netlists     none unknown none unknown         pass
crossbar path registers          4            3                    pass
hold-buffer share, tile          2%           1.22%                pass
hold-buffer share, top           2%           3.70%                fail
tile utilization                 62%          61.38%               pass
plain channels                   50 um        10.81 um (tile)      pass
tap arrival spread (flat)        0.1 ns       0.018 ns             pass
insertion delay (flat)           5.1 ns       3.193 ns             pass
core-domain skew (flat)          0.6 ns       1.243 ns             fail
SRAM clock advance (flat)        0.3 ns       0.344 ns             fail
flat setup, slow                 0            +0.325 ns            pass
flat hold, slow and fast         0            +0.187, +0.056 ns    pass
boundary hold, fast              0            +0.158 ns            pass
current density, tile and top    LEF limits   24.3%, 30.6%         pass
================================ ============ ==================== ======

Open
----

- The core-domain skew and the port-register skew come from the counters'
  gated trees, up to 3.19 ns, and the crossbar hub registers, from 1.95 ns,
  while the spine's taps are balanced on the mean only.
- The top's hold buffers are 3.70% of its cell area.
- The die is 8.77 mm2 against 7 mm2.
