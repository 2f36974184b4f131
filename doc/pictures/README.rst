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
``ebs_block_layout.png``        the assembled block, every level of cells drawn (the GDS view
                                of run release-1.3)
``ebs_top_layout.png``          the routed top, the layout of run release-1.3
``ebs_top_hub_congestion.png``  the global router's congestion marks around the hub, same layout
``ebs_tile_routed.png``         the routed tile, the layout of run release-1.3
``ebs_tile_spares.png``         the same tile with its 72 spare clusters highlighted
``ebs_tile_grt_congestion.png`` the tile's global-route congestion, same layout
=============================== ==============================================================
