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

The plan estimated 36,000 cells for a slice and 34,000 for the top. The first
synthesis of each level at the slow corner counted its cells per unit against
those estimates. The counts rest on the abstract models of the SRAMs.

The slice came to 33,898 cells, 11,366 of them flip-flops, and 19,695 um2
with its ten SRAMs (first synthesis, run slice_synth_1). ``SLOTS`` therefore
stays at 8, which is nearest the estimate. The units are counted in the table
below.

==========================================  ====================  ======  ======
Unit                                        Instances             Cells   Plan
==========================================  ====================  ======  ======
Table, valid bits and key compare           ``u_table``            9,461  26,000
Input store, pipeline, result queue,        ``u_input``,          13,893   5,000
residency control and glue                  ``u_pipe``,
                                            ``u_result``,
                                            ``u_resid``
Spill pages, stream table, reload, replay   ``u_spill``           10,544   5,000
and AXI share
Slice                                                             33,898  36,000
==========================================  ====================  ======  ======

The table with its key compare came to about 1,180 cells a slot against the
plan's 3,250, while the pipeline and the spill unit are each about twice their
estimates. The plan
also gave ``SLOTS`` = 4 as saving four SRAMs and about 13,000 cells a slice.
No synthesis at ``SLOTS`` = 4 has been run.

The top came to 72,144 cells, 35,597 of them flip-flops, with the slices as
hardened blocks (first synthesis, run top_synth_1). Its units are counted in
the table below.

==========================================  ====================  ======  ======
Unit                                        Instances             Cells   Plan
==========================================  ====================  ======  ======
Input registers and buffer, four hashes     ``u_input``,           6,834   4,000
                                            ``u_tag``
Residency map                               ``u_map``              2,152   5,000
4-to-8 crossbar and slice queues            ``u_crossbar``        11,739  10,000
Receive FIFOs, selection and output stage   ``u_result``,         20,445   5,000
                                            ``u_output``
Column stations                             ``u_column0`` to 3    14,912   6,000
AXI arbiters, chains, W FIFO                ``u_axi``              8,965   2,000
APB, crossings, resets                      ``u_apb``,             2,944   2,000
                                            ``u_control``,
                                            ``u_reset``
Glue at the top's own level                                        4,153
Top                                                               72,144  34,000
==========================================  ====================  ======  ======

The top is 2.1 times its estimate because of storage whose size the credit
protocols fix. The eight receive FIFOs hold the eight results that
``MAT_CREDITS`` lets each slice send (8,240 flip-flops), the 32 lane FIFOs of
the slice queues hold two tuples each (9,344), the write side of the AXI merge
holds the W FIFO that covers the pull round trip (3,675), and the column
stations hold one register stage of every link (4 x 1,706). The plan put no
result storage in the top and counted about 4,500 flip-flops for the
stations. The depths are
derived in Bewdley-HJE Top Level, section 4.3, and a shallower queue lowers
the rate of section 3.3. Later edits of the control and APB RTL brought the
top to 72,353 cells (run top_place_4).

The cell figure in the top's sign-off limits (68,000) is twice the planned
estimate. It is a planned size, not a bound on the function, and sign-off
holds a synthesized netlist to 1.5 times it (102,000 cells). No function is
removed to bring the top under 68,000.

The engine comes to 343,328 cells (8 x 33,898 + 72,144) and 80 SRAMs, against
the plan's 322,000 cells.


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
on an idle engine are given in the table below.

=====  ========  ==============================================================
Edge   Level     Stage
=====  ========  ==============================================================
0      top       Port registers at the probe pins
1      top       Head of the input buffer (a beat passes through an empty
                 buffer)
2      top       Hash stage: four keys hashed, slice of each lane decoded
3      top       Map read, epoch tag, write into the lane FIFO of the slice
                 queue
4      top       Column station toward the slice
5      slice     Input register at ``tup_``
6      slice     Decision: source, state and epoch, operation
7      slice     SRAM read of every slot, valid bits of the bucket (stage 2)
8      slice     Keys compared, match vector registered (stage 3)
9      slice     Result of the lowest match, output register at ``mat_``
10     top       Column station from the slice
11     top       Receive FIFO of the slice
12     top       Selection: claims of up to four results registered
13     top       Output register, ``res_valid`` high
14     top       Handshake with ``res_ready`` high
=====  ========  ==============================================================

The path takes 14 cycles against the limit of 17, so three cycles remain for
stations that layout may need. The plan had 15. The map is read in the cycle
before edge 3 and its epoch is written into the queue entry with the tuple,
which merges the plan's tag and slice queue stages. The claims of edge 12
select the FIFO heads straight into the output register, which removes the
plan's station toward the result pins. The receive FIFO at edge 11 is the
one stage added.

The stage that ends at edge 8 is the tightest of the slice. The slot SRAM
gives its data 239.8 ps after the clock, which is its 218 ps under the 10%
derate of its typical-only model, and the key compare follows. The worst path
of the placed slice, from the SRAM of slot 2 to ``u_pipe.s3_vector_q[2]``,
has 38.2 ps of slack with ideal clocks (run slice_place_1, an estimate on the
abstract SRAM model).

3.2 Flow control
~~~~~~~~~~~~~~~~

A link that crosses a partition edge or runs more than about 250 um is
registered at both ends. Long links use credit flow control (Slice Interface,
sections 1.2 and 1.3). A station is then one plain register stage, and the
queue at the receiving end covers the credit round trip. No combinational path
crosses a slice boundary.

``in_ready`` is a flop driven by the occupancy of the four-beat input buffer.
It is set only if the buffer keeps room for every beat that may still arrive,
so no path runs from ``in_data`` or ``in_build`` to ``in_ready``. A beat with
``in_keep`` zero is dropped at the port register.

A beat leaves the buffer when the hash stage is free or moving on. A beat
whose ``in_build`` differs from that of the previous beat to leave also waits
until the engine has drained (op barrier). Drained means that the hash stage
is empty, every slice queue is empty and every slice holds all eight of its
tuple credits again. A probe therefore sees all builds that entered before it,
in the table or in the reloaded table before its replay.

The slice queue of each slice is one two-entry FIFO per lane, 32 FIFOs in
all, because order has to hold only within a lane and a slice. The beat in the
hash stage is written at edge 3 only if every FIFO that its lanes hit has room
after this cycle's pop. Otherwise it waits in the hash stage, and the buffer
keeps its head. The check uses only flops of the current cycle. Each slice
pops one of its FIFOs per cycle while it holds a tuple credit, a full FIFO
first and the lowest lane first among them, and otherwise the lanes take
turns.

The plan dispatched a beat only when every slice queue had four free entries.
In a cycle model of the queues that rule needed 12 entries per slice for 3.96
probes per cycle (estimate), which does not fit the top. The queues and credit
loops as built are listed in the table below, and their depths are derived in
Bewdley-HJE Top Level, section 4.3.

=====================  ===========  ===========================================
Queue or loop          Depth        Place
=====================  ===========  ===========================================
Input buffer           4 beats      Top, at the probe pins
Slice queue            2 tuples     Top, one FIFO per lane and slice
Tuple credits          8            ``TUP_CREDITS``, the slice's input store
Result queue           16 results   Slice, ahead of ``mat_``
Receive FIFO           8 results    Top, one per slice (``MAT_CREDITS``)
Output stage           3 beats      Top, two head registers and ring
W FIFO                 13 beats     Top, AXI merge
Grant FIFO             32 bursts    Top, AXI merge
=====================  ===========  ===========================================

3.3 Rates
~~~~~~~~~

A slice decides at most one tuple per cycle. A probe uses the table for one
cycle and a build for two. With keys spread evenly, 4 probes per cycle give
each slice half a probe per cycle, and 2 builds per cycle give each slice a
quarter of a build. In both cases the table is busy half of the time. The
queues absorb the collisions between lanes. In the cycle model of the queues,
the two-entry lane FIFOs give 3.99 probes per cycle with a six-cycle tuple
credit loop and 3.93 with an eight-cycle loop (estimates). The built loop
takes six or seven cycles, and the ``workload`` run of the testbench measures
the rate.

When each probe matches once, 4 probes per cycle make 4 results per cycle,
which is the full capacity of the result port. Any cycle in which fewer than
four slices offer a result loses a slot. Each slice therefore has a 16-entry
result queue, and the top keeps up to eight results of each slice in its
receive FIFOs. The selection ranks the slices by their unclaimed results,
using the counts of the previous cycle with ties to the lower slice, and the
first four claim one lane each. The goal of 3.96 probes per cycle allows for
the slots that are still lost.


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
R1     A probe from the input is matched only if its partition is RESIDENT
       and its tag equals the current epoch. Otherwise it is appended to the
       partition's probe stream (stale diversion).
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
R4     RELOAD of a SPILLED partition sets RELOADING and records the tail of
       its probe stream as the probe limit L. The slice flushes the build
       stream's open page and staging row, waits for their write responses,
       and runs pass 1, which reads the build stream from its first tuple and
       inserts the tuples in order. If pass 1 reaches the end of the stream,
       the state is RESIDENT, the epoch advances and the event is sent. A
       tuple t of pass 1 that finds its bucket full is decided by the
       bucket's occupants, which the slice reads before any pass replay. If
       all ``SLOTS`` tuples belong to the partition, pass 1 ends at t and the
       reload goes on in passes (R7). Otherwise, as always at the first
       tuple, the reload overflows. It sets PURGING, removes the tuples that
       this reload inserted without writing them out, returns to SPILLED with
       the epoch unchanged, and reports the full bucket and the partitions
       that hold its slots.
R5     While a partition is RESIDENT and its probe stream is not empty, the
       slice reads the stream from its head and injects the probes with the
       current epoch. Before it reads the 1 KiB slot that holds the tail, it
       flushes the stream's open page and staging row and waits for the write
       response. The head advances as each probe is decided. Leaving RESIDENT
       pauses the replay and the head keeps its place. An emptied stream
       resets its head and tail to zero. A failed replay read is retried.
R6     EVICT is accepted only in RESIDENT and RELOAD only in SPILLED. A command
       in any other state is refused and changes nothing.
R7     A pass that ends at an overflowing tuple t, or at the end of the
       stream after an earlier pass, is followed by a pass replay and a
       purge. The pass replay reads the probe stream from its head up to L,
       flushing it as R5 does for the slot that holds L, and matches each
       probe before L against the table whatever the state and the probe's
       tag. It appends no probe and leaves the head in place. The purge sets
       PURGING, removes every tuple of the partition from the table without
       writing it out, and returns to RELOADING with the epoch unchanged. The
       next pass reads the build stream from t to its end. The pass replay
       after the pass that reaches the end is followed by the release, in
       which the head moves to L, and the purge then returns the state to
       SPILLED with the epoch unchanged and no overflow reported.
R8     An overflow at the first tuple of a pass after pass 1 is reported as in
       R4, and the partition stays RELOADING. The pass starts again at that
       tuple once an eviction in the slice has ended after the overflow was
       found. A read error of a reload, on the build stream or in a pass
       replay, raises AXI_ERR and ends the reload. The state becomes PURGING,
       the purge removes every tuple of the partition, and the state returns
       to SPILLED with the epoch unchanged and the head of the probe stream in
       place. An error on any beat of a read issued in pass 1, also on a beat
       after the tuple at which pass 1 ends, arrives ahead of all pass replay
       data, because responses of one ID return in order. No probe has then
       been matched. After any other read error the probes up to L have been
       matched against earlier passes, and the partition's results hold again
       only from the next CLEAR.
=====  ========================================================================

A slice serves one reload at a time. A RELOAD accepted while another reload
of the slice runs leaves its partition RELOADING with its limit recorded, and
its first pass starts when the reloads ahead of it have ended.

A RESIDENT epoch is even and any other epoch is odd, and the op barrier keeps
the set of builds fixed while a probe is in flight. Two bits of epoch are
therefore enough.

4.2 Settled cases
~~~~~~~~~~~~~~~~~

The cases below were settled when the rules were reviewed, and the reference
model follows them.

The build stream is truncated in the cycle that sets EVICTING. A truncation at
the end of the wait would discard builds that R2 had already appended.

A probe that is diverted and replayed sees the whole reloaded table, so it can
match builds accepted after it. Whether it does is free. A pair of build and
probe still gives at most one result, and the builds accepted before the probe
are always matched once the probe is decided in RESIDENT.

A reload runs in passes only when a tuple of pass 1 finds its bucket full of
the partition's own tuples, which needs more tuples of one bucket in the
build stream than ``SLOTS``. A full bucket that holds a tuple of another
partition ends the reload with the report, as at the first tuple, which is
safe because pass 1 has matched no probe. Were passes started there, a
partition that fits the bucket once the occupant is evicted would end every
RELOAD in SPILLED with no report naming the occupant, and never become
RESIDENT (case occupant_starts_passes). The bucket is described for this
choice by the same read that fills the report, and the state stays
RELOADING while it is read. The cases below settle the passes, and the
protocol model of the residency messages checks each of them
(section 11.3).

- The pass replay stops at the probe limit L. Probes that arrive during the
  passes are appended after L, because the partition is RELOADING or PURGING.
  Replayed, such a probe would be matched against the later passes only, so
  it stays in the stream for the next RELOAD, which again sees every build.
  Without the limit the protocol model finds such a probe released with only
  some of its results (case no_probe_limit).
- A pass probe is matched whatever the partition's state and the probe's tag,
  because the partition is RELOADING and the tag is older than the reload.
  Taken through R1, it would be appended to the stream again and not matched
  in its pass (case pass_probe_appended).
- The head stays in place during every pass and moves to L only after the
  last pass replay. Moved earlier, it releases probes before the builds of
  the later passes have matched them (case early_release). Whether it moves
  before the last purge or at its end is free, because no probe is taken
  from the stream while the partition is PURGING. Every probe up to L is
  therefore matched once in each pass, and each of its results comes from the
  one pass that holds that build.
- An overflow at the first tuple of a later pass means that the bucket is full
  of other partitions' tuples, since the partition's own were purged.
  Returning to SPILLED would leave in the stream probes that the earlier
  passes had matched, and the next RELOAD would match them again (case
  later_overflow_spills). The pass therefore waits for an eviction in the
  slice that ends after the overflow was found, including one already
  running. Because a slice serves one reload at a time, every other tuple in
  the bucket belongs to a RESIDENT or EVICTING partition, so an EVICT of an
  occupant always ends the wait. The slice may pass through PURGING to
  describe the bucket for the report, and then returns to RELOADING.
- A read error ends the reload in every pass and pass replay (R8), so a
  read that keeps failing, such as DECERR at an address with no slave,
  cannot hold the slice and keep STATUS.BUSY at 1. The head stays in place,
  because a release at the error would let go of probes that the later
  passes have not matched (case error_release). The probes up to L keep
  the results of the earlier passes, and a RELOAD sent before CLEAR would
  give them again (case later_read_error), so software answers every AXI
  error with CLEAR (Interface Specification, section 5.5).
- Each pass that ends inserts at least one tuple, so a reload takes at most as
  many passes as its partition has build tuples. A pass started again after
  a wait is not counted twice.

A command's access ends when the slice has accepted or refused the command.
The work of an accepted EVICT or RELOAD goes on after the access, and no
later access waits for it, also after ``apb_presetn`` alone. An access that
waited for an accepted RELOAD to end could block the EVICT that the reload
waits for (R8).

Either reset alone cancels a command that the core has not yet accepted.
Under ``apb_presetn`` alone, a command that the core has accepted is
executed once. Sending a new request only when both sides have seen the previous one
return to idle is not enough after an APB reset alone, because the APB side
cannot tell whether the core's synchronizer has seen the request fall. Without
further rules the protocol model of the residency messages finds a new command
that changes the held fields while the core still sees the old request (case
resend_after_reset), and a request pending across a core reset that either
runs after the reset or is never answered. The handshake keeps the rules
below, with which the model passes (Interface Specification, section 7.3).

- After it drops a request without an acknowledge, the APB side waits three
  ``apb_pclk`` cycles before it raises another. That is over 40 ``clk``
  cycles, so both flops of the core's request synchronizer are low by then.
- The APB side writes the request fields only when it raises a request, and
  ``apb_presetn`` does not reset them.
- The core's request synchronizer resets high, and the core takes a request
  only after it has seen it low once. Until then it shows busy, which is the
  model's ready level, and the APB side raises no request.
- Every core reset sets a flag that the core holds until it sees a rising
  edge of the APB side's acknowledge after that reset. The APB side
  synchronizes the flag, so it sees every reset, also one that starts and
  ends between two of its samples. On the flag it drops its request, ends a
  waiting access with PSLVERR, and then acknowledges. While the flag is set
  the core shows busy, so a request raised before the APB side saw the reset
  is never taken. Sampling the ``rst_n`` level and the core's busy level
  alone misses a pulse of eight ``clk`` edges, and the model then finds an
  access that was waiting across the reset run after it (case
  short_core_reset).
- The core raises done only in answer to a request that it has taken, and
  its response registers are not reset, so an answer given just before a
  core reset is either taken whole or replaced by PSLVERR.

Two rules of the slice are settled by the same model. An EVICT command is
decided in a slot of its own, in which no tuple is decided, because the slice
holds its pipeline while a command waits and applies the command once the
pipeline is empty. It therefore never meets an overflow of the same partition
in one cycle, and the epoch advances once. The writes without a response
are matched by stream and slot across a truncation, from the stream and slot
numbers of the AW bursts that wait for BRESP (at most four a slice). Writes
issued before the truncation still land, and a read of a slot that they
write waits for them, so it reads only new data.

A read waits only for the writes to its own slot (section 4.3). A read that
waited for every write of its stream would starve while the stream is
appended at more than about 0.49 tuples a cycle, as a pass replay's read
does when every probe of a slice belongs to the reloading partition. At 7/8
tuples a cycle, the most that a slice decides under full load, a page of
that stream flushes every 73 cycles, and each write takes 132 cycles to its
response (32 beats and the latency of section 11.1), so a write of the
stream is always outstanding (case whole_stream_wait).

The model is small. The handshake is checked with one slot, one tuple, one
core reset and one APB reset, and again with two core resets, with EVICT and
RELOAD only (no CLEAR and no register access), and with synchronizers as two
sampling steps without metastability. A core reset has a start and an end,
so it can begin and end between two samples of the APB side. The three-cycle wait is modeled as a wait until both core
synchronizer flops are low, which relies on ``clk`` being over ten times
faster than ``apb_pclk``. Liveness is reachability, not progress under a fair
arbiter.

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
has a page.

A read of one 1 KiB slot of a stream is issued only when no write to that
slot of that stream is pending or outstanding, from the cycle in which its
page flush is committed until its BRESP. Writes to other slots of the stream
do not hold it. Before it reads the slot that holds the tail, or the limit L
of a pass replay, the slice flushes the stream's open page and staging row
(R5, R7).

The table serves incoming tuples, reload inserts, replay probes and eviction
scans. Background work takes idle cycles and at least one cycle in eight under
full load. A replay pauses while a reload of its slice can start, and an
eviction scan and a replay in progress both advance within the share. A slot
takes a bounded number of writes before it is full, and a read error ends a
reload (R8). A reload, eviction or replay therefore always ends, except a
reload that waits for an eviction (R8).

4.4 Limitations
~~~~~~~~~~~~~~~

A partition whose build stream holds more tuples of one bucket than ``SLOTS``
never becomes RESIDENT again. Each RELOAD of it runs in passes and ends in
SPILLED, with every probe up to its limit matched and released (R7). Probes
that arrive during the passes, and builds held at the slice input until the
last pass ends, wait for the next RELOAD. A held build also holds every later
tuple of its slice (R2), so the slice takes no input while such a build
waits. A reload of n passes reads the probe stream up to L n times and runs
n purges of 256 table steps. Its bound is given in section 11.1.

Such a partition's probe stream is emptied only by a release that finds no
probe after L. A stream's region counts every tuple appended since the
stream was last empty (Interface Specification, section 5.4), so while its
probes keep arriving, the stream reaches the end of its region and sets
FATAL however often RELOAD is sent. At ``REGION_LOG2`` = 20 this takes
65,536 probes. Software therefore reloads such a partition once the probe
input has stopped, or at a quiet time, so that the release empties the
stream. No logic reclaims the space of released probes.

A reload also stops while the overflowing bucket holds other partitions'
tuples. In pass 1 the partition returns to SPILLED, and software evicts one
of the partitions named in the OVF registers and sends RELOAD again. At the
first tuple of a later pass the partition stays RELOADING until an eviction
in its slice ends, and software evicts one of the named partitions without
sending RELOAD (Interface Specification, section 5.3). Until then the
waiting reload holds the other reloads of its slice and keeps STATUS.BUSY at
1, so CLEAR is refused.

No register shows that a reload waits for an eviction. A RELOADING partition
may equally wait behind another reload of its slice or be between passes.
When a report is lost (OVF_INFO.OVERRUN), software can therefore evict a
partition for nothing. No result is lost, but the evicted partition's
probes then wait for a RELOAD.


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
Bus structure                   AR and AW as chains from east to west, one
                                register a column. W pulled beat by beat
                                through the column chain. R and B broadcast
                                along the strip
W strobes                       One bit per 16-byte half on the strip,
                                widened to ``m_axi_wstrb`` at the pins
Response routing                R and B by ID
RREADY and BREADY               High whenever the core is out of reset
Outstanding per slice           Two reads, four writes
Read after write                Per 1 KiB slot of a stream (section 4.3)
==============================  ===============================================

A slice issues AR only with a page reserved for the data, so RREADY can stay
high. It requests AW only when all beats of the burst can be read from its
page SRAM on consecutive cycles. The top pulls W beats from the slice as the
Slice Interface, section 1.5 gives. Only one slice drives W at a time, which
is what allows the chained bus.

SLVERR and DECERR set a sticky error bit and raise ``apb_irq``. A failed read
of a reload, on the build stream or in a pass replay, ends the reload (R8),
and a failed replay read is retried (R5). Software answers every error in
the same way (Interface Specification, section 5.5).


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
stable until the acknowledge. The fields are written only as a request is
raised and are not reset by ``apb_presetn``. The core returns three levels,
busy, done and the reset flag, and the APB side returns the reset
acknowledge. Busy comes from a single flop and is high from reset until the
APB side has acknowledged the reset and the core has seen the request low,
and from the start of each access until the request has fallen after done. A
request is raised only while busy, done and the flag are all seen low, and
not within three ``apb_pclk`` cycles of a request dropped without done or of
an acknowledge (section 4.2). IRQ_STATUS reaches the APB domain through a two-flop
synchronizer. These are the only crossings, and each synchronizer is an
instance of ``hje_sync``.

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

Every flip-flop is a mux-D scan flop. The flow swaps each flop for its scan
twin after the floorplan and stitches the chains by location after the first
global placement. The SRAMs are not scanned. The chains as built are given in
the table below (floorplan check of runs slice_place_1 and top_place_4).

========  =======  ===========================================================
Level     Chains   Contents
========  =======  ===========================================================
Slice     8        The slice's 11,366 ``clk`` flops, 1,420 or 1,421 a chain
Top       15       ``scan_in[14:0]``: four or five slice chains each and the
                   top's ``clk`` flops, 8,422 to 8,429 flops a chain
Top       1        ``scan_in[15]``: the 100 ``apb_pclk`` flops alone
========  =======  ===========================================================

Chains 0 to 14 take the 64 slice chains in order, visiting the slices east
along the south row (``u_slice0`` to ``u_slice3``) and back west along the
north row (``u_slice7`` to ``u_slice4``). A chain that leaves one slice then
enters its neighbour. A chain across the die would be timed in mode ``func``,
because the slice's timing view does not show that ``scan_en`` holds the scan
inputs out of use. The top's own flops are shared out from west to east to
bring each chain to the mean length. The slices' ``scan_in`` and the top's
``scan_out`` are tied off in the RTL, because the chains are stitched in the
layout.

Each chain holds flops of one clock domain, because the design has no lockup
latches. A register group with an enable is clock-gated through an
instance of ``hje_clock_gate``, whose test enable is ``scan_en``. Gated flops
then shift in mode ``shift``.


8. Floorplan
------------

8.1 Slice
~~~~~~~~~

The slice outline follows from its synthesized area at 62% utilization, with
its width held at the least that the slot SRAMs need. The table below derives
it from the netlist of the first placement (run slice_place_1).

===================================  =========================================
Item                                 Value
===================================  =========================================
Slot SRAMs, 8 x 16.72 x 84 um        11,236 um2
Page SRAMs, 2 x 33.25 x 46.8 um      3,112 um2
Cells of the synthesized netlist     5,652 um2
Total                                20,000 um2
At 62% utilization                   32,258 um2
Width that makes the die 1.30:1      153.7 um
with a 66 um strip
Width of four SRAM pairs             8 x 16.72 + 4 x 6 um = 157.8 um
with 6 um channels
Outline                              158.112 x 205.200 um = 32,445 um2
Utilization of the netlist           61.6%
===================================  =========================================

The SRAM pairs need more width than the 1.30:1 die would give the slice, so
the width is held at 157.8 um and the height is the area over that width. The
width is rounded up to the 0.432 um placement grid and the height to the
2.16 um grid. The slice is therefore wider and lower than the plan's
155 x 212 um, and the top's strip takes up the height (section 8.2). The
floorplan check measures the utilization of the synthesized netlist within
its tolerance of one point. As placed, with scan flops, taps and repair
buffers, it is 65.5%.

The slot SRAMs stand in four back-to-back pairs along the north edge, slot 0
in the west. Each pair is placed R0 and MY, so every pin edge faces a logic
channel, about 6 um wide between pairs and 3 um at the outer edges. The
page SRAMs stand side by side in the south-west corner, 19.4 um above the
south edge, MY and R0 with their pins facing each other across a 10 um channel
that holds the spill logic. The 991 signal pins lie on M5 along the south
edge, from west to east in the order ``ctl_``, ``rd_``, ``wr_``, clock and
scan, ``tup_``, ``mat_``. All slices are placed R0.

8.2 Die
~~~~~~~

The eight slices stand in two rows of four. The south row is ``u_slice0`` to
``u_slice3`` from west to east, and the north row ``u_slice4`` to
``u_slice7``. A strip of top logic runs along the south edge under the four
columns. The column and row pitches are the slice size plus 12 um, rounded
down to the placement grid so that no channel grows past 12 um. The strip
takes the height that the 1.30:1 outline leaves below the slices. The die is
derived in the table below (floorplan of run top_place_4).

================================  ============================================
Item                              Size
================================  ============================================
Column pitch                      158.112 + 12 um, rounded down = 169.776 um
Row pitch                         205.200 + 12 um, rounded down = 216.000 um
Channels                          11.664 um between columns, 10.800 um
                                  between rows
Width                             3 x 169.776 + 158.112 + 2 x 5 um margin,
                                  rounded up = 677.808 um
Height at 1.30:1                  677.808 / 1.30 = 521.370 um
Slice rows                        216.000 + 205.200 = 421.200 um
Top strip                         521.370 - 421.200 - 5.130 um margin
                                  = 95.040 um
Ratio (floorplan check)           1.3001:1, long side south
================================  ============================================

The plan's die was 666 x 512 um with a 66 um strip. The wider slices make the
die wider and, at the same ratio, taller, while the lower slices leave 29 um
more for the strip.

The channels between the slices of a row have no rows, because they reach
the rest of the die through their two ends alone. The channel between the
rows keeps its rows for the clock, reset and ``scan_en`` buffers that reach
the north row. The strip follows the south pin order, with the AXI merge
under the AXI pins at the west, the input registers, hashes, map and slice
queues under the probe pins, and the result selection and output registers
under the result pins at the east. The flow leaves the placement of the
strip's units, and of the stations, to the placer. Nets through a channel
between slices are buffered at its two ends, so every cell within 8 um of
such a channel and 10 um of its end keeps three free sites each side, which
holds the cells there to about half of the area (run top_final_6).

The strip was global-routed on the floorplan, with its logic placed without
timing repair (run top_groute_1). The nets that cross vertical cuts every
10 um through the strip were counted on M4 and M6, the strip's horizontal
layers for long wires, against the tracks that each layer has in the strip's
height. The busiest cut of each layer is given in the table below.

=====  ======  ======  ======  =====
Layer  Cut     Nets    Tracks  Used
=====  ======  ======  ======  =====
M4     440 um  984     1,980   50%
M6     520 um  688     1,485   46%
=====  ======  ======  ======  =====

No cut carries more nets than tracks, so the 110 um fallback strip is not
needed. The busiest cuts of the two layers add up to about 1,670 nets,
against the plan's estimate of 1,400 wires. The count is of nets whose guides cross a cut, not of
the tracks that detailed routing will use, and M2 is not counted. The router's
summary warns of two gcell edges with more wires than free tracks, and its
congestion report lists 1,864 gcells over capacity by 1 to 10 tracks (1,292 of
them by one). The largest group, 683 of them, lies where the strip meets the
channel between the second and third columns (x 320 to 360 um, y 80 to
120 um), and the rest are spread along the strip and the channels. The
routed top of build x36 ended detailed routing with no violations, and its
sign-off run so_x36 passed the routing and DRC checks.

8.3 North-row crossing
~~~~~~~~~~~~~~~~~~~~~~

The north row's signals cross the south row on M7, the one layer that the
slices leave free, over about 216 um (a 205.2 um slice and the 10.8 um row
channel) with no buffer. A north slice has 991 signal pins, and a south slice
is crossed by about 2,470 M7 tracks (64 nm pitch over 158.112 um). The
crossing fills about 40% of them. The plan's wire of 230 um took about 140 ps
with a BUFx4 driver (estimate), and both ends are registered. The clock,
reset and ``scan_en`` reach the north row through buffers in the channels.
In build x36 the crossing is routed on M7 with no buffer, and sign-off's
extraction reads 265 pins over the 320 ps slew limit at SS in that build
(run so_x36), which the project lists as open.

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

The 1,743 pins lie on M5 at an average pitch of 0.39 um along the 678 um
edge. The west edge holds the clocks, resets, APB and scan ports (119 pins) on
M4, within the height of the strip.


8.5 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen with the pin stage of the result and AXI ports (commit
fa775f4), and the outline below is fixed with it. It follows from the slice
at 62% utilization (section 8.1) and the die at 1.3:1 around two rows of four
slices (section 8.2).

================================  ============================================
Item                              Value
================================  ============================================
Slice                             158.112 x 205.200 um = 32,445 um2
Die, long side south              677.808 x 521.370 um
Die area (die_area_um2)           353,389 um2
Core                              Equal to the die, with no I/O ring
================================  ============================================

A later change of the RTL needs a reason from a report, a review or a failing
test, and is listed with it in the run records. The reload in passes (Design
Review, case R2-1) is such a change. It added about 1,700 cells to the slice
at its first synthesis (36,392 cells), so the slice fills 63.0% of the frozen
outline with its synthesized cells, where the outline was sized for 62%. The
outline stays, and the floorplan reports the utilization against the 62%.

The second change registers each slice's lane choice in the crossbar, with
four copies that drive the tuple multiplexer (run record "Top closure 3").
The choice was formed from three registers through two gates and drove 500
multiplexer inputs, and the crossbar's paths into the column stations were
the worst class of top_final_9 at -175.9 ps. The register takes the
next-cycle terms that the pop rule already forms, so the crossbar behaves
the same cycle for cycle and the latency does not change.

The third change keeps the ready inputs off the data registers of the pin
stages (run records "Top closure 6", section 4, and "Top closure 7"). In
build x30 ``m_axi_wready`` set the worst setup class, 260 endpoints at
-29.0 ps in the flow's extraction as sign-off does it, because it reached
every bit of the W FIFO's head through a fan-out tree and a load enable,
about 250 ps after the port. The stage now holds its head in one of two
registers, and a copy of the head select per eight pins chooses between
them, so that a ready drives only flags and these copies. The beats at the
pins are the same cycle for cycle, and the latency does not change.

The fourth change mends four faults found at the ports, each shown by a
testbench case that fails before it (run record "Top closure 8"). The core
holds a reset flag until the APB side acknowledges it, answers only requests
that it has taken, and keeps its response registers through a reset
(section 4.2). OVF_INFO.OVERRUN is cleared only by a write to its own bit
(Interface Specification, section 6.2). A slice that has set FATAL goes on
appending to every stream with room, and discards a tuple for a stream whose
region is full (Interface Specification, section 5.4).

9. Timing budgets
-----------------

9.1 Slice port budgets
~~~~~~~~~~~~~~~~~~~~~~

One abstract serves all eight placements, and one budget holds for each
slice port. Every slice port is registered within one buffer of its pin, and
the top reaches the pin from a column station in the strip. The slice's
constraints share the period T at the pin as the table below derives, for
T = 709 ps in mode ``func``. The same shares hold in mode ``shift``, scaled to
its 10 ns period.

=========================  ============================  ========================
Setup                      Into a slice                  Out of a slice
=========================  ============================  ========================
Top's part                 Station flop to slice pin,    Slice pin to station
                           0.60 T = 425 ps               flop, 0.70 T = 496 ps
Slice constraint           Input delay max 425 ps        Output delay max 496 ps
Slice's part               Pin to first flop,            Flop to pin,
                           0.40 T = 284 ps               0.30 T = 213 ps
Slice's part less the      263 ps, less the flop's       192 ps
21 ps setup uncertainty    setup
=========================  ============================  ========================

The shares are uneven because the top's side of a link carries the long wire,
up to the 216 um crossing of section 8.3, while the slice's side is one buffer
between pin and register. The delays count from the clock at the slice
register nearest the mean clock arrival, so they stay valid once the clock
tree is built. The slice's tree is bounded to 25 ps of skew, which keeps its
port registers within 30 ps of that mean.

Hold is split at the pin too, at the FF corner, as the table below derives.

=========================  ============================  ========================
Hold                       Into a slice                  Out of a slice
=========================  ============================  ========================
Launch                     Top station flop, 28 ps       Slice flop
                           clock to output (27 ps with
                           the 5% early derate)
Slice constraint           Input delay min 20 ps         Output delay min -15 ps
Capture                    Slice flop, its own hold      Top station flop, under
                           plus 8 ps uncertainty         3 ps hold plus 8 ps
                                                         uncertainty
Left for skew between      7 ps                          4 ps
the levels
=========================  ============================  ========================

The slice counts on 20 ps of the station's launch before its pin. Its outputs
must hold for 15 ps after its own clock, against the 11 ps that the top's
station flop needs, so the top adds no hold delay on these paths. The slice
repairs hold with 5 ps in hand beyond its uncertainty, because hold inside a
slice can read a few ps worse in flat timing than alone. On build x36 the
slice's worst hold read +3.6 ps in both.

Both placements meet these budgets with ideal clocks. The placed slice has
+38.2 ps of setup slack and +10.0 ps of hold slack (run slice_place_1), and the
early sign-off check of its constraints passed in both modes with these
budgets in a trial configuration. The one failing endpoint of the placed top
lies inside the AXI merge, at -15.5 ps (run top_place_4). The difference in clock insertion delay between the levels is
measured only by the flat timing check of section 11.4. On build x36 with
the sign-off parasitics of both levels it read +4.9 ps of setup at SS and
+3.6 ps of hold at FF.

9.2 Top port budgets
~~~~~~~~~~~~~~~~~~~~

The top's ports are registered next to their pins. The input and output delays
of section 2 leave the path inside the top 709 ps less the delay and the 21 ps
setup uncertainty: 404 ps on the probe port, 368 ps on the result port and
333 ps on the AXI master. The minimum delays are 0 on every interface.


10. Power and IR drop
---------------------

10.1 Power
~~~~~~~~~~

The IR analysis takes 6 mW for each ``fakeram_256x128`` and 4 mW for each
``fakeram7_64x256`` at full rate, and 1.56 uW per cell for the logic, which
makes the logic of a slice draw as much as its SRAMs. The table below gives
the load of the grid-only run (run top_ir_3). All of its figures are estimates
until the sustained testbench run gives the activity.

========================  ========  ==========  ============
Source                    Count     Each        Total
========================  ========  ==========  ============
``fakeram_256x128``       64        6 mW        384 mW
``fakeram7_64x256``       16        4 mW        64 mW
Logic in the slices       288,000   1.56 uW     448 mW
Logic in the top          34,000    1.56 uW     53 mW
Die                                             949 mW
========================  ========  ==========  ============

The logic is counted at the planned cell counts. At the synthesized counts of
section 1.2 the slices draw 25 mW less and the top 60 mW more, 984 mW in all,
which no run has analysed yet. On the 0.353 mm2 die, 949 mW is 2.7 W/mm2. A
slice draws 112 mW on 0.0324 mm2, or 3.5 W/mm2, and half of it is SRAM.

10.2 IR drop
~~~~~~~~~~~~

The 3% limit per rail is 18.9 mV at 0.63 V. The drops of the two levels add,
so the limit is shared as 1% (6.3 mV) inside a slice, from its M6 power pins,
and 2% (12.6 mV) at the top, from the bumps to the slice pins.

The package is taken to give VDD and VSS bumps each on a 35 um square lattice,
with the VSS lattice offset from the VDD lattice by half a pitch in both
directions. A 50 um lattice would give the top 2.2% to 2.8% at this density
(estimate), and a 35 um lattice feeds 0.49 times the area per bump. The
sources of the IR analysis are points on the M9 straps under each bump, about
5 mA each. The grid of both levels is given in the table below.

==================  ===========================================================
Layer               Straps
==================  ===========================================================
M9                  1.6 um wide, one under each bump column, 35 um apart per
                    rail and 17.5 um between the rails, from the die's south
                    edge to its north edge
M8                  1.6 um wide and 8.75 um apart per rail over the strip and
                    channels. Over the slices 1.7 um wide, one over each M6
                    pin stripe of the same net
M7                  Over the slices only, pairs of 0.288 um straps every
                    4.892 um, one pair astride the slice's middle
M6 (slice pins)     0.544 um wide across the slice, 5.4 um apart per rail,
                    VDD 2.7 um from VSS
M5 and rails        Strip and channels, 0.12 um straps on a 5.4 um pitch
Via stacks          At every crossing of M6 and M7, M7 and M8, and M8 and M9
                    over the slices. V6 takes bar cuts as wide as the M7
                    strap, 0.078 um apart. M5 up to M8 in the strip and
                    channels, at most four rows of cuts, with M6 and M7 pads
                    within the deck's 0.64 um largest width
==================  ===========================================================

The analysis draws each slice's power on its instance and places it at the
middle and the two ends of each of its M6 pin stripes. The M7 pair astride
the middle and the M8 strap over each stripe take that current to the M9
straps, at most 17.5 um away. The earlier grid of top_final_6 reached the
stripes only where an M9 strap crossed them, up to 16 um of 0.288 um M6 from
a stripe's middle, and dropped 8.53% on VDD and 3.23% on VSS at sign-off
(run top_ir_signoff_1).

Each bump is taken as a pad 15 um long over its M9 strap, drawn by five
points along the strap (3.75 um apart), as finding DR-10 of the Design
Review, section 1, assumes pad-sized sources. Only the straps of the bump
lattice take points, not the straps that the grid generator adds in the
channels between the slices. The floorplan's drop run writes these points,
and the sign-off configuration includes them; a check of the flow fails when
the committed points differ from the floorplan's.

The drop of the grid is given in the table below. The first row takes the
cells and power of top_final_6's sign-off run, the next two the floorplan
with each slice at 112 mW and the strip's 53 mW spread over its cells, and
the last the slice's own sign-off run.

===========================================  ==============  ==============
Analysis                                     VDD             VSS
===========================================  ==============  ==============
top_final_6's cells, as sign-off (top_ir_5)  7.6 mV (1.20%)  8.5 mV (1.36%)
Floorplan, the flow's drop run (top_ir_6)    6.9 mV (1.10%)  6.6 mV (1.05%)
Floorplan, OpenROAD                          5.4 mV (0.85%)  5.2 mV (0.83%)
Slice at sign-off, its own share             4.5 mV (0.72%)  4.1 mV (0.65%)
===========================================  ==============  ==============

Both nets meet the top's share with at least 0.6% in hand, and the slice
meets its own. The worst top points lie in the strip near its south edge on
top_final_6's cells, and in the slices on the floorplan. The routed top of
build x36 dropped 1.61% on VDD and 1.89% on VSS at sign-off (run so_x36),
within the top's share. The M8 and M9 resistances
are those that sign-off takes (0.401 ohm a square), and the bumps model a
package that has not been chosen.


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
                RELOAD, evict of an occupant and retry. A RELOAD whose pass 1
                finds a bucket full of its own tuples and another
                partition's, which fails with the report. A bucket with more
                than ``SLOTS`` builds of one partition, reloaded in passes,
                with probes arriving during the passes at the full rate of
                the slice, a read error in a later pass and one in a pass
                replay, each followed by CLEAR, and a later pass that waits
                for an eviction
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
``cases``       The cases of Protocol Model Cases for the Testbench,
                section 2, one after another, or one alone by ``+case=NAME``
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
``reload_cycles_max``    ``spill``     Longest reload that ends RESIDENT,
                                       at most 1,000 cycles
=======================  ============  ========================================

The reload bound applies to a partition of 64 build tuples, with read and
write latencies of 100 cycles, counted from the completion of the RELOAD
access to the change to RESIDENT, on an idle slice or under full load. A
flush of 32 beats, the write response, the read latency, 32 beats of read
and 64 inserts at one cycle in eight come to 776 cycles.

A reload of n passes (n of 2 or more) of the same partition, with the probe
limit L, takes the steps below. A background step takes s cycles, 8 under
full load (section 4.3), and each read or write of one slot takes 132 cycles
as above.

=============================================  ==========  ===================
Step                                           Cycles      Count
=============================================  ==========  ===================
Flush of the build stream, with its response   132         1
Read of the build stream from the pass start   132         n
Reload insert, or overflow that ends a pass    s           64 + n - 1
Flush of the probe stream, with its response   132         n
Read of one slot of the probe stream up to L   132         n x ceil(L / 64)
Pass probe                                     s           n x L
Purge step                                     s           n x 256
=============================================  ==========  ===================

The reload therefore ends within T(n, L) = 132 + 63 s + n (264 + 132
ceil(L / 64) + s (257 + L)) cycles of the start of pass 1. At s = 8 this is
636 + n (2,320 + 132 ceil(L / 64) + 8 L), or 6,564 cycles for two passes and
L = 64. Waits for an eviction (R8) and for an earlier reload of the slice are
not counted, and no probe of the partition is taken to arrive during the
reload. Such probes can hold each read of the slot that holds L until that
slot is full (section 4.3). No run measures this bound yet.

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
``HJE AXIERR``                      IRQ_STATUS.AXI_ERR found set by the
                                    testbench, which then clears it
``HJE STATE part state epoch``      PART_STATE of a partition at the end of
                                    the run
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
- When an ``HJE AXIERR`` line falls in the same interval, any subset is
  allowed, because a reload ended by a read error keeps the results of its
  earlier passes (section 4.1, R8).

The STATE lines are read once the engine has drained and STATUS.BUSY is 0.
If STATUS.BUSY stays at 1 with RELOAD_OVF set, a reload may wait for an
eviction, and the testbench first evicts a partition named in the OVF
registers. A log without ``HJE END``, with an HJE line that does not parse, or whose
STATE lines show a partition RELOADING or PURGING, fails.
Row IDs and flags should differ between the probes of a run, because a result
names its tuples by them alone and the all-or-none rule needs that.
The model also runs the residency protocol of section 4 at transaction level
and comes with tests, including deliberate faults that its check must
detect.

11.3 Protocol models
~~~~~~~~~~~~~~~~~~~~

The residency protocol is model-checked in Murphi at the smallest size at
which requests collide. The message model holds the map, the slice and the
stream memory, and treats a message that a state does not expect as an error.
The pipeline model runs the slice's decision and SRAM stages cycle by cycle,
with its tables and only the stalls and bypasses of sections 3 and 4. Both
check that each tuple has one owner (the table, a stream or a pipeline stage),
that no pair is lost or matched twice, the order of appends and replay, and
freedom from deadlock. The message model also checks that a reload in passes
releases a probe only once it has one result for each build of the reload,
that passes start only for a partition with more tuples of the bucket than
``SLOTS``, and that no read of a stream is held by a write to another slot.
The runs of ``make model`` are given in the table below. The eight checking
runs pass, and each run that takes one rule away still finds its
counterexample.

======================  ==============================================  ==========  ==========================
Run                     Size, or rule taken away                        States      Result
======================  ==============================================  ==========  ==========================
residency               ``SLOTS`` 2, two partitions in one bucket,      9,162,502   Pass
                        three tuples, streams of two slots, one read
                        error
residency_one_slot      As residency with ``SLOTS`` 1 and one build     4,662,487   Pass
                        of each key
handshake               ``SLOTS`` 1, one tuple, one reset of each       7,132,666   Pass
                        domain, command handshake
two_core_resets         As handshake with two core resets               4,859,029   Pass
overfull_bucket         As residency with ``SLOTS`` 1, so two builds    6,416,583   Pass
                        of one key reload in two passes, and a read
                        error in a pass or pass replay is followed by
                        CLEAR
reload_wait             ``SLOTS`` 1, four tuples with one probe, no     4,039,875   Pass
                        read error, so a later pass can wait for an
                        eviction
slot_reads              As overfull_bucket with one tuple a slot        6,311,687   Pass
pipeline                ``SLOTS`` 2, two partitions, four tuples, two   155,719     Pass
                        lanes
late_truncation         Truncation at the end of the EVICTING wait                  Probe misses a build
early_read              Reload read before the write response                       Stale read
resend_after_reset      New request at once after a dropped one                     Command fields change
short_core_reset        APB side samples the reset level, and the core              Access from before a core
                        answers a request seen high after reset with                reset runs after it
                        an error
early_release           Head moved to the limit after every pass                    Released probe misses a
                                                                                    build
no_probe_limit          Pass replay up to the current tail                          Released probe misses a
                                                                                    build
pass_probe_appended     Pass probe decided as a probe from the input                Released probe misses a
                                                                                    build
later_read_error        No CLEAR after a read error that ends a reload              Pair matched twice
                        in passes
error_release           Release at a read error that ends a reload in               Released probe misses a
                        passes                                                      build
later_overflow_spills   Overflow at the first tuple of a later pass                 Pair matched twice
                        ends the reload
occupant_starts_passes  Pass 1 goes on in passes at a bucket that                   Passes for a partition
                        holds another partition's tuple                             that fits its bucket
whole_stream_wait       Read waits for every write of its stream                    Read held by a write to
                                                                                    another slot
single_cycle_insert     Insert holding the table for one cycle                      No valid bit yet
no_op_barrier           Op barrier removed                                          Probe misses a build
======================  ==============================================  ==========  ==========================

Every run ends within its limit of five minutes, the longest (residency) in
198 s on three threads, and the whole target took 22 minutes on a loaded
machine. Each counterexample is a case of the testbench (Protocol Model Cases
for the Testbench, section 2), and so is overfull_bucket, whose run failed
its liveness check before the reload in passes. The models needed the
decisions below, which the slice follows.

- An EVICT command takes a decision slot of its own, so it never meets an
  overflow of the same partition in one cycle, and the epoch advances once.
- The eviction scan clears valid bits and leaves the SRAM words. With the
  stalls of section 3 no table access is in flight when a scan step is
  decided, so the wait of R3 takes no cycle. The model asserts this.
- The writes without a response are matched by stream and slot across a
  truncation, so a read after it reads only new data.
- A slice serves one reload at a time, so the wait of R8 can always be ended
  by an EVICT (section 4.2). The model lets a waiting reload either stay
  RELOADING or pass through PURGING to describe the bucket.
- Pass 1 reads the full bucket in the step that finds the overflow, with no
  change of state.
- After a read error that ends a reload in passes, the model's software
  sends no tuple and no command, and sends CLEAR once no partition is busy
  and every write has its response.

The decisions on the command handshake are listed in Residency Protocol
Models, section 4, and what each model leaves out in section 5 of that
document. The message model leaves out the size of a slot (one or two tuples
stand for 64), the page pool, several buckets and slices, CLEAR other than
after a read error, results and credits, the overflow report, read errors of
replays and errors on writes, and the background share of one cycle in
eight. Its reloads in passes have at most two passes, and run only at
``SLOTS`` 1, because passes need more builds of one key than ``SLOTS``.
Without several buckets, passes that end in different buckets are not
checked. The read wait per slot is checked as a safety property, because
liveness in the model is reachability and cannot show a read that starves.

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
                              ``shift``. Checks the budgets of section 9,
                              counted from the mean clock arrival at the
                              top's registers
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
