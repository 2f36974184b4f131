run,level,stage,worst_setup_ns,tns_ns,worst_hold_ns,overflow_tracks,drc,cell_area_um2,record
top-grt-hub-registers,ebs_top,global route,-,-,-,170497,-,-,ebs_top-first-global-route.rst
top-grt-hub-cones,ebs_top,global route,-,-,-,143832,-,240606,ebs_top-first-global-route.rst
top-grt-counter-region,ebs_top,global route,-,-,-,6850,-,263856,ebs_top-first-global-route.rst
top-grt-pin-order-b,ebs_top,global route,-,-,-,6207,-,264502,ebs_top-first-global-route.rst
top-grt-first,ebs_top,global route,0.71,0.00,-1.06,13147,-,287113,ebs_top-first-global-route.rst
top-grt-rtl-ready,ebs_top,global route,-1.67,-1.95,-0.84,27288,-,287617,ebs_top-first-global-route.rst
tile-synth,ebs_tile,synthesis,0.05,-,-,-,-,537839,tile-01-first-placement.rst
tile-place-rebuffered,ebs_tile,placement,-5.65,-1038.99,-,-,-,704345,tile-01-first-placement.rst
tile-place-timing-driven,ebs_tile,placement,-4.17,-3432.67,-,-,-,-,tile-02-timing-driven-placement.rst
tile-place-wirelength,ebs_tile,placement,-0.47,-14.93,-,-,-,-,tile-03-sram-capture.rst
tile-place-anchored,ebs_tile,placement,-0.32,-3.46,-0.66,-,-,693616,tile-04-placed.rst
tile-cts-trial,ebs_tile,clock tree,0.30,0.00,0.07,-,-,725101,tile-04-placed.rst
tile-grt-trial,ebs_tile,global route,-,-,-,2692,-,726870,tile-04-placed.rst
tile-place-corridor-80,ebs_tile,placement,0.00,0.00,-,-,-,-,tile-05-corridor.rst
tile-grt-corridor-80,ebs_tile,global route,-,-,-,2232,-,-,tile-05-corridor.rst
tile-place-reset-to-1,ebs_tile,placement,-1.03,-13.01,-,-,-,-,tile-06-window-8.rst
tile-place-window-8,ebs_tile,placement,-1.47,-44.17,-,-,-,642370,tile-06-window-8.rst
tile-cts-window-8,ebs_tile,clock tree,0.23,0.00,0.08,-,-,675205,tile-06-window-8.rst
tile-grt-window-8,ebs_tile,global route,-,-,-,3925,-,-,tile-06-window-8.rst
tile-place-shared-corridor,ebs_tile,placement,-0.90,-26.35,-0.45,-,-,641421,tile-06-window-8.rst
tile-cts-shared-corridor,ebs_tile,clock tree,0.27,0.00,0.09,-,-,672226,tile-06-window-8.rst
tile-grt-shared-corridor,ebs_tile,global route,-,-,-,2424,-,-,tile-06-window-8.rst
top-grt-crossbar-arms,ebs_top,global route,-,-,-,15502,-,-,ebs_top-first-global-route.rst
top-grt-record,ebs_top,global route,0.36,0.00,-0.82,9937,-,283965,ebs_top-first-global-route.rst
tile-place-outline-7mm2,ebs_tile,placement,-1.42,-37.06,-,-,-,640608,tile-07-outline.rst
tile-cts-outline-7mm2,ebs_tile,clock tree,0.02,0.00,0.10,-,-,680542,tile-07-outline.rst
tile-grt-outline-7mm2,ebs_tile,global route,-,-,-,15133,-,-,tile-07-outline.rst
tile-place-outline-derived,ebs_tile,placement,-0.90,-26.35,-,-,-,641421,tile-07-outline.rst
tile-cts-outline-derived,ebs_tile,clock tree,0.27,0.00,0.10,-,-,672226,tile-07-outline.rst
tile-grt-outline-derived,ebs_tile,global route,-,-,-,3019,-,-,tile-07-outline.rst
top-grt-pin-order-c,ebs_top,global route,-,-,-,24358,-,-,ebs_top-first-global-route.rst
tile-place-record,ebs_tile,placement,-0.46,-2.00,-,-,-,655234,tile-08-routed.rst
tile-cts-record,ebs_tile,clock tree,0.40,0.00,0.10,-,-,-,tile-08-routed.rst
tile-grt-record,ebs_tile,global route,0.45,0.00,-,2918,-,-,tile-08-routed.rst
tile-cts-hold-margin-15,ebs_tile,clock tree,0.40,0.00,0.15,-,-,-,tile-08-routed.rst
tile-route-record,ebs_tile,detailed route,0.44,0.00,0.01,0,0,697942,tile-08-routed.rst
top-place-tile-1377,ebs_top,placement,-2.75,-131.45,-,-,-,284704,top-02-real-tile.rst
top-grt-tile-1377,ebs_top,global route,-2.90,-9.56,-0.86,27744,-,267235,top-02-real-tile.rst
top-place-real-tile,ebs_top,placement,-4.69,-289.13,-,-,-,282965,top-02-real-tile.rst
top-grt-real-tile,ebs_top,global route,-2.18,-107.53,-0.76,47290,-,296640,top-02-real-tile.rst
top-grt-order-b,ebs_top,global route,0.34,0.00,-,14608,-,-,top-03-centre-crossing.rst
top-grt-west-region,ebs_top,global route,-5.72,-84.18,-,223762,-,-,top-03-centre-crossing.rst
top-grt-read-register,ebs_top,global route,-2.74,-21.52,-,36874,-,-,top-03-centre-crossing.rst
top-grt-arms-scan,ebs_top,global route,-1.73,-2.85,-,18955,-,-,top-03-centre-crossing.rst
top-grt-centre-clear,ebs_top,global route,-0.18,-0.18,-,12999,-,-,top-03-centre-crossing.rst
top-grt-side-split,ebs_top,global route,0.97,0.00,-,5687,-,-,top-03-centre-crossing.rst
top-grt-returns-east,ebs_top,global route,0.75,0.00,-,1662,-,-,top-03-centre-crossing.rst
top-grt-radius-500,ebs_top,global route,0.71,0.00,-,283,-,-,top-03-centre-crossing.rst
top-route-first,ebs_top,detailed route,0.70,0.00,-,634,0,-,top-03-centre-crossing.rst
tile-route-signoff,ebs_tile,sign-off,0.08,0.00,0.04,-,0,699970,signoff-01-first-full-pass.rst
top-route-signoff,ebs_top,sign-off,0.07,0.00,0.02,1938,0,365832,signoff-01-first-full-pass.rst
tile-grt-7mm2-before,ebs_tile,global route,-2.79,-35.50,-,18116,-,691622,tile-09-area-recovery.rst
tile-grt-7mm2-recovered,ebs_tile,global route,0.15,0.00,-,11118,-,662261,tile-09-area-recovery.rst
tile-grt-recovered-derived,ebs_tile,global route,-0.07,-0.09,-,3275,-,669597,tile-09-area-recovery.rst
tile-grt-placeable-share,ebs_tile,global route,-0.58,-40.46,-,7920,-,681497,tile-10-placeable-area.rst
tile-grt-placeable-smallest,ebs_tile,global route,-0.45,-1.96,-,3873,-,697898,tile-10-placeable-area.rst
top-grt-read-west,ebs_top,global route,-,-,-,153306,-,-,top-04-closure.rst
top-grt-read-by-side,ebs_top,global route,-0.22,-,-,205,-,-,top-04-closure.rst
top-route-closure,ebs_top,sign-off,0.44,0.00,0.08,198,0,369922,top-04-closure.rst
tile-route-closure,ebs_tile,sign-off,0.08,0.00,0.04,-,0,699970,top-04-closure.rst
tile-route-advance,ebs_tile,sign-off,0.24,0.00,0.07,-,0,694171,tile-11-sram-advance.rst
top-route-advance,ebs_top,sign-off,0.74,0.00,0.07,-,0,373977,tile-11-sram-advance.rst
checks-advance,both,project checks,0.24,0.00,0.03,-,-,-,tile-11-sram-advance.rst
checks-closure,both,project checks,0.08,0.00,0.04,-,-,-,tile-11-sram-advance.rst
checks-router-spef,both,project checks,-0.003,-,-,-,-,-,tile-11-sram-advance.rst
views-magic-rules,ebs_tile,extraction,-8.95,-,-,-,-,-,tile-11-sram-advance.rst
release-1.0,both,sign-off,0.24,0.00,0.03,-,0,-,release-1.0.rst
lock-handoff,both,lock,-,-,-,-,-,-,tile-11-sram-advance.rst
top-htree-leaves,both,project checks,0.24,0.00,0.03,-,-,-,top-12-htree-leaves.rst
top-signoff-leaves,ebs_top,sign-off (drc stopped),0.74,0.00,0.08,-,0,373298,top-12-htree-leaves.rst
mutants-survivors-tile,ebs_tile,bench coverage mutants,-,-,-,-,-,-,-
mutants-survivors-top,ebs_top,bench coverage mutants,-,-,-,-,-,-,-
bench-lost-word,ebs_tile,bench,-,-,-,-,-,-,bench-13-lost-word-link-lag.rst
tile-signoff-1.1,ebs_tile,sign-off,0.24,0.00,0.07,-,0,694171,top-12-htree-leaves.rst
top-signoff-1.1,ebs_top,sign-off,0.74,0.00,0.08,-,0,373298,top-12-htree-leaves.rst
checks-1.1,both,project checks,0.24,0.00,0.03,-,-,-,top-12-htree-leaves.rst
bench-quiet-1.1,ebs_tile,bench,-,-,-,-,-,-,bench-13-lost-word-link-lag.rst
release-1.1,both,sign-off,0.24,0.00,0.07,-,0,-,release-1.1.rst
ci-1.1,both,ci,-,-,-,-,-,-,release-1.1.rst
eco-1,ebs_top_eco,layout ECO,0.74,0.00,0.09,-,0,-,eco-1.rst
release-1.2,all,sign-off,0.24,0.00,0.07,-,0,-,release-1.2.rst
ci-1.2,all,ci,-,-,-,-,-,-,release-1.2.rst
eco-bench-2,ebs_top_eco,bench,-,-,-,-,-,-,eco-1.rst
release-1.2.1,all,sign-off,0.24,0.00,0.07,-,0,-,release-1.2.1.rst
ci-1.2.1,all,ci,-,-,-,-,-,-,release-1.2.1.rst
spares-tile-1,ebs_tile,sign-off,0.27,0.00,0.04,-,0,713203,spares-1.3.rst
spares-tile-2,ebs_tile,sign-off,0.19,0.00,0.03,-,-,-,spares-1.3.rst
spares-tile-5,ebs_tile,sign-off,0.24,0.00,0.08,-,-,-,spares-1.3.rst
spares-tile-6,ebs_tile,route,0.12,0.00,0.04,-,0,-,spares-1.3.rst
spares-top-7,ebs_top,route,0.72,0.00,0.06,-,0,-,spares-1.3.rst
tile-signoff-1.3,ebs_tile,sign-off,0.24,0.00,0.08,-,0,709405,spares-1.3.rst
top-signoff-1.3a,ebs_top,sign-off,0.67,0.00,0.08,-,3,386382,spares-1.3.rst
ci-1.3a,both,ci,-,-,-,-,-,-,spares-1.3.rst
top-drc-1.3,ebs_top,drc,-,-,-,-,0,-,spares-1.3.rst
release-1.3,all,sign-off,0.24,0.00,0.08,-,0,-,release-1.3.rst
ci-1.3,both,ci,-,-,-,-,-,-,release-1.3.rst
eco2-layout-1,ebs_top_eco,layout ECO,-,-,-,-,0,-,eco-2.rst
eco2-layout-2,ebs_top_eco,layout ECO,0.68,0.00,0.04,-,0,-,eco-2.rst
eco2-layout-3,ebs_top_eco,layout ECO,-,-,-,-,0,-,eco-2.rst
eco2-layout-4,ebs_top_eco,layout ECO,-,-,-,-,-,-,eco-2.rst
eco2-layout-5,ebs_top_eco,layout ECO,-,-,-,-,-,-,eco-2.rst
eco2-layout-6,ebs_top_eco,layout ECO,-,-,-,-,0,-,eco-2.rst
eco2-layout-7,ebs_top_eco,layout ECO,0.68,0.00,0.04,-,0,-,eco-2.rst
eco2-layout-8,ebs_top_eco,layout ECO,0.68,0.00,0.04,-,0,-,eco-2.rst
eco2-bench,ebs_top_eco,bench,-,-,-,-,-,-,eco-2.rst
eco2-signoff-a,ebs_top_eco,sign-off,0.67,0.00,0.08,-,0,386382,eco-2.rst
eco2-signoff-b,ebs_top_eco,sign-off,0.67,0.00,0.08,-,0,386382,eco-2.rst
eco2-equiv-bad,ebs_top_eco,equivalence,-,-,-,-,-,-,eco-2.rst
ci-1.4a,both,ci,-,-,-,-,-,-,eco-2.rst
release-1.4a,all,sign-off,-,-,-,-,-,-,eco-2.rst
ci-1.4,both,ci,-,-,-,-,-,-,release-1.4.rst
release-1.4,all,sign-off,0.24,0.00,0.08,-,0,-,release-1.4.rst
ci-1.4c,both,ci,-,-,-,-,-,-,release-1.4.rst
tile-func-1,ebs_tile,sign-off,-,-,-,-,-,-,release-1.5.rst
top-func-1,ebs_top,sign-off,-,-,-,-,-,-,release-1.5.rst
power-tile-1,ebs_tile,sign-off,0.43,0.00,0.08,-,-,703035,release-1.5.rst
power-top-1,ebs_top,sign-off,0.57,0.00,0.09,-,-,384990,release-1.5.rst
tile-func-2,ebs_tile,sign-off,-,-,-,-,-,-,release-1.5.rst
release-1.5,all,sign-off,0.43,0.00,0.08,-,0,-,release-1.5.rst
power-1.4-locked,ebs_tile,sign-off,-,-,-,-,-,-,release-1.5.rst
ci-1.5,both,ci,-,-,-,-,-,-,release-1.5.rst
views-1.5.1,ebs_top,views,-,-,-,-,-,-,release-1.5.1.rst
views-1.5-flat,ebs_top,views,-,-,-,-,-,-,release-1.5.1.rst
views-1.5.1-bad,ebs_top,views,-,-,-,-,-,-,release-1.5.1.rst
resets-1.5,ebs_top,project checks,-,-,-,-,-,-,release-1.5.1.rst
release-1.5.1,all,sign-off,0.43,0.00,0.08,-,0,-,release-1.5.1.rst
ci-1.5.1,both,ci,-,-,-,-,-,-,release-1.5.1.rst
ci-readme,both,ci,-,-,-,-,-,-,release-1.5.1.rst
ci-1.6-2906cd9,both,ci (failed in the checks' self-test),-,-,-,-,-,-,release-1.6.rst
release-1.6-2906cd9,all,stopped at the views,-,-,-,-,-,-,release-1.6.rst
release-1.6a,all,sign-off (checks failed on the SRAM clock advance),0.35,0.00,0.07,-,0,-,release-1.6.rst
ci-1.6a,both,ci,-,-,-,-,-,-,release-1.6.rst
release-1.6-39d0e73,all,stopped in the tile's global route,-,-,-,-,-,-,release-1.6.rst
ci-1.6-39d0e73,both,stopped in the tile's sign-off,-,-,-,-,-,-,release-1.6.rst
release-1.6,all,sign-off,0.29,0.00,0.07,-,0,-,release-1.6.rst
ci-1.6,both,ci,-,-,-,-,-,-,release-1.6.rst
resets-1.6,ebs_top,project checks (reset reach),-,-,-,-,-,-,release-1.6.rst
ci-1.6-alone,both,ci,-,-,-,-,-,-,release-1.6.rst
release-1.6.1-0076fc5,all,stopped in the tile's global placement,-,-,-,-,-,-,release-1.6.1.rst
ci-1.6.1-0076fc5,both,stopped in the tile's early sign-off,-,-,-,-,-,-,release-1.6.1.rst
flat-diodes,ebs_top,project checks on release-1.6's build,0.29,0.00,0.07,-,-,-,release-1.6.1.rst
release-1.6.1,all,sign-off,0.29,0.00,0.07,-,0,-,release-1.6.1.rst
ci-1.6.1,both,ci,-,-,-,-,-,-,release-1.6.1.rst
checks-1.6.1-head,ebs_top,project checks on release-1.6.1's build,0.29,0.00,0.07,-,-,-,release-1.6.1.rst
views-stamp-1.6.1,ebs_top,views (stamp test on release-1.6.1's build),-,-,-,-,-,-,release-1.6.1.rst
ci-1.6.1-6485816,both,stopped in the early sign-off groups,-,-,-,-,-,-,release-1.6.1.rst
ci-1.6.1-head,both,ci,-,-,-,-,-,-,release-1.6.1.rst
