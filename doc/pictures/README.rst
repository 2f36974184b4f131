Layout pictures
===============

These pictures are generated. ``make tile-pictures`` and ``make
top-pictures`` draw them into ``build/ebs_tile/pictures`` and
``build/ebs_top/pictures`` (``flow/ebs_tile/pictures.tcl`` and
``flow/ebs_top/pictures.tcl``), and ``make doc-pictures`` scales the copies
kept here.

=============================== ==============================================================
file                            content
=============================== ==============================================================
``ebs_top_layout.png``          the routed top (run top-route-first)
``ebs_top_hub_congestion.png``  the global router's congestion marks around the hub, same run
``ebs_tile_routed.png``         the routed tile (run tile-route-signoff)
``ebs_tile_grt_congestion.png`` the tile's global-route congestion, same run
=============================== ==============================================================
