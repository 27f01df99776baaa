Top closure 7: the ready inputs, by RTL and by placement
========================================================

These runs start from x30 (commit 5e8c78e, run record top_closure_6), which
``make top`` built again on a new machine with the figures of that record at
every stage (ECO -19.0 ps at SS, TNS -3.77 ns). Each build below was made
whole by ``make top`` from the slice's signed-off views. The column "sign-off's
extraction" is the ECO stage's own extraction of the routed top in OpenROAD
with sign-off's settings (``eco_signoff`` in the ECO log), timed with the
committed SDC at SS and FF in one session. It is the project's own figure.
The sign-off run of section 6 is the judge.

1. Reason for the RTL change
----------------------------

In x30, ``m_axi_wready`` set the worst setup class in sign-off's
extraction, 260 endpoints at -29.0 ps (top_closure_6, section 3). It
reached every one of the 259 bits of the W FIFO's head through a fan-out
tree and a load enable, about 250 ps after the port, and two attempts on
the clock of those registers had failed (top_closure_6, section 4). This
report is the reason for the change after RTL freeze, which the Design
Specification, section 8.5, lists as its third change.

2. The change
-------------

``hje_top_pin_stage`` now holds its head in one of two registers. A
forwarded beat is written into the head register when the stage is empty
and into the spare one otherwise, so every write and clock-gate enable is
set by flops and the push alone. A copy of the head select for every eight
pins chooses between the two registers in front of the pins. The ready
input reaches the valid flag, the spare register's flag, the registered
credit return and the copies of the head select, 37 registers for the W
FIFO in place of 262. The stage keeps the same registers in number (two
per bit) and adds the copies; synthesis gave 74,916 cells against 76,051.

What was run on it:

- The testbench's twelve runs of the sign-off bench (``tb/runs.txt``) on
  the RTL, each ending ``BENCH PASS``. The runs workload and latency print
  the same figures as on the old stage (build rate 3.4593, probe rate
  3.9681, 9,151 cycles; hit latency 14).
- A random simulation that drives the old and the new stage with the same
  pushes (within the credits) and readies and compares valid, data and the
  credit return after every edge, for five parameter sets (width and depth
  21 and 13, 8 and 2, 9 and 3, 17 and 4, 64 and 5), 200,000 cycles each:
  no difference. The same simulation with the head's turn rule cut to the
  spare flag alone gave 61,861 differences. The simulation was a scratch
  file outside the repository and is not committed.
- The slice's whole sign-off run (section 6), whose bench compiles the top
  with this stage.

3. Build x32: the RTL change alone
----------------------------------

x32 is x30 with the new stage (commit 250c602). Its figures at SS are given
in the table of section 5. In sign-off's extraction it read -35.5 ps, and
the failing endpoints, grouped by their start and end units in OpenSTA
(SS, single corner, on the ECO's SPEF), were all ready inputs: given in the
table below.

==========================================  =========  ==========
Class                                       Endpoints  Worst (ps)
==========================================  =========  ==========
``m_axi_wready`` to the W head select       36         -31.5
``m_axi_awready`` to the AW head select     9          -18.4
``res_ready`` to the result head select     22         -9.8
``m_axi_arready`` to the AR head select     1          -2.8
==========================================  =========  ==========

The W failure did not move because the placement had put the whole W FIFO,
ring and head, at x 40 to 122 um beside the end of the W chain, while its
pins lie at x 161 to 272 um. ``m_axi_wready`` (at x 272.2 um) ran to the
head selects at x 52 to 124 um through three buffers, and the head's data
left through up to 200 um to its pins. TNS fell from -7.8 ns to -1.5 ns,
and the hold buffers from 19,774 to 9,691, since the ready inputs now load
37 registers in place of 262.

4. Placement of the pin stages
------------------------------

Three attempts, judged at placement:

- Regions (boxes) over the span of each AXI channel's pins for the whole
  stage (W FIFO 3,429 cells in x 160.9 to 272.2 um, y 0 to 45 um; AW and AR
  stages 20 um deep). The global placement moved as a whole: placement
  -182.3 ps (x32: +21.3), with ``u_control``'s own paths at -182.3 ps and
  the crossbar's paths into the stations at -117.5 ps. Dropped.
- After the placement, each data pin's multiplexer and its two head
  registers moved to the pin, and each copy of the head select to the mean
  x of its pins (``flow/top/pin_stages.tcl``). Placement -13.7 ps: the
  stage's flags and the gate that joins the ready input with the head's turn
  stayed beside the ring at x 93 to 98 um, so the ready input ran west 174
  um and back.
- As the second, with the stage's flags moved to the ready pin and the logic
  between the ready input and its registers moved, cell by cell, to the
  mean place of its loads (commit 1e68e5d, build x33). Placement +16.7 ps.

5. Builds
---------

The table below gives the setup figures (ps) at SS of each build.

=====  =========  ======  =============  ============  ==========================  ==========
Build  Placement  Tree    Global route   ECO (flow)    Sign-off's extraction       Slew pins
                          repaired                     (worst, TNS)                (sign-off's
                                                                                   extraction)
=====  =========  ======  =============  ============  ==========================  ==========
x30    +32.9      -98.2   -90.5          -19.0         -34.6, -7.8 ns              542
x32    +21.3      -281.5  -58.8          -33.6         -35.5, -1.5 ns              520
x33    +16.7      -51.8   -58.9          +0.5          -13.6, -0.06 ns             343
=====  =========  ======  =============  ============  ==========================  ==========

x33 has 115,185 cells, of which 10,419 are hold buffers (counted by name in
the final netlist; x30 19,774, x32 9,691), and the router ended with 0
violations. Hold in sign-off's extraction is +23.8 ps at SS and +2.3 ps at
FF. The head registers of the W FIFO stand at x 157.6 to 270.1 um, y 0.3 to
5.1 um, under their pins.

In OpenSTA with one corner loaded (SS) on x33's ECO SPEF, the failing
endpoints were grouped as given in the table below (229 endpoints).

==========================================  =========  ==========
Class                                       Endpoints  Worst (ps)
==========================================  =========  ==========
``m_axi_rdata`` to the R data register      175        -16.0
Station to ``u_slice7/tup_build``           1          -13.6
``m_axi_wready`` to the W stage             28         -11.2
``m_axi_rid`` and ``m_axi_rresp``           5          -8.9
``m_axi_awready`` to the AW stage           6          -8.1
``m_axi_arready`` to the AR stage           8          -7.8
seven other classes                         7          -6.5 to -0.8
==========================================  =========  ==========

Every input of the AXI port now fails by a few picoseconds, and the cause
is common to them: the input delay counts from the late arrival at the
reference register (746.6 ps at SS) and the registers capture on their
early arrival (645.6 ps for ``u_axi.read_beat[39]``), 101 ps apart with the
5% derates on a tree of about 712 ps. The path from ``m_axi_rdata[36]`` is
the port and seven hold buffers, 231 ps at SS against the 215 ps left; it
keeps 32.5 ps of hold at FF and 105 ps at SS. The ready paths have one hold
buffer each.

The flow judges these paths with SS and FF loaded in one session, and there
the same path reads -6.9 ps of setup and 26.8 ps of hold at FF, against
-16.0 and 32.5 ps with one corner loaded, as sign-off times it. The hold
repair therefore works to a hold figure about 6 ps below sign-off's, and
the ECO's removal of hold buffers on failing setup paths (which takes one
out only if twice its delay leaves 5 ps of hold) took out 2 of 199 such
buffers when it was tried on sign-off's extraction of x33. That removal was
not added to the flow.

6. Sign-off runs
----------------

Both levels of x33 were run whole with ``signoff run`` from the commit
that built them (1e68e5d), the slice with ``-j 4`` and the top with
``-j 8``. The slice's run ended::

    SIGNOFF PASS hje_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +16.0 ps at SS, hold +9.4 ps at FF and 28 of 30 and 18 of 20
mutants caught, in 55 minutes. Its bench compiles the top with the new pin
stage.

The top's run (so_x33) passed, among others, the checks below, in the
order in which they ended::

    PASS  bench        16 of 16 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  crossings    6 of 6 items passed, 470 s
    PASS  gatesim      24 of 24 items passed, 904 s
    PASS  mutants      2 of 2 items passed, 3429 s
    PASS  grid         7 of 7 items passed, 4181 s
    PASS  lvs          7 of 7 items passed, 4889 s
    PASS  parasitics   3 of 3 items passed, 5361 s
    PASS  drc          3 of 3 items passed, 5510 s

The mutant check caught 27 of 30 mutants over all modules and 19 of 20 in
control logic. Its survivors are discussed in the testbench's README.

The run ended::

    SIGNOFF FAIL hje_top (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

in 3 hours 16 minutes. Clocks, grid, IR drop (VDD 1.89%, VSS 1.58%),
routing, sdc and goals passed as well. Its slack and electrical lines read::

    fail setup/func/SS: -0.014687 ns (at least 0), m_axi_rdata[36] to u_axi.read_beat[39]$_DFF_P_/D; 207 of 76517 endpoints miss, by 1.117 ns in all
    fail slew/func/SS: 342 pins over; worst load_slew26849/A 0.5181 ns (at most 0.32), rebuffer52405/A 0.4965 ns (at most 0.32)

The record check failed on three figures that moved since release 1.0
beyond its 2%::

    fail bench_pass_reload_cycles: 1868, recorded as 1784 (within 35.7)
    fail setup_slack_ns: -0.014687, recorded as -0.062127 (within 0.0142)
    fail wire_length_um: 3.0392e+06, recorded as 3.2035e+06 (within 6.41e+04)

The run was made without ``--record``, which renews ``runs/signoff.csv``,
and a second whole run did not fit in the session, so the item stands in
the pending list. The run's figures per mode and corner, read from its
timing files (``timing/MODE/CORNER/sta.tsv``), are given in the table below
(ps).

=====  =============  =====================  ==========  ==========
Mode   Corner         Setup (worst, TNS,     Hold        Slew pins
                      endpoints)
=====  =============  =====================  ==========  ==========
func   SS             -14.7, -1.12 ns, 207   +23.8       342
func   TT             +80.8                  +14.8       267
func   FF             +129.5                 +8.9        234
shift  SS             +4,780.8               +23.8       as func
=====  =============  =====================  ==========  ==========

Of the 207 failing endpoints 159 are ``m_axi_rdata`` into the R data
registers, 37 the ready inputs of the AXI pin stages, 4 ``m_axi_rid``, and
the rest one each: the link from column 3 into ``u_slice7/tup_build``
(-13.6 ps) and ``u_slice7/rd_data[111]``, ``m_axi_rresp``, ``m_axi_bresp``,
``m_axi_bid``, ``in_data[19]`` and one path inside ``u_control``. Against
so_x28 (-52.9 ps over 300 endpoints, 930 slew pins) the W chain and the
large ready classes are gone. Hold is met at every corner, where so_x28's
flat timing missed output hold at FF.

Flat timing of both levels on the two runs' netlists and parasitics
(``checks/flat_timing.py``, 4 threads) gave::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS unannotated listed
    func   SS          -11.2        -37.2       21.8          0.0           0      2
    func   FF              -            -        1.8          0.0           0      2
    shift  SS         4774.8          0.0       21.8          0.0           0      2
    shift  FF              -            -        1.8          0.0           0      2

Its worst path is the link from ``u_column3.g_station[1].u_station.tup_build``
into slice 7, whose crossing wire takes 219.5 ps, then paths from the
result head's select copies to ``res_data`` (-7.1 ps and better) and
``m_axi_wvalid``. The project's other checks of ``make signoff`` were run on
x33 too: scan shift through the 16 chains (134,598 flops), the reset
simulation, the floorplans, the pin order and the SLVT share (13.9% at the
routed top) passed.

7. What was not run
-------------------

``make signoff`` was not run as one target. Its parts were run one by one
as given above, except ``make bench-long``. The removal of hold buffers on sign-off's
extraction (section 5) was tried once on x33's database and not kept.
