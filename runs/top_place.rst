Top placement
=============

Placement of ``hje_top`` at full size from ``make top-place``: the eight
slices as blocks (abstract and timing view of the placed slice), scan flops
swapped in after the floorplan, sixteen chains stitched by location, then
timing-driven placement and repair at SS with ideal clocks, 5% OCV and
21 ps of setup uncertainty. The runs below decided the present flow.

First runs
----------

A placement of a draft of the top's RTL missed by 28 ps, on the path from
``m_axi_wready`` through ten cells to ``u_axi.u_write.u_fifo.ring_count[3]``
(355 ps of input budget leave 333 ps for them). Its next worst path was the
raw reset gate, from ``rst_n`` on the west edge to ``res_valid`` at the east
end of the south edge, which missed by 14.9 ps: the timer takes the output
delay of ``res_valid`` (320 ps) off a bound of one core period, which left
389 ps to cross the die.

The first placement of the committed RTL missed by 47 ps. Its worst
endpoints were these.

================================================================================  =====  =====
Path                                                                              Slack  Cells
================================================================================  =====  =====
``u_axi.u_read_request.first[0]`` to ``u_axi.u_read_request.credits[1]``          -47.1     17
``m_axi_wready`` (355 ps input budget) to ``u_axi.u_write.u_fifo.ring_count[3]``  -39.5     10
``u_slice3/wr_w_valid`` to ``u_column3.beat_chain[2]``                            -38.8     12
``u_result.ready[6]`` to ``u_result.out_credits[1]``                              -36.9     15
================================================================================  =====  =====

Two of the deep paths end in full adder cells, which take about 75 ps from
input to sum at SS::

    555.9 v _109523_/Y (NAND2x1_ASAP7_75t_L)
     76.5  632.4 ^ _109524_/SN (FAx1_ASAP7_75t_L)
     51.9  684.3 v _109526_/Y (XNOR2x2_ASAP7_75t_L)

A trial synthesis without the full adder and half adder cells met the clock
with 16 ps to spare by the estimate, against 1 ps with them, for 0.5% more
cells. Its placement then showed a path that the chains had made: a chain
went from the last chain of ``u_slice3`` (south-east) to the first of
``u_slice4`` (north-west), a wire across the die, timed in the functional
mode because the slice's timing view does not know that ``scan_en`` holds
its scan inputs out of use::

     95.6   95.6 v u_slice3/scan_out[7] (hje_slice)
    ... ten buffers ...
     19.8  702.0 v u_slice4/scan_in[0] (hje_slice)
    -64.1   slack (VIOLATED)

Fixes
-----

* Synthesis leaves the full adder and half adder cells out.
* The chains visit the slices east along the south row and back west along
  the north row, so a chain that leaves a slice enters its neighbour.
* Each raw-reset bound is written as the core period plus the output delay of
  its interface, so that the valids fall at their pins within one core period
  of ``rst_n`` at its pin, as the constraints' comment states.

The second run, with all three fixes, met the target of -35 ps. The third
run came after the floorplan's power grid and outline changes (see
``top_floorplan_ir.rst``): the die became 677.808 x 521.370 um (1.300:1),
the channels 11.7 um between columns and 10.8 um between rows.

======  ========  ========  ======  =====  =====
Run     WNS (ps)  TNS (ps)  Cells   SLVT   Util
======  ========  ========  ======  =====  =====
draft      -28.3     -44.6  93,452  13.0%  79.0%
first      -47.1    -431.7  93,629  11.3%  79.0%
second     -15.9     -24.0  93,752  11.2%  79.0%
third       +2.9       0.0  95,551  19.7%  79.2%
fourth     -15.5     -15.5  93,696  10.9%  79.5%
======  ========  ========  ======  =====  =====

Between the second and third runs only the floorplan changed, so about
15 ps of the difference is the spread between placements. The fourth run
took in edits of the control and APB RTL (72,353 cells) and joins the new
cells to the supply nets before saving. Its one failing endpoint is
``u_axi.u_write_request.credits[2]``, 18 cells from
``u_axi.u_write_request.u_out.taken``.

Deep paths left
---------------

These paths hold 15 to 21 cells (buffers included), against the 10 to 12
gate levels that the plan allows between flops. They are reported to the
RTL owners and left as they are.

=============================================================================  =====  =====
Path                                                                           Slack  Cells
=============================================================================  =====  =====
``u_axi.u_write_request.u_out.taken`` to ``u_axi.u_write_request.credits[2]``  -15.5     18
``u_control.spill_base[10]`` to ``u_axi.u_read_request.u_out.data[46]``         +5.8     20
``u_axi.u_write.grant_read_ptr[2]`` to ``u_axi.u_write.grant_count[5]``        +10.3     21
``u_control.addr[0]`` to ``u_control.response_rdata[5]``                       +12.7     16
``u_control.delivered[0]`` to ``u_control.cnt_results[29]`` (third run)         +2.9     20
``m_axi_wready`` to ``u_axi.u_write.u_fifo.ring_count[2]``                      +1.2      9
=============================================================================  =====  =====

The slacks are those of the fourth run unless noted. The counter
``u_control.cnt_results`` is 32 bits wide, and its carry ran through eleven
OR gates after three buffers that bring ``delivered[0]`` from a distant
flop.

Not checked
-----------

Clocks are ideal and hold is not repaired (the worst hold slack is -0.1 ps
before the tree). Nothing is routed. The placement of the stations was left
to the placer: most of the strip's logic lies under the probe pins, and the
west end of the strip is sparse. The early sign-off check of the constraints
in both modes passed on the first run's placement with a trial
configuration.
