Top closure 4: south branches from the row channel, and hold buffers on setup paths
===================================================================================

These runs start from x23 (commit 89affc3, built again by make signoff at
commit 611d2f9 with the figures of x23 at every stage). Each changes the
top's flow only, on 4 threads, and is judged by the flow's own timing at SS.

1. Cause
--------

In the routed database of x23 the read-data path of column 3 into
``u_slice3`` ran as follows at SS (flow parasitics)::

    u_column3.rd_data[159]$_DFF_P_   (538.2, 86.4)
    load_slew25942  BUFx10           (511.2, 85.9)
    load_slew25944  BUFx2            (511.9, 300.2)   198.1 ps
    _082456_        INVx1            (533.1, 304.6)
    load_slew34173  BUFx12           (556.2, 304.6)
    u_slice3/rd_data[159]            (556.7, 95.0)     64.7 ps

The register stands 9 um below its pin, but its inverter drives the pins of
both slices of the column and had been placed in the row channel
(y = 300 to 311 um) by the north slice's pin. The south pin was then reached
by a branch that started there and ran back over the whole south slice, so
the signal crossed the south row twice. Of the south slices' 1,736 input
pins, 275 were driven from the row channel in x23, and 327 after placement.
The buffers that timing-driven placement inserts (rebuffer cells) had
already split these nets when the placement ended, so moving only the
cells that drive both rows (104 cells in a first try) changed nothing.

The hold buffers ahead of ``m_axi_arready``'s fanout had 41.8 ps of hold
slack left on the extracted routes (SS and FF in one session) and about
90 ps of delay at SS on a path that missed setup.

2. Changes
----------

x25 moves, for each south pin driven from north of the south row's lower
edge, its driver and the buffers and inverters ahead of it into the strip
below the pin, after each placement and before each repair of the place,
tree and global route stages (``flow/top/south_branches.tcl``). The first
pass moved 2,322 cells for 785 pins, and every south input pin is driven
from the strip from then on. The ECO stage takes out a hold buffer on a
failing setup path where its path keeps at least 5 ps of hold slack with
twice the buffer's least delay removed, then routes and extracts again
before its repair rounds.

x26 adds to x25 setup repair after routing that goes on past the worst end
and prices 1% of the period at 20% of area, as the router's repair
suggested (790 ends missing when it stopped, over twice the cells' area
free in the strip).

3. Results
----------

The stage figures at SS are given in the table below, in ps.

==================  ==========  ==========  ==============  ===============  ==============
Run                 Placement   Tree        Global route    Detailed route   ECO
                                            (repaired)
==================  ==========  ==========  ==============  ===============  ==============
x23                 +24.2       -47.8       -120.0          -79.3,           -79.3
                                            (-153.9)        0 violations     (TNS -11.1 ns)
x25                 +33.2       -68.6       -86.3           -42.3,           -38.0
                                            (-60.9)         0 violations     (TNS -8.4 ns)
x26                 +33.2       -68.6       -86.3           -45.4,           -42.1
                                            (-67.6)         0 violations     (TNS -8.5 ns)
==================  ==========  ==========  ==============  ===============  ==============

x25 has 122,111 cells and 13,747 hold buffers (x23: 123,149 and 12,388),
hold +7.5 ps at SS and +2.9 ps at FF in the flow, and SLVT 12.6%. Its ECO
took out 6 of the 22 hold buffers that stood on failing setup paths. x26
ended 4 ps worse with SLVT at 19.6% and was dropped; its change is not in
the flow.

The failing endpoints of x25 at SS (flow parasitics, one path an endpoint)
are all port paths, listed in the table below. The column read-data class
(28 endpoints at -64.7 ps at sign-off in x23) and the control status read
no longer fail in the flow.

==============================================  =========  ============
Start to end                                    Endpoints  Worst (ps)
==============================================  =========  ============
``m_axi_wready`` to the W FIFO's head           261        -35.9
``m_axi_arready`` to its pin stage              31         -26.5
``m_axi_awready`` to its pin stage              33         -26.3
``res_ready`` to ``u_output``                   23         -8.4
The W FIFO's head to ``m_axi_wdata``            4          -16.7
Others                                          6          -4.3
==============================================  =========  ============

These ready inputs fan out to every data bit of their pin stage's head
register, whose clock arrives about 90 ps before the register that the
port budgets count from. The W head also launches ``m_axi_wdata``, whose
path still misses, so moving its clock would only move the miss.

4. Not done
-----------

The sign-off slack check of x25 was stopped before it ended, to leave the
machine to the whole run of make signoff on commit ea2bde3 (run
release_signoff_2), which gives x25's sign-off figures.
