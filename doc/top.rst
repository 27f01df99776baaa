Bewdley-HJE Top Level
=====================

1. Design
---------

The top ``hje_top`` is a strip of logic along the south edge of the die under
the eight slices. It registers the probe port, hashes four keys per cycle,
tags each tuple with its partition's epoch from the residency map and queues
it for the slice that owns the partition. Results come back from the slices
into one receive FIFO per slice, and a selection takes up to four of them per
cycle to the result port. The AXI merge under the AXI pins arbitrates the
slices' spill requests and carries their write data and read data. The APB
slave runs on ``apb_pclk`` and reaches the core-domain registers through a
request and acknowledge handshake.

Every link to a slice is registered at both ends and passes one column
station, as the Slice Interface, section 1, requires. The stations of a
column's two slices, and the column's part of the AR, AW and W chains, are
held in one module per column so that the floorplan can place it under its
column. Column c holds the stations of the south slice c and the north
slice c + 4.

2. Units
--------

The table below lists the units of the strip and where the floorplan is
expected to place them.

====================  ==============================  ==========================================  ==================
Instance              Module                          Function                                    Placement
====================  ==============================  ==========================================  ==================
``u_reset``           ``hje_top_reset``               Reset synchronizers of both domains         West edge
``u_port_gate``       ``hje_top_port_gate``           Raw ``rst_n`` gate of seven outputs         At their pins
``u_input``           ``hje_top_input``               Port registers, input buffer, op barrier    Probe pins
``u_tag``             ``hje_top_tag``                 Four key hashes, slice decode, tagging      Probe pins
``u_map``             ``hje_top_map``                 Residency map, 256 entries                  Probe pins
``u_crossbar``        ``hje_top_crossbar``            Slice tuple queues and tuple credits        Probe pins
``u_column0`` to 3    ``hje_top_column``              Stations and chain registers of a column    Under each column
``u_result``          ``hje_top_result``              Receive FIFOs and result selection          Result pins
``u_output``          ``hje_top_pin_stage``           Two head registers and ring                 Result pins
``u_axi``             ``hje_top_axi``                 AR and AW arbiters, W pulls, R and B        AXI pins
``u_apb``             ``hje_top_apb``                 APB slave, ID and IRQ_ENABLE                West edge
``u_control``         ``hje_top_control``             Core registers, commands, counters          West edge
====================  ==============================  ==========================================  ==================

The slices are instantiated explicitly as ``u_slice0`` to ``u_slice7``. Their
``scan_in`` inputs and the top's ``scan_out`` are tied to 0 in the RTL,
because the chains are stitched in the layout.

3. Pipeline and latency
-----------------------

A resident-hit probe passes the stages below, counted from edge 0 at which
its beat is accepted. The slice stages are those of the Design
Specification, section 3.1, moved one edge earlier.

=====  =====================================================================
Edge   Stage
=====  =====================================================================
0      Port registers at the probe pins
1      Head of the input buffer (a beat passes through an empty buffer)
2      Hash stage: four keys hashed, slice of each lane decoded
3      Map read, tag and write into the slice queue
4      Column station toward the slice
5      Slice input register at ``tup_``
9      Slice output register at ``mat_``
10     Column station from the slice
11     Receive FIFO of the slice
12     Selection: claims of up to four results registered
13     Output register, ``res_valid`` high
14     Handshake with ``res_ready`` high
=====  =====================================================================

The path takes 14 cycles against the limit of 17, so three cycles remain for
stations that layout may need. The map is read in the cycle before edge 3 and
its epoch is written into the queue entry together with the tuple, which
removes the separate tag register of the plan. The hash stage registers the
partition h[7:0] of each lane as two one-hot halves, of bits [7:4] and
[3:0], so the 256-way read starts from flops and not from a decode of eight
bits with a fan-out of 256. The claims of edge 12 select
the FIFO heads straight into the output register, so no separate station
toward the result pins is used. The selection and the output register both
sit under the result pins.

4. Flow control and queue depths
--------------------------------

4.1 Input buffer and ``in_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input buffer holds four beats, a head register and a ring of three
behind it. ``in_ready`` is a flop. Set at edge t, it admits a beat at edge
t+1, which enters the buffer at edge t+2. It is therefore set only if the
beats in the buffer after this cycle's dispatch, the beat in the port
register and the beat that the present ``in_ready`` may still admit leave
room for one more. At full rate the buffer holds one beat and ``in_ready``
stays high, and a single cycle without dispatch does not lower it. No path
runs from ``in_data`` or ``in_build`` to ``in_ready``.

A beat leaves the buffer (dispatch) when the hash stage is free or moving on
and, if its ``in_build`` differs from that of the previous dispatched beat,
when the engine is drained. Drained means that the hash stage is empty, every
slice queue is empty and every slice holds all eight of its tuple credits
again. This is the op barrier. A beat with ``in_keep`` zero is dropped at the
port register and never reaches the buffer.

4.2 Slice queues and the room check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has one two-entry FIFO per lane, 32 FIFOs in all. Order only has
to hold within a lane and a slice (Interface Specification, section 4.3), so
a lane always writes its own FIFO and no multiplexer sits in front of any
entry. The slice pops one FIFO per cycle while it holds a tuple credit, by the
first of the rules below that applies.

1. The lowest lane whose head is old.
2. The lowest lane whose FIFO is full.
3. The next lane in turn that holds a tuple.

Each FIFO counts the pops that go to other lanes while it holds a head, up to
eight, and starts again from zero when it is popped or empty. A head passed
over eight times is old. Without rule 1, a full FIFO that is refilled in the
cycle of its pop is chosen in every cycle and holds off the other lanes of its
slice for as long as the stream lasts (Design Review, section 5, R3-1).

The beat in the hash stage is written at edge 3 only if every FIFO that its
lanes hit has room after this cycle's pop. Otherwise it waits in the hash
stage, and the buffer keeps its head. A full FIFO has room only if rule 1 or
rule 2 pops it. The choice of the pop is made a cycle ahead from the next
counts of the FIFOs and the counters, and registered together with the
credit. So is a stuck flag per FIFO, which is set when the FIFO will be full
and not popped. The check is then an AND-OR of the decoded slice of each lane
and the stuck flags, and it feeds the dispatch, ``in_ready`` and the
clock-gate enables of the buffer and the FIFOs early in the cycle.

4.3 Credit loops
~~~~~~~~~~~~~~~~

The credit loops and queues of the top are listed below with the reason for
each depth.

====================  =======  ==============================================================
Loop or queue         Depth    Derivation
====================  =======  ==============================================================
Tuple credits         8        ``TUP_CREDITS``. A credit spent at edge 4 comes back six or
                               seven edges later, after the slice's decision and table
                               access, so eight cover one tuple per cycle
Receive FIFO          8        ``MAT_CREDITS``. The slice may send eight results before any
                               credit returns, and all eight must fit while the selection
                               serves other slices
Output stage          3        A claim at edge t fills a head register at t+1, the
                               earliest handshake is at t+2 and its credit is used at t+3,
                               so three entries keep four results per cycle
Input buffer          4        Section 4.1
Slice queue FIFOs     2        Section 4.2. One entry gives a full FIFO on every second
                               beat to the same slice and lane
====================  =======  ==============================================================

The result credit is sent toward the station in the cycle that ends with the
result leaving its FIFO, so the result credit loop is six to seven cycles
long with the slice's own registers.

4.4 Result selection
~~~~~~~~~~~~~~~~~~~~

A slice is ready when its FIFO holds a result that no claim has taken. The
ready slices are ranked by a strict order. A slice that has been passed over
eight times comes first, then the slice with more unclaimed results, and the
lower slice index wins a tie. A ready slice is passed over in a cycle in which
claims are made and it gets none, and its count starts again from zero when
it is claimed. The order is computed from the counts and flags of the
previous cycle, which keeps the comparisons off the selection path. A ready
slice of rank 0 to 3 claims the lane of its rank, so the four lanes never
collide and the kept lanes need no compaction. Claims are made only while an
output credit is free.

Without the first rule, slices that gain and lose a result in every cycle
keep one more unclaimed result than a slice that holds a single one, and
outrank it for as long as the stream lasts (Design Review, section 5, R3-2).

4.5 Bounded wait
~~~~~~~~~~~~~~~~

The rules of sections 4.1, 4.2 and 4.4 bound the wait at every queue of the
top. The bounds in the table below hold while ``res_ready`` is high and every
slice takes a tuple in every cycle in which it holds one. Under the conditions
of the Interface Specification, section 4.2, a slice holds its decisions only
while its own result queue is full. Each bound is counted beyond the idle path
of section 3.

======================  ======  =================================================================
Stage                   Extra   Derivation
======================  ======  =================================================================
Input buffer and hash   17      At most four beats are ahead of an accepted beat, three in the
stage                           buffer and one in the hash stage. A beat stays in the hash stage
                                at most four cycles. While it waits nothing is written, so each
                                other FIFO of a slice can go first at most once, as an old head
                                or as a lower full FIFO, and every FIFO that the beat waits for
                                is popped within four pops of its slice
Slice queue FIFO        23      A head is popped within 12 pops of its slice, eight to become
                                old and at most three for lower old heads. A tuple written
                                behind another head waits for both
Result selection        12      Eight passes make a slice old and the order shows it a cycle
                                later. Each other old slice can then be claimed at most twice
                                ahead of it, which takes at most three cycles of four claims
======================  ======  =================================================================

A result that finds its receive FIFO empty is therefore taken at most
14 + 17 + 23 + 12 = 66 cycles after its probe's beat is accepted. A result
that arrives behind others of its slice also waits for them, and a slice whose
result queue fills holds its tuples back. The limit of 80 cycles in the
Interface Specification leaves 14 cycles for these cases, for which no bound
is derived here. In a cycle simulation of the top with its slices, with
random streams that crowd lanes onto a few slices and with streams changed
beat by beat toward longer latencies, no result took more than 53 cycles, no
result queue filled and no slice ran out of tuple credits.

The pass counters, the registered pop choice, the stuck flags and the
registered claim flags add 280 flip-flops and about 1,200 cells to the top.

5. AXI merge
------------

5.1 AR and AW
~~~~~~~~~~~~~

Each station queues its slice's read requests (two entries) and write
requests (four entries), because the slice keeps at most two reads and four
writes outstanding. The free entry at a queue's write pointer copies the
request fields in every cycle, so ``rd_ar_valid`` and ``wr_aw_valid`` reach
only the pointers and the count and never a clock-gate enable. A one-bit pulse per new request reaches the merge, which
counts the requests of each slice that have no grant yet. The AR and AW
arbiters grant round-robin, one burst per grant, while the pin stage has
room for every request in flight. The pin stages hold two AR and four AW
requests and are built like the W FIFO of section 5.2, so ``m_axi_arready``
and ``m_axi_awready`` reach no pointer, count or clock-gate enable. The slices after the last grant are kept as a registered mask.
The credit count of the pin stage follows whether any slice is eligible, not
the grant itself, so it does not wait for the round-robin search.

The AR and AW buses run as chains from east to west with one register per
column. The grant to a slice in column c is delayed 3 - c cycles before the
column pops its queue onto the chain, so every granted request reaches the
register of column 0 exactly four edges after its grant. Grants are at most
one per cycle, so no two requests ever meet on the chain, and requests reach
the pins in grant order.

The address is formed in two registered stages after the chain, in 1 KiB
units. The first stage shifts the stream index 2p + kind, which is {local
partition, slice, kind}, by REGION_LOG2 - 10, and adds the slot to
SPILL_BASE[39:10]. The second stage adds the two results, so each stage has
a sum of two terms. SPILL_BASE and REGION_LOG2 are both read in the first
stage. They can be written only while every stream is empty, when no request
is in these stages. The row fills address bits [9:5]. ARLEN is 31, and AWLEN
is the slice's ``wr_aw_len``. The ID is {0, slice}. The other AXI fields are
the constants of the Interface Specification, section 2.4.

5.2 W
~~~~~

A write request enters the grant FIFO (32 entries, enough for four writes of
every slice) when it enters the AW pin stage, so W follows AW order. Its
head is a register of its own in front of a ring of 31, so the pull decision
starts from flops. The pull engine pulls the beats of the burst at the head
of the grant FIFO, one per cycle, while the W FIFO has a credit. A pull
registered at the merge at edge e reaches the column station at e+1 and the
slice at e+2. The slice answers at e+6, and the beat passes the chain
registers of its column and of every column further west, so it enters the
W FIFO at e + 8 + c. The slice answers a pull exactly ``W_PULL_LAT`` edges
after its input register takes it (Slice Interface, section 1.5), so each
column delays its own copy of the pulls by as much and uses it to select and
clock-gate its W chain register. ``wr_w_valid`` arrives too late in the cycle
for either, and an assertion checks that it matches the copy.

Because the answer latency depends on the column, the pull engine computes
the offsets instead of draining one burst before the next. A pull to a
column further west than the previous pull waits for as many idle cycles as
the two columns differ, which keeps every beat behind the one pulled before
it. The W FIFO returns a credit one cycle after a beat leaves through the
pins, so a credit spent at edge e is spent again at e + 10 + c at the
earliest. The W FIFO therefore has 13 credits, which keeps one beat per
cycle from every column.

``m_axi_wready`` arrives late in the cycle (355 ps of input delay), so it
reaches no data register. The W FIFO's head is held by one of two head
registers, and the other one, the spare, keeps the next beat. The ring
behind them moves its head forward whenever the spare register is empty, and
that beat is written into the head register if the FIFO is empty and into
the spare one otherwise, so every write, clock-gate enable, pointer and
count is set by flops and the push alone. WREADY reaches the valid flag,
the spare register's flag, the registered credit return and one copy of the
head select per eight pins, and each copy drives the multiplexers that
choose the head register in front of its eight pins. The ring grows only
while the spare register is full, when the two registers already hold two
of the 13 beats, so it needs 11 entries, and the W FIFO stores exactly its 13
credits. The beats at the pins are those of a FIFO of 13 entries, cycle for
cycle.

The slice writes whole 16-byte halves of a row (Interface Specification,
section 5.4), so the chain and the W FIFO carry one strobe bit per half and
the pins widen it to ``m_axi_wstrb``.

5.3 R and B
~~~~~~~~~~~

R and B are registered at the pins and broadcast along the strip. The R
register is loaded in every cycle without a clock gate, because
``m_axi_rvalid`` arrives too late for a gate enable. Each column
station takes a beat whose ID bit 3 is 0 and whose bits [1:0] name the
column, and passes it to the south or north slice by ID bit 2. The R data
register of a column is shared by its two slices. ``m_axi_rready`` and
``m_axi_bready`` are high whenever the core is out of reset, because every
slice accepts a beat in every cycle. An SLVERR or DECERR on either channel
sets IRQ_STATUS.AXI_ERR.

6. Control
----------

6.1 APB and the handshake
~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave registers its outputs, so every access has at least one wait
state. ID and IRQ_ENABLE are answered in the APB domain. An access to a core
register raises ``request`` with the address, direction and data held in APB
flops until the access ends. The core side synchronizes ``request`` and
copies the fields. In the next cycle it registers the address decode, one
select bit per register, and then runs the access, so a read passes only an
AND-OR of flops into the response register. It then holds the response in
flops and shows ``done`` until ``request`` falls, and shows ``busy`` from the
start of the access until then. The response flops have no reset, so an
answer given just before a core reset is still whole when the APB side takes
it. Both return through synchronizers, and each
is a flop of its own, so that no decode of the state can glitch into the
first synchronizer stage.

The APB side raises ``request`` only while ``busy`` and ``done`` are both low
as seen in its domain, and the core side takes a request only after it has
seen ``request`` low since its last access or its reset. The core answers
only requests that it has taken.

Every core reset sets ``reset_flag``, which the core holds until it sees a
rising edge of ``reset_ack`` after the reset. Its synchronizer and edge flop
reset high, so a pulse that was already high counts only once it has fallen
and risen again. The APB side synchronizes the flag, so it sees every core
reset however short. On the flag it drops ``request``, ends a waiting access
with PSLVERR, and one cycle later sends a ``reset_ack`` pulse of one
``apb_pclk`` cycle. It looks at the flag again three cycles after the pulse,
by which time the cleared flag has passed its synchronizer, and pulses again
if the flag is still high. From the flag to the end of that wait the core
counts as down: every access to a core register ends with PSLVERR and no
request is raised. The core keeps ``busy`` high while the flag is set, so a
request raised before the APB side saw the reset is never taken, and a
request therefore runs at most once whichever reset cuts it.

6.2 Registers and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core registers follow the Interface Specification, section 6. EVICT and
RELOAD go to slice PART[2:0] as local partition PART[7:3], and the access
ends when that slice reports ``ctl_cmd_done``, with PSLVERR if it refused.
CLEAR is refused unless ENABLE and BUSY are both 0 and no FATAL bit is set.
Otherwise the core waits until the input buffer, the hash stage and every
slice queue are empty, sends CLEAR to all eight slices in one cycle and ends
the access when all eight have answered. A slice that sets FATAL stops its
input, so its queue never empties and it may never answer. A FATAL bit set
during either wait therefore ends the access with PSLVERR. STATUS.BUSY is the
OR over the map of the states EVICTING, RELOADING and PURGING. PART_STATE
reads the map at the held address on every cycle into a register of its own.

6.3 Interrupts and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

IRQ_STATUS.AXI_ERR is set by an error response and FATAL by any slice's
``ctl_fatal`` rising. Any slice's ``ctl_ovf_valid`` sets OVF_INFO.VALID or
OVERRUN, and RELOAD_OVF is a flop of their OR. An event wins over a write of
1 in the same cycle. The OVF registers load a report only while VALID is 0
or is being cleared, and take the lowest slice when several report in one
cycle. Every report that they do not load sets OVERRUN, which only a write
of 1 to its own bit clears. The write-1 masks of IRQ_STATUS and OVERRUN are
registered in the decode cycle, so the load enable of the OVF registers
starts from flops. Each status
bit passes a two-flop synchronizer, and ``apb_irq`` is a flop of the
synchronized bits ANDed with IRQ_ENABLE.

The counters add the kept lanes of each accepted beat and of each result beat
taken at the pins. The increment, at most 4, is registered first. Only the
lowest nibble of a count takes a sum, and each nibble above it steps by one
when the lowest nibble carries out and every nibble between them is 0xF. The
0xF flags are registered from the count and lag it by two cycles, which is
safe because the lowest nibble carries out at most every fourth cycle. No
carry therefore runs through the 32 bits, and since every nibble changes in
the same cycle a read never sees a partly updated count.

7. Resets, scan and clock gating
--------------------------------

``rst_n`` passes a two-flop synchronizer and one register in ``u_reset``, and
each unit and each column registers it once more. The top and the slices
therefore leave reset four ``clk`` edges after ``rst_n`` rises. ``apb_presetn``
passes its own synchronizer in the APB domain. ``in_ready``, ``res_valid``,
``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready`` and
``m_axi_bready`` are ANDed with the raw ``rst_n`` in ``u_port_gate``, whose
path the constraints bound.

Wide data registers are clock-gated through ``hje_clock_gate`` with
``scan_en`` as test enable and have no reset. Control registers use the
synchronous reset. Gated registers that need a reset value, the map entries,
enable their gate during reset.

A clock-gate enable comes from flops of the core domain or a shallow function
of them, never from an input port or a slice output. At the slow corner the
gate needs about 115 ps of setup and its clock arrives 150 to 200 ps ahead of
the registers' clock, so an enable that arrives late in the cycle cannot meet
709 ps. The table below lists the registers that load behind such a late
signal, where registering the signal first would cost a cycle, and how each
is built.

====================================  =========================================
Registers                             Late signal and treatment
====================================  =========================================
R data at the pins                    ``m_axi_rvalid``, loaded in every cycle
AR, AW and W head registers           The ready, which reaches only the flags
                                      and the copies of the head select
Station result register               ``mat_valid``, loaded in every cycle
Station overflow report               ``ctl_ovf_valid``, loaded in every cycle
Free entry of a request queue         ``rd_ar_valid`` or ``wr_aw_valid``,
                                      loaded in every cycle while not full
W chain register of a column          ``wr_w_valid``, replaced by the delayed
                                      copy of the pulls (section 5.2)
====================================  =========================================

A register that loads in every cycle is read only while its valid flag, a
flop of its own, is set, or for a queue entry only after a write has moved
the pointer past it.

8. Decisions
------------

The table below gives what the top decides where the specification is
silent, and where it departs from the architecture plan.

=======================================  =====================================================================
Item                                     Decision and reason
=======================================  =====================================================================
Queue room check                         Made on the beat in the hash stage with the room left after the
                                         current pop, in place of four free entries per queue checked at the
                                         buffer. In a cycle model of the queues the plan's rule needed 12
                                         entries per slice for 3.96 probes per cycle, which does not fit the
                                         top's cell limit. The check still starts from flops, and
                                         ``in_ready`` stays a flop fed by the buffer occupancy
Slice queue organization                 One two-entry FIFO per lane and slice. The same model gives 3.99
                                         probes per cycle with a six-cycle tuple credit loop and 3.93 with
                                         an eight-cycle loop
Slice queue pop order                    An old head first, then the lowest full FIFO, then the lanes in
                                         turn (section 4.2)
Map read and tag                         In the cycle before edge 3, written with the tuple (section 3)
Station toward the result pins           Not used (section 3)
Result ranking                           One cycle old, a slice passed over eight times first, ties to the
                                         lower slice (section 4.4)
W pull order                             Offsets computed per column (section 5.2)
W strobes                                One bit per row half on the strip (section 5.2)
AXI pin stages                           Two head registers with a copy of the head select per eight pins, and a
                                         ring of two entries fewer than the credits, so that a ready reaches no
                                         data register, pointer, count or clock-gate enable (sections 5.1 and 5.2)
W chain select                           A copy of the pulls delayed by ``W_PULL_LAT``, not ``wr_w_valid``
                                         (section 5.2)
Late inputs at the pins and stations     Registers loaded without a clock gate (section 7)
SPILL_BASE in the address                Added in the first address stage with the slot (section 5.1)
Write request order                      A burst enters the grant FIFO when its AW enters the pin stage,
                                         so W may reach the pins before its AW handshake, as AXI4 allows
Writes to read-only registers            Ignored without PSLVERR. A read of CMD returns 0
FATAL interrupt                          Set on a slice's ``ctl_fatal`` rising, so it can be cleared while
                                         STATUS.FATAL stays set
R or B with ID bit 3 set                 Dropped
=======================================  =====================================================================

9. Size and checks
------------------

A trial synthesis of ``hje_top`` at the slow corner, with the slices as black
boxes, gave the counts below (estimates, no layout). The register count is
set by the queue depths of section 4 and by the stations.

=============================================  ==========  ===============
Unit                                           Cells       Plan estimate
=============================================  ==========  ===============
Input registers, buffer and hashes             7,300       4,000
Residency map                                  4,400       5,000
Crossbar and slice queues                      15,200      10,000
Column stations (four)                         14,700      6,000
Receive FIFOs, selection and output stage      19,800      5,000
AXI merge                                      8,700       2,000
APB, control, resets                           1,900       2,000
Whole top, flattened                           70,400      34,000
=============================================  ==========  ===============

The flattened count has 35,300 flip-flops, of which 8,192 are the receive
FIFOs required by ``MAT_CREDITS`` and 9,216 the slice queues. The counts keep
every register in its own polarity, which costs an inverter behind most
pass-through flops. Letting synthesis store complements gives 66,300 cells.
The first count is above the top's cell limit of 68,000 and the second just
below it. The estimate of 34,000 is not reachable with these queues.

Register-to-register paths met 709 ps in that estimate. The paths from the
raw-reset gates to their output pins missed it by up to 20 ps, because a
flop, one gate and 355 ps of output delay leave no room for the estimated
clock tree. The RTL passes the synthesis lint under its rules for
hand-written RTL. ``verilator --lint-only -Wall`` warns only of the unused
``scan_in``, the slices' unused ``scan_out``, ``apb_paddr[1:0]`` and the three
outputs of the AR unit that only the AW unit uses.
