Top rebuild, pin stages and north stations
==========================================

The runs below rebuilt ``hje_top`` from synthesis on a new build folder
(``make top``), first with the RTL of commit 32f9088 and then with the pin
stage change of commit fa775f4. The slice views were those of the slice run
recorded in ``runs/signoff.csv``. Slacks are the flow's own, at SS with FF
for hold, and router figures come from the detailed route.

1. Rebuild of the committed RTL
-------------------------------

The first rebuild (run top_final_4) reached GDS with the figures below. Its
setup slack fell from -53.7 ps after the tree to -308.3 ps after the repair on
global routes, and came back to -204.4 ps once extracted.

======================  ========  =========  ========  ========  =======
Stage                   SS WNS    SS TNS     SS hold   FF hold   Cells
======================  ========  =========  ========  ========  =======
placement               +6.0      0          +19.6     -         98,663
clock tree              -53.7     -10,323    +11.9     +2.2      111,258
global route, repaired  -308.3    -84,724    +12.8     +1.9      127,548
detailed route          -208.7    -40,974    +22.6     -0.6      127,548
final                   -204.4    -38,432    +23.1     +3.1      127,548
======================  ========  =========  ========  ========  =======

The router stopped at 1,741 violations. Binned by 25 um, 1,037 lay at the
strip's north edge below the channel between ``u_slice2`` and ``u_slice3``
(x 500 um, y 75 um), 328 and 270 in the row channel at the mouths of the
channels next to ``u_slice3`` and ``u_slice0``. Most are end-of-line and
short faults on M4 and M2.

The failing endpoints of the final database fall into three groups::

    u_output.g_entry[].u_gate        n=   2 worst= -204.6   (res_ready)
    u_slice7/ctl_cmd_part            n=   4 worst= -172.5
    u_slice7/tup_bucket              n=   8 worst= -172.0
    u_axi.u_write_request.u_out      n=  55 worst= -163.2   (m_axi_awready)
    u_column3.g_station[].u_station  n=  70 worst= -161.0   (from u_slice7)
    u_axi.u_read_request.u_out       n=  55 worst= -147.5   (m_axi_arready)

* ``res_ready`` reached the clock-gate enables of the result stage's skid
  entries and output register. A gate's clock comes about 116 ps ahead of the
  registers' mean, and the gate wants about 75 ps of setup, so an input with
  320 ps spent outside cannot meet it.
* The AR and AW output registers took ``m_axi_arready`` and
  ``m_axi_awready`` through an OR of the valid flag, a fan-out of 44 and an
  AO33. On this path 5% OCV on about 700 ps of clock latency costs about
  70 ps, since a port path earns no reconvergence credit against its
  reference register.
* The placer had put all four north stations in the strip (median y 75 to
  81 um), next to their strip-side logic. The paths from a north slice's
  late outputs (``rd_ar_valid``, 401 ps after its clock pin) then ran through
  ten BUFx2 up the channel into the strip, and the station's own outputs
  ran back up to the slice. The stations of columns 0 and 3 sat under the
  channel mouths, which is where the router's violations were.

2. Changes
----------

The pin stage now takes ``ready`` as the last select in front of its output
register, since everything else of the load depends on flops, and the result
pins use the same stage as the AXI requests, so that no clock-gate enable
depends on ``ready`` (commit fa775f4). The testbench's twelve runs gave the
same figures as before.

The north stations were then kept in the row channel by placement regions.
Two runs of the placement stage judged the idea:

=================================  =========  ==============================
Run                                SS WNS     Cause
=================================  =========  ==============================
top_place_6, stations in regions   -6,390.6   AXI arbiters split between the
                                              strip and the free rows of the
                                              row channel and north margin
top_place_7, row channel divided   -857.8     station to strip paths across
among stations, margin closed                 the die, and the placer's own
                                              buffers barred from the regions
=================================  =========  ==============================

Both are far worse than the -6 ps of the free placement, so the regions were
taken out again (commit 50077d3).

3. Rebuild with the pin stages
------------------------------

Run top_final_5 took the RTL of commit fa775f4 with the free placement.
The table compares it with the first rebuild.

==============================  ============  ============
Figure                          top_final_4   top_final_5
==============================  ============  ============
Placement SS WNS (ps)           +6.0          -63.2
Tree SS WNS (ps)                -53.7         -109.7
Global route, repaired (ps)     -308.3        -365.9
Final SS WNS / TNS (ps)         -204.4 /      -246.8 /
                                -38,432       -61,110
Final FF WNS (ps)               +49.9         -26.5
Hold SS / FF (ps)               +23.1 / +3.1  +23.8 / +5.5
Router violations               1,741         5,778
Cells                           127,548       144,176
==============================  ============  ============

The paths that the change aimed at improved: the worst path into a north
slice went from -172.0 to -57.6 ps, and the AW and AR output registers from
-163.2 and -147.5 to -64.1 and -49.8 ps. ``res_ready`` no longer reaches a
clock gate, but it now selects the load of all 516 output flops, which
missed by up to 148.0 ps, and the paths into the receive FIFOs of the result
selection (``u_result.g_fifo[].u_fifo``) missed by 246.8 ps. The router
stopped with more violations than before, again at the mouths of the channel
between ``u_slice2`` and ``u_slice3`` (2,956 in the row channel, 1,810 at the
strip's north edge)::

    [WARNING DRT-9910] 5778 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (13880 to 13251 in 16 passes).

The routes of the two runs differ by more than the RTL change explains, since
the change touched only the pin stages. The global route of top_final_5
already showed 96 congested gcells at that mouth (x 500 um, y 275 to 300 um).

4. ECO on top_final_5
---------------------

The ECO stage (``make top-eco``) repaired setup and hold on the extracted
parasitics of top_final_5 and routed again incrementally. The router stopped
at 6,326 violations, and the extraction refused the result (``RCX-0577``,
1,843 faults), so the round gave no timing figure (run top_eco_1). An ECO
on a database with thousands of router violations does not converge, so the
channel mouths came first.

5. Channel mouths
-----------------

In top_final_5 the 10 um next to each end of the channels between slices held
cells at up to 72% of the area, of which repair buffers made up most, against
about 30% elsewhere in the strip's north edge. Partial placement blockages
over those ends were refused by the placement check, because taps stand
under them::

    [WARNING DPL-9532] 297 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_344_2_Left_3862.

The flow now gives every cell within 8 um of such a channel and 10 um of its
end three free sites each side before each legalization (commit cecb62d).
At placement the densest 10 x 5 um bins at the mouths fell from 63 to 72% to
33 to 50%. Run top_final_6 took the same RTL and synthesis through the flow
with this change, in a build folder of its own, with the slice's views copied
from the signed-off slice:

==============================  ============  ============
Figure                          top_final_5   top_final_6
==============================  ============  ============
Placement SS WNS (ps)           -63.2         -85.3
Tree SS WNS (ps)                -109.7        -89.2
Global route, repaired (ps)     -365.9        -63.4
Final SS WNS / TNS (ps)         -246.8 /      -54.4 /
                                -61,110       -5,725
Final FF WNS (ps)               -26.5         +107.3
Hold SS / FF (ps)               +23.8 / +5.5  +9.0 / +5.8
Router violations               5,778         6,301
Cells                           144,176       141,964
==============================  ============  ============

Setup improved most on the long nets that had been buffered at the mouths,
and 457 endpoints miss at SS. The worst are the north slices' W data into
the column's beat chain (``u_column3.beat_chain``, -54.4 ps), the tuple
inputs of ``u_slice7`` (-40.3 ps), ``res_ready`` into the result output
register (-36.6 ps) and ``m_axi_wready`` into the W FIFO (-29.9 ps). The
router's count did not fall. Binned by 25 um, its violations still lie at
the ends of the channel between ``u_slice2`` and ``u_slice3`` (1,693 and
1,085 in the row channel, 1,180 at the strip's north edge) and now also at
the strip's north edge below the channel between ``u_slice1`` and
``u_slice2`` (665 and 498). The global route's congestion is in the row
channel at that same end (x 500 to 525 um), where the north row's pins run
along the channel toward the channel between the slices.

The picture ``runs/hje_top_final.png`` (``make top-picture``) showed the
routed top of top_final_6 when this record was written; each later build
replaces it. M7 crosses the south row over much of its width, most
densely over the channels between the slices.

6. Flat timing
--------------

The project's flat timing check (``checks/flat_timing.py``) read the top's
final netlist and parasitics from the flow and the slice's netlist and
parasitics of its passing sign-off run, with every slice annotated at its
instance. For top_final_5::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS unannotated
    func   SS         -246.8     -62555.6       23.9          0.0          40
    func   FF              -            -        1.5          0.0          40
    shift  SS         4784.8          0.0       23.9          0.0          40
    shift  FF              -            -        1.5          0.0          40

For top_final_6::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS unannotated
    func   SS          -51.1      -1585.3       -9.6         -9.6          40
    func   FF              -            -      -10.9        -57.4          40
    shift  SS         4760.5          0.0       -9.6         -9.6          40
    shift  FF              -            -      -10.9        -57.4          40

With the parasitics that the top's sign-off run extracted from
top_final_6 (the same check, given that run's netlist and parasitics)::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS unannotated
    func   SS         -101.8      -7984.2      -11.5        -11.5          42
    func   FF              -            -      -11.3        -37.4          42
    shift  SS         4785.0          0.0      -11.5        -11.5          42
    shift  FF              -            -      -11.3        -37.4          42

The worst setup paths are the top's own, as in the flow. The hold misses of
top_final_6 are port paths (``scan_in[2]`` to the head of its chain,
``res_ready`` to the result output register). The flow met them with its
port budgets counted from the mean clock arrival at the top's registers
alone. The flat run's mean also takes in the slices' registers, and its
reference arrives at 394.0 ps at FF, 62.8 ps before the capturing register
of the worst path. Whether that reference explains the whole difference was
not checked. Hold inside the slices and across their pins is met. The check also fails on 40 drivers, five in each slice
(``rebuffer`` cells), whose nets have no parasitics in the slice's
extraction. That was not looked into further.

7. Sign-off of top_final_6
--------------------------

A whole sign-off run of the top (``signoff run signoff/hje_top.toml
--record``) read top_final_6 with the committed flow and RTL of commit
cecb62d and the testbench of that commit. An earlier whole run on
top_final_5 was stopped after its function and structure checks, once
top_final_6 was routed; it had failed structure (the fixed AXI fields and
the APB byte address, since listed), equivalence and rtl (the slices' scan
inputs, since held at 0 for the proofs) and gatesim (a slice assertion armed
by a one-cycle pulse of a random reset chain, since fixed). The run on
top_final_6 gave::

    PASS  structure, design, bench, equiv, coverage, placement, rtl, crossings,
          gatesim, grid, macros, power, corners
    FAIL  ir           fail drop/VDD: 642.99 % (at most 2), 4.05e+03 mV at u_slice5
    FAIL  lvs          fail shorts: 576 shorts ... fail opens: 1 of 147283 nets open: _005529_
    FAIL  electrical   fail slew/func/SS: 968 pins over; worst load_slew31139/A 0.8934 ns (at most 0.32)
    FAIL  parasitics   fail SS: 1 of 147271 loaded nets have no or partial parasitics: _005529_
    OPEN  slack        fail setup/func/SS: -0.10178 ns ... 626 of 76118 endpoints miss
                       fail hold/func/FF: -0.004507 ns ... 2 of 76115 endpoints miss
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
                       fail control: 65 % (at least 70), 13 of 20 caught

The shorts, the open net and the slew misses follow from the router's
unresolved violations. The drop figure, over six times the supply, says
that the grid does not reach the north slices as the sign-off tool sees it,
with the supply taken at the top's M8 pin shapes. The flow's own grid-only
analysis of the floorplan had found 1.59%. The cause was not analysed.
Sign-off's setup slack is 47 ps worse than the flow's, on the paths from the
result receive FIFOs into the result output register.
The mutant figures are those of the testbench of commit cecb62d. The
directed checks of commit 9609a2a, which came after the run started, catch
27 of 30 and 16 of 20 at the top in a mutant run of their own.

8. Not checked
--------------

No ECO round was run on either database. The regions were judged at
placement only. The cause of the larger router violation count of
top_final_5 was not isolated from run-to-run variation.
