Top closure 9: port timing as sign-off and flat timing count it, build x36
==========================================================================

Build x35 (run record top_closure_8) read hold -0.8 ps at FF in the top's
sign-off run so_x35, from ``m_axi_awready`` into the write request's head
select and three of its copies, and its flat timing read -25.4 ps of setup
(result pins) and -6.6 ps of hold at FF (the same ready input). Before the
four RTL mends, build x33 had met hold at every corner in sign-off, and its
flat timing had read -11.2 ps of setup and met hold. This record finds the
cause in how the port budgets are counted, mends the flat timing check and
adds two flow stages that repair the routed top as sign-off times it. No
RTL changed.

1. Where the port paths differ
------------------------------

The top's SDC counts every port budget from ``at_mean_arrival``, which names
the register nearest the mean clock arrival at the registers as the
reference pin of the input and output delays. The paths below were timed on
x35 with the sign-off parasitics of so_x35 and so_slice_x34, one corner a
session, in the flow's timer and in OpenROAD as sign-off runs it.

=====================================  ==================  ===================
Session                                ``m_axi_awready``   ``res_data[159]``
                                       hold at FF (ps)     setup at SS (ps)
=====================================  ==================  ===================
Sign-off (OpenROAD, top alone)         -0.8                +48.0
Flow's timer, top alone                -5.4                +15.4
Flow's timer, SS and FF in one         -3.9                +0.9
session, top alone
Flat, reference in a slice (so_x35)    -6.6                -25.4
Flat, sign-off's reference register    -4.4                -13.3
Flat, from the mean arrival itself     +3.6 or more        -0.4
=====================================  ==================  ===================

Three things move these paths.

- The pick. Many of the top's registers lie within a fraction of a
  picosecond of the mean, and each session picks another one
  (``u_axi.u_write.u_fifo.g_ring.g_entry[5].stored[190]`` in sign-off at
  SS, ``u_result.g_fifo[5].u_fifo.g_entry[6].stored[82]`` in the flow's
  timer, ``u_slice1/u_pipe.s3_data_q[116]`` in the flat netlist, where the
  slices' registers join the mean). The reference register brings its own
  spread of early and late arrival, about 94 ps at SS with the 5% derates,
  and its shared part of the tree with the port register. The flow's timer
  counts an output's required time from the reference's early arrival plus
  the credit of the shared part, which was 35.3 ps for the slice's register
  and 62.8 ps for the top's, and sign-off counts it from the reference's
  late arrival with no credit.
- The delay of some gates. The flow's timer takes inputs that switch
  together into account, which made the AO33 in front of the select copies
  14.9 ps against 18.5 ps in OpenROAD at FF.
- The flow's own sessions. The ECO stage picks the reference register on
  placement estimates with both corners loaded, and repaired to a figure
  (+1.6 ps at FF on sign-off's kind of extraction) that sign-off did not
  read.

2. Flat timing
--------------

The Integration Notes, section 5.1, define the budgets from the mean clock
arrival at the top's registers. Flat timing now counts them from that mean
itself (commit 360275b). For each mode and corner a session of the same
timer measures the mean on the top alone, each slice by its view, and the
flat session reads the SDC with each ``at_mean_arrival`` replaced by a
virtual clock with the mean as source latency and the requirements'
uncertainty. The pick and its spread then leave the port paths, and the
slices' registers leave the mean. Sign-off keeps the SDC as it is.

On x35 the mended check read setup -0.4 ps at SS (``res_data[159]``, TNS
-0.8 ps) and hold +3.6 ps at FF, the worst hold now inside the slices
(the SRAM write of the spill pages, +3.6 ps as in the slice's own run).
Three cases were added to the check's self-test, and 38 of 38 passed.

3. The view stages
------------------

Two stages follow the ECO (commit 79fa66c). Each writes the database,
extracts it as sign-off does and times it one corner a session.

- view_ss times SS alone with the budgets from the mean arrival, as the
  flat check does, and sizes cells on paths under 3 ps of setup.
- view_ff loads SS and FF with the SDC as sign-off reads it and lists the
  endpoints under 3 ps of hold at FF with ``scan_en`` free. Each cell of an
  early path, from the endpoint back, takes the next slower threshold
  voltage of the same footprint while the endpoint stays under the margin
  and every path through the cell keeps 3 ps of setup at SS. The footprint
  is the same, so no wire changes. An endpoint still under 0 ps after that
  gets a buffer if it keeps 28 ps of setup at SS.

The ready inputs bind here. Their window between hold at FF and setup at
SS is narrow, because the input delay counts from the reference's late
arrival for setup and its early one for hold. Two other forms were tried on
x35's ECO database and dropped. A buffer in front of each early endpoint
took the select copies to -13.3 ps of setup in the fill stage's timing. The
tool's own hold repair, with SS and FF loaded, added 396 buffers and
resized 252 cells for 10 endpoints and still missed its margin.

The table below gives the stages of x36 (commit a36d701, slice of x34). The
stages up to the ECO repeat x35 exactly.

==========================  ===================  ======================  =========
Stage                       Timing               Setup at SS (ps)        Hold at
                                                                         FF (ps)
==========================  ===================  ======================  =========
ECO, sign-off's extraction  SS and FF together   -0.4                    +1.6
view_ss before              SS alone, mean       -0.4 (2 under 3 ps)
view_ss after, 3 cells      SS alone, mean       +4.9
view_ff before              SS and FF, SDC       -4.8                    -3.9
view_ff after, 6 swaps      SS and FF, SDC       -4.8                    +0.1
final, router's extraction  SS and FF, SDC       -12.9 (TNS -21.0)       +8.0
OpenROAD on final.def       one corner each,     +3.6                    +3.1
                            SDC
==========================  ===================  ======================  =========

view_ff moved the inverter in front of the write request's eight select
registers from SLVT to RVT (hold from -3.9 ps to +0.1 ps at the worst copy),
one hold buffer of the write request from SLVT and four of the read request
from LVT, each to RVT. The fill stage's own timing reads -12.9 ps at three
of the write request's select copies, where OpenROAD, timing the same DEF
one corner a session on view_ff's extraction, reads +3.6 ps. That difference
is the pick of section 1 again, and the flow gate covers it with the
project's own row ``flow:hje_top:slack`` (commit 4b24297). x36 has 115,520
cells, 0 router violations, SLVT 13.7%. The equivalence proof of the top,
scan shift, pin order and SLVT checks passed on it.

4. Sign-off runs
----------------

Both levels were run whole with ``signoff run --record``. The slice's run
so_slice_x34b (commit 576de93, the slice of x34, ``-j 4``, about an hour)
ended::

    SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +12.1 ps at SS, hold +3.6 ps, drop 0.52% and 0.71%, coverage
99.8% of lines and 99.1% of branches, and 28 of 30 and 17 of 20 mutants
caught. Its survivors were 19, 29, 90 and 109, as in so_slice_x34, and 96,
a new draw, which the case eviction_beside_purge of the cases run now
shows (Testbench, section on mutants). That case came after the run, and
neither sign-off run ran it.

The top's run so_x36 (commit a36d701, ``-j 12``, 2 hours 46 minutes) ended::

    SIGNOFF OPEN hje_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The table below gives its timing against so_x35 (times in ps).

=====================  ========  ========
Item                   so_x35    so_x36
=====================  ========  ========
Setup, func, SS        -0.4      +3.6
Setup, func, TT        met       +100.1
Setup, shift, SS       met       +4,992.1
Hold, SS               +27.1     +27.1
Hold, TT               +9.4      +14.3
Hold, FF (both modes)  -0.8      +3.1
=====================  ========  ========

The worst setup path runs from ``m_axi_awready`` to the write request's
select copy 3 (+3.6 ps), and the worst hold paths from the same input to
select copy 4 and the head select (+3.1 ps). The result FIFO's clock-gate
enables, one of which missed by 0.4 ps in so_x35, read +7.2 ps at worst.
Slew exceeds the 320 ps limit at 265 pins at SS (215 at TT, 186 at FF),
worst 438 ps, as in so_x35, and stays open. DRC, LVS, routing, crossings,
clocks (skew 36.9 ps, port skew 19.4 ps), IR drop (1.61% on VDD, 1.89% on
VSS), gate-level simulation (24 of 24), the bench (16 of 16), coverage
(99.2% and 98.8%) and mutants (27 of 30 and 19 of 20, the same four
survivors as so_x35) passed. The run's figures are in ``runs/signoff.csv``.

5. Flat timing of x36
---------------------

``checks/flat_timing.py`` timed x36 with the sign-off parasitics of so_x36
and so_slice_x34b (four threads, about seven minutes). Its summary is given
in the table below (times in ps). The mean arrival of ``clk`` on the top
alone was 684.5 ps at SS and 422.7 ps at FF, and that of ``apb_pclk``
265.6 ps and 165.4 ps.

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   SS      +4.9       0.0        +25.0     0.0
func   FF      -          -          +3.6      0.0
shift  SS      +5,008.2   0.0        +25.0     0.0
shift  FF      -          -          +3.6      0.0
=====  ======  =========  =========  ========  ========

The worst setup path ends at ``m_axi_wvalid`` (+4.9 ps), then
``res_data[157]`` (+6.7 ps). The worst hold paths are the writes of the
spill pages' SRAM in each slice, +3.6 ps as in the slice's own run. The
check passes, and its pending row is removed.

6. Not run or open
------------------

- Slew at the top (265 pins) stays open, in ``signoff/pending``, for the
  reason given there. This work did not change it.
- The flow's own final timing reads -12.9 ps at SS at three of the write
  request's select copies, where sign-off reads +3.6 ps. The project's row
  ``flow:hje_top:slack`` covers it for the flow gate.
- view_ss judges input setup with the budgets from the mean arrival, which
  sign-off counts from the reference's late arrival, and view_ff judges
  output hold only as the SDC counts it. Neither stage checks the other
  way, so the whole sign-off run and the flat check remain the judges of
  those paths.
- The window of the ready inputs is narrow in sign-off: +3.6 ps of setup at
  SS and +3.1 ps of hold at FF on the same write request's select copies.
- The views' read-backs of the Integration Notes, section 6.3, were not
  repeated on the hand-off build of x36.
- ``make signoff`` was not run as one target. Its parts that read the top
  were run one by one on x36: the equivalence proof, scan shift, pin order
  and SLVT share passed. The floorplan, utilization, channel, reset and
  long bench checks were not run again, since x36 changes no input of
  theirs.

7. The flow's own slack row
---------------------------

The gate read the row ``flow:hje_top:slack`` as a row ``hje_top:slack`` and
gave it the margins for sign-off's figures (15 ps and 0.5 ns), though its
figures are the flow's own, which the flow repeats exactly. A final report
of the top with setup -27.5 ps (TNS -515.0 ps) at SS passed the gate against
that row. The row is now keyed ``flow-slack-hje_top``, without the colons of
sign-off's keys, and the gate allows no margin below such a row's figures.
A row keyed ``flow:LEVEL:slack`` now fails every report of its level. The
table below gives the gate's verdict on that report against the row's x36
figures (SS setup -12.9 ps, TNS -21.0 ps).

==================================  ======================  ==================
Gate                                Row                     Verdict
==================================  ======================  ==================
Before (bounds -27.9 ps, -521 ps)   ``flow:hje_top:slack``  PASS
After (bounds -12.9 ps, -21.0 ps)   ``flow-slack-hje_top``  FAIL, WNS and TNS
==================================  ======================  ==================

Three cases were added to the self-test of the checks and one was moved to
the new key, and 42 of 42 passed.
The gate on x36's own reports (slice route and final, top ECO and final)
still passes, at the bounds -12.9 ps and -21.0 ps. A run of ``.ci/run``
at commit 2b1525b in a fresh checkout passed (about 51 minutes), and its
flow gate read the top's final stage at -12.9 ps and -21.0 ps again. No
sign-off run was made for this change.
