Top floorplan: global route at the busiest cuts
===============================================

A global route of the top floorplan with the stations and buses placed, from
``make top-groute``. The strip's logic is placed without timing repair, the
signal layers are M2 to M7 with the router's usual 25% reduction, and the
guides are counted at vertical cuts every 10 um through the strip (95 um
high, from the south edge to the south row of slices).

Cuts
----

The table gives the two busiest cuts of M4 and of M6, the strip's horizontal
layers for long wires, with the nets that cross each cut on that layer and
the layer's tracks in the strip's height.

=====  ======  ====  ======  ========
Layer  Cut     Nets  Tracks  Overflow
=====  ======  ====  ======  ========
M4     410 um   994    1980         0
M4     350 um   984    1980         0
M6     350 um   686    1485         0
M6     520 um   683    1485         0
=====  ======  ====  ======  ========

The busiest cuts lie under the probe and result pins (340 to 410 um), where
the crossbars meet the column stations. At about 1,000 nets on M4 and 690 on
M6 they use half of their tracks, so the strip of 95 um (larger than the
plan's 66 um because the slices are narrower and taller than first
estimated) has room for the buses, and the 110 um fallback is not needed.

Not checked
-----------

The count is by nets whose guides cross a cut, not by tracks that the
detailed router will use, and M2 is not counted. The clock and ``scan_en``
were routed unbuffered in this run. The channels between the slices were not
counted.
