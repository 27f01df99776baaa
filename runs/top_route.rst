Top clock tree and routing
==========================

The runs below took ``hje_top`` from its placement through the clock tree
towards routing (``make top-final``), with the eight slices as blocks timed
by the views of the routed slice. Each stage after the tree times SS and FF
together. The top's RTL changed between several of these runs, so their
slacks are not strictly comparable.

1. Clock tree
-------------

The tree builder balances the top's flops against the slices' own tree, which
the slice's view gives as 273 to 315 ps at SS. It reaches the slices' clock
pins at about 414 ps and the top's flops at about 700 ps (SS), with the flops
within 15 ps of each other::

    [INFO CTS-0901]  Latency 370.4 - 666.1 ps, skew 295.8 ps, largest slew at a register 32.8 ps
    slice pins 412.7 to 416.6 ps, top flops 695.6 to 710.5 ps (sampled, SS)

The trunk from the clock pin on the west edge is a chain of about twelve
BUFx12f stages of 30 to 40 ps each before it branches to the slices. With
5% OCV on 700 ps of latency, early and late arrivals differ by about 70 ps.
On the port paths, whose delays count from a reference register, no clock
reconvergence credit is given, so every input port of the first run missed
hold by up to 95 ps at SS, and hold repair stopped at its cap of 23,819
buffers.

Two faults of the flow made that worse and are fixed:

* The constraints were read again right after the tree, before the new clock
  nets had parasitics, so the register chosen as the reference for the port
  delays was picked by cell delays alone. It turned out 90 ps earlier than
  the mean (613 ps against about 700 ps). The constraints are now read again
  after the parasitics are estimated, at every stage.
* Half of the hold buffers (12,373) sat on the SI pins of scan flops. The
  chains were stitched by location before the tree, so neighbours hung on
  different branches. The tree stage now restitches every chain in the order
  of its flops' clock leaves (see ``slice_route.rst``). Hold repair at the
  tree then took 9,946 buffers and met hold (SS +16.2 ps, FF +4.3 ps).

2. Global route
---------------

The first global routes failed with overflow at the channels::

    [WARNING GRT-1285] 2597 nets must cross the edge of the area from (162.4, 95.2) to
    (175.0, 248.5) um, but at these settings the router counts 1466 tracks across it

The channel between ``u_slice0`` and ``u_slice1`` held 1,235 logic cells and
flops and 1,647 repair buffers, mostly stations of the north row that the
placer had pulled towards the north slices' pins. The slices leave only M7
free and M7 runs north to south, so such a channel reaches the rest of the
die through its two 12 um ends alone. The floorplan now removes the rows
(with their taps) of every channel between two slices of a row and between a
slice and the die's east or west edge. The next global route met the
channels and then overflowed beside the die's east edge, which is now closed
as well. The last global route ends with 181 gcell edges short of tracks,
near the north edge of the south row on M7, and is allowed to end with that
overflow.

3. Detailed route
-----------------

The first detailed route stopped at 34,004 violations::

    Violations left: 9348 Short on M6, 8017 Short on M5, 2786 Lef58EolKeepOut on M6, ...
    [WARNING DRT-9910] 34004 violations are left after 1 rounds; this layout does not close.

Two of them sat at every slice pin, within 10 um of the pin edges of both
rows. The slice's abstract blocked M5 over the whole slice, pins included,
and 23 nm past its south edge, so no pin could be reached without breaking
spacing to the block. The views stage now cuts the M5 obstruction open from
the south edge up to each pin. With a clearance of 25 nm beside each pin the
second route still stopped, at 38,535 violations, 12,713 of them M5 spacing
beside the pins and 9,050 M6 shorts where the router had come down onto the
pins from M6::

    violation type: Metal Spacing
      srcs: net:_036383_ inst:u_slice0
      bbox = (6.1670, 95.0290) - (6.1920, 95.1240) on Layer M5

The router reads the obstruction as one wide shape, whose spacing on M5 is
72 nm, so the clearance is now 80 nm beside and beyond each pin. The slots of
neighbouring pins then merge into a band along the pin edge, in which the
slice's own M5 supply straps stay blocked.

With that abstract no violation touches a slice any more. The third route
fell from 81,442 violations to 15,082 in four iterations, the rest mostly
M7 shorts over the south row, where the north row's buses and the strip's
long nets compete for the only free layer, and stopped at 4,557 after
28 minutes::

    Violations left: 886 Lef58EolKeepOut on M4, 656 Lef58EolKeepOut on M2, 475 Short on M2, ...
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (11766 to 11481 in 16 passes).

The database was saved with them, and the final stage filled and wrote it
(``final.odb``, ``final.def``, ``final.v``, ``final.gds`` with the slice's
GDS, 4,512 markers by the rule check).

4. Results
----------

The table gives the figures of the flow's own timing at each stage.

======================  ========  =========  ========  ========  =======
Run                     SS WNS    SS TNS     SS hold   FF hold   Cells
======================  ========  =========  ========  ========  =======
tree, first              -141.5     -3,378     -95.5     -69.0   122,534
tree, clock-order scan   -125.7     -1,917     +16.2      +4.3   111,180
tree, channels closed    -190.0    -24,684     +11.1      +0.7   110,897
global route, repaired   -248.3    -77,646     +16.9      +1.2   131,747
route, pin band          -118.0    -31,358      +9.6      -1.6   130,385
route, new RTL           -158.6    -42,655      -3.5      +0.4   133,591
======================  ========  =========  ========  ========  =======

The setup misses at the tree are clock-gate enables driven straight from
input ports (``m_axi_wready``, ``m_axi_awready``, ``m_axi_rvalid``,
``res_ready``) or from slice outputs (``u_slice7/rd_ar_valid`` to
``u_column3``'s read queue gates, -241.6 ps). A gate wants about 115 ps of
setup at SS and gets its clock 150 to 200 ps ahead of the flops, so these
cannot meet the port budgets and go back to the RTL. After global routing
the hold repair added 12,493 buffers, and setup fell to -248 ps.

The last two rows rest on extractions that kept their shorts and spacing
faults (``-allow_connection_faults``), so their figures are rough. The last
run took in the top RTL of a later edit (crossbar and result selection) and
ends with 4,332 router violations (4,312 markers in the final rule check).
Its final netlist was proved equal to that RTL (``tools/equiv.sh``, exit 0,
51 s, eight slices compared at their pins).

Every stage of these runs also counted 20 unconstrained endpoints in the
functional mode: the SI pins at the head of each chain (their ``scan_in``
ports were false paths there), ``apb_paddr[1:0]``, and the D pins of the
first stages of the two core reset synchronizers (``u_reset.u_core_sync.meta``,
``u_reset.u_core_up_sync.meta``). Section 5 gives the fix.

5. Channel mouths and constraints
---------------------------------

5.1 Cause of the router violations
``````````````````````````````````

The violations of the last route did not lie over the south row. Binned by
25 um, 1,809 of the 4,332 markers sat in the row channel at x 150 to
175 um, where the channel between ``u_slice0`` and ``u_slice1`` opens into
it, and 1,321 at the strip's north edge below the channel between
``u_slice2`` and ``u_slice3`` (x 500 to 525 um). M7 held only 33 of them::

    63 at ( 161.47 306.55 ) - ( 162.74 308.14 ): more nets than tracks
    59 at ( 161.28 305.28 ) - ( 162.71 306.72 ): more nets than tracks
    Violations left: 906 Lef58EolKeepOut on M4, 570 Short on M2, 542 Lef58EolKeepOut on M2, ...

The global route's congestion report pointed at the same gcells (x 150 to
163 um, y 302 to 306 um, 3 tracks over on each). The channels between the
columns have no rows, so every net from a north slice to the strip turns
through one of these mouths, and the repair buffers of those nets are
placed at the nearest rows. At the tree the 10 um bins at the mouths held
518 and 520 cells, against about 100 in the rest of the row channel, nearly
all of them ``rebuffer`` and ``load_slew`` buffers of the placement's
repair. Pin access on M2 and M4 had no room left there.

5.2 Fix
```````

The placement density goes from 0.60 to 0.50, and every cell keeps one free
site on each side, in global and detailed placement and in every later
legalization. A trial on the old tree's database showed the effect before
the run: with the padding alone the congested gcells of the global route
fell from 69 to 24, while a 25% cut of M2's capacity for the global router
raised them to 530 and was left out.

5.3 Constraints
```````````````

In the functional mode ``scan_in`` and ``scan_out`` are no longer false
paths. They keep their 4 ns scan budget and are bounded by the shift period
(10 ns) with ``set_max_delay``, so the chain heads keep a setup and a hold
check. ``rst_n`` had no input delay, so its ``set_max_delay`` had no arrival
to apply to. It is now launched at the edge of ``clk`` without the tree's
latency, which the bound ignores at the capturing end too.

The early sign-off run on the placed top (``--early``) passed its sdc,
constrained and exceptions checks with these constraints and noted
``rst_n`` and ``apb_presetn`` as timed by ``set_max_delay`` alone. The
flow's own count still lists ``apb_paddr[1:0]``. These two inputs carry the
APB budget but drive nothing (the APB address is word aligned), and the
layout tool's timer counts an input without fanout as an endpoint of its
own, which the sign-off timer does not. No exception can end at such a port
without matching no path in the sign-off timer, so they stay as they are.

5.4 Results
```````````

The next run took in the top RTL of that moment (``make top``, synthesis
included) with these settings and constraints. The table compares it with
the last run before them, whose RTL was older, so its slacks are not
strictly comparable. Router figures are those of the detailed route, and
slacks those of the final stage.

==============================  ============  ============
Figure                          before        after
==============================  ============  ============
Global route overflow, repair   4,334         1,861
Congested gcells, repaired      83            8
Router violations, 1st pass     61,740        39,267
Router violations, last pass    4,332         1,698
Rule-check markers (final)      4,312         1,658
Markers in the two mouths       3,130         1,549
SS WNS / TNS (ps)               -158.6 /      -80.4 /
                                -42,655       -25,855
Hold SS / FF (ps)               -3.5 / +0.4   +7.8 / +5.6
Unconstrained endpoints         20            2
Cells (SLVT share)              133,591       119,580
                                (14.8%)       (15.9%)
Detailed route time             21 min        34 min
==============================  ============  ============

The route ended on the router's own stop::

    [WARNING DRT-9910] 1698 violations are left after 8 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1280 to 1278 in 16 passes).
    Violations left: 343 Lef58EolKeepOut on M4, 162 Lef58EolKeepOut on M2, 140 Short on M2, ...
      74 at ( 512.67 90.79 ) - ( 513.86 92.16 ): more nets than tracks

The row channel's mouth is now clean but for 132 markers. Of the 1,657
markers in the router's report, 1,417 lie at the strip's north edge below
the channel between ``u_slice2`` and ``u_slice3`` (x 500 to 525 um, y 75
to 100 um), over scan flops and clock gates of the strip. That mouth wants
the same treatment with more room, for example a partial placement
blockage or a wider strip under the channel. The setup misses left are port
paths: ``m_axi_awready`` to the write request's output register
(``u_axi.u_write_request.u_out``), -80.4 ps at SS. Synthesis of this RTL
already missed by 158 ps (``u_axi.u_read_request.granted`` to
``u_column1.read_chain``), which the repairs closed.

The flow gate fails this run on the router violations and the SS slack,
which the pending list does not name, and on the two ``apb_paddr`` endpoints.
The final netlist was not proved equal to its RTL: the equivalence target
found the top RTL changed again and started a new build, which was stopped.

6. Not checked
--------------

Nothing of the top has been through sign-off beyond the early run of
section 5.3. The grid of the top's
floorplan was not analysed again after the channels lost their rows, and
the via pitch of the stacks from M5 and M6 up to M9 (0.114 um) has not been
through the DRC deck.
