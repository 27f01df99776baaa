Top closure 5: sign-off's extraction, the south row's crossings and the south edge's drop
=========================================================================================

These runs start from x25 (commit ea2bde3), which make built again on a new
machine with the figures of release_signoff_2 at every stage (final -38.0
ps at SS in the flow). ``signoff run --only parasitics,slack,electrical,ir``
on that build (run so_x25) gave the figures of release_signoff_2 again:
setup -62.1 ps over 431 endpoints, 859 slew pins, VDD drop 2.49%.

1. Why the flow reads 24 ps better than sign-off
------------------------------------------------

The routed netlist of x25 was timed in OpenSTA, one corner (SS), with the
committed SDC, once with the router's own extraction of the ECO stage and
once with the SPEF of the sign-off run. The results are given in the table
below.

===========================  ============  ===========  ================
Parasitics                   Setup (ps)    TNS (ns)     Slew pins (SS)
===========================  ============  ===========  ================
Router's extraction          -34.9         -8.26        not counted
Sign-off's extraction        -62.1         -11.50       859
===========================  ============  ===========  ================

Sign-off extracts in OpenROAD, which takes each straight wire as one
resistor and puts the couplings along it at one of its ends. The net from
``load_slew27620`` (BUFx10) to ``load_slew27621`` on the worst path, which
runs 160 um on M7, reads as follows.

===========================  ===========  =======  ============  ===============
Parasitics                   Load (fF)    Nodes    Elmore (ps)   Slew at load
===========================  ===========  =======  ============  ===============
Router's extraction          54.3         65       82.3          215.6 ps
Sign-off's extraction        61.9         12       94.8          354.7 ps
===========================  ===========  =======  ============  ===============

In sign-off's SPEF one resistor of 2,176 ohm carries the whole M7 run, and
the couplings of that run sit at its far node. The router's extraction
gives the same total resistance in many pieces. Setting the cuts' sign-off
resistance on the technology changed nothing in the router's extraction,
and its older extraction engines gave 58.4 fF. The flow's
repairs therefore aim at timing that sign-off does not read. The ECO stage
now writes the routed top as DEF, extracts it in OpenROAD as sign-off does
(``flow/top/extract.tcl``) and reports it (``eco_signoff`` in the ECO log),
so that every build shows the figures that sign-off will read.

2. Slew over the south row
--------------------------

All 847 nets behind the 859 slew pins of so_x25 are 206 to 353 um long
(median 221 um), and nearly all run from the strip's north edge (y = 88 to
92 um) to the row channel (y = 301 to 308 um) over a south slice. 4,396
nets cross the south row in all, on M7 alone, at about half of its tracks.
Over a slice no repeater can stand, and most of each net's 60 fF is
coupling to the crossing nets beside it. In sign-off's SPEF the slews of
those loads are spread as given in the table below (x25).

===============  ===========
Slew over        Pins
===============  ===========
200 ps           2,786
250 ps           2,170
280 ps           1,470
320 ps           859
===============  ===========

Halving every wire's resistance in a copy of that SPEF (and adding 10% of
capacitance) left 16 pins over 320 ps and setup at -23.9 ps, so the wires'
RC sets both. The attempts below gave the crossing nets room on M7 with a
non-default rule that keeps the next track free (0.096 um of spacing). M7
allows widths of 0.032 and 0.16 um only, and a 0.16 um wire takes about
four tracks, so widening was not tried.

==================================  ======  ===============================================
Attempt                             Nets    Result
==================================  ======  ===============================================
Rule on M5 to M7, x25's ECO          1,450   global route overflow 14,894, then the detailed
database, pins over 280 ps                  router stayed at about 15,000 violations;
                                            stopped
Rule on M7, x25's ECO database,      1,141   0 violations; sign-off's extraction: setup
pins over 300 ps                            -45.7 ps, 726 slew pins (nets that the reroute
                                            moved now read over 320 ps)
Second round on that database,       887     the router stayed at about 4,700 violations;
pins over 300 ps                            stopped
Rule on M7 in the flow (x27), pins   about   the router stayed at about 5,550 violations;
over 300 ps                          1,300   stopped
Same, pins over 320 ps, at most      915     the router stayed at about 2,130 violations;
1,000 (x27b)                                stopped
==================================  ======  ===============================================

The rule helps the nets that it is given (the net above fell from 61.9 to
34.4 fF and from 94.8 to 51.2 ps) but M7 over the south row has no room
for it on enough of them, and the flow does not carry it. What remains is
to cut the number of crossing nets or to register each crossing at both
ends, which changes the architecture.

A round of setup repair on sign-off's extraction (x25's ECO database) took
the worst from -62.2 to -49.7 ps by resizing 9 cells and added 567 hold
buffers; a second round changed nothing (the repair priced further steps
above their gain). It is not in the flow.

3. The ready inputs
-------------------

After the crossings, the ready inputs of the pin stages are the largest
class in sign-off's extraction (with the rule of section 2 on x25:
``m_axi_wready`` 262 endpoints at -45.7 ps, ``m_axi_awready`` 32 at -24.8,
``m_axi_arready`` 54 at -22.3, ``res_ready`` 24 at -14.7). The input delay
of 355 ps counts from the late arrival at the reference register
(``u_axi.u_write.u_fifo.g_ring.g_entry[1].stored[187]``, 790.7 ps at SS),
and the W head captures on its early arrival, 686.2 ps. The two clock paths
part after ``clkbuf_10_0_0_clk`` (528 ps), and no reconvergence credit
applies between a reference pin and a capture, so the derates alone cost
about 53 ps. The head's path to ``m_axi_wdata`` has +86.1 ps, so its clock
could come later, but the clocks check holds the registers of port paths
within 5% of the period (35 ps) of the mean.

4. The south edge's drop
------------------------

In the voltage file of so_x25 the drop exceeds 2% only in the strip's lowest
15 um between x = 250 and 425 um, where the input and output pin stages
stand. It rises from about 4 mV at y = 15 um to 15.7 mV at the edge, and
varies by only about 1 mV between neighbouring M5 straps. VDD's lowest M8
strap stood at y = 12.3 to 13.9 um, since both M8 sets started with VSS
(VSS at 3.6 and 8.0 um), so the cells below it were fed along the M5 straps.
The second set now starts with VDD (VDD at 8.0 and 12.3 um, VSS at 3.6 and
16.7 um). A single extra VDD strap with ``-nets VDD`` was not drawn by the
grid generator at any offset tried.

5. Build x28
------------

x28 (commit fdf529a) is x25 with the south M8 set starting with VDD and
the ECO stage reporting sign-off's extraction. The new grid moved the
placement, and the flow's figures changed with it, as given in the table
below (SS, ps).

=====  ==========  ======  ==============  ===============  =======  =========================
Run    Placement   Tree    Global route    Detailed route   ECO      ECO in sign-off's
                           (repaired)                                extraction
=====  ==========  ======  ==============  ===============  =======  =========================
x25    +33.2       -68.6   -86.3 (-60.9)   -42.3            -38.0    not measured
x28    +36.2       -28.1   -62.1 (-71.9)   -36.2            -6.6     -61.0, TNS -3.9 ns,
                                                                     930 slew pins
=====  ==========  ======  ==============  ===============  =======  =========================

x28 has 117,479 cells and 10,065 hold buffers (x25: 122,111 and 13,747) and routes with no violation. The
flow's -6.6 ps stands against -61.0 ps in sign-off's extraction, the gap of
section 1. ``signoff run --only
parasitics,slack,electrical,ir,gatesim,clocks,routing,lvs,grid`` on x28
(run so_x28, ``-j 8``) gave::

    FAIL  gatesim      24 of 25 items passed
          fail pending/*: nothing fails under the pending row hje_top:gatesim: remove the row
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 930 pins over; worst rebuffer34823/A 0.7052 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.052881 ns (at least 0), u_column3.beat_chain[35]$_DFF_P_/QN
          to u_column2.beat_chain[35]$_DFF_P_/D; 300 of 76294 endpoints miss, by 3.33 ns in all

The drop check had run its VDD analysis when this was recorded, and its
log reads::

    Worstcase IR drop: 1.00e-02 V
    Percentage drop  : 1.59 %

at ``clkbuf_leaf_2__041055_`` (284.8, 0.27), against 15.7 mV (2.49%) on
x25. The check then ended::

    PASS  clocks       16 of 16 items passed
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row hje_top:ir: remove the row

VSS reads 1.80% (11.4 mV). Both rails are within 2%, so the drop's pending
row is removed. The routing check had not ended when this was recorded.

Hold is met at every corner (+39.5 ps at SS, +22.8 at TT, +14.1 at FF).
Against x25 the failing endpoints fall from 431 to 300, TNS from -12.6 to
-3.3 ns and the worst from -62.1 to -52.9 ps, while the slew pins rise from
859 to 930. The gate-level check passed all 24 runs with the fixed bench,
so its pending row is removed. Flat timing on so_x28's parasitics and the
slice's (``checks/flat_timing.py`` with the run's netlist and SPEF) gave
setup -61.0 ps at SS (TNS -7.9 ns) and hold -2.0 ps at FF, on
``u_axi.u_read_request.u_out.data[2]`` to the output ``m_axi_arlen[2]``,
whose budget counts from the mean of all registers when the slices' are
timed too. DRC and the checks not named above were not run on x28.

6. Gate-level failure
---------------------

The failure of run cases at seed 3 on the routed netlist of release 1.0 was
a testbench fault, not a netlist one (Testbench, section 5). The case
later_overflow_spills chose its empty bucket before its random builds, and
one of them could land there. The inputs of the failing run, replayed into
the RTL and the synthesized netlist, gave the same outputs cycle for cycle.
The bucket is now chosen after the builds.
