Top: first global route on the tile's own views
===============================================

The top was taken through synthesis (the tile as a black box), the floorplan,
placement, the H-tree with the spine's clock trees and setup repair, and a
first global route, at 8 threads, on the routed tile's abstract and timing
views in place of the placeholder. The floorplan now takes the die from the
tile's LEF size, two tiles, an arm of about 150 um and margins of 10 um each
way, and only warns where the die exceeds the specification's 7 mm2.

Views
-----

The tile's views changed while this work ran, so two runs stand here.

================== ======================= ===========================
run                 tile (um)               die (um, mm2)
================== ======================= ===========================
top-grt-real-tile   1388.16 x 1387.26       2946.72 x 2948.40, 8.688
top-grt-tile-1377   1377.60 x 1375.92       2925.60 x 2925.72, 8.559
================== ======================= ===========================

``top-grt-real-tile`` is the run of record. It used the tile's views as
they stood after the latest tile build. ``top-grt-tile-1377`` used views
of the outline in the tile's outline record, built again from the working
copy of the RTL by the project's tile targets, because the top's synthesis
target depends on the tile's views and rebuilt them. Both tiles have the
same pin order.

Both dies exceed the specification's 7 mm2, a listed miss that follows the
tile's outline. The arms came out at 150.24 um (vertical) and 151.20 um
(horizontal), every rx and tx pin stands over its tile pin (592 pins), and
the grid dropped onto the tiles' straps (152 keep-outs released). The grid's
connection was not checked in these runs.

Results
-------

Placed timing is at the slow corner with ideal clocks. Timing after the
global route has propagated clocks, the tree and setup repair, and
estimates from the global routes. Cell area is the spine's standard cells.

====================================== ================== ==================
figure                                  top-grt-real-tile  top-grt-tile-1377
====================================== ================== ==================
cells after synthesis                   14,546             14,649
setup WNS, placed (slow)                -4.69 ns           -2.75 ns
setup TNS, placed (slow)                -289.13 ns         -131.45 ns
failing endpoints, placed (slow)        262                128
cell area, placed                       282,965 um2        284,704 um2
setup WNS after the global route        -2.18 ns           -2.90 ns
setup TNS after the global route        -107.53 ns         -9.56 ns
hold WNS after the global route (fast)  -0.35 ns           -0.43 ns
hold WNS after the global route (slow)  -0.76 ns           -0.86 ns
hold buffers (share of instances)       3 (0.02%)          5 (0.03%)
overflow, gcell-edge tracks             47,290             27,744
largest overflow H / V                  26 / 24            23 / 25
wire                                    3,062,973 um       2,548,366 um
====================================== ================== ==================

Hold repair was not run, as in the first route of the top, so the few hold
buffers are those that setup repair added.

Worst paths
-----------

At placement the worst paths of both runs are the recovery of the counters
from the synchronized core reset (``u_reset.u_core_sync.q`` to the
counters' reset pins, -4.69 ns in the run of record, 234 endpoints) and the
read path from the held apb address to ``u_apb_regs.core_read_data``
(-2.06 ns, 28 endpoints). Both still fail after the tree in the run of
record (-0.98 ns, 131 endpoints, and -1.10 ns, 4 endpoints), where repair
closed them on the placeholder.

After the global route the worst clk path of the run of record runs from a
tile output of ``u_tile1`` to the deliver hub register
``u_deliver.path_out[10]`` (-2.18 ns, 45 clk endpoints fail). In the other
run it runs from ``u_slot.spread_select[10]`` to the spread hub register
``u_spread.path_out[143]`` (-2.90 ns), where one four-input gate drives a
detoured wire of 0.26 pF and takes 3.71 ns.

Hold fails on 953 clk endpoints at the fast corner (run of record), worst
from ``u_assign.trigger_event`` to ``u_assign.asg_event``, and in the other
run from the spread hub registers into the tile's ``xs_in`` pins, which
now rest on the tile's own hold arcs.

Clock tree
----------

====================================== ================== ==================
figure                                  top-grt-real-tile  top-grt-tile-1377
====================================== ================== ==================
trunk                                   3 x 484.4 um       3 x 480.9 um
branch                                  769.2 um           763.9 um
spine taps, registers and gates         6, 1,072           7, 1,072
tap arrivals, slow (u_tile0 to 3)       0.897 0.895 0.897  0.865 0.875 0.865
                                        0.895 ns           0.874 ns
tap spread, slow / fast                 1.9 / 2.5 ps       9.9 / 10.5 ps
tap arrivals, fast                      0.442 0.439 0.442  0.425 0.435 0.425
                                        0.440 ns           0.435 ns
====================================== ================== ==================

The arrivals are those that ``flow/ebs_top/taps.tcl`` reports after the
global route, well within the target of 100 ps. The spine's registers are
still not balanced to the tiles: their latency runs up to 3.02 ns at the
slow corner against 0.40 ns at the tile pins, the late ones behind the
counters' clock gates.

Congestion
----------

The route of record overflows by 47,290 tracks, 4.8 times the
placeholder's 9,937, and the tightest gcell (831% of capacity) lies at the
inner corner of ``u_tile0``. Of the 42,452 tracks that the router's report
lists, 19,830 lie in the arms within 350 um of the centre, 4,439 over the
tiles within 100 um of their inner corners and 18,086 over the tiles
further along the arms. Only 97 lie in the arms beyond the hub, and 25,543
of them are horizontal. In the other run the share over the tiles lay
mostly within 300 um of the tile edges, on horizontal layers.

The real tile does not have the pin order that the hub was tuned for (order
B of the first global route of the top). Each crossbar has its outputs on
one edge and its inputs on the other, ``xs_out`` and ``xd_in`` on the local
east edge, ``xs_in`` and ``xd_out`` on the local south edge, so the spread
crossbar faces both arms and every crossbar wire turns a tile corner. The
status and credit returns are split the same way (``vq_out`` south,
``vq_in`` and ``cr_*`` east). The local south edge holds pins up to 690 um
from the inner corner (the assignment, configuration, event and test pins),
beyond the 500 um of the specification, section Floorplan.

Pictures of the run of record, drawn by ``flow/ebs_top/pictures.tcl`` from
the DEF of the global route in the build folder's ``pictures``:
``ebs_top_layout.png``, ``ebs_top_hub.png``, ``ebs_top_hub_density.png``
(no density data was drawn), ``ebs_top_congestion.png`` and
``ebs_top_hub_congestion.png``. The congestion marks cover the whole hub and
bands over the tiles' edges beside the vertical arm.

Sign-off's early run
--------------------

The early run on the placed DEF of the run of record could not run with the
project's sign-off configuration, because the tile has no typical timing
view. On the placed DEF of the other run, before the tile's views stood at
the configured path, it passed lock, exceptions and constrained and failed sdc: no port
budget covers the scan ports in the functional mode, nor any port in the
shift mode. A configuration written outside the project, with the tile's
views and the slow view standing in for the typical one, passed lock,
constrained (19 items) and exceptions (3 items). With port budgets for
those ports, at the values that the constraints give, sdc failed only on
the tiles' derates, which it judged as for a typical view only, an effect
of the stand-in. The constraints were not changed, since every finding
lies in the configuration and no change to the constraints would clear
one without weakening them.

Open
----

- The hub overflows by 47,290 tracks with the real tile's pin order. The
  tile's spine pins need order B (each crossbar's pins on one edge) and all
  spine pins within 500 um of the inner corner, or the hub needs a new plan.
- Setup fails after the tree (-2.18 ns) and the reset recovery and the apb
  read path fail even after repair.
- The spine's trees are not balanced to the tiles, and hold is not repaired.
- The sign-off configuration needs a typical view of the tile and port
  budgets for the scan ports and the shift mode.
- Only one draw of the placer was run for each set of views. Detailed
  routing, the antenna diodes and the grid's check were not run.
