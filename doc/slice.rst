Bewdley-HJE Slice Interface
===========================

1. Slice ports
--------------

The slice ``hje_slice`` is hardened once and placed eight times. It has no
parameter and no port that gives its index. Every port is on its south edge,
registered within one buffer of the pin, and synchronous to ``clk``. Every
link between the slice and the top is registered at both ends and passes one
column station in the top strip, so each direction takes two cycles between
the registers at its ends.

The tables below list the ports by group.

1.1 Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  =====  ===========================================
Port                  Dir    Width  Description
====================  =====  =====  ===========================================
``clk``               in     1      Core clock
``rst_n``             in     1      Synchronous reset from the top, active low
``scan_en``           in     1      Scan shift enable
``scan_in``           in     8      Scan chain inputs
``scan_out``          out    8      Scan chain outputs
====================  =====  =====  ===========================================

1.2 Tagged tuple in (``tup_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  =====  ===========================================
Port                  Dir    Width  Description
====================  =====  =====  ===========================================
``tup_valid``         in     1      One tuple in this cycle
``tup_build``         in     1      Build tuple when high, probe when low
``tup_data``          in     128    Tuple (Interface Specification, section 3.1)
``tup_part``          in     5      Local partition, p[7:3]
``tup_bucket``        in     8      Bucket, h[15:8]
``tup_epoch``         in     2      Tag: the partition's epoch in the map
``tup_credit``        out    1      One pulse for each input entry released
====================  =====  =====  ===========================================

The top holds ``TUP_CREDITS`` = 8 credits for each slice after reset and
sends a tuple only while it holds a credit. The slice queues at most eight
tuples. It returns a credit when a tuple has been decided and its table access
has finished. The top therefore knows that every tuple sent to the slice has
been decided when it holds all eight credits again, which is the condition of
the op barrier. An empty queue is passed through, so a tuple registered at
``tup_`` is decided in the next cycle.

1.3 Match out (``mat_``)
~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  =====  ===========================================
Port                  Dir    Width  Description
====================  =====  =====  ===========================================
``mat_valid``         out    1      One result in this cycle
``mat_data``          out    128    Result (Interface Specification, 3.2)
``mat_credit``        in     1      One pulse for each result the top released
====================  =====  =====  ===========================================

The slice holds ``MAT_CREDITS`` = 8 credits after reset and sends a result
only while it holds one. Results wait in a 16-entry queue ahead of ``mat_``.
A full result queue stops the slice's decisions of probes.

1.4 Read share (``rd_``)
~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  =====  ===========================================
Port                  Dir    Width  Description
====================  =====  =====  ===========================================
``rd_ar_valid``       out    1      One read request in this cycle
``rd_ar_stream``      out    6      Stream: {local partition, kind}
``rd_ar_slot``        out    16     1 KiB slot index within the stream's region
``rd_valid``          in     1      One read beat of this slice
``rd_data``           in     256    Read data
``rd_resp``           in     2      RRESP of the beat
``rd_last``           in     1      Last beat of the burst
====================  =====  =====  ===========================================

The slice has at most two reads outstanding, so the top needs no flow control
on requests. The top issues each request as a 32-beat burst at
SPILL_BASE + ((2p + kind) << REGION_LOG2) + (slot << 10), with
p = 8 x local partition + slice, and ID {0, slice}. It forwards every R beat
with that ID to the slice. The slice accepts a beat in every cycle.

1.5 Write share (``wr_``)
~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  =====  ===========================================
Port                  Dir    Width  Description
====================  =====  =====  ===========================================
``wr_aw_valid``       out    1      One write request in this cycle
``wr_aw_stream``      out    6      Stream: {local partition, kind}
``wr_aw_slot``        out    16     1 KiB slot index within the stream's region
``wr_aw_row``         out    5      First 32-byte row within the slot
``wr_aw_len``         out    5      Beats minus one
``wr_w_pull``         in     1      Request for the next beat of this slice
``wr_w_valid``        out    1      One beat
``wr_w_data``         out    256    Write data
``wr_w_strb``         out    32     Write strobes
``wr_w_last``         out    1      Last beat of the burst
``wr_b_valid``        in     1      One write response of this slice
``wr_b_resp``         in     2      BRESP
====================  =====  =====  ===========================================

The slice has at most four writes outstanding, counted from ``wr_aw_valid``
to ``wr_b_valid``. The address is formed as for reads, plus 32 times the row.
The top sends ``wr_w_pull`` once for each beat, in the order of the slice's
write requests, and only after it has issued the request's AW. The slice
answers each pull with exactly one beat, ``W_PULL_LAT`` = 4 edges after the
edge that registered the pull at its input: a pull registered at edge E gives
``wr_w_valid`` high in the cycle that starts at edge E + 4. The slice requests
AW only when every beat of the burst can be read from its page SRAM on
consecutive cycles.

1.6 Control (``ctl_``)
~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ===========================================
Port                   Dir    Width  Description
=====================  =====  =====  ===========================================
``ctl_cmd_valid``      in     1      One command in this cycle
``ctl_cmd_op``         in     2      1 EVICT, 2 RELOAD, 3 CLEAR
``ctl_cmd_part``       in     5      Local partition (not used by CLEAR)
``ctl_cmd_done``       out    1      The command has been decided
``ctl_cmd_result``     out    2      0 accepted, 1 refused
``ctl_region_log2``    in     5      REGION_LOG2
``ctl_evt_valid``      out    1      A partition changed state
``ctl_evt_part``       out    5      Its local partition
``ctl_evt_state``      out    3      Its new state
``ctl_evt_epoch``      out    2      Its new epoch
``ctl_ovf_valid``      out    1      A reload overflowed
``ctl_ovf_bucket``     out    8      The full bucket
``ctl_ovf_parts``      out    40     Local partition of the tuple in slot n at
                                     bits [5n+4:5n]
``ctl_ovf_mask``       out    8      Slot n holds a tuple
``ctl_streams_empty``  out    1      Every stream is empty, no write outstanding
``ctl_fatal``          out    1      A stream reached the end of its region
=====================  =====  =====  ===========================================

The top sends at most one command at a time to a slice and waits for
``ctl_cmd_done``. CLEAR is sent to all eight slices once the top's own queues
are empty, and each slice answers it when its own work has ended and its
tables are cleared. A slice then reports each of its 32 partitions as
RESIDENT with epoch 0 by events.

The slice sends at most one event per cycle. The top writes each event into
its map at partition 8 x ``ctl_evt_part`` + slice.

2. Structure
------------

The slice consists of five units and the spill unit. The pipeline unit owns
every decision and every access to the table. The residency unit owns the
partition states and is their only writer. The spill unit holds the streams,
the write-combining pages and the slice's AXI share, and feeds reload builds
and replay probes back into the pipeline. It is described in Bewdley-HJE
Spill Unit.

The table below lists the units and their instances.

=============  ====================  ==========================================
Instance       Module                Contents
=============  ====================  ==========================================
``u_input``    ``hje_slice_input``   Port register, front register and a
                                     7-entry store (8 tuples in all)
``u_pipe``     ``hje_slice_pipe``    Arbitration, decision register, stage 2
                                     and 3 registers, append register
``u_table``    ``hje_slice_table``   Slot SRAMs ``g_slot[s].u_ram``, 256 x
                                     ``SLOTS`` valid bits, key compare and
                                     partition hash of every slot
``u_result``   ``hje_slice_result``  16-entry result queue, ``mat_`` output
                                     register, match credits
``u_resid``    ``hje_slice_resid``   Partition states and epochs, commands,
                                     events, scan sequencer, overflow
                                     report, CLEAR
``u_spill``    ``hje_slice_spill``   Streams, pages, AXI share, reload and
                                     replay readers
=============  ====================  ==========================================

2.1 Reset and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is registered once at its pin, and that register resets every unit.
The slice therefore leaves reset one cycle after the top. Every tuple reaches
``tup_`` several cycles after the top leaves reset, so none is lost.

Each register group of more than a few bits that loads under an enable is
clocked through ``hje_clock_gate``. The valid bits have one gate per bucket,
which also opens during reset and CLEAR.

2.2 Spill unit interface
~~~~~~~~~~~~~~~~~~~~~~~~

The spill unit's ports are fixed by the split of the slice. The table below
gives the behaviour of the pipeline and residency units at that interface.

=====================  ====  ==================================================
Signal                 From  Behaviour
=====================  ====  ==================================================
``app_valid``,         A     From the append register. Held until a cycle with
``app_stream``,              ``app_ready`` high. Appends leave in decision
``app_data``                 order
``trunc_valid``,       A     Registered pulse, high in the first cycle in which
``trunc_part``               the partition is EVICTING. The first append under
                             the new state follows one or more cycles later
``reload_valid``,      A     Registered pulse, sent only with the pipeline and
``reload_part``              the append register empty
``reload_abort``       A     Registered pulse, one cycle after the reload
                             insert that found its bucket full. It may follow
                             ``reload_end``
``reload_abort_keep``  A     With ``reload_abort``, high when the reload is
                             kept for passes (section 5.4)
``pass_replay``,       A     Registered pulse, replay the probe stream up to
``pass_final``               the limit. ``pass_final`` marks the last pass,
                             after whose replay the probes are released
``pass_start``         A     Registered pulse, start the next pass
``pass_over``          A     Registered pulse, the passes have ended. The
                             spill unit drops its pass work and may start
                             the next reload
``pass_replay_end``    B     Pulse, the pass replay (and the release) ended
``inj_pass``,          B     Offer flags: a pass probe, the first build of a
``inj_first``                pass
``inj_take``           A     Combinational, late in the cycle. An offer is not
                             considered in the cycle after a take
``resident``           A     Decoded from the state registers
``clear_valid``        A     Registered pulse, sent once the slice has drained
                             (section 5.6)
``reload_end``         B     Ignored for a partition that is not RELOADING,
                             and after an overflow that keeps it RELOADING
``reload_error``       B     Ends the reload in any pass (section 5.4).
                             Ignored for a partition that is not RELOADING
``fatal``              B     Stops decisions of ``tup_`` tuples
=====================  ====  ==================================================

3. Pipeline
-----------

3.1 Stages
~~~~~~~~~~

A tuple moves one stage per clock edge unless the last stage holds the
pipeline (section 3.4). The edges are counted as in the Design Specification,
section 3.1, with the port register at edge 6.

====  =====================  ==================================================
Edge  Register loaded        Work in the cycle before the edge
====  =====================  ==================================================
6     Port register          ``tup_`` sampled
7     Decision (``d_``)      Source chosen, state and epoch of the partition
                             looked up, operation fixed
8     Stage 2 (``s2_``)      SRAM read of every slot (probe, scan step). Valid
                             bits of the bucket read
9     Stage 3 (``s3_``)      Slot keys compared with the probe key, or slot
                             partitions with the scanned partition. Insert
                             written to the lowest free slot, which is chosen
                             from the registered valid bits, and its valid
                             bit set
10    ``mat_`` or append     Result of the lowest remaining match formed, or
      register               one tuple appended. Scan step clears its slots
====  =====================  ==================================================

On an idle slice a probe registered at edge 6 gives ``mat_valid`` at edge 10.
``tup_credit`` is a registered pulse in the cycle after the tuple leaves
stage 2, so the insert's write and valid bit are already in place when the top
sees the credit.

3.2 Operations
~~~~~~~~~~~~~~

Each decision fixes one of four operations from the source and the state of
the partition at the time of the decision. The table below gives the choice.

==================  =======================  ==================================
Source              State at the decision    Operation
==================  =======================  ==================================
``tup_`` probe      RESIDENT, tag = epoch    Probe
``tup_`` probe      Any other                Append to the probe stream
``tup_`` build      RESIDENT                 Insert
``tup_`` build      EVICTING, SPILLED        Append to the build stream
``tup_`` build      RELOADING, PURGING       None. The tuple and every later
                                             one wait
Reload build        RELOADING                Insert, whatever the tag
Reload build        Any other                None, not taken
Replay probe        RESIDENT                 Probe, with no tag check
Replay probe        Any other                None, not taken
Pass probe          Any                      Probe, with no tag check
Scan step           EVICTING, PURGING        Scan of one bucket
Look step           RELOADING                Read of one full bucket, nothing
                                             cleared or appended
==================  =======================  ==================================

A probe reads every slot of its bucket and gives one result per matching
valid slot, one per cycle from stage 3. An insert writes the lowest free slot.
An insert that finds its bucket full is an overflow (section 5.1), and its
tuple is then appended to the build stream if it came from ``tup_``, or
dropped if it was a reload build. A reload build is not taken in the cycle
after a reload overflow, because the partition may stay RELOADING and the
spill unit withdraws its offer only then. A replay or pass probe is never
appended. Appends leave from stage 3 through the append register, so the
spill unit receives them in decision order. The first-build flag of a reload
insert is carried to stage 2 with it.

3.3 Table occupancy and hazards
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline has no bypass path. Every access sees the table as the accesses
decided before it left it, by the rules below.

=======================================  ======================================
Hazard                                   Rule
=======================================  ======================================
Insert followed by any access to the     The cycle after an insert's decision
same bucket                              makes no decision. The valid bit is
                                         set at edge 9 and the next access reads
                                         the valid bits after it
SRAM port: insert write and next read    Same rule. The insert writes in the
                                         empty cycle
Insert that overflows, followed by a     One more cycle makes no decision. The
tuple of the same partition              state change is written in it
Scan step clears slots at edge 10, an    No insert is decided while stage 2
insert decided one cycle after it        holds a scan step
would read them at edge 9
Eviction step appends the slot words     The cycle after a scan step's decision
from the SRAM outputs over several       makes no decision, and a stall blocks
cycles                                   every SRAM read
Stale tag on a probe                     Appended to the probe stream and
                                         replayed with the current epoch
=======================================  ======================================

Valid bit sets and clears are applied while their access waits in its stage,
and again while the pipeline stalls. Both are idempotent, and no later access
reads the bits in between.

3.4 Stall
~~~~~~~~~

Only stage 3 holds the pipeline: a probe with more than one match left, a
result while the result queue is full, an append while the append register
cannot move, and an eviction step with more than one tuple left. While it
holds, every stage holds and no SRAM is read. A full result queue therefore
stops every decision, not only those of probes.

The figures below follow from sections 3.3 and 3.4, with ``res_ready`` high
and no residency change.

=====================================  =======================================
Figure                                 Value
=====================================  =======================================
Probe decisions                        1 per cycle
Insert decisions                       1 per 2 cycles
Appends                                1 per cycle
Probe with k matches                   k cycles in stage 3
Scan step                              2 decision cycles, plus 1 cycle per
                                       evicted tuple after the first
=====================================  =======================================

4. Table arbitration
--------------------

A command (section 5.2) stops all decisions until it has been executed. The
other decisions come from three sources: the input queue, the spill unit's
offer (reload build or replay probe) and the scan sequencer. The last two are
background work. Background work takes every cycle in which the input queue
has nothing that can be decided. Once it has waited seven cycles it takes the
next free decision slot, so it gets at least one slot in eight cycles under
full load. The offer and the scan sequencer take turns when both wait.

An eviction scan under full load therefore takes about 2,048 cycles for its
256 steps, and reload builds and replay probes arrive at least once in eight
cycles.

5. Residency
------------

5.1 State changes
~~~~~~~~~~~~~~~~~

The residency unit writes at most one partition state per cycle and sends one
event for each write, in the next cycle. The table below lists every change.

==============================  ==========  ==========  =====  ================
Trigger                         From        To          Epoch  Other effects
==============================  ==========  ==========  =====  ================
EVICT command                   RESIDENT    EVICTING    +1     ``trunc_valid``
Insert from ``tup_`` overflows  RESIDENT    EVICTING    +1     ``trunc_valid``,
                                                               tuple appended
RELOAD command                  SPILLED     RELOADING   kept   ``reload_valid``
Reload insert overflows, first  RELOADING   PURGING     kept   ``reload_abort``,
of the first pass                                              report armed
Reload insert overflows, not    RELOADING   none        none   ``reload_abort``
first, in the first pass                                       kept, report
                                                               armed, look
                                                               step
Look finds SLOTS tuples of the  RELOADING   none        none   ``pass_replay``,
partition                                                      report dropped
Look finds a tuple of another   RELOADING   PURGING     kept   Last purge
partition
Reload insert overflows, first  RELOADING   PURGING     kept   ``reload_abort``
of a later pass                                                kept, report
                                                               armed
Reload insert overflows, not    RELOADING   none        none   ``reload_abort``
first of a later pass                                          kept,
                                                               ``pass_replay``
``reload_error``, any pass or   RELOADING   PURGING     kept   ``pass_over``
pass replay                                                    if in passes
``reload_end`` of the first     RELOADING   RESIDENT    +1
pass, no reload insert left in
decision or stage 2
``reload_end`` of a later pass  RELOADING   none        none   ``pass_replay``
                                                               (last)
``pass_replay_end``             RELOADING   PURGING     kept
Last eviction step done         EVICTING    SPILLED     kept
Last purge step done            PURGING     SPILLED     kept   Overflow report
Last purge step done, between   PURGING     RELOADING   kept   Overflow report
passes                                                         if armed,
                                                               ``pass_start``
                                                               or wait
Last purge step done, last      PURGING     SPILLED     kept   Overflow report
purge of the passes                                            if armed,
                                                               ``pass_over``
CLEAR                           Any         RESIDENT    0      32 events
==============================  ==========  ==========  =====  ================

An overflow is written in the cycle its insert leaves stage 2, in which no
decision is made. Every other change is chosen one cycle ahead in the order
read error, scan end, reload end, pass, command, and is formed again if any
state was written in between.

5.2 Commands
~~~~~~~~~~~~

EVICT and RELOAD are registered at the pin. Decisions stop until the pipeline
and the append register are empty, and the command is then executed and
answered on ``ctl_cmd_done`` in the next cycle. A command in the wrong state
is refused and changes nothing. Because of the drain, ``reload_valid``
reaches the spill unit after every append decided before the RELOAD.

5.3 Eviction
~~~~~~~~~~~~

EVICTING is set and the build stream truncated in the same cycle. Builds of
the partition decided from then on are appended, after the overflowing build
where there is one. The scan sequencer then takes the lowest-numbered
partition that is EVICTING or PURGING and scans buckets 0 to 255, one step
per decision slot that it is granted. Every access decided before the change
precedes the first step in the pipeline, so the wait of the protocol needs no
logic of its own. A look step (section 5.4) goes ahead of any waiting scan.

A step reads the bucket, recomputes the local partition (hash bits 7 to 3) of
every valid slot and appends each slot of the partition to its build stream.
The slots are cleared while the step is in stage 3. When the last step has
left stage 3, the state becomes SPILLED. Only one partition is scanned at a
time. Others wait in EVICTING or PURGING.

5.4 Reload and purge
~~~~~~~~~~~~~~~~~~~~

RELOADING holds every build of the partition at the input and sends
``reload_valid``. The spill unit then records the tail of the partition's
probe stream as the reload's limit. Reload builds are inserted as they are
offered, the first pass from the first tuple of the build stream. After
``reload_end`` the partition becomes RESIDENT once the last reload insert has
left stage 2 without an overflow.

An overflow of a reload insert other than the first of the first pass leaves
the partition RELOADING and sends ``reload_abort`` with ``reload_abort_keep``.
The full bucket is then read by a look step, a scan step of that bucket alone
that clears and appends nothing and whose row is captured as the overflow
report. The look is made before any pass replay, while the table still holds
the tuples of the first pass. If every one of the SLOTS slots holds a tuple of
the partition, the report is dropped and passes start with ``pass_replay``.
Otherwise the partition becomes PURGING, and the purge is the last one. It
ends in SPILLED with the epoch unchanged and sends the report, as an overflow
of the first insert does, and ``pass_over`` frees the spill unit. An overflow
of a reload insert other than the first of a later pass goes on to the pass
replay at once. The spill unit replays the
probe stream from its head to the limit, and each pass probe is looked up in
the table whatever the partition's state and the probe's tag. After
``pass_replay_end`` the partition becomes PURGING, the purge scan removes
every tuple of the partition, and the state returns to RELOADING. The next
pass starts at the build that overflowed (``pass_start``). A later pass that
reaches the end of the build stream is followed by a pass replay, after which
the spill unit moves the head of the probe stream to the limit, and by a
purge that ends in SPILLED. The epoch is unchanged throughout and no overflow
is reported. Builds of the partition stay held until the end of the last
pass, and only one partition of the slice is in passes at a time.

An overflow of the first insert of the first pass, or a ``reload_error`` in
the first pass, sets PURGING and sends ``reload_abort`` alone. The purge is a
scan that clears every slot of the partition without appending. All of them
came from this reload, because the partition was SPILLED before it. The state
then returns to SPILLED with its epoch unchanged. An overflow of the first
insert of a later pass also sets PURGING and arms the report, but the purge
returns to RELOADING. The next pass then starts at the same build once an
eviction in the slice has ended after the overflow (an EVICTING partition
became SPILLED).

A ``reload_error`` ends the reload in every pass. Once the reload is in
passes (from the overflow that keeps it until its last purge), the error ends
the passes at once and sends ``pass_over``. A partition that is RELOADING is
set PURGING by the error request, and a purge that is already running ends in
SPILLED. The head of the probe stream is not moved, and the epoch is
unchanged. A reload overflow that follows a read error of the same reload
purges it like an overflow of the first insert. No read of a reload or a pass
replay is repeated.

The overflow report is captured when the purge or the look step reads the
full bucket, before the purge removes the reload's own tuples from it. ``ctl_ovf_valid`` is sent in the
cycle in which the partition returns to SPILLED, when a new RELOAD can be
accepted, or to RELOADING between passes. ``ctl_ovf_parts`` gives the local
partition recomputed from each slot's key and ``ctl_ovf_mask`` the slots that
were valid. A later overflow replaces a report not yet sent. An overflow that
keeps the partition RELOADING for a pass replay arms no report, and a read
error that ends the reload before its look has decided drops the report.

The residency unit keeps the pass of its slice in a three-bit phase (look,
pass replay, PURGING to be written, purge, wait for an eviction, later pass),
with the partition, whether the purge is the last, whether the purge
describes a full bucket and the outcome of the look.

5.5 Replay
~~~~~~~~~~

Replay probes are taken only while their partition is RESIDENT, and are
matched with no tag check. Each take is the decision that advances the
stream's head. A partition that leaves RESIDENT stops further takes, and the
spill unit may withdraw its offer.

5.6 CLEAR
~~~~~~~~~

CLEAR first waits until the input queue and the pipeline are empty, no scan
runs, no partition is EVICTING, RELOADING or PURGING and no reload outcome is
pending. Reloads and evictions in progress run to their end, but no replay
probe is taken from the command on. The slice then sends ``clear_valid`` and
waits for ``clear_done``. In the next cycle the valid bits and the partition
states are reset and ``ctl_cmd_done`` is sent. The 32 events (RESIDENT,
epoch 0) follow, one per cycle, and no decision or command is taken until
they have been sent.

6. Choices where the specification is silent
--------------------------------------------

The following behaviour is fixed by this design and is not required by the
Interface Specification.

* A full result queue holds the whole pipeline (section 3.4).
* An insert or scan step takes two decision cycles instead of a valid bit
  bypass. This keeps the build rate of one per two cycles that the Design
  Specification, section 3.3, allows.
* Commands wait for an empty pipeline, which takes at most a few cycles plus
  any stall.
* One partition is scanned at a time, so a purge can wait behind an eviction.
* The overflow report is sent at the end of the purge, and describes the
  bucket as the purge found it.
* A reload whose last insert overflows after ``reload_end`` is purged.
* CLEAR lets reloads and evictions finish and stops replay.
* ``fatal`` stops only decisions of ``tup_`` tuples. Background work goes on.
* A RELOAD of a partition waits behind a reload in passes in the same slice,
  and keeps the limit recorded at its own RELOAD.
* After the replay of the last pass the head of the probe stream moves to the
  limit ahead of the purge. Nothing reads the stream meanwhile, and the
  partition's build stream keeps ``ctl_streams_empty`` low, so the order
  cannot be seen at the ports.
* A partition in passes that waits for an eviction stays RELOADING, so a
  CLEAR waits for it too.
* The full bucket of a first-pass overflow is read by a look step of the scan
  sequencer, which waits behind a scan that is already running.
* The next reload of the slice starts only after ``pass_over``, which follows
  the last purge of a reload in passes.
