Top closure 6: strip-to-strip paths through the row channel, and the ready inputs
==================================================================================

These runs start from x28 (commit fdf529a, run record top_closure_5).
Each build was made whole by ``make top`` from the slice's signed-off views.
The figures below come from the flow's logs. The column "sign-off's
extraction" is the ECO stage's own extraction of the routed top in
OpenROAD with sign-off's settings (``eco_signoff`` in the ECO log, see
top_closure_5, section 1), timed with the committed SDC at SS. It is the
project's own figure, not a sign-off run: ``signoff run`` was not run on
any build of this record.

1. What the failing endpoints of so_x28 were
--------------------------------------------

The 300 endpoints that failed setup in so_x28 were timed again in OpenSTA
on that run's netlist and SPEF (SS, committed SDC) and grouped by the
units of their start and end points, as given in the table below.

==================================  =========  ==========  ==============================================
Class                               Endpoints  Worst (ps)  Worst path
==================================  =========  ==========  ==============================================
W chain, column to column           33         -52.9       u_column3.beat_chain[35] to u_column2
W beat from a slice into the chain  7          -50.5       u_slice0/wr_w_data[221] to u_column0
``m_axi_wready`` to the W head      260        -17.6       m_axi_wready to u_axi.u_write.u_fifo.data[167]
==================================  =========  ==========  ==============================================

None of the 300 was a link over the south row. The worst path ran from
``u_column3.beat_chain[35]`` at (581.7, 85.6) up to a multiplexer
(``AO332x1``) at (413.3, 303.8) in the row channel beside the north slice's
pins, and back down to ``u_column2.beat_chain[35]`` at (376.3, 92.3): two
wires over the south row of 102.8 and 88.4 ps in one cycle. The W chain's
multiplexer of a column takes the chain from the east, the south slice's
beat and the north slice's beat, and the placement had put it beside the
north slice. Even the south slice's beat (``u_slice0/wr_w_data[221]``, pin
at the south row's lower edge) went up to a multiplexer in the row channel
and back.

Over x28's routed top, 1,168 registers of the strip had a path through the
row channel that starts in the strip, with 469 logic cells (186
``AO332``, 94 ``AO22``, 60 ``AO32``, 50 ``AO222`` and others) and their
buffers in the row channel.

2. The fix: strip cones
-----------------------

``flow/top/strip_cones.tcl`` moves each cell of the row channel whose
fan-in reaches back to the strip (through other cells of the row channel)
and whose fan-out reaches the strip, into the strip at the mean x of the
strip cells and pins that it joins. Only the north slice's signal then
crosses the south row, once. It runs after each placement and repair of
the placement stage, after the tree and after repair on global routes,
next to the existing pull of south slice branches. At the first placement
it moved 690 cells, after the repairs of placement 38 and 546, and after
the tree none.

The nets that cross the south row fell from 4,468 on x28's routed top to
3,831 at placement of x29, counted as nets with a pin in the strip or on
a south slice and a pin above the south row. The north slices have 1,736
input and 2,228 output pins, so 3,831 is close to the least number of
crossing nets that the slice interface allows.

3. Builds
---------

x29 had the strip cones and a second change: delay cells in front of the
clock gates and leaf buffers of the registers behind the four ready inputs,
each kept if every register behind it stayed within 22 ps after the mean.
x30 is x29 without the delay cells (commit 5e8c78e). x31 is x30 with the
delay cells in front of clock gates only (window 28 ps) and with the nets
shared by a ready input's loads held during hold repair.

The table below gives the setup figures (ps) at SS of each build.

=====  =========  ======  =============  ============  ==========================  ==========
Build  Placement  Tree    Global route   ECO (flow)    Sign-off's extraction       Slew pins
                          repaired                     (worst, TNS)                (sign-off's
                                                                                   extraction)
=====  =========  ======  =============  ============  ==========================  ==========
x28    +36.2      -28.1   -71.9          -6.6          -61.0, -3.9 ns              930
x29    +32.9      -124.4  -56.2          -29.5         -40.1, -10.6 ns             453
x30    +32.9      -98.2   -90.5          -19.0         -34.6, -7.8 ns              542
x31    +32.9      -93.9   not recorded   -35.6         -40.8, -10.4 ns             553
=====  =========  ======  =============  ============  ==========================  ==========

x30 has 127,490 cells, of which 19,774 are hold buffers (counted by name in
the final netlist, as for x28's 10,065): 11,592 came from the tree stage
and the rest from the repair on global routes. Its ECO took 17 of 39 hold
buffers off failing setup paths. Why the hold buffers nearly doubled was
not analysed. Hold in sign-off's extraction is +12.4 ps at SS and
+0.1 ps at FF.

The failing endpoints of x30 in sign-off's extraction, grouped as in
section 1, are given in the table below (290 endpoints in all).

=====================================  =========  ==========
Class                                  Endpoints  Worst (ps)
=====================================  =========  ==========
u_result to u_slice4/scan_in[3]        1          -34.3
``m_axi_wready`` to the W head         260        -29.0
``m_axi_arready`` to the AR head       22         -10.6
``in_valid`` to the port clock gate    1          -9.7
u_result to u_output                   3          -8.7
four other classes                     4          -2.8 to 0.0
=====================================  =========  ==========

The W chain classes of so_x28 are gone. The ready inputs now set setup.
The scan path into ``u_slice4/scan_in[3]`` starts at a strip register four
buffers west of the column and crosses the south row in one wire of
123 ps; in the functional mode it is timed against the slice's input
budget for ``scan_in``.

4. The ready inputs
-------------------

In x29 the registers behind the ready inputs were too close to the mean
for a delay cell on the W head's clock gate (2.1 ps after it, 22.1 with
the cell, window 22). The cells that were kept stood in front of leaf
buffers that clock the valid, skid and credit flags (2 or 3 ready
registers each), whose hold paths from the ready inputs are short. The
hold repair then put its delay on the ready inputs' shared nets: in x30,
without any delay cell, ``m_axi_arready`` still reached its 64 data
registers through two hold buffers after its port buffer and a slow OR2
(x30 at routing: -36.7 ps at ``u_axi.u_read_request.u_out.data[14]``).

x31 held the nets shared by a ready input's loads (792 nets after the tree,
1,115 on global routes) while hold was repaired, so that hold buffers went
only on nets that drive registers alone, and put a delay cell in front of
a clock gate only where all its registers capture a ready input (window
28 ps; only ``u_output.u_head_gate`` qualified, 26.0 ps after the mean).
It was worse at every stage after the tree (ECO -35.6 ps, sign-off's
extraction -40.8 ps), and was dropped without finding which of the two
changes cost it. x30 stays the build.

What limits the ready inputs is the budget: the input delay of 355 ps
counts from the late arrival at the register nearest the mean, and the
data registers capture on their early arrival, with no reconvergence
credit between the two and 5% derates on clock paths of about 640 ps. The
W head's 260 data registers are loaded through a fan-out tree from
``m_axi_wready`` (port buffer, two buffers, an OR2 with the head's valid
flag, a buffer and an AND2 and AO21 per bit), about 250 ps after the
port. The data registers' clock can move later only by the 35.45 ps that
the clocks check allows around the mean, and they already stand within
about 4 ps after it.

5. What was not run
-------------------

No ``signoff run`` was made on x29, x30 or x31, and flat timing was not
run on them. The sign-off figures of the README remain those of so_x28.
