Layout pictures
===============

These pictures are generated. ``make tile-pictures`` and ``make
top-pictures`` draw them into ``build/ebs_tile/pictures`` and
``build/ebs_top/pictures`` (``flow/ebs_tile/pictures.tcl`` and
``flow/ebs_top/pictures.tcl``), ``scripts/layout_picture.py`` draws the
assembled block from its GDS view, and ``make doc-pictures`` scales the
copies kept here.

=============================== ==============================================================
file                            content
=============================== ==============================================================
``ebs_block_layout.png``        the assembled block, every level of cells drawn (run
                                checks-advance, the GDS view of run top-route-advance's layout)
``ebs_top_layout.png``          the routed top (run top-route-first)
``ebs_top_hub_congestion.png``  the global router's congestion marks around the hub, same run
``ebs_tile_routed.png``         the routed tile (run tile-route-signoff)
``ebs_tile_grt_congestion.png`` the tile's global-route congestion, same run
=============================== ==============================================================
