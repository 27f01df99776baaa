Top builds 7 and 8: bump sources, delay cells, grid vias
========================================================

The runs below follow the sign-off run of top_final_6 (see the record "Top
rebuild, pin stages and north stations", section 7). Each took the RTL and
synthesis of commit fa775f4 and the slice's signed-off views.

1. Sign-off drop fed at the bumps (run top_ir)
----------------------------------------------

The sign-off drop of top_final_6 (643% on VDD) took its supply at the top's
supply pins on their highest layer, which were 58 stubs of the M8 straps on
the die's east edge. The package feeds the die at bumps instead (Design
Specification, section 10.2). The floorplan's drop run now writes the bumps
as points on the M9 straps, five a bump along 15 um of strap, and the top's
sign-off configuration includes them (``signoff/hje_top_bumps.toml``). A run
of the ir check alone on top_final_6 with these sources
(``signoff run --only ir``) gave::

    OPEN  ir   fail drop/VDD: 8.5275 % (at most 2), 53.7 mV at u_slice5 (264.293, 421.29)
               fail drop/VSS: 3.2322 % (at most 2), 20.4 mV at u_slice6 (434.04, 421.204)
               note: static, with ideal supplies: VDD at the 1390 points of power.sources;
                     VSS at the 1654 points of power.sources

Its voltage and current files (``ir/VDD.voltage.csv``, ``ir/VDD.current.csv``)
show two causes:

* The analysis draws each slice's 104.9 mW at the middle of each of its M6
  power pins. These are stripes 0.288 um high across the slice's whole
  width, 1.3 ohm per um at the kit's resistance, and in ``u_slice5`` each
  VDD stripe carries 2.5 mA over the 15.8 um from the nearest via stack
  (x = 269.8 um) to the stripe's middle (x = 254.0 um). That stretch alone
  accounts for the 53.7 mV. The slices whose stripe middles lie near a via
  stack of the net drop least (``u_slice3`` and ``u_slice7``, 7 mV on VDD).
  Inside a slice the load is spread along the stripes by the slice's own
  grid, whose drop the slice's sign-off run judges (0.76%).
* The VDD straps on M9 stopped at the lowest VDD strap on M8, 12 um above
  the south edge, so the row of VDD bumps nearest that edge fed nothing, and
  the cells along the south edge of the strip dropped up to 33.0 mV. The
  M9 straps now run to the die's edges (commit 3e86f62).

The flow's grid-only drop of the floorplan, which draws each slice as loads
at its via stacks, gives 10.03 mV (1.59%) on VDD and 9.05 mV (1.44%) on VSS
with the M9 straps to the edges (build of top_final_7).

2. Delay cells for hold (run top_final_7a)
------------------------------------------

The hold repair of top_final_6 had put in 34,091 buffers: 15,587 on paths
from logic into registers (8,421 of them into ``u_input``, behind the probe
inputs, whose least input delay is 0 at the mean clock arrival), 6,201 on
the slices' ``mat_data`` outputs into the stations and 5,188 on scan paths.
With the kit's delay cells free for hold repair alone (commit be9c658) the
same flow gave:

==============================  ============  ============
Figure                          top_final_6   top_final_7a
==============================  ============  ============
Tree SS WNS (ps)                -89.2         -89.2
Hold cells (buffers and delay)  34,091        20,561
Global route, repaired (ps)     -63.4         -270.3
Route SS WNS / TNS (ps)         -54.4 /       -71.3 /
                                -5,793        -5,977
Route FF WNS (ps)               +107.2        +108.8
Hold SS / FF (ps)               +9.1 / +5.9   +7.9 / +3.7
Router violations               6,301         5,669
Cells                           141,964       128,445
==============================  ============  ============

Of the 20,561 hold cells, 15,585 are delay cells (7,873 HB1, 3,792 HB2,
3,252 HB3, 668 HB4). The router's violations still lie at the ends of the
channel between ``u_slice2`` and ``u_slice3`` (1,668 and 781 in the row
channel, 1,542 at the strip's north edge) and below the channel between
``u_slice1`` and ``u_slice2`` (608 and 394). This run stopped after
detailed routing.

3. Two ideas judged before detailed routing
-------------------------------------------

=========================  ===================================  =========================================
Run                        Change                               Result
=========================  ===================================  =========================================
top_cts_b                  Rows between the slice rows kept     Placement SS WNS -1,152.0 ps; after the
                           only in 20 um windows round the      tree -4,701.1 ps and hold -114.0 ps, with
                           north row's clock, reset and         hold chains of 40 buffers spread along
                           scan_en pins                         the strip toward the windows. Stopped.
top_groute_d               Global routing given no capacity     Global route SS WNS -558.3 ps, repaired
                           on M2 to M6 in the channels between  -659.0 ps; the repair's incremental route
                           the slices of a row (top_final_7a    left an overflow of 203,171. Stopped.
                           sent 522 nets between the strip and
                           the row channel through the channel
                           between u_slice2 and u_slice3)
=========================  ===================================  =========================================

Neither change was kept. Both show that the north row's repair buffers in
the row channel, and the routes that join them to the strip through the
channels, carry the north row's timing in this flow; closing either path
costs far more than the congestion that they cause.

4. M9 to the edges (run top_final_7) and the grid's via stacks (run top_final_8)
--------------------------------------------------------------------------------

Run top_final_7 took top_final_7a's flow with the M9 straps run to the die's
edges (commit 3e86f62); its placement and tree were the same as
top_final_7a's. The sign-off DRC of top_final_6 then showed that the grid's
own via stacks break the deck: M6 pads 1.5 um high in the stacks from M5 to
M8 (M6.W.2), M7 pads 1.5 um wide in the stacks from the slices' M6 pins to
M9 (M7.W.2), and bar cuts of V6 34 nm apart on the slices' stripes
(V6.S.1-2-3). The stacks now take at most four rows of cuts from M5 to M8
and at most two columns, 0.34 um apart, from M6 to M9 (commit c68cb12), and
the delay cells were taken out of hold repair again (commit fc6048d). Run
top_final_8 is the committed flow of commit 2efc97f from the floorplan on,
on 4 threads:

==============================  ============  ============  ============
Figure                          top_final_6   top_final_7   top_final_8
==============================  ============  ============  ============
Placement SS WNS (ps)           -85.3         -85.3         -8.4
Tree SS WNS (ps)                -89.2         -89.2         -229.0
Global route, repaired (ps)     -63.4         -146.3        -98.7
Final SS WNS / TNS (ps)         -54.4 /       -89.0 /       -76.9 /
                                -5,725        -6,113        -24,375
Final FF WNS (ps)               +107.3        +107.3        +94.6
Hold SS / FF (ps)               +9.0 / +5.8   +8.1 / +4.5   +6.3 / -6.4
Router violations               6,301         5,889         1,015
Cells                           141,964       128,445       127,621
==============================  ============  ============  ============

The new via stacks changed the placement (the same netlist placed on 6
threads and on 4 threads gave the same figures, so the thread count did not),
and with it the tree's worst path, from ``u_control.reload_ovf`` to
``u_control.ovf_bucket[1]``: two wires of about 180 ps each across the strip
and 96 ps of clock skew against it. The router's violations fell from 6,301
to 1,015, 789 of them at the strip's north edge below the channel between
``u_slice2`` and ``u_slice3``; the row channel at that channel's end, which
held 2,778 in top_final_6, holds almost none. Why the route converged so
much better was not analysed beyond these bins.

5. Whole sign-off run of top_final_6, completed
------------------------------------------------

The whole sign-off run of top_final_6 (``signoff run signoff/hje_top.toml
--record -j 6``), on the committed tree of commit 2cbc1cd with its
testbench and its sign-off configuration (supply at the top's pins), ran to
its end in 10,395 s, most of it in the routing check::

    SIGNOFF FAIL hje_top (not signed off): 21 passed; failed: drc, levels;
      open: routing, ir, lvs, parasitics, slack, electrical

    PASS  lock, size, structure, bench, design, equiv, coverage, placement,
          gatesim, rtl, grid, power, macros, mutants, corners, exceptions,
          clocks, constrained, sdc, crossings, goals
    OPEN  lvs          576 shorts; 1 of 147283 nets open (_005529_)
    OPEN  electrical   slew/func/SS: 968 pins over; worst load_slew31139/A 0.8934 ns (at most 0.32)
    OPEN  parasitics   1 of 147271 loaded nets without parasitics (_005529_)
    OPEN  slack        setup/func/SS -0.10178 ns, 626 of 76118 endpoints;
                       hold/func/FF and hold/shift/FF -0.004507 ns, 2 endpoints
    OPEN  ir           drop/VDD 642.99 %, drop/VSS 359.98 % (supply at the top's M8 pins)
    FAIL  drc          10 rules in the 721 of 3,604 windows drawn: M4.S.2 1,010,
                       M6.W.2 1,217, V6.S.1-2-3 1,795, M7.W.2 165, M6.S.2 122,
                       V5.S 43, V4.S 38, M5.S.2 50, M7.S.2 8, M2.S.6 2
    OPEN  routing      3 of 44 items passed: 1 open net, and the router's
                       checker's markers by rule (Lef58EolKeepOut/M2 1,047 and 40 more rules)
    FAIL  levels       build/signoff/hje_slice/report.json says PASS, but changed
                       since: rtl/slice/hje_slice_input.sv, ... and 5 more

The mutant check passes now (the testbench of commit 9609a2a). The level
check fails because the slice's passing run read the RTL of commit fa775f4,
before the assertion change of commit 05ec0e5; the slice's run is repeated
on the current RTL (section 6). Of the DRC rules, M6.W.2, M7.W.2 and V6.S
come from the grid's via stacks (section 4); the others lie at the channel
ends with the router's violations.

6. The slice's whole run on the current RTL
-------------------------------------------

The slice's whole sign-off run (``signoff run signoff/hje_slice.toml
--record -j 6``) was repeated on the tree of commit 2efc97f, whose slice RTL
differs from that of commit fa775f4 by the assertion change of commit
05ec0e5 alone, with the same slice databases::

    SIGNOFF PASS hje_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of the earlier run (setup +23.7 ps at SS, hold +1.6 ps
at FF, drop 0.76%, 104.9 mW), so the slice's rows of ``runs/signoff.csv``
did not change. The top's level check reads this run.

7. Whole sign-off run of top_final_8
------------------------------------

The whole sign-off run of top_final_8 (``signoff run signoff/hje_top.toml
--record -j 8``) read the tree of commit 2efc97f and the slice's run of
section 6. It was stopped after 1 h 53 min, to land within the session,
with its macros, ir, routing, clocks, sdc, constrained, exceptions and
levels checks unfinished (the ir check had run 39 minutes on VDD alone; the
routing check had not started, and took two hours in the run of section 5).
Its results::

    PASS  lock, size, structure, bench, design, equiv, placement, crossings,
          coverage, gatesim, rtl, mutants, grid, corners, power
    OPEN  lvs          165 shorts (no open net)
    OPEN  electrical   slew/func/SS: 988 pins over; worst load_slew34203/A 0.6942 ns (at most 0.32)
                       port_buffers: apb_pwdata[8] and rst_n meet logic with no buffer
    FAIL  parasitics   every loaded net annotated; the pending row of the open net of
                       top_final_6 had to go
    OPEN  slack        setup/func/SS -0.065397 ns, 898 of 76118 endpoints
                       (u_column3.g_station[1].u_station.wr_w_pull to u_slice7/wr_w_pull)
                       output_setup/func/SS -0.053207 ns (rst_n to m_axi_bready)
                       hold/func/FF -0.014797 ns, 103 endpoints (m_axi_rid[1] to u_axi.read_id[1])
                       hold/func/SS -0.009955 ns, hold/func/TT -0.010968 ns (scan_in[1] into its chain)
    FAIL  drc          7 rules in the 721 windows drawn: M4.S.2 152, M6.S.2 26, M6.AUX.3 24,
                       V6.S.1-2-3 20, M5.S.2 14, V4.S 4, V5.S 4

The grid's via stacks break no rule any more (M6.W.2, M7.W.2 and the 1,795
V6 markers of top_final_6 are gone). The remaining DRC markers lie at the
channel ends with the router's violations, and M6.AUX.3 where M6 bends at
the south slices' edge (y = 95.7 um). The port-buffer miss (``apb_pwdata[8]``
and ``rst_n``) is new with this build; why the flow left those two inputs
without their port buffers was not analysed.

8. Flat timing of top_final_8
-----------------------------

``checks/flat_timing.py`` with the netlists and parasitics of the sign-off
runs of both levels (top_final_8 and the slice's run of section 6)::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS unannotated
    func   SS          -70.3     -23162.1      -15.6        -21.9          42
    func   FF              -            -      -14.0       -329.9          42
    shift  SS         4873.5          0.0      -15.6        -21.9          42
    shift  FF              -            -      -14.0       -329.9          42

With the flow's own top parasitics the same check gave -58.1 ps setup and
-18.4 / -19.4 ps hold (SS / FF). The 42 drivers without parasitics are the
40 of the slices (section 6 of the record "Top rebuild, pin stages and north
stations") and two at the top, which were not looked into.
