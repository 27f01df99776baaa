Top closure 3: the classes of top_final_9 and a registered crossbar choice
==========================================================================

These runs start from the committed flow of top_final_9 and the slice of
slice_final_4, which the whole run of ``make signoff`` (run
release_signoff_1, commit ffd1d44) built again from a clean checkout with
the same figures at every stage (route -175.9 ps, final -176.4 ps at SS,
125,761 cells, 15,976 hold buffers). Each run below is one change to that
flow, on 4 threads, judged by the flow's own timing at SS unless a sign-off
run is named.

1. Failing classes of top_final_9
---------------------------------

The routed database of release_signoff_1 was timed with its extracted
parasitics, one path a failing endpoint, and the endpoints grouped by the
modules at both ends. The largest classes are given in the table below.

==============================================  =========  ============
Start to end                                    Endpoints  Worst (ps)
==============================================  =========  ============
``u_crossbar`` to the stations of column 0      107        -175.9
``u_control`` to ``u_control``                  5          -144.1
``m_axi_arready`` to its pin stage              54         -108.4
``u_column3`` read data to ``u_slice3``         31         -95.5
``m_axi_wready`` to the W FIFO's head           262        -80.4
``u_crossbar`` to the stations of column 3      86         -74.4
``m_axi_awready`` to its pin stage              54         -57.1
``u_result`` to ``u_output``                    97         -33.9
==============================================  =========  ============

The worst path starts at ``u_crossbar.g_slice[0].full_pick``. The lane
choice was formed from that register and two others through two gates,
drove about 500 multiplexer inputs through three levels of buffers (80 to
91 ps each), and the chosen tuple then crossed about 150 um of strip to the
station under column 0::

    19   38.0   62.1   46.9  960.4 v _085496_/Y (OR2x6_ASAP7_75t_SL)
    17   29.0   51.3   82.0 1042.4 v rebuffer14182/Y (BUFx6f_ASAP7_75t_SL)
    22   36.8   58.2   79.8 1122.2 v rebuffer37841/Y (BUFx6f_ASAP7_75t_SL)
    26   24.5   45.7   90.8 1213.0 v rebuffer22605/Y (BUFx6f_ASAP7_75t_SL)

The ready inputs of the AXI pin stages pay the port budget's reference: the
input delay counts from the late arrival at the register nearest the mean
(833 ps at SS after the tree) and the capture from the early arrival at the
head register (730 ps), 104 ps of the 354 that the 355 ps budget leaves. On
``m_axi_arready`` six hold buffers, 160 ps at SS, stand on the path, four
of them ahead of the fanout.

2. Runs
-------

The runs and their figures are given in the table below. Runs x20 to x22
and x24 were stopped once their global route showed the result.

=========================  ==========  ==========  ==============  ===============
Run                        Placement   Tree        Global route    Detailed route
                                                   (repaired)
=========================  ==========  ==========  ==============  ===============
release_signoff_1          +36.3 ps    -89.0 ps    -198.1          -175.9 ps,
(top_final_9's flow)                               (-195.3) ps     0 violations
x20: read-data register    -97.6 ps    -195.3 ps   -643.9          -661.5 ps,
for each slice, AXI heads                          (-642.3) ps     14,355 violations
kept over their pins
x21: read-data register    -157.2 ps   -187.2 ps   -1,012.1 ps     stopped
for each slice alone
x22: AXI heads over their  -152.9 ps   -216.6 ps   -525.2          stopped
pins alone                                         (-298.5) ps
x23: registered lane       +24.2 ps    -47.8 ps    -120.0          -79.3 ps,
choice in the crossbar                             (-153.9) ps     0 violations
x24: x23 and the status    -78.8 ps    -194.5 ps   -502.3          stopped
register out of the                                (-858.1) ps
control box
=========================  ==========  ==========  ==============  ===============

x20 gave each slice its own read-data register in the column (1,040
registers more), so that the south slice's pins no longer sit behind the
north branch's buffers, and held the output and skid registers of the three
AXI pin stages in a 12 um band over their pins (the W stage's head had
followed its ring to x = 22 to 121 um, while its pins lie at 161 to 272 um).
Its global route overflowed at the row channel, and x21 and x22 took the
two changes apart. Both placed worse and routed globally far worse. The
global route of x21 left 1,526 gcells over capacity, 1,353 of them at x =
450 to 500 um and y = 250 to 350 um, where ``u_slice6``'s groups of
``wr_w_data``, ``mat_data`` and ``tup_data`` pins meet the row channel;
2,407 of the 2,969 nets through that window join repair buffers alone.

x23 registers the choice from the next-cycle terms that the pop rule
already forms, in four copies that each select a quarter of the tuple's
bits (commit 89affc3). The crossbar behaves the same cycle for cycle: the
workload, latency, barrier, streams, cases, residency, spill and axi runs
pass, and the workload and latency runs give the figures of the RTL before
(probe rate 3.9709, build rate 3.5051, latency 14 cycles). It routed with
no violation at -79.3 ps (TNS -11.1 ns against -32.6 ns), hold +26.0 ps at
SS and +8.7 ps at FF, 123,149 cells and 12,388 hold buffers (15,976 in
top_final_9). No endpoint of the crossbar class fails after it.

x24 added one placement change to x23: ``u_control.part_status``, the
register of the partition status read from the map, was left out of the
control box, so that it could stand between the map (x = 120 to 183 um)
and the read multiplexer (x = 300 to 340 um). The placement came out
different throughout, and the global route reached -502.3 ps.

3. What the spread shows
------------------------

The figures after global routing range from -120.0 to -1,012.1 ps for
changes that each move a few thousand cells, while the placements before
the tree differ by less than 200 ps. The global route leads the north
row's links round the places where all layers of one direction are closed
(over the south slices only M7 runs, north to south), and a placement that
puts more repair buffers at the row channel in front of a north slice's
densest pin groups sends those links round. A placement change to the
strip is therefore judged at global routing in more than one run before it
is kept, and x20 to x22 and x24 do not decide whether their changes help.

4. Failing classes after x23
----------------------------

The routed database of x23, timed as in section 1, has 463 failing
endpoints, listed in the table below.

==============================================  =========  ============
Start to end                                    Endpoints  Worst (ps)
==============================================  =========  ============
``m_axi_arready`` to its pin stage              54         -76.7
``u_column3`` read data to ``u_slice3``         28         -64.7
``u_column3`` command fields to ``u_slice3``    2          -62.4
``u_control`` to ``u_control``                  5          -48.3
``m_axi_wready`` to the W FIFO's head           262        -41.0
``m_axi_awready`` to its pin stage              25         -28.4
The W FIFO's head to ``m_axi_wdata``            38         -16.7
Others (18 classes)                             49         -30.4
==============================================  =========  ============

The W head registers capture ``m_axi_wready`` and launch ``m_axi_wdata``,
so skew on purpose at their clock would move misses from one to the other.

The pictures ``runs/hje_top_place.png`` and ``runs/hje_top_final.png``
(``make top-picture``) show the placed and routed top of x23.

5. Sign-off checks of x23
-------------------------

``signoff run signoff/hje_top.toml --only slack,electrical,clocks`` on x23
gave the lines below (the clocks check had not ended when this was
written)::

    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.10232 ns (at least 0), u_column3.rd_data[159]$_DFF_P_/QN
          to u_slice3/rd_data[159]; 595 of 76294 endpoints miss, by 17.1 ns in all
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 1000 pins over; worst load_slew30641/A 0.7663 ns (at most 0.32)

Hold is met at +26.2 ps at SS and +8.9 ps at FF. Against top_final_9's
whole run the failing endpoints fall from 878 to 595 and the total from
35.0 to 17.1 ns.

Flat timing of x23
~~~~~~~~~~~~~~~~~~

``checks/flat_timing.py`` read x23's netlist and the parasitics that the
sign-off slack check extracted from it, with the slice's netlist and
parasitics from the slice's run of release_signoff_1::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS unannotated listed
    func   SS         -100.3     -13018.4       10.0          0.0           0      2
    func   FF              -            -        2.9          0.0           0      2
    shift  SS         4822.3          0.0       10.0          0.0           0      2
    shift  FF              -            -        2.9          0.0           0      2

Hold is met across both levels at SS and FF for the first time
(top_final_9: -2.0 ps at FF). The worst setup path is the one that the
sign-off slack check names, ``u_column3.rd_data[159]`` into ``u_slice3``.

6. Not done
-----------

No whole sign-off run was made of x23; its slack, electrical and clocks
checks ran alone (README). The read-data register for each slice and the
AXI heads over their pins were not tried on the placement of x23, and the
hold buffers on the AXI ready paths were not taken out.
