Layout pictures
===============

These pictures are generated. ``make tile-pictures`` and ``make
top-pictures`` draw them into
``build/ebs_tile/pictures`` and ``build/ebs_top/pictures`` (``flow/ebs_tile/pictures.tcl`` and
``flow/ebs_top/pictures.tcl``), ``scripts/layout_picture.py`` draws the
assembled block from its GDS view, and ``make doc-pictures`` scales the
copies kept here. The README shows ``ebs_block_layout.png``; the records
*Release 1.6*, *Release 1.5* and *Release 1.4* show ``ebs_tile_routed.png``,
``ebs_tile_routed_1.5.png`` and ``ebs_top_eco_nets.png``.

=============================== ==============================================================
file                            content
=============================== ==============================================================
``ebs_block_layout.png``        the assembled block, every level of cells drawn (the GDS view
                                of run release-1.6)
``ebs_top_layout.png``          the routed top, the layout of run release-1.6
``ebs_top_hub_congestion.png``  the global router's congestion marks around the hub, same layout
``ebs_tile_routed.png``         the routed tile, the layout of run release-1.6
``ebs_tile_spares.png``         the same tile with its 74 spare clusters highlighted
``ebs_tile_grt_congestion.png`` the tile's global-route congestion, same layout
``ebs_tile_routed_1.5.png``     the routed tile, the layout of run release-1.5
``ebs_top_eco_nets.png``        the 37 nets that ECO 2 changed, highlighted on Metal1 to Metal3
                                over the band of the top that holds them, west half above east
                                half (the ECO's layout of run release-1.4; drawn at commit
                                ``10b575e`` by ``make eco-pictures``, which left with the ECO
                                stage)
=============================== ==============================================================
