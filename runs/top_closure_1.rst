Top closure 1: north-row drivers, placement regions, ECO stage
===============================================================

The runs below start from the netlist of top_final_8 and the slice that was
signed off at commit 2efc97f, with the floorplan of the committed flow. They
were judged at placement, after the clock tree and at global routing, and
the ones that promised more were routed. The clock tree of these runs is the
committed one of top_final_8 (about 300 ps of skew across the die), so the
figures after the tree show the placement's effect, not the tree's.

1. One driver for each north-row crossing (runs x1, x4, x7; dropped)
--------------------------------------------------------------------

In top_final_8 the repair buffered the north row's links in chains whose
buffers could stand only at the ends of the closed channels, and the chains
through the channel between ``u_slice2`` and ``u_slice3`` left 789 of the
router's 1,015 violations at its south end. 446 nets crossed that channel
at mid height, each between two repair buffers. The idea tried here was one
strong buffer (BUFx12f) for each of the 3,888 signals between the strip and
the north row, placed at the end away from the north slice's pin and fixed
there through the timed placement, with the long net held from repair until
global routing gave it its real layer (M7 over the south slice).

================  ============  ============  ============  ============
Run               Placement     After tree    Global route  Detailed route
================  ============  ============  ============  ============
top_final_8       -8.4 ps       -229.0 ps     -98.7 ps      42,241 markers
                                                            after its first
                                                            pass, 1,015 at end
x1: drivers       -244.9 ps     -503.4 ps     -483.7 ps     stopped
x4: drivers,      -26.2 ps      -267.0 ps     -455.5 ps     271,403, then
station bands                                               92,613; stopped
x7: drivers in    -85.9 ps      -181.2 ps     -524.1 ps     307,174; stopped
12 um of rows
================  ============  ============  ============  ============

The global router reported the cause each time::

    x4: 8% of the die asks for more than detailed routing can fill, up to 156% near (158.5, 95.8) um
    x7: 8% of the die asks for more than detailed routing can fill, up to 322% near (485.6, 297.5) um.
        With 81794 tracks over 115% and 3497 gcell edges short of free tracks, it is unlikely to close

The drivers and their vias up to M7 crowd the top rows of the strip (x4) or
the row channel (x7), and every crossing then needs its own M7 track above
its pin, which the pins' groups on the north slice's edge do not leave: in
x4, 12,688 of the 18,523 sampled markers after the second pass were M7
shorts over the south slices. The chains of top_final_8 reached some of
their tracks through the channels instead. The M7 width table offers 0.032
and then 0.16 um, so a wider rule for 900 crossings a column would take
about 4,300 of the 2,470 M7 tracks over a slice; none was tried. The idea
was dropped at global routing; its script is not in the flow.

2. Regions for the first placements, kept port buffers (run x9; adopted)
------------------------------------------------------------------------

Without the drivers, the run x9 kept four changes: every port keeps its own
buffer at its pin through all repairs (top_final_8 had lost those of
``apb_pwdata[8]`` and ``rst_n``); ``u_control`` and each column's stations
are gathered by regions under their column for the two global placements
only, and the regions are removed before repair, whose buffers join no
region; signal wires are estimated on M5 until global routing; M6 is kept
clear in a 0.2 um band under each slice's pin edge, where M6.AUX.3 fired 24
times; and ``rst_n`` is placed at the south end of the west edge (Design
Specification, section 6.3).

==========================  ================  ================
Figure                      top_final_8       x9
==========================  ================  ================
Placement, SS               -8.4 ps           +49.4 ps
After the tree, SS          -229.0 ps         -56.0 ps
                            (TNS -80.9 ns)    (TNS -6.6 ns)
Global route, repaired, SS  -98.7 ps          -100.7 ps
                            (TNS -56.8 ns)    (TNS -20.9 ns)
Detailed route, SS          -77.2 ps          -78.2 ps
                            (TNS -24.5 ns)    (TNS -5.1 ns)
Hold, SS / FF               +6.5 / -6.2 ps    +18.8 / +8.8 ps
Router violations           1,015             0
Cells                       127,621           126,988
Hold buffers                20,530            18,218
==========================  ================  ================

The router ended its 19 passes with no violation. The worst paths at the
tree are still the AXI write-ready port into ``u_axi.u_write`` (261 of 360
failing ends), which the clock tree sets (section 4).

3. ECO stage (runs x5 and x9)
-----------------------------

The ECO is now a stage of the flow between routing and fill. Each round
repairs setup, hold and slew on extracted wires, routes the changes and
extracts again, and a round that makes a figure worse is taken back. On
top_final_8's route (run x5) it mended FF hold from -10.4 to +1.7 ps in 12
minutes, kept setup at -69.5 ps, and left a database that extracts; rounds
2 and 3 were taken back because the route, which was not clean, gained
violations. On x9 it kept a round that cut the pins past their slew or load
limit from 239 to 204 and lost setup from -78.2 to -87.4 ps::

    RCX-0911 Round 4 kept: setup slack -87.420, total -5675.210, hold slack 8.775, pins at or over limits 1375.
    RCX-0952 204 pin(s) are past their library's limit of slew or load (239 when the repair began)

The stage therefore trades setup for slew when both fail. Whether sign-off
counts the same pins is checked in the sign-off run of the integrated build.

4. Not done in these runs
-------------------------

The clock tree, the new power grid and the slice with the reload in passes
were not in these runs; they join in the integrated build. No sign-off
check ran on x1 to x9 except where named.
