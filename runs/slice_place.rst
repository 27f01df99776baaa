Slice placement
===============

The first placement of ``hje_slice`` at full size, from ``make slice-place``:
the outline from the synthesized area, the SRAMs and pins placed by the
floorplan script, the power grid to M6, every flop swapped for its scan twin,
eight chains stitched by location, then timing-driven placement and repair
at SS with ideal clocks, 5% OCV and 21 ps of setup uncertainty.

Outline
-------

The synthesized area (5,652 um2 of cells and 14,348 um2 of SRAM) at 62%
gives 32,285 um2. The width that makes the top 1.30:1 (four columns and two
rows of slices, 12 um channels, a 66 um strip) is 153.7 um, which is less
than the eight slot SRAMs in four back-to-back pairs need with channels of
6 um between pairs (157.8 um). The width is therefore held at that minimum,
and the outline is 158.112 x 205.200 um. The top's strip grows to 95 um in
return, which keeps the die at 1.30:1.

The slot SRAMs stand along the north edge, slot 0 in the west, each pair R0
and MY with their pin edges in the channels (5.8 um between pairs, 2.9 um at
the outer edges). The page SRAMs stand side by side in the south-west corner,
19.4 um above the south edge, with their pins facing each other across a
10 um channel. The 991 signal pins lie on M5 along the south edge in the
order ``ctl_``, ``rd_``, ``wr_``, clock and scan, ``tup_``, ``mat_``.

Results
-------

The summary of the placed slice is given below (``reports/place.summary``).

===================  ========================
Figure               Value
===================  ========================
Setup WNS (SS)       +38.2 ps
Setup TNS            0.0 ps
Hold (ideal clocks)  +10.0 ps
Cells                36,196
SLVT share           4.7%
Utilization          65.5%
Scan chains          8 x 1,420 to 1,421 flops
===================  ========================

The utilization counts the taps and end caps and the buffers of the repair,
which the 62% of the outline does not. The worst paths are well-formed but
deep. The table lists the least slack of the deepest ones, with the cells
on the path.

=======================================================  =====  =====
Path                                                     Slack  Cells
=======================================================  =====  =====
``u_table.g_slot[2]`` SRAM to ``u_pipe.s3_vector_q[2]``   38.2     12
``u_resid.state_q[29][0]`` to ``u_resid.scan_purge_q``    39.2     18
``u_pipe.d_bucket_q[2]`` to ``u_pipe.s2_slot_q[4]``       40.0     17
=======================================================  =====  =====

The SRAM read path starts with 239.8 ps from clock to ``rd_out``, which is
the SRAM's 218 ps under the 10% derate of its typical-only view::

    0.0    0.0 ^ u_table.g_slot[2].u_ram.u_ram/clk (fakeram_256x128)
  239.8  239.8 ^ u_table.g_slot[2].u_ram.u_ram/rd_out[25] (fakeram_256x128)
   11.7  251.5 v _49641_/Y (INVx1_ASAP7_75t_L)
   ...
    8.9  626.2 v remap4621/Y (AOI21x1_ASAP7_75t_SL)

Not checked
-----------

Clocks are ideal, hold is not repaired, and nothing is routed. The slice's
own drop (its 1% of the supply) was not analysed at this stage. The early
sign-off check of the constraints (functional and shift modes) passed on
this placement with a trial configuration that lists the slice's port
budgets (inputs 20 to 425 ps, outputs -15 to 496 ps, BUFx2 drivers, 5 fF
loads), as the slice's sign-off configuration does.
