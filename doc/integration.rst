Bewdley-HJE Integration Notes
=============================

1. Design
---------

Bewdley-HJE is placed 16 times in the accelerator as the hardened block
``hje_top``. Each engine holds eight placements of the hardened slice
``hje_slice``, so the engine is handed off at both levels. The top's views
serve chip integration, and the slice's views are those with which the top
was built and timed. Both sets are built by make from the routed levels
(section 6). The ports and their behaviour are given in the Interface
Specification, and the floorplan, budgets and power in the Design
Specification, sections 8 to 10.

The top has not passed sign-off. Its open items stand in the project's
pending list (``signoff/pending``) with their figures, and the views of this
document describe the routed top as it stands.

Unless another run is named, the figures of this document come from the
hand-off build made with ``make handoff`` from build x36 (commit a36d701):
the routed top of that build and the slice of build x34, whose whole
sign-off runs are so_x36 and so_slice_x34b. It is called the hand-off build
of x36 below.

2. Outline and pins
-------------------

2.1 Outline
~~~~~~~~~~~

The outline is the one fixed at RTL freeze (Design Specification, section
8.5). The table below gives the outline and layers of both levels.

=====================  ===================================  ==================================
Item                   ``hje_top``                          ``hje_slice``
=====================  ===================================  ==================================
Size                   677.808 x 521.370 um, 353,389 um2    158.112 x 205.200 um, 32,445 um2
Core                   Equal to the die, no I/O ring        Equal to the die
Signal routing         M1 to M7                             M1 to M6
Supply                 M8 and M9 over the die, M5 straps    M6 stripes across the slice
                       and M1, M2 rails in the strip and
                       channels
Obstructions of the    M1 to M9, whole                      M1 to M6, whole
abstract
Placement inside       Eight slices, R0, two rows of four   Ten SRAMs
=====================  ===================================  ==================================

Shapes of the GDS reach beyond the outline at the south and north edges, by
up to 0.023 um (M5 at the pins, 0.022 um for the gate cuts and 0.009 um for
the M1 and M2 rails), and the abstract's obstructions reach as far. Engines
placed side by side must be kept apart by that overhang plus the layer's
spacing rule.

2.2 Pins
~~~~~~~~

Signal pins lie on two edges of the top, each pin a shape on the edge. The
table below lists them in order along each edge, with the span they take
(hand-off build of x36).

=====  =====  ======================================  =====  =======================
Edge   Layer  Ports, in order                         Pins   Span
=====  =====  ======================================  =====  =======================
South  M5     ``m_axi_ar*``, ``m_axi_r*``             336    x 4.992 to 133.416 um
South  M5     ``m_axi_aw*``, ``m_axi_w*``,            370    x 133.728 to 275.064 um
              ``m_axi_b*``
South  M5     ``in_*``                                519    x 275.376 to 473.928 um
South  M5     ``res_*``                               518    x 474.240 to 672.456 um
West   M4     ``rst_n``                               1      y 2.028 um
West   M4     ``apb_*``, with ``apb_pclk`` at         84     y 2.736 to 66.312 um
              12.732 um and ``apb_presetn`` at
              39.516 um
West   M4     ``clk``                                 1      y 67.068 um
West   M4     ``scan_en``, ``scan_in``, ``scan_out``  33     y 67.776 to 92.328 um
=====  =====  ======================================  =====  =======================

A south pin is 0.024 um wide and 0.084 um deep on M5, and a west pin 0.084 um
deep and 0.024 um high on M4. ``rst_n`` stands at the south end of the west
edge, as the Design Specification, section 6.3, places it.

The order of the 1,743 south pins is handed off as ``south_pins.txt``, one
name a line from west to east. Chip integration reads it to order the pins of
the neighbour that faces the south edge, since the engine's order is the
neighbour's (Design Specification, section 8.4). The file is generated from
the RTL by ``flow/top/south_pins.py``, and ``make handoff`` checks it against
the pins of the routed top before it is copied.

In the abstract, the obstruction of each pin layer leaves a slot from the
edge to each pin. A slot is 0.08 um wider than its pin on each side and ends
0.08 um beyond the pin's inner end, so the band along the edge is 0.164 um
deep, and the top's supply shapes that cross the band on M5 stay blocked.
The pins are reached from outside the outline, along their layer. The
slice's abstract is cut the same way for its 991 pins on M5.

3. Clocks, resets and scan
--------------------------

3.1 Clocks
~~~~~~~~~~

The engine has two clocks, asynchronous to each other (Interface
Specification, section 2.1). The table below gives their periods and the
clock tree delay that the top's timing views carry, as the range of the
view's latest clock tree path over its input transitions.

============  ========  =========  ===================  ===================
Clock         ``func``  ``shift``  Tree delay, SS       Tree delay, FF
============  ========  =========  ===================  ===================
``clk``       709 ps    10 ns      679 to 763 ps        425 to 485 ps
``apb_pclk``  10 ns     10 ns      239 to 319 ps        154 to 207 ps
============  ========  =========  ===================  ===================

The slice's own tree adds 275 to 326 ps at SS and 168 to 210 ps at FF in its
views, and the top's tree reaches each slice's clock pin that much ahead of
its own registers. The top's SS view gives ``clk`` a minimum period of
698.7 ps, and the slice's SS view 701.5 ps, both within the 709 ps target.
These are the views' own figures, and sign-off's timing of the top is given
in section 8.

3.2 Resets
~~~~~~~~~~

Each reset is synchronized in its own domain and distributed as a
synchronous reset. The table below gives what a reset of one domain alone
does (Interface Specification, sections 7.1 and 7.2).

===============  ============  ===============================================
Reset            Domain        Effect of this reset alone
===============  ============  ===============================================
``rst_n``        ``clk``       ``in_ready``, ``res_valid``, ``m_axi_arvalid``,
                               ``m_axi_awvalid``, ``m_axi_wvalid``,
                               ``m_axi_rready`` and ``m_axi_bready`` are low
                               from the moment ``rst_n`` falls. The reset
                               lasts at least four ``clk`` cycles after
                               ``rst_n`` rises. The core registers, the table,
                               the map, the streams and the queues take their
                               reset values, and tuples and results inside
                               the engine are lost. An APB access that needs
                               the core ends with ``apb_pslverr`` high, and a
                               waiting command is cancelled. The AXI fabric
                               is taken to be reset with ``rst_n``
``apb_presetn``  ``apb_pclk``  IRQ_ENABLE and the APB side of the handshake
                               are reset. The core's state is unchanged and
                               tuple traffic goes on. A command that the core
                               has not accepted is cancelled, and one that it
                               has accepted runs to its end. The first access
                               to a core register after the reset waits up to
                               three ``apb_pclk`` cycles, or until that
                               command has ended (Interface Specification,
                               section 7.3)
===============  ============  ===============================================

Both resets are asserted asynchronously. The constraints bound each by one
period of its domain, with no hold check, and bound the raw ``rst_n`` to the
seven gated outputs by one ``clk`` period at the pins (written as the period
plus the interface's output delay: 993, 1,029 and 1,064 ps). The timing views
leave out bounds given with ``-to``, as their writer reports, so they time
the paths from ``rst_n`` to the gated outputs as plain arcs. A chip-level
timing run on the views must bound these paths as the ``func`` SDC does.

3.3 Scan
~~~~~~~~

The top has 16 chains between ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain 15 holds the ``apb_pclk`` flops alone, and chains 0 to 14 hold the
``clk`` flops of the top and the slices (Design Specification, section 7).
``scan_en`` is low in mode ``func`` and high in mode ``shift``, in which both
clocks run at 10 ns. The timing views are of mode ``func``. Shift timing is
given by the netlist, the parasitics and the ``shift`` SDC.

4. Power
--------

4.1 Supply pins
~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are taken on the M9 straps, 1.6 um wide, which run the
full height of the die under the bump columns. The abstract gives each M9
strap as a pin shape of its net: 19 full-height straps and 3 shorter pieces
for ``VDD``, 20 and 4 for ``VSS``. The short pins where the
M1 and M2 rails and the M8 straps meet the die edge are also in the
abstract. The slice takes its supply on M6 stripes across its width, which
the top reaches with via stacks from M9.

4.2 Bumps assumed for the drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop analyses of the top take a package with the bumps of each rail on a
35 um square lattice, the ``VSS`` lattice offset from the ``VDD`` lattice by
half a pitch in both directions (Design Specification, section 10.2). The
table below gives the lattice in the engine's coordinates, as the floorplan's
drop run wrote it.

=======  ============================  =============================  =====
Rail     Columns (strap centres)       Rows                           Bumps
=======  ============================  =============================  =====
``VDD``  x = 25.45 + 35 i um, i 0-18   y = 6.935 + 35 j um, j 0-14    285
``VSS``  x = 7.95 + 35 i um, i 0-19    y = 24.435 + 35 j um, j 0-14   300
=======  ============================  =============================  =====

Each bump is taken as a pad 15 um long over its strap, drawn by five points
3.75 um apart. The drop figures hold only where the package's bumps fall on
these points. For engines placed R0 on a package lattice of 35 um, the
engine pitch must be a multiple of 35 um, which gives at least 700 um across
(a gap of 22.192 um) and 525 um up (a gap of 3.630 um).

The sources of the sign-off drop (``signoff/hje_top_bumps.toml``, written by
the floorplan's drop run) are these points alone: 1,406 on the ``VDD``
columns and 1,480 on the ``VSS`` columns.

4.3 Drop
~~~~~~~~

The static drop limit is 3% of 0.63 V per rail, 2% of it at the top and 1% in
each slice. The figures below are estimates, since the power is that of the
Design Specification, section 10.1 (6 mW for each ``fakeram_256x128``, 4 mW
for each ``fakeram7_64x256``, 1.56 uW a cell, 949 mW for the die).

=====================================  ================  ================
Analysis of the top                    ``VDD``           ``VSS``
=====================================  ================  ================
Grid only (run top_ir_3)               1.59%             1.44%
Sign-off at the bumps (run so_x36,     1.61%             1.89%
build x36)
=====================================  ================  ================

Both rails of the top meet its 2% share at sign-off, where the die drew
907 mW in all. The slice's sign-off
run so_slice_x34b gave 0.52% on ``VDD`` and 0.71% on ``VSS`` against its 1%
share.

5. Port budgets
---------------

5.1 Top
~~~~~~~

The top's ports are registered next to their pins. Each interface has the
input and output delay of the Design Specification, section 2, counted from
the mean clock arrival at the top's registers, and a minimum delay of 0. The
SDC names the register nearest that mean as the reference of its delays
(``-reference_pin``), so that the timer takes the tree's latency into
account. That register's own spread of early and late arrival then enters
the port paths too, and the timer picks it among several hundred registers
within a fraction of a picosecond of the mean. Flat timing (section 8)
therefore counts the budgets from the mean arrival itself. The path inside the top is what the 709 ps period leaves after
that delay and the 21 ps setup uncertainty (Design Specification, section
9.2), as the table below derives.

============  ============  ============  ==============  ========================
Interface     Ports         Clock         Input and       Left inside the top
                                          output delay
============  ============  ============  ==============  ========================
Probe in      ``in_*``      ``clk``       284 ps          709 - 284 - 21 = 404 ps
Result out    ``res_*``     ``clk``       320 ps          709 - 320 - 21 = 368 ps
AXI master    ``m_axi_*``   ``clk``       355 ps          709 - 355 - 21 = 333 ps
APB           ``apb_*``     ``apb_pclk``  4 ns            5,979 ps of 10 ns
Scan          ``scan_*``    Both          4 ns            5,979 ps of 10 ns, in
                                                          mode ``shift``
============  ============  ============  ==============  ========================

In mode ``func`` the scan ports are bounded by the 10 ns shift period, and
the crossings between ``clk`` and ``apb_pclk`` by 709 ps with no hold check.

5.2 Slice
~~~~~~~~~

One abstract and one budget serve all eight slices. The top reaches each
slice pin from a column station in the strip, and the period T is shared at
the pin. The input share is 0.60 T on the top's side, because the top's side
carries the long wire (up to the 216 um crossing of the north row) and the
slice's side is one buffer between pin and register. The output share is
0.30 T on the slice's side. Hold is split at the pin at the FF corner:
the slice counts on 20 ps of the station's launch before its input pin, and
holds its outputs for 15 ps after its clock against the 11 ps that the top's
station needs. The derivation is given in the Design Specification, section
9.1. The resulting constraints of the slice are listed in the table below.

=========  ===================  =====================  ==================
Direction  ``func`` (T 709 ps)  ``shift`` (T 10 ns)    Minimum
=========  ===================  =====================  ==================
Input      425 ps (0.60 T)      6.0 ns                 20 ps
Output     496 ps (0.70 T)      7.0 ns                 -15 ps
=========  ===================  =====================  ==================

The slice's part of a path is therefore 284 ps into its first register and
213 ps from its last register to the pin, before its setup uncertainty.

6. Views
--------

6.1 Hand-off folders
~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the views of each level into
``build/handoff/<level>/`` with a checksum list (``SHA256SUMS``). The table
below lists the top's folder, with the sizes of the hand-off build of
x36. The slice's folder holds the same kinds of file under
``hje_slice``, without the pin list.

========================  ===============================================  ==========  ==========
File                      Content                                          Corner      Size
========================  ===============================================  ==========  ==========
``hje_top.gds``           Routed top with the slices' GDS merged           Any         400 MB
``hje_top.lef``           Abstract                                         Any         0.43 MB
``hje_top_ss.lib``        Timing view                                      SS          4.6 MB
``hje_top_tt.lib``        Timing view                                      TT          4.7 MB
``hje_top_ff.lib``        Timing view                                      FF          4.7 MB
``hje_top.v``             Final netlist, fill and tap cells left out       Any         15 MB
``hje_top_ss.spef``,      Parasitics of the routed top, one extraction     SS, TT, FF  345 MB
``_tt``, ``_ff``          under three names                                            once
``hje_top_func.sdc``      Constraints of mode ``func``                     Any         0.86 MB
``hje_top_shift.sdc``     Constraints of mode ``shift``                    Any         0.86 MB
``south_pins.txt``        South pin order, west to east                    Any         25 kB
========================  ===============================================  ==========  ==========

The corners are those of the kit: SS at 0.63 V and 100 C, TT at 0.70 V and
25 C, FF at 0.77 V and 0 C. The slice's folder took 166 MB and the top's
777 MB (sizes in MiB), the three SPEF names of each level being hard links
to one file.

6.2 How each view is made
~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS is the final stage's, merged with the cell layouts and, at the top,
with the slice's GDS. The kit's SRAM models have no layout, so
``fakeram_256x128`` and ``fakeram7_64x256`` are empty cells in both GDS
files, and the chip's GDS must supply their layout.

Each timing view is written by its own session, with its corner alone loaded
and the slice's view of the same corner at the top. With several corners
loaded, every view would get the slow clock-to-output. The constraints are
read without their driving cells, since a driving cell on the clock port
would be counted into every arc. The top's session reads a copy of its SDC
without the ``set_driving_cell`` lines (``flow/top/views.tcl``), and the
slice's SDC leaves its drivers out when its views are written
(``flow/slice/views.tcl``). The abstract is written in the SS session.

The SPEF is the final stage's extraction with the kit's extraction rules. The
kit has one set of rules, so one file serves each corner, and the corner
enters through the Liberty. The sign-off runs extract their own parasitics
from the same layout and rules, and also give each corner the same file.
Flat timing (section 8) reads the sign-off files.

The netlist and the SDC of each mode are written by a session of their own on
the routed level with its parasitics at SS and FF (``flow/common/handoff.tcl``).
The netlist leaves out the fill and tap cells, which have no signal pins
(1,660,377 at the top, 271,388 in the slice). It instantiates ``hje_slice``,
whose module is the slice's netlist, and the two SRAMs. The SDC is written by
the timer from the flow's constraints, so the port delays name the register
they count from (``-reference_pin``). The names of the slow corner's library
are taken out of its driving cells, so that the file serves each corner.

6.3 Checks of the views
~~~~~~~~~~~~~~~~~~~~~~~

The views of the hand-off build of top_final_8, an earlier build, were read
back as the table below lists. These read-backs were not repeated on the
hand-off build of x36.

===========================================  ===========================================
Check                                        Result
===========================================  ===========================================
Each GDS pin label against its LEF pin       1,862 of 1,862 labels inside their pin
                                             (top), 991 of 991 (slice)
Obstructions near signal pins                None within 0.072 um of a pin on its layer,
                                             either level
Liberty read back                            1,862 pins at each corner. The 34 constant
                                             AXI outputs and the two ignored APB address
                                             bits have no arc
Top timed from the hand-off netlist, SPEF,   ``func``: setup -68.1 ps at SS, hold -1.6 ps
``func`` and ``shift`` SDC and the slice's   at SS and -11.9 ps at FF. ``shift``: setup
Liberty                                      +4,737.0 ps at SS. Eight drivers without
                                             parasitics, ``u_slice*/wr_w_valid``, which
                                             drive nothing
One ``hje_top`` in a wrapper, timed from     Worst setup +71.0 ps (SS), +167.2 ps (TT),
each Liberty view against the budgets of     +221.4 ps (FF); worst hold +13.4, +8.9 and
section 5.1 with an ideal clock              +6.0 ps
===========================================  ===========================================

For the same layout, the flow's final stage gave -76.9 ps of setup at SS and
-6.4 ps of hold at FF, and its whole sign-off run -65.4 ps and -15.0 ps. The
three runs read different extractions and pick the budgets' reference
register in different sessions. The differences between their figures have
not been traced.

7. Estimates
------------

The SRAMs have a typical timing view only, and their power is the planned
figure of the Design Specification, section 10.1. The figures below rest on
these models and are estimates.

- The SRAMs' delays and checks inside both levels, and so every setup and
  hold slack of the slice, the top and flat timing. The constraints derate
  the SRAMs by 10% each way at every corner.
- The clock tree delays in the timing views of both levels (section 3.1),
  since the SRAMs' clock pins load the slice's tree with the capacitance of
  their typical view at every corner. No port arc of either view passes
  through an SRAM: in the slice, no timing path runs between a port and an
  SRAM pin (hand-off build of top_final_8, SS, mode ``func``, not repeated
  on x36).
- The power and every drop figure of section 4.3.
- The SRAMs' pin capacitances, which come from the typical view at every
  corner. The SRAM cells of the GDS are empty (section 6.2).

8. Flat timing
--------------

Flat timing times the top with the routed netlist and parasitics of every
slice in place, in modes ``func`` and ``shift`` at SS and FF. Setup is judged
at SS and hold at both corners. The SRAMs get the 10% derate of the slice's
SDC, which the top's SDC does not carry. The port budgets count from the
mean clock arrival at the top's registers (section 5.1), which a session of
the same timer measures first on the top alone, each slice by its view.
``make signoff`` rebuilds the report in its part ``flat-timing``, from the
netlists (``layout/final.v``) and parasitics (``parasitics/<corner>.spef``)
that its two whole sign-off runs have just written under
``build/signoff/<level>/``, and the slice's timing views. The report is
``build/signoff/checks/flat_timing/flat_timing.rpt``. ``make
check-flat-timing`` runs the same check on the files of the last whole runs
and writes ``build/checks/flat_timing/flat_timing.rpt``.

The report of build x36, with the sign-off parasitics of so_x36 and
so_slice_x34b, is summed up in the table below (times in ps). The mean
arrival of ``clk`` was 684.5 ps at SS and 422.7 ps at FF.

=====  ======  =========  ==========  ========  ========
Mode   Corner  Setup WNS  Setup TNS   Hold WNS  Hold TNS
=====  ======  =========  ==========  ========  ========
func   SS      +4.9       0.0         +25.0     0.0
func   FF      -          -           +3.6      0.0
shift  SS      +5,008.2   0.0         +25.0     0.0
shift  FF      -          -           +3.6      0.0
=====  ======  =========  ==========  ========  ========

The worst setup path ends at ``m_axi_wvalid``, and the worst hold paths
are the writes of the spill pages' SRAMs inside each slice, which read
+3.6 ps in the slice's own run too. Every driver with a load carries
parasitics. The two drivers without a load, the ignored APB address bits,
are listed in the report.
