Tile: a wider corridor beside the tag macros
============================================

The global route of the placement at a window of 12 was tightest in the 40 um
corridor between the 512x32 column and the lower tag macro, where the middle
stages' spine ports reach their pin channel. One run widened the corridor to
80 um, which moved the tag pair east.

============================= ================ ================
figure                        corridor 40 um   corridor 80 um
============================= ================ ================
setup WNS, placed             -0.32 ns         0.00 ns
edges over adjusted capacity  1234             1344
tracks over, all free         2692             2232
share of the die above 100%   1.0%             1.2%
least core width              1215.51 um       1255.83 um
============================= ================ ================

The wider corridor moved the tightest area to the west end of the reorder
pair's channel and gave the placement a different draw, but the least core
that holds the column, the corridor and the tag pair grew to 1255.83 um, more
than the tile's share of the die (1237.88 um). Once the cell area comes down
to fit the outline, that geometry could not shrink to it, so the least
corridor stays at 40 um. The 40 um run was rebuilt afterwards byte for byte.
A later run gives the corridor a share of whatever width the core has beyond
the least one (record *Tile: the RTL at a window of 8*).
