Bewdley-HJE Design Specification
================================

1. Design
---------

Bewdley-HJE is one hash-join probe engine of the analytics accelerator, built
in ASAP7 for a 1.41 GHz core clock. Build and probe tuples enter four per
cycle. Each key is hashed to a partition and a bucket, and the tuple is sent
to the slice that owns its partition. A slice keeps its resident partitions in
a table of 256 buckets of ``SLOTS`` slots and returns one result for each build
tuple with an equal key. A partition whose bucket overflows is spilled to
memory over an AXI4 master, and after a reload its buffered probes are
replayed. Results leave four per cycle. Control is an APB slave on its own
clock.

The engine is built at two levels. The slice ``hje_slice`` holds the table, the
residency state of its 32 partitions, the spill pages and its share of the AXI
traffic. It is hardened once and placed eight times. The top ``hje_top`` holds
the port registers, the four key hashes, the partition map, the 4-to-8 tuple
crossbar, the 8-to-4 result selection, the AXI merge and the APB control.

What is seen at the ports and registers of ``hje_top`` is given in the
Interface Specification, and the slice ports in the Slice Interface, section 1.
This document gives the internal rules, targets, floorplan, budgets and the
verification plan.

1.1 Fixed names
~~~~~~~~~~~~~~~

The names below are used by the sign-off limits and the hand-off, and are not
changed.

====================  ==========================================================
Item                  Name
====================  ==========================================================
Levels                ``hje_top``, ``hje_slice``
Slice instances       ``u_slice0`` to ``u_slice7``, no parameter override
Clocks                ``clk`` (core), ``apb_pclk`` (APB)
Resets                ``rst_n`` (core), ``apb_presetn`` (APB), both active low
Modes                 ``func``, ``shift`` (``scan_en`` high)
Size parameter        ``SLOTS``, slots per bucket: 8, accepted 4 to 8
SRAMs                 ``fakeram_256x128`` (one per slot),
                      ``fakeram7_64x256`` (two per slice)
Wrappers              ``hje_ram_slot``, ``hje_ram_page``, ``hje_clock_gate``,
                      ``hje_sync``
====================  ==========================================================

Partition p of a key is owned by slice p[2:0], where it is local partition
p[7:3] (Interface Specification, section 3.3). The slice has no parameter and
no port that gives its index. The eight placements therefore share one
netlist and one abstract.

1.2 Size
~~~~~~~~

The sizes below are estimates until the first synthesis. ``SLOTS`` is then set
within 4 to 8 to come nearest them.

==============  ===========  ==========  ==========================================
Level           Cells        SRAMs       Note
==============  ===========  ==========  ==========================================
``hje_slice``   36,000       10          About 3,250 cells per slot
``hje_top``     34,000       0
Engine          322,000      80          Eight slices and the top
==============  ===========  ==========  ==========================================

At ``SLOTS`` = 4 a slice loses four SRAMs and about 13,000 cells. A slice
holds 256 x ``SLOTS`` build tuples, and the rates of section 3 do not change.


2. Targets
----------

Timing is met at the slow corner (SS, 0.63 V, 100 C). Hold is also met at the
fast corner (FF, 0.77 V, 0 C). The targets are listed in the table below.

==================================  ===========================================
Target                              Value
==================================  ===========================================
Core clock ``clk``                  709 ps (1.41 GHz)
APB clock ``apb_pclk``              10 ns, asynchronous to ``clk``
Mode ``shift``                      Both clocks at 10 ns, ``scan_en`` high
Clock uncertainty                   Setup 21 ps, hold 8 ps
Probe port ``in_*``                 284 ps input and output delay
Result port ``res_*``               320 ps input and output delay
AXI master ``m_axi_*``              355 ps input and output delay
APB and scan ``apb_*``, ``scan_*``  4 ns input and output delay
SLVT cells                          At most 35% of the cells, LVT unrestricted
Slice utilization                   62%
Channels between slices             At most 12 um wide
Routing layers                      Slice to M6, top to M7, M8 and M9 for power
Static IR drop                      3% per rail: 1% in a slice, 2% at the top
Outline                             Rectangle of 1.3:1, long side south
Resident-hit latency                At most 17 cycles
Sustained probe rate                At least 3.96 per cycle
Sustained build rate                At least 1.98 per cycle
==================================  ===========================================

The rates hold under the conditions of the Interface Specification,
section 4.2. The probe-rate goal is 99% of the line rate because the result
port runs at full capacity when each probe matches once (section 3.3).


3. Pipeline and latency
-----------------------

3.1 Stages
~~~~~~~~~~

Latency is counted as in the Interface Specification, section 4.2. Edge 0 is
the edge at which the probe's beat is accepted. The stages of a resident hit
are given in the table below.

=====  ========  ==============================================================
Edge   Level     Stage
=====  ========  ==============================================================
0      top       Port registers at the probe pins
1      top       Input buffer (four beats, passed through when empty) and
                 dispatch check
2      top       Hash of four keys
3      top       Map read, tag, slice select
4      top       Slice tuple queue
5      top       Column station in the strip below the slice's column
6      slice     Input register at ``tup_``
7      slice     Decision (state, epoch, hazards), SRAM address and enables
8      slice     SRAM read and key compare
9      slice     Match vector and matched slot
10     slice     Result formed, result queue, output register at ``mat_``
11     top       Column station in the strip
12     top       Result selection, four of eight
13     top       Station toward the result pins
14     top       Output register, ``res_valid`` high
15     top       Handshake with ``res_ready`` high
=====  ========  ==============================================================

The planned path takes 15 cycles against the limit of 17. The two spare
cycles can take stations where layout needs them. Edge 8 is the tightest slice
stage. The SRAM gives its data 218 ps after the clock, or 240 ps with a 10%
derate because its model is typical only, and the compare of eight keys takes
about 150 ps (estimate). That is 390 ps of the 709 ps period.

3.2 Flow control
~~~~~~~~~~~~~~~~

A link that crosses a partition edge or runs more than about 250 um is
registered at both ends. Long links use credit flow control (Slice Interface,
sections 1.2 and 1.3). A station is then one plain register stage, and the
queue at the receiving end covers the credit round trip. No combinational path
crosses a slice boundary.

``in_ready`` is a register driven by the occupancy of the input buffer. A beat
leaves the buffer only when each slice queue has four free entries beyond the
tuples already in edges 2 to 4. This keeps the hash off the path from
``in_data`` to ``in_ready``. A beat whose kind differs from the previous beat
waits until the top's stages hold no earlier tuple and each slice holds all of
its tuple credits again (op barrier). A probe therefore sees all builds that
entered before it, in the table or in the reloaded table before its replay.

3.3 Rates
~~~~~~~~~

A slice decides at most one tuple per cycle. A probe uses the table for one
cycle and a build for two. With keys spread evenly, 4 probes per cycle give
each slice half a probe per cycle, and 2 builds per cycle give each slice a
quarter of a build. In both cases the table is busy half of the time. The
queues absorb the collisions between lanes.

When each probe matches once, 4 probes per cycle make 4 results per cycle,
which is the full capacity of the result port. Any cycle in which fewer than
four slices offer a result loses a slot. Each slice therefore has a 16-entry
result queue, and the selection takes one result from each of the four slices
with the most queued. The goal of 3.96 probes per cycle allows for the slots
that are still lost.


4. Residency protocol
---------------------

4.1 Rules
~~~~~~~~~

Each partition has a state and a two-bit epoch (Interface Specification,
section 5.1). The owning slice holds them and is their only writer. It reports
each change on ``ctl_`` as an event, and the top writes the event into its
256-entry map, which is a delayed copy used only to tag tuples. The slice
applies the rules below.

=====  ========================================================================
Rule   Statement
=====  ========================================================================
R1     A probe is matched only if its partition is RESIDENT and its tag equals
       the current epoch. Otherwise it is appended to the partition's probe
       stream (stale diversion).
R2     A build is inserted if its partition is RESIDENT, whatever its tag. It
       is appended to the build stream in EVICTING and SPILLED. In RELOADING
       and PURGING it is held at the slice input, and holds all later tuples
       of that slice.
R3     An overflow (the partition of the arriving build) or an EVICT command
       sets EVICTING, advances the epoch, sends the event and truncates the
       build stream, all in the same cycle. The overflowing build is then
       appended. The slice waits until the accesses decided before the change
       have finished and scans all 256 buckets. Each stored tuple of the
       partition, found by recomputing the partition from its key, is appended
       to the build stream and its slot cleared. The state is SPILLED at the
       end of the scan.
R4     RELOAD of a SPILLED partition sets RELOADING. The slice flushes the
       build stream's open page and staging row, waits for their write
       responses, reads the stream and inserts its tuples. On success the
       state is RESIDENT, the epoch advances and the event is sent. An
       overflow or a read error sets PURGING. The slice removes the tuples
       that this reload inserted, without writing them out, and returns to
       SPILLED with the epoch unchanged. A reload overflow reports the full
       bucket and the partitions that hold its slots.
R5     While a partition is RESIDENT and its probe stream is not empty, the
       slice reads the stream from its head and injects the probes with the
       current epoch. Before it reads the 1 KiB slot that holds the tail, it
       flushes the stream's open page and staging row and waits for the write
       response. The head advances as each probe is decided. Leaving RESIDENT
       pauses the replay and the head keeps its place. An emptied stream
       resets its head and tail to zero. A failed replay read is retried.
R6     EVICT is accepted only in RESIDENT and RELOAD only in SPILLED. A command
       in any other state is refused and changes nothing.
=====  ========================================================================

A RESIDENT epoch is even and any other epoch is odd, and the op barrier keeps
the set of builds fixed while a probe is in flight. Two bits of epoch are
therefore enough.

4.2 Settled cases
~~~~~~~~~~~~~~~~~

The cases below were settled when the rules were reviewed, and the testbench
and the reference model follow them.

The build stream is truncated in the cycle that sets EVICTING. A truncation at
the end of the wait would discard builds that R2 had already appended.

A probe that is diverted and replayed sees the whole reloaded table, so it can
match builds accepted after it. Whether it does is free. A pair of build and
probe still gives at most one result, and the builds accepted before the probe
are always matched once the probe is decided in RESIDENT.

Either reset alone cancels a command that the core has not yet accepted.
Under ``apb_presetn`` alone, a command that the core has accepted runs to its
end. The handshake sends a new request only when both sides have seen the
previous one return to idle (Interface Specification, section 7.3), so an
interrupted request is never taken twice.

Read data is written into its page as each beat arrives, because RREADY stays
high, and a flush must read its beats from the page SRAM on consecutive
cycles. Both read-buffer pages are therefore placed in one page SRAM. No page
of that SRAM is flushed while a read into it is outstanding, and in that SRAM
a read beat takes the port ahead of an append, which waits. An append to a
page of the other SRAM waits while that SRAM is flushing.

A replay that is paused releases its read-buffer page once its read has
completed, and reads the slot again when it resumes. Two paused replays can
then never hold both read buffers and block a reload.

4.3 Spill pages and table arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has 64 streams, a build and a probe stream for each of its 32
partitions, laid out in memory as in the Interface Specification, section 5.4.
Stream data passes through four 1 KiB write-combining pages held in the two
page SRAMs (32 rows of 256 bits each). A staging register combines two tuples
into one row. A page is taken by a stream at its first tuple and flushes as
one 32-beat burst when full. When a stream needs a page and none is free, the
page with the oldest first tuple flushes early and sends only the rows that it
holds. At most two pages are read buffers at a time, so write combining always
has a page. A read of a stream is issued only after all writes of that stream
have their responses, counted per stream.

The table serves incoming tuples, reload inserts, replay probes and eviction
scans. Background work takes idle cycles and at least one cycle in eight under
full load. A replay pauses while a reload of its slice can start, and an
eviction scan and a replay in progress both advance within the share. A
reload, eviction or replay therefore always ends.

4.4 Limitations
~~~~~~~~~~~~~~~

A partition whose build stream holds more tuples of one bucket than ``SLOTS``
cannot be reloaded. Each RELOAD overflows and purges, and its probes stay in
memory. A reload in several passes would remove the limit and is not planned.

A reload also fails while the overflowing bucket is full of other partitions'
tuples. Software then evicts one of the partitions named in the OVF registers
and sends RELOAD again (Interface Specification, section 5.3).


5. AXI master
-------------

The top merges the slices' AXI traffic onto one master. The rules below apply
in addition to the Interface Specification, sections 2.4 and 5.5.

==============================  ===============================================
Item                            Rule
==============================  ===============================================
Reads                           32 beats of 32 bytes, one aligned 1 KiB slot
Writes                          1 to 32 beats within one 1 KiB slot, INCR
ID                              ``{0, slice}``
AR and AW arbitration           Round-robin over the slices, one burst a grant
W order                         AW order, through a grant FIFO
Bus structure                   AR, AW and W as one chain through the column
                                stations with a multiplexer at each column.
                                R broadcast along the strip
Response routing                R and B by ID
RREADY and BREADY               High whenever the core is out of reset
Outstanding per slice           Two reads, four writes
Read after write                Per stream, after all write responses
==============================  ===============================================

A slice issues AR only with a page reserved for the data, so RREADY can stay
high. It requests AW only when all beats of the burst can be read from its
page SRAM on consecutive cycles. The top pulls W beats from the slice as the
Slice Interface, section 1.5 gives. Only one slice drives W at a time, which
is what allows the chained bus.

SLVERR and DECERR set a sticky error bit and raise ``apb_irq``. A failed
reload read ends the reload by R4. A failed replay read is retried and changes
no state.


6. Clocks and resets
--------------------

6.1 Clock domains
~~~~~~~~~~~~~~~~~

The engine has two clocks, asynchronous to each other. The table below gives
what each one clocks.

============  ================================================================
Clock         Logic
============  ================================================================
``clk``       Both levels, except the APB side of the control. SPILL_BASE,
              REGION_LOG2 and CTRL.ENABLE are held here
``apb_pclk``  APB slave, IRQ_ENABLE, APB side of the handshake, IRQ
              synchronizer
============  ================================================================

Register accesses and commands cross by a request and acknowledge handshake
through two-flop synchronizers, with the address, data and command fields held
stable until the acknowledge. IRQ_STATUS reaches the APB domain through a
two-flop synchronizer. These are the only crossings, and each synchronizer is
an instance of ``hje_sync``.

6.2 Resets
~~~~~~~~~~

Each reset pin is synchronized in its own domain and distributed as a
synchronous active-low reset, because ASAP7 scan flops have no asynchronous
reset. The behaviour under each reset alone is given in the Interface
Specification, sections 7.1 and 7.2. In a slice the reset reaches all
flip-flops of the control logic. Data registers that a valid bit qualifies are
not reset.

6.3 Raw reset gating
~~~~~~~~~~~~~~~~~~~~

Seven outputs must be low from the moment ``rst_n`` falls: ``in_ready``,
``res_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_rready`` and ``m_axi_bready``. Each is its output register ANDed with
the raw ``rst_n`` pin next to the output pin. The synchronized reset alone
would leave them high for three or four cycles while the fabric is in reset.

The path from ``rst_n`` to each of these outputs has a written maximum delay
of one ``clk`` period (709 ps), with the port's output delay counted within
it. A fabric reset from the same pin passes at least one ``clk`` edge before
it acts, and an output that meets this bound is low by then. The input of the
reset synchronizer is not timed, because ``rst_n`` is asserted asynchronously.
``rst_n`` is placed at the south end of the west edge, nearest the AXI pins.


7. Scan and clock gating
------------------------

Every flip-flop is a mux-D scan flop. The SRAMs are not scanned. The chains
are given in the table below.

========  =======  ===========================================================
Level     Chains   Contents
========  =======  ===========================================================
Slice     8        The slice's flops, about equal in length, ``clk`` only
Top       15       ``scan_in[14:0]``: the top's ``clk`` flops and the 64 slice
                   chains, four or five slice chains each, balanced by length
Top       1        ``scan_in[15]``: the ``apb_pclk`` flops alone
========  =======  ===========================================================

Each chain holds flops of one clock domain, because the design has no lockup
latches. A register group with an enable is clock-gated through an
instance of ``hje_clock_gate``, whose test enable is ``scan_en``. Gated flops
then shift in mode ``shift``.


8. Floorplan
------------

8.1 Slice
~~~~~~~~~

The slice size follows from its SRAM area and the 62% utilization, as the
table below derives.

=================================  ===========================================
Item                               Area
=================================  ===========================================
Slot SRAMs, 8 x 16.72 x 84 um      11,236 um2
Page SRAMs, 2 x 33.25 x 46.8 um    3,112 um2
Cells, 36,000 (estimate)           6,000 um2
Total                              20,348 um2
At 62% utilization                 32,820 um2
Slice outline, 155 x 212 um        32,860 um2
=================================  ===========================================

The slot SRAMs stand in four back-to-back pairs across the north part of the
slice, 84 um high, with their pin edges facing logic channels and the compare
logic beside each pin edge. The page SRAMs and the spill and AXI logic sit in
the south-west corner. The tuple and result pipeline sits in the south centre,
next to the pins. All slice ports are on the south edge, and all slices are
placed R0.

8.2 Die
~~~~~~~

The eight slices stand in two rows of four. The south row is ``u_slice0`` to
``u_slice3`` from west to east, and the north row ``u_slice4`` to
``u_slice7``. A strip of top logic runs along the south edge under the four
columns. The die is derived in the table below.

================================  ============================================
Item                              Size
================================  ============================================
Width                             4 x 155 + 3 x 12 + 2 x 5 um margin = 666 um
Height at 1.3:1                   666 / 1.3 = 512 um
Slice rows and row channel        2 x 212 + 12 = 436 um
Top strip                         512 - 436 - 2 x 5 um margin = 66 um
Channels                          12 um between columns and between rows
================================  ============================================

The channels hold rows for the clock, reset and ``scan_en`` buffers that reach
the north row. The strip follows the south pin order. The AXI merge lies under
the AXI pins at the west, the input registers, hashes, map and slice queues
under the probe pins, and the result selection and output registers under the
result pins at the east. Each column has its stations in the strip directly
below it.

The busiest cut of the strip carries about 1,400 horizontal wires once the AXI
buses are chained. A 66 um strip has 1,375 M4 tracks (48 nm pitch) and 1,031
M6 tracks (64 nm pitch), about 2,400 together. The strip is global-routed at
its busiest cuts before the outline is frozen. If it overflows, the fallback
is a strip of 110 um, which makes the die 723 x 556 um at the same ratio.

8.3 North-row crossing
~~~~~~~~~~~~~~~~~~~~~~

The north row's signals cross the south row on M7, the one layer that the
slices leave free, over about 230 um (a 212 um slice and the 12 um channel)
with no buffer. A north slice has 988 signal and scan ports (Slice Interface,
section 1), and a south slice is crossed by 2,420 M7 tracks (64 nm pitch).
The crossing fills about 41% of them. The wire takes about 140 ps with a
BUFx4 driver (estimate), and both ends are registered. The clock, reset and
``scan_en`` reach the north row through buffers in the channels.

8.4 Pins
~~~~~~~~

The four wide interfaces are on the south edge, from west to east in the
order below, which is the neighbour's order.

==========  ============  =======  ============================================
Position    Interface     Pins     Ports
==========  ============  =======  ============================================
1 (west)    AXI read      336      ``m_axi_ar*``, ``m_axi_r*``
2           AXI write     370      ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
3           Probe in      519      ``in_*``
4 (east)    Result out    518      ``res_*``
==========  ============  =======  ============================================

The 1,743 pins give an average pitch of 0.38 um along the 666 um edge. The
west edge holds the clocks, resets, APB and scan ports (119 pins).


9. Timing budgets
-----------------

9.1 Slice port budgets
~~~~~~~~~~~~~~~~~~~~~~

One abstract serves all eight placements, and one budget holds for each
slice port. The top gets about 60% of the period from its station to a slice
input pin, and the slice gets about 30% from its output flop to its pin. The
budgets are derived in the table below.

=========================  =========================  =========================
Item                       Into a slice               Out of a slice
=========================  =========================  =========================
Top share                  0.60 x 709 = 425 ps        709 - 213 - 21 = 475 ps
Slice share                709 - 425 - 21 = 263 ps    0.30 x 709 = 213 ps
Slice constraint           Input delay 425 ps         Output delay 496 ps
Top need (estimate)        255 ps                     210 ps
Slice need (estimate)      70 ps                      115 ps
=========================  =========================  =========================

The shares are uneven because the top's side of a link carries the long wire,
up to the 230 um crossing of section 8.3, while the slice's side is one buffer
between pin and register. The needs assume 85 ps from clock to flop output,
40 ps of setup, 30 ps a buffer and 140 ps for the crossing, at SS. What is
left covers the difference in clock insertion delay between the levels, which
only the flat timing check of section 11.4 measures.

9.2 Top port budgets
~~~~~~~~~~~~~~~~~~~~

The top's ports are registered next to their pins. The input and output delays
of section 2 leave the path inside the top 709 ps less the delay and the 21 ps
setup uncertainty: 404 ps on the probe port, 368 ps on the result port and
333 ps on the AXI master.


10. Power and IR drop
---------------------

10.1 Power
~~~~~~~~~~

The IR analysis uses 6 mW for each ``fakeram_256x128`` and 4 mW for each
``fakeram7_64x256`` at full rate, and 1.4 uW per cell for the logic, as the
table below shows. All of its figures are estimates until the sustained
testbench run gives the activity.

========================  ========  ==========  ============
Source                    Count     Each        Total
========================  ========  ==========  ============
``fakeram_256x128``       64        6 mW        384 mW
``fakeram7_64x256``       16        4 mW        64 mW
Logic in the slices       288,000   1.4 uW      403 mW
Logic in the top          34,000    1.4 uW      48 mW
Die                                             about 0.9 W
========================  ========  ==========  ============

On the 0.341 mm2 die this is 2.6 W/mm2. A slice draws about 106 mW on
0.0329 mm2, or 3.2 W/mm2, and half of it is SRAM.

10.2 IR drop
~~~~~~~~~~~~

The 3% limit per rail is 18.9 mV at 0.63 V. The drops of the two levels add,
so the limit is shared as 1% (6.3 mV) inside a slice, from its M6 power pins,
and 2% (12.6 mV) at the top, from the bumps to the slice pins.

The package is taken to give VDD and VSS bumps each on a 35 um square lattice,
with the VSS lattice offset from the VDD lattice by half a pitch in both
directions. The sources of the IR analysis are points on the M9 straps under
each bump. The drop from a bump to the farthest point it feeds grows with the
area per bump. A 50 um lattice gives the top 2.2% to 2.8% at this density
(estimate), against its 2% share. A 35 um lattice feeds 0.49 times the area
per bump, which brings the estimate to 1.1% to 1.4%. The half-pitch offset
places each VSS bump at the centre of a square of VDD bumps, 24.7 um from the
nearest four, and lets the M9 straps of the two rails alternate 17.5 um apart,
each strap under bumps of its rail. Each rail has about 280 bumps, about
5 mA each.

The top's grid uses M8 and M9 over the whole die, with via stacks down to the
slices' M6 power pins. The M8 and M9 straps are sized from a grid-only IR run
of the floorplan before placement.


11. Verification plan
---------------------

11.1 Testbench runs
~~~~~~~~~~~~~~~~~~~

The top-level testbench is self-checking and is written from this document and
the Interface Specification by an author other than the RTL's. Each run is
selected by ``+test=NAME``. The runs together must take less than 40 seconds,
because gate-level simulation and mutants repeat them. The runs are listed in
the table below.

==============  ===============================================================
Run             Content
==============  ===============================================================
``workload``    Builds, then probes that each match one build, each phase for
                at least 4,096 cycles with all lanes valid and ``res_ready``
                high. Keys are chosen through the hash so that no bucket holds
                more than ``SLOTS`` tuples. Gives the activity for power
``latency``     Probes to each slice and lane on an idle engine
``barrier``     Build and probe beats alternating at each beat. All four lanes
                hashed to one slice whose queue has one free entry
``residency``   EVICT then RELOAD of one partition 0, 1, 10 and 100 APB cycles
                apart, idle and under full probe load. Stale tags. Spill, then
                63, 64, 100 and 101 probes with the next slot pre-filled with
                old data. Probes diverted during a replay, a replay paused by
                EVICT, and an eviction during replay. One result per probe
``overflow``    Bucket overflow. Eight partitions filling one bucket, a failed
                RELOAD, evict of an occupant and retry. A bucket with more than
                ``SLOTS`` builds of one partition
``spill``       Sustained builds with unique random keys that spill. Six
                spilled partitions in one slice with write responses slower
                than the flush interval, then a RELOAD. Reads and flushes
                meeting on one page SRAM
``axi``         AXI latency and interleaving. SLVERR and DECERR on the second
                read of a reload, on a replay read and on a write. AXI protocol
                assertions throughout
``axi_reset``   ``rst_n`` asserted at each beat of a read and a write burst,
                with the AXI protocol assertions
``apb``         Register map, refused commands, OP 0, SPILL_BASE and
                REGION_LOG2 write rules, interrupts, CLEAR
``resets``      ``rst_n`` alone and ``apb_presetn`` alone, each in
                mid-traffic and during a command handshake, then a reload of a
                spilled partition. An access in the first cycle after each
                reset ends
==============  ===============================================================

A figure is printed as ``FIGURE name value``, by one run only. The figures are
listed in the table below.

=======================  ============  ========================================
Figure                   Run           Meaning and limit
=======================  ============  ========================================
``probe_rate``           ``workload``  Probes per cycle, at least 3.96
``build_rate``           ``workload``  Builds per cycle, at least 1.98
``result_backlog_max``   ``workload``  Most results queued in one slice
``in_ready_low_cycles``  ``workload``  Cycles with ``in_ready`` low
``hit_latency_max``      ``latency``   Cycles, at most 17
``spill_w_beats``        ``spill``     W beats per spilled tuple
``reload_cycles_max``    ``spill``     Longest reload, at most 1,000 cycles
=======================  ============  ========================================

The reload bound applies to a partition of 64 build tuples, with read and
write latencies of 100 cycles. A flush of 32 beats, the write response, the
read latency, 32 beats of read and 64 inserts at one cycle in eight come to
776 cycles.

11.2 Transaction log and reference model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run prints a transaction log, one line per event, in the format below.
Numbers are decimal unless marked hex. Other printed lines are not part of the
log.

==================================  ===========================================
Line                                Event
==================================  ===========================================
``HJE IN build keep data``          A beat accepted at the probe port.
                                    ``keep`` and ``data`` (128 digits) in hex
``HJE RES keep data``               A beat taken at the result port, in hex
``HJE CMD op part OK``              A CMD write that completed, ``OK`` or
                                    ``ERR`` by ``apb_pslverr``
``HJE RESET``                       ``rst_n`` asserted
``HJE STATE part state epoch``      PART_STATE of a partition, read after the
                                    engine has drained at the end of the run
``HJE END``                         End of the log
==================================  ===========================================

The reference model (``model/hje_model.py``) reads a log and checks the
results against the set of allowed results. A probe may yield a result for
each build with an equal key accepted in the same interval between CLEARs and
resets, and no pair may appear twice. Whether the builds accepted before the
probe must match depends on what follows the probe in the log:

- When its partition is RESIDENT at the end of the log, all of them must
  match.
- When its partition is not RESIDENT at the end, or a CLEAR followed, the
  probe yields all of them or nothing, because it may still wait in its
  stream.
- When a reset followed, any subset is allowed, because results inside the
  engine are lost.

A log without ``HJE END``, or with an HJE line that does not parse, fails.
Row IDs and flags should differ between the probes of a run, because a result
names its tuples by them alone and the all-or-none rule needs that.
The model also runs the residency protocol of section 4 at transaction level
and comes with tests, including deliberate faults that its check must
detect.

11.3 Protocol models
~~~~~~~~~~~~~~~~~~~~

The residency protocol is model-checked in Murphi before the slice RTL is
written, at the smallest size at which requests collide. Protocol model 1
holds the messages between the map, the slice and the stream memory, and
treats a message that a state does not expect as an error. Protocol model 2
runs the slice pipeline cycle by cycle, with its tables and only the stalls
and bypasses of sections 3 and 4. Both check that each tuple has one owner
(the table, a stream or a pipeline stage), that no pair is lost or matched
twice, the order of appends and replay, and freedom from deadlock. Each
counterexample becomes a testbench case. A model that runs past five minutes
is cut down, and what it leaves out is recorded here. No result of either
model is recorded yet.

11.4 Other checks
~~~~~~~~~~~~~~~~~

The project runs the checks below beside those of the sign-off command
(gate-level simulation, coverage, mutants, equivalence, timing, layout and IR
drop).

============================  =================================================
Check                         Scope
============================  =================================================
Flat timing                   Both levels with extracted parasitics, all eight
                              placements, SS and FF, modes ``func`` and
                              ``shift``. Checks the budgets of section 9
Scan shift simulation         A pattern through each of the 16 top chains,
                              and through them all 64 slice chains, in mode
                              ``shift``
Four-state reset simulation   From an unknown state, no control output is
                              unknown once reset has acted: the valids and
                              readies of the ports, ``apb_pready``,
                              ``apb_pslverr`` and ``apb_irq``
Floorplan and scan check      Utilization, keep-outs, pin sides and south pin
                              order, macro orientation, chains, routing
                              layers and the outline ratio
============================  =================================================
