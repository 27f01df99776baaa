Slice clock tree, routing and hand-off views
============================================

The runs below took ``hje_slice`` from its placement to a routed database,
GDS and the views that the top reads (``make slice``). From the clock tree
on, every stage times SS and FF together, with 5% OCV and 21/8 ps of
uncertainty. Hold is repaired with 5 ps in hand, since hold inside a slice
reads 4 to 6 ps worse in flat timing than alone.

1. SRAM clocks
--------------

The SRAM clock pins are taken off the clock net before the tree is built and
hung on the register tree after it. Every slot SRAM has its clock pin at the
top of its west or east edge, 84 um above the logic, so the nearest register
leaf is 100 to 170 um away.

In the first run each SRAM joined the leaf net nearest its pin. All eight
slot SRAMs chose one leaf 46 to 120 um away, and that leaf lay behind a
clock gate of the pipeline. The SRAMs were clocked late and gated, and hold
repair stopped at its cap of 8,609 buffers::

    clock: u_table.g_slot\[7\].u_ram.u_ram/clk on clknet_leaf_6__12911_, driver 119.6 um away
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 8609 buffers

Leaves behind a clock gate are now refused. In the second run each SRAM got
a buffer of its own on the leaf's parent net, placed at the pin. The
legalizer moved that buffer 84 um down to the nearest row, so it drove the
whole wire up the channel, and slot 5 was clocked at 379 ps against 254 ps
for the flops that read it (SS). The read path then missed by 102 ps.

In the present scheme a strong buffer (BUFx12f) stands at the driver of a
tree net and a second one at the pin. The tap starts at the nearest leaf's
input and moves up one level at a time until the SRAM's clock comes 20 ps
ahead of that leaf's flops at FF. An early SRAM clock lengthens the read
path and pays for the SRAM's 55 ps hold time on the write side. The taps
end 4 to 7 levels above the leaves. Slot 0 stays 11 ps late, because even
the root is too far from its pin.

Setup is also repaired with ``scan_en`` held low now. Freed, it put the
func-mode input budget of 425 ps on every clock gate's SE pin, a path that
only exists in the shift mode at 10 ns.

2. Routing
----------

The first detailed route ended with 4 M4 spacing violations, one between
each pair of slot SRAMs, and 1,752 more that the router did not count
between the SRAMs' M4 supply pins::

    violation type: Metal Spacing
      srcs: inst:u_table.g_slot\[0\].u_ram.u_ram inst:u_table.g_slot\[1\].u_ram.u_ram
      bbox = (19.6900, 120.9600) - (19.7100, 204.9600) on Layer M4

The two SRAMs of a pair stood 0.02 um apart, the remainder of snapping the
second to the site grid, which is less than the M4 spacing. The floorplan
now keeps at least 0.05 um between them (``pair_gap``), and the route ends
with no violation.

3. Results
----------

The table gives the figures of the flow's own timing (placement estimates
at the tree, global-route estimates, then extracted parasitics).

=====================  ========  ========  ========  ========  ======  =====
Run                    SS WNS    SS TNS    FF hold   SS hold   Cells   DRC
=====================  ========  ========  ========  ========  ======  =====
tree, leaf net         -291.5    -43,831   -281.8    -191.4    46,706
tree, buffer at pin    -102.2     -5,177    -26.6       2.5    46,806
tree, taps moved up      +8.4          0     +5.7     +16.9    42,122
route, pair gap 0.02     +4.2          0     +7.2     +18.5    43,637      4
final                    +7.8          0     +4.7     +11.0    44,913      0
final, port buffers     +12.8          0     +3.9     +17.6    44,716      0
final, clock-order       +9.8          0     +7.7     +23.1    41,297      0
chains
=====================  ========  ========  ========  ========  ======  =====

The run "final, port buffers" took in a new slice RTL and a buffer on
every port. Of its 5,965 hold buffers, 3,862 drove the SI pin of a scan
flop. The chains are stitched by location before the tree exists, so
neighbours hang on different branches, and each such hop pays the OCV of the
part of the tree they do not share.

The clock-tree stage now traces each chain and puts its flops in the order
of their clock leaves (leaves along a path through their flops' centres,
the flops of a leaf along their own path), with the chains' membership and
any hardened-block segments unchanged. The run "final, clock-order chains"
needed 1,464 hold buffers at the tree and 977 at global route, against 4,257
and 1,708 before, and ends with 41,297 cells (67.0% utilization, SLVT
11.5%). The scan shift check passes on its netlist (8 chains, 1,419 to
1,420 flops each).

The views (``hje_slice.lef`` and ``hje_slice_{ss,tt,ff}.lib``) are written
from ``final.odb`` with the extracted parasitics, one corner a session, from
the SDC without its driving cells. The abstract blocks M1 to M6 over the
whole slice but leaves a band along the pin edge open on M5, so that the top
can reach the pins (see ``top_route.rst``). The SS view gives the slice's clock tree
as 273 to 315 ps, the FF view 153 to 168 ps.

4. Sign-off
-----------

``signoff run --only timing,layout`` on the run "final" passed placement,
grid, macros, parasitics, slack (36 items: both modes at SS, TT and FF,
setup +28 ps at SS, hold +4.8 ps at FF), corners, routing, exceptions,
constrained, clocks (port skew 15 ps, latency 255 ps, skew 31 ps) and sdc.
It failed ``electrical``::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: ctl_cmd_valid,
    mat_credit, rd_valid, scan_out[3], tup_valid and 2 more

Placement now buffers every port before its first repair. The last two
runs have not been through sign-off yet.

5. Not checked
--------------

Power and IR drop were not run, because the testbench's run list did not
exist yet. DRC and LVS were not run. The equivalence check proved the netlist of
the run "final" equal to the RTL of its time; the last run's netlist was not
proved.
