Top and slice grids: static drop at the bumps
=============================================

The sign-off drop of top_final_6, fed at the bumps (run top_ir_signoff_1),
was 8.53% on VDD and 3.23% on VSS against the top's share of 2%. The runs
below reproduce that figure with an analysis of our own, trace it to the way
the slices were fed, and give the grid that replaced it at both levels
(commits 5bf1d60 and 5cf2d6e).

1. The analysis
---------------

A script of our own runs OpenROAD's ``analyze_power_grid`` (release 26Q2, the
one that sign-off runs) on the top's layout with the kit's resistances as
sign-off takes them (M7 to M9 0.401 ohm a square, V6 and V7 8.2 ohm, V8
6.3 ohm a cut). Each cell draws the power of the sign-off run's power table,
each slice draws 104.9 mW on its instance, and the sources are the points of
``signoff/hje_top_bumps.toml`` that lie on an M9 strap of their net. On the
layout of top_final_6 it gives the sign-off figure within 0.3 mV.

==============================  ==================  ==================
Analysis of top_final_6         VDD                 VSS
==============================  ==================  ==================
Sign-off, top_ir_signoff_1      53.7 mV (8.53%)     20.4 mV (3.23%)
Own script                      53.4 mV (8.47%)     20.1 mV (3.19%)
==============================  ==================  ==================

Both put the worst VDD point in ``u_slice5`` and the worst VSS point in
``u_slice6``. The own script used 1,409 of the 1,466 VDD points, since the
VDD straps of top_final_6 still stopped 12 um above the south edge.

2. Cause
--------

The analysis puts a slice's current on the middle and the two ends of each
of its M6 pin stripes. Its current file for ``u_slice5`` shows up to 7.7 mA
on each of 22 VDD stripes, 4.3 to 4.7 mA of it at the stripe's middle, and
none on the other 16, which no stack reached, because an M8 strap of VSS lay
over them where they crossed the M9 straps. The middle of each stripe was 15.8 um of
0.288 um M6 (1.3 ohm per um) from the nearest VDD stack::

    M6,236.0940,311.9370,M6,254.0160,311.9370,2.093e-03
    M6,254.0160,311.9370,M6,269.8060,311.9370,2.357e-03

The current reached M9 only at the stacks under the M9 straps, so M8 carried
none of it sideways.

3. Grid changes
---------------

The grid changes at both levels are given in the table below.

=============  =================================================================
Level          Change
=============  =================================================================
Slice          M6 supply stripes 0.544 um wide (from 0.288), the widest of the
               kit's width table, VDD and VSS 2.7 um apart (from 0.096 um), 5.4
               um a net as before
Top, slices    Pairs of 0.288 um M7 straps every 4.892 um, one pair astride each
               slice's middle and one near each end. An M8 strap 1.7 um wide
               over every M6 stripe of the same net. Stacks at every crossing:
               V6 bar cuts as wide as the strap, 0.078 um apart; V7 and V8 at
               0.078 and 0.114 um. The stacks from M6 straight to M9 are gone
Top, core      M8 straps 8.75 um apart per net (from 17.5)
Drop run       Each slice loaded on its instance and the kit's resistances set,
               as in sign-off; bump points only on straps of the bump lattice
=============  =================================================================

A 0.544 um M7 strap would take square V6 cuts inside it, which break
V6.M7.AUX.2 (the deck flagged all 36 cuts of a test crossing); bar cuts as
wide as a 0.288 um strap meet it. The M8 straps over the stripes need the two
nets half a pitch apart in the slice, since wide M8 wants 1.0 um of spacing.

4. Steps
--------

Each step was analysed with the own script on top_final_6's cells and power,
with the committed grid generated again by the flow's own commands and the
slice drawn with 0.544 um stripes. The table gives the worst drop, and that
of the slices and of the strip apart.

===========================================  ==========  ==========  ===========  ===========
Grid                                         VDD (mV)    VSS (mV)    Slices (mV)  Strip (mV)
===========================================  ==========  ==========  ===========  ===========
Committed before (5bf1d60^)                  59.8        27.0        59.8 / 27.0  16.6 / 11.8
M7 pairs of 0.544 um, M8 over the stripes    16.6        11.8        6.0 / 3.8    16.6 / 11.8
M7 pairs of 0.288 um, M8 over the stripes    16.6        11.8        5.2 / 2.8    16.6 / 11.8
The same, core M5 straps of 0.216 um         10.5        8.8         5.2 / 3.0    10.5 / 8.8
The same, core M8 at 8.75 um (5bf1d60)       7.6         8.5         5.3 / 3.0    7.6 / 8.5
===========================================  ==========  ==========  ===========  ===========

Once the slices were fed, the strip became the worst place: a clock buffer
at the south edge (317.3, 1.4) dropped 16.6 mV, 9.0 mV of it on the 12 um of
M5 strap up to the first VDD strap on M8. Halving the core's M8 pitch took
it to 7.6 mV. The committed grid reaches 1.20% on VDD and 1.36% on VSS.

The floorplan's drop run had put bump points on M9 straps that the grid
generator adds in the channels between the slices (VDD at x = 507.4 um, VSS
at 170.6, 336.5 and 510.0 um), where the package has no bumps. Those 234 of
the 3,121 sign-off points are gone (commit 5c4993f), and the worst drop of
the floorplan did not move.

5. Slice
--------

The slice was built with the new grid from the RTL of commit 5bf1d60 (make
slice in a build of its own, 3 minutes on 8 threads). Its outline came out
158.112 x 209.520 um, 4.3 um taller than before, from that RTL. The router
ended with 0 violations, and M6 carries 82,887 um of signal wire (85,053
before). A sign-off run of its ir, routing and drc checks passed::

    PASS  routing      6 of 6 items passed, 380 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 1258 s
          note: 43865 markers lie in 12 rules that stock blocks break too, and are not judged

==============================  ===============  ===============
Slice                           Before           New grid
==============================  ===============  ===============
Sign-off drop VDD / VSS         0.70% / 0.76%    0.72% / 0.65%
Flow's setup SS / hold FF (ps)  +11.5 / +3.6     +8.4 / +9.4
Router violations               0                0
==============================  ===============  ===============

The two columns come from different RTL, so the timing is given only to show
that the slice still closes. A second build from the RTL of commit 5cf2d6e
also routed with 0 violations (SS +7.8 ps, FF hold +8.5 ps). The unjudged markers grew from 34,346 to 43,865, most of them V5.M6.AUX.2 (9,773
to 16,417): the M5 to M6 vias on the wider stripes are arrays of square cuts
where the 0.288 um stripes took bar cuts.

6. Top floorplan
----------------

The top's floorplan, global route and drop run (make top-floorplan
top-groute top-ir) ran with that slice's abstract. The table compares the
two M7 pitches that were tried, with each slice at the plan's 112 mW and the
strip's 53 mW spread over its cells.

================================  ===============  ===============
Floorplan                         M7 at 9.784 um   M7 at 4.892 um
================================  ===============  ===============
Flow's drop run VDD / VSS         7.80 / 8.35 mV   6.90 / 6.61 mV
OpenROAD on the same placement    5.53 / 5.21 mV   5.37 / 5.21 mV
M7 straps a slice                 34               66
Most nets across a slice on M7    930              857
Edges over adjusted capacity      1,555            1,534
================================  ===============  ===============

On the second slice build the drop run gave the same 6.90 and 6.61 mV, and
``make check-bumps`` passed (2,887 points).

No gcell edge is over its real capacity (laypnr: all have free tracks), and
none of those over the adjusted capacity lies over a slice. The busiest
strip cuts carry 952 nets on M4 (1,800 tracks) and 670 on M6 (1,350). The
66 straps take about 450 of a slice's 2,470 M7 tracks.

The deck, run on the grid of the 4.892 um floorplan (M5 to M9 of the whole
die), found no V6.S, M6.W.2, M7.W.2, V6.M7.AUX.2 or M8 spacing marker. It
found V5.M6.AUX.2 and V7.M8.AUX.2, which sign-off did not judge in
top_final_8, and one M9.S.8 at the die's west edge, between a VDD and a VSS
strap 0.8 um wide and 0.56 um apart that the generator adds in the 5.2 um
margin. The committed grid had the same two straps.

Not checked
-----------

No top layout was routed with the new grid, so its sign-off drop, its
routing over the slices and its detailed DRC are not known. The two drop
tools disagree on the floorplan (laypnr's run gives up to 1.5 mV more); only
the own OpenROAD script was compared with sign-off. The M9.S.8 marker at
the west edge is not fixed. The slice ran from the RTL of commit 5bf1d60,
not the one being changed now.
