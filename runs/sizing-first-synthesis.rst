Sizing at the first synthesis
=============================

The tile was synthesized at full size at three values of ``WINDOW``, with
registers kept, the slow corner's Liberty, the technology LEF and the tile's
functional constraints, before scan, clock tree and repair. The spine was
synthesized once with the tiles as black boxes.

======== ============== ================ ================ ================
WINDOW   cells a tile   registers a tile std-cell area    whole design
                                         a tile (um2)     (4 tiles + spine)
======== ============== ================ ================ ================
8        20,613         7,089            492,495          97,095
12       23,024         7,665            537,687          106,739
16       25,288         8,257            583,744          115,795
======== ============== ================ ================ ================

The spine counted 14,643 cells and 2,665 registers.

No value reaches the estimate of 133,000 cells. Flops take 70% of a tile's
standard-cell area: 1,505 in each ingress (its 32-word buffer), about 1,045
in each reorder unit at a window of 12, 904 in the assignment table, 348 in
each middle stage and 324 in each framer. Scan adds about 15 um2 to each flop.

At a window of 12 the placed tile needed 693,616 um2 of cells (record *Tile:
placement of record*). The largest tile that fits the 7 mm2 die, with 150 um
arms and 10 um margins, is 1237.88 um square, which leaves about 0.80 mm2 of
placeable area beside 0.718 mm2 of macros. So the cells would fill about 87%
of it at 12 and more than all of it at 16, while the specification asks for
62%. The area binds before the cell estimate, and ``WINDOW`` is set to 8, the
smallest value that keeps full rate. The design's planned size is corrected to
about 97,000 cells at synthesis. The tile's utilization against the 7 mm2
outline stays an open miss, listed in ``signoff/pending``.
