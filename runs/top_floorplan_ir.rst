Top floorplan: grid-only static drop
====================================

The static drop of the top's grid from the bumps to the slices' M6 pins and
to the strip's cells, on the floorplan before the first placement, from
``make top-ir``. The load is the plan's: 6 mW for each ``fakeram_256x128``
and 4 mW for each ``fakeram7_64x256`` (56 mW a slice), 56 mW of logic a
slice and 53 mW of logic in the strip, 949 mW in all. VDD is 0.63 V (SS),
and the top's share of the drop is 2%, or 12.6 mV.

The analysis would take each slice's supply at a single point of the block,
so each slice is drawn instead by small loads on the M9 straps at its via
stacks (about 80 a rail and slice). Every load carries an equal share of the
slice's logic power, and each SRAM's power goes to the loads within half a
bump pitch of the SRAM, whose place comes from the slice's floorplan. The
strip's logic is spread over its cells by a plain placement, which puts more
cells into the channels than the timing-driven placement does.

Runs
----

The worst drop of each net in the three runs is given below.

===  =======  =======  ==========================================
Run  VDD      VSS      Grid and bumps
===  =======  =======  ==========================================
1    85.9 mV  60.8 mV  bump points at assumed strap offsets
2    44.7 mV  46.0 mV  bump points on the straps of their own net
3    10.0 mV   9.1 mV  M8 across the slices, bump rows centred
===  =======  =======  ==========================================

In the first run the bump points were placed where the settings put the VDD
straps, but the power grid generator had put the VSS straps there, so most
points missed a strap of their net. The bumps are now read from the M9
straps in the database.

In the second run the slices' loads dropped only 10.5 mV (1.7%), but cells
in the channels between columns dropped up to 44.7 mV, worst halfway between
the strip and the channel between the rows::

    y (um)   lowest VDD (V)   cells
       80        0.6126         561
      140        0.5875         504
      160        0.5853         518
      200        0.5879         548
      260        0.6111         164
      320        0.6280         148

The core grid's M8 straps stopped at every slice, so a channel's M5 straps
reached M9 only through short M8 pieces, and only where an M9 strap of their
net happened to cross the channel. Each row of slices now has M8 straps of
its own, on the same tracks as the core's, so M8 runs unbroken across the
die. The bump rows were also centred on the die: the last VSS row had been
33 um from the north edge, where the slices' loads then dropped 17.9 mV.

Result
------

Run 3 meets the top's share on both nets.

===  =======  =====  =====================================
Net  Worst    Share  Where
===  =======  =====  =====================================
VDD  10.0 mV  1.59%  load of ``u_slice0`` at (130, 236) um
VSS   9.1 mV  1.44%  load of ``u_slice7`` at (603, 463) um
===  =======  =====  =====================================

The strip's and channels' cells drop at most 9.1 mV on VDD and 6.4 mV on
VSS. The M8 straps (1.6 um, 17.5 um a rail) and the M9 straps (1.6 um, one
under each bump column, 35 um a rail) therefore stay as they are, with 0.4%
in hand.

Not checked
-----------

The drop inside the slices (their 1% share) is not part of this run. The
M8 and M9 resistances are the extraction rules' (the kit's LEF gives them
none), and the vias of the M6 to M9 stacks have not been checked against the
deck's spacing rules. The bumps are a model of the package, which has not
been chosen.
