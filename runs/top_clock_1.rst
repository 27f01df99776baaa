Top clock tree: trunk layers, port registers and scan inputs
============================================================

The top's clock tree is built by the tree builder from the clock port on
the west edge, with the eight slices as sinks whose own insertion delay
comes from their timing views. The runs below measured where that tree
clocks the registers of both levels in top_final_8, tried changes to it at
the tree stage, and carried two of them through routing (runs top_clock_1a
and top_clock_1b). Both started from the synthesis and placement of
top_final_8 and the slice's signed-off views, ran the flow of commit
2b54f26 with the new tree stage on 4 threads, and left the placement
unchanged. Sign-off figures come from ``signoff run signoff/hje_top.toml
--only slack,clocks,electrical``, and flat figures from
``checks/flat_timing.py`` with the sign-off netlists and parasitics of both
levels.

1. Clock arrival in top_final_8
-------------------------------

Arrivals were read flat, with both netlists and their sign-off parasitics,
at every rising-edge register of ``clk`` and at the slices' clock pins.
Each arrival is the mean of its early and late time, as the port budgets
count it, and the mean is that of the top's 36,078 registers, as sign-off
takes it (the slices are macros there). The table below gives each group
against that mean, with its spread in parentheses.

=============================  ===================  ===================
Registers                      SS (ps)              FF (ps)
=============================  ===================  ===================
Mean of the top's registers    634.6                428.4
Early to late at a register    93.9                 63.0
``u_input``                    -5.5 (-12 to -1)     +3.9 (-1 to +9)
``u_output``                   -0.4 (-4 to +2)      +0.9 (-2 to +3)
``u_axi``                      -2.8 (-16 to +11)    -6.9 (-15 to +5)
Column stations                +2.9 (-16 to +30)    +0.3 (-13 to +32)
Slice clock pins               371 to 386           264 to 291
Pin to the slice's registers   242 to 248           146 to 152
(mean of each slice)
Slice registers, each slice's  -21.5 to -0.3        -17.8 to +14.6
mean
=============================  ===================  ===================

The tree is balanced: no group's mean lies more than 22 ps from the top's.
What costs time is the insertion delay itself. The slices' own trees put
their registers about 245 ps behind the pin at SS, and the tree reaches the
farthest pin (``u_slice7``, 869 um from the clock port) in 386 ps, so it
holds every top register near 635 ps. The 5% derates spread each register's
early and late arrival by 94 ps at SS and 63 ps at FF, 15% of the insertion
delay. A port path is timed from the late arrival at its reference register
to the early one at its own register, with no reconvergence credit, so it
pays the whole spread: from ``res_ready`` to ``u_output.data[129]`` the
reference arrives at 682 ps and the capture register at 590 ps.

The trials of section 2 showed a second cost. With the tree's nets free to
use M4 and up, the global route's estimate read the tree 72 ps slower at SS
than the placement's (704 against 632 ps) and 54 ps slower at FF, while the
extracted tree came back to 635 ps. Hold repair on global routes, which put
in 12,244 of top_final_8's 20,530 hold cells, worked to the slower tree.
Those hold cells fall into the groups below.

=====================================  =======  =============
Paths                                  Cells    top_clock_1a
=====================================  =======  =============
``in_data`` into ``u_input``           3,521    3,586
Slice outputs into the stations        4,283    2,214
Scan hops into SI                      4,158    3,797
``m_axi_rdata`` into ``u_axi``         786      601
Others, most through logic             7,782    3,443
Total                                  20,530   13,641
=====================================  =======  =============

2. Trials at the tree stage
---------------------------

Each trial ran the tree stage and then the global route and its repair, as
the route stage has them, in about four minutes. The hold cells counted
after that repair are those of the final database, since no later step adds
any. Insertion delays are the mean of the top's registers after the tree
(placement estimate) and after the repaired global route. The table below
gives the trials that reached the global route.

==============================  ==============  ==============  =======  ===========
Trial                           After the tree  Global route    Hold     Repaired
                                SS / FF (ps)    SS / FF (ps)    cells    SS WNS (ps)
==============================  ==============  ==============  =======  ===========
top_final_8's tree              632 / 421       704 / 475       20,530   -98.7
Slices on a trunk of their own  533 / 363       578 / 404       41,144   -70.1
Tree nets on M5 to M7           632 / 421       680 / 455       16,628   -99.4
Tree nets on M6 and M7          632 / 421       669 / 445       15,898   -84.5
and leaf nets on M3 to M7       632 / 421       688 / 462       17,623   -94.8
Tree built for M6 and M7        693 / 446       759 / 493       20,872   -70.4
M6 and M7, input registers      631 / 420       662 / 441       14,857   -71.0
early
and a delay cell at each south  633 / 422       663 / 441       13,552   -79.4
slice pin
and a 2W2S rule on tree nets    573 / 360       650 / 408       12,237   -82.2
==============================  ==============  ==============  =======  ===========

Without the slices the tree reaches the top's registers in 499 ps at SS.
Taking the slices off it and feeding them from a trunk of strong buffers of
their own (a spine along the top of the strip, a riser over each south
slice) brought the top down to 533 ps, but the trunk and the tree scale
apart: at FF and on global routes the slices' registers came 20 to 50 ps
ahead of the top's, and the links out of the slices took 15,500 hold cells.
The same trunk taken from the tree's first branch point held the tree back
to 731 ps, and slices hung on the tree above their nearest register leaf
left ``u_slice7`` 188 ps late. Strong buffers alone (``-buf_list`` of BUFx24
to BUFx4f, ``-root_buf BUFx24``) gave 702 ps, cloned clock gates up to
788 ps, and ``-useful_skew 25`` changed nothing. None of these was kept.

3. The tree as built
--------------------

The committed tree stage (commit 424163a) keeps the tree builder's balance
of slices and registers and changes four things after it.

* The 1,253 nets of the tree that reach no register are kept on M6 and M7,
  where the wire has 12 ohm/um against 19 to 20 on M4 and M5. The range is
  a property of each net in the database, which the route stage keeps.
* A delay cell (BUFx2, about 20 ps at SS and 11 ps at FF) at the clock pin
  of each south slice puts their registers just after the top's mean. The
  links into those slices missed setup, and the links out of them took
  hold cells. The north slices stay as built, since their links over the
  crossing miss setup both ways.
* The clock gate of ``u_input``'s port registers, which take ``in_data``
  straight from the pins, moves one level up the tree. A gate or leaf above
  such registers moves only while they stay within 22 ps of the mean at SS
  and FF, which the clocks check bounds at 30 ps. The leaves of the AXI read
  registers would have gone 31 to 50 ps early and stayed.
* Each scan input enters its chain through two delay cells, since the
  repair had left ``scan_in[1]`` into its first flop 10 ps short at SS.

Run top_clock_1b added a rule of twice the width and spacing on the same
nets, which was not kept (section 4).

4. Results
----------

The table below compares the two routed builds with top_final_8. Run
top_clock_1b was not signed off, since its own final figures were worse
than top_clock_1a's on every count but the hold cells and the cell count.

===============================  ============  ============  ============
Figure                           top_final_8   top_clock_1a  top_clock_1b
===============================  ============  ============  ============
Hold cells                       20,530        13,641        12,237
Cells                            127,621       121,199       119,532
Global route, repaired SS (ps)   -98.7         -67.5         -82.2
Final SS WNS (ps)                -76.9         -43.8         -58.7
Final SS TNS (ps)                -24,375       -7,254        -19,867
Final FF hold (ps)               -6.4          +3.9          -10.2
Router violations                1,015         333           777
Extracted mean arrival, SS (ps)  634.6         617.5         -
Extracted mean arrival, FF (ps)  428.4         413.4         -
Sign-off setup, SS (ps)          -65.4         -69.0         -
Setup endpoints that miss        899           407           -
Sign-off setup TNS (ns)          -18.28        -8.19         -
Sign-off hold, FF (ps)           -15.0 (103)   -1.2 (1)      -
Sign-off hold, SS (ps)           -10.0         +26.3         -
Sign-off output setup (ps)       -53.2         +25.1         -
Flat setup WNS (ps)              -70.3         -69.1         -
Flat setup TNS (ps)              -23,162       -10,049       -
Flat hold, SS / FF (ps)          -15.6 /       +25.5 /       -
                                 -14.0         -8.1
===============================  ============  ============  ============

The sign-off slack check of top_clock_1a reported::

    OPEN  slack        33 of 36 items passed
      fail setup/func/SS: -0.069046 ns, u_column0.g_station[0].u_station.overflow_valid
           to u_control.ovf_bucket[1]; 407 of 76118 endpoints miss, by 8.19 ns in all
      fail hold/func/FF: -0.001202 ns, u_result.g_fifo[6].u_fifo.g_entry[1].stored[65]
           to u_result.g_fifo[6].u_fifo.g_entry[2].stored[65]/SI; 1 of 76115 endpoints miss
      fail hold/shift/FF: -0.001202 ns (the same path)

The setup misses by class, worst slack in parentheses, are given in the
table below.

===================================  ==================  ==================
Paths                                top_final_8         top_clock_1a
===================================  ==================  ==================
``res_ready`` into ``u_output``      364 (-65.4)         53 (-14.5)
``m_axi_wready`` into ``u_axi``      248 (-34.4)         246 (-40.3)
``u_result`` into ``u_output``       69 (-45.9)          16 (-29.3)
``u_column3`` into ``u_slice7``      61 (-65.4)          36 (-60.2)
``m_axi_arready`` into ``u_axi``     50 (-32.2)          0
``m_axi_awready`` into ``u_axi``     18 (-10.4)          20 (-17.4)
``u_slice7`` into ``u_column3``      22 (-58.4)          2 (-55.5)
``u_column3`` into ``u_map``         17 (-21.7)          18 (-57.7)
Stations into ``u_control``          6 (-64.8)           2 (-69.0)
===================================  ==================  ==================

The clocks check of top_clock_1a passed all 16 items, after 6,728 s::

    PASS  clocks       16 of 16 items passed
    clock_latency_ns=0.617 clock_skew_ns=0.057 port_skew_ns=0.025 clock_slew_ps=26.4

Its port skew of 25 ps matches the earliest of ``u_input``'s port registers
in the flat reading (25.3 ps ahead of the mean at SS), against the check's
bound of 30 ps. The clocks check of top_final_8 never ended.

The hold repair no longer loads ``res_ready``'s fan-out: the logic cone of
``u_output.data[129]`` holds one hold buffer, against five in top_final_8.
The worst endpoint is now the station into ``u_control.ovf_bucket[1]``,
3.6 ps worse than top_final_8's worst, through two long wires of 205 and
173 ps. The flow's own extraction reads no path of that class under -44 ps.
The slices' registers sit -8 to +8 ps from the top's mean at SS and -6 to
+14 ps at FF, and ``u_input``'s port registers 22 ps (SS) and 9 ps (FF)
ahead of it.

5. Not checked
--------------

* The electrical check still fails as in top_final_8: 1,028 pins over the
  320 ps slew limit at SS, and no buffer at ``apb_pwdata[8]`` and ``rst_n``.
* Flat timing at FF misses hold by 8.1 ps from ``u_output.data[256]`` to
  ``res_data[256]``, where the mean includes the slices' registers. Sign-off,
  whose mean is the top's alone, passes output hold.
* ``in_data`` into ``u_input`` took 3,586 hold cells (3,521 in
  top_final_8) although the registers moved 22 ps earlier at SS. Those paths hold by 17 ps or more at
  sign-off (FF), 26 ps at the median, so the repair on global routes still
  over-delays them.
* The two gated FIFO entries of the one hold miss are clocked 29 ps apart
  at FF after the reconvergence credit; the balance of gated branches was
  not changed.
* The tree stage of the current flow, whose signal wires are estimated on
  M5, put in 14,012 hold cells on the same placement, against 8,743 in
  top_clock_1a's tree stage. It was not routed.
