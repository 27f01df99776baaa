Bewdley-HJE Interface Specification
===================================

1. Design
---------

Bewdley-HJE is one hash-join probe engine. Build and probe tuples enter four
per cycle on a 512-bit valid/ready port. The engine keeps each resident
partition of the hash table in one of eight slices and returns every match on
a 512-bit result port. A partition whose bucket overflows is spilled to memory
over a 256-bit AXI4 master, and is reloaded on command. Probes that reach a
spilled partition are kept in memory and replayed after the reload. Control
and status are on an APB slave with its own clock.

This document gives what is seen at the ports and registers of ``hje_top``.
The slice ports, which the top connects internally, are in the Slice
Interface.

2. Ports
--------

2.1 Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine has two clocks, asynchronous to each other.

=================  =====  =====  ==============================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================
``clk``            in     1      Core clock, 709 ps (1.41 GHz)
``rst_n``          in     1      Core reset, active low, asynchronous assertion
``apb_pclk``       in     1      APB clock, 10 ns
``apb_presetn``    in     1      APB reset, active low
``scan_en``        in     1      Scan shift enable, low in functional mode
``scan_in``        in     16     Scan chain inputs
``scan_out``       out    16     Scan chain outputs
=================  =====  =====  ==============================================

2.2 Probe port
~~~~~~~~~~~~~~

The probe port is a valid/ready stream in the ``clk`` domain. A transfer
(beat) takes place at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high.

=================  =====  =====  ==============================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================
``in_valid``       in     1      Beat valid
``in_ready``       out    1      Beat accepted at this edge when valid is high
``in_data``        in     512    Four tuples, lane n in bits [128n+127:128n]
``in_keep``        in     4      ``in_keep[n]`` marks lane n as holding a tuple
``in_build``       in     1      High: every kept lane is a build tuple. Low:
                                 every kept lane is a probe tuple
=================  =====  =====  ==============================================

``in_valid`` may fall, and the beat may change, before it is accepted. A
beat with ``in_keep`` equal to zero is accepted and discarded.

2.3 Result port
~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================
``res_valid``      out    1      Beat valid
``res_ready``      in     1      Beat taken at this edge when valid is high
``res_data``       out    512    Four results, lane n in bits [128n+127:128n]
``res_keep``       out    4      ``res_keep[n]`` marks lane n as holding a
                                 result. Never zero while ``res_valid`` is high
=================  =====  =====  ==============================================

``res_valid`` stays high until the beat is taken, and ``res_data`` and
``res_keep`` are held while ``res_valid`` is high and ``res_ready`` is low.
Kept lanes need not be contiguous.

2.4 AXI4 master
~~~~~~~~~~~~~~~

The AXI master follows AXI4 with the signals below. Every other AXI4 signal
is absent and takes its default.

=========================  =====  =====  ======================================
Port                       Dir    Width  Description
=========================  =====  =====  ======================================
``m_axi_arid``             out    4      ``{1'b0, slice}``
``m_axi_araddr``           out    40     Byte address, 1 KiB aligned
``m_axi_arlen``            out    8      Always 31
``m_axi_arsize``           out    3      Always 5 (32 bytes)
``m_axi_arburst``          out    2      Always 1 (INCR)
``m_axi_arlock``           out    1      Always 0
``m_axi_arcache``          out    4      Always 4'b0011
``m_axi_arprot``           out    3      Always 0
``m_axi_arqos``            out    4      Always 0
``m_axi_arvalid``          out    1
``m_axi_arready``          in     1
``m_axi_rid``              in     4
``m_axi_rdata``            in     256
``m_axi_rresp``            in     2
``m_axi_rlast``            in     1
``m_axi_rvalid``           in     1
``m_axi_rready``           out    1      High whenever the core is out of reset
``m_axi_awid``             out    4      ``{1'b0, slice}``
``m_axi_awaddr``           out    40     Byte address, 32-byte aligned
``m_axi_awlen``            out    8      0 to 31
``m_axi_awsize``           out    3      Always 5
``m_axi_awburst``          out    2      Always 1 (INCR)
``m_axi_awlock``           out    1      Always 0
``m_axi_awcache``          out    4      Always 4'b0011
``m_axi_awprot``           out    3      Always 0
``m_axi_awqos``            out    4      Always 0
``m_axi_awvalid``          out    1
``m_axi_awready``          in     1
``m_axi_wdata``            out    256
``m_axi_wstrb``            out    32     All ones, or the low or high 16 bytes
``m_axi_wlast``            out    1
``m_axi_wvalid``           out    1
``m_axi_wready``           in     1
``m_axi_bid``              in     4
``m_axi_bresp``            in     2
``m_axi_bvalid``           in     1
``m_axi_bready``           out    1      High whenever the core is out of reset
=========================  =====  =====  ======================================

2.5 APB slave
~~~~~~~~~~~~~

The APB slave follows AMBA APB3 in the ``apb_pclk`` domain. ``apb_pready``
may be held low for several cycles while an access waits for the core
(section 7.3).

=================  =====  =====  ==============================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================
``apb_psel``       in     1
``apb_penable``    in     1
``apb_pwrite``     in     1
``apb_paddr``      in     12     Byte address, bits [1:0] ignored
``apb_pwdata``     in     32
``apb_prdata``     out    32     Valid in the cycle with ``apb_pready`` high
``apb_pready``     out    1
``apb_pslverr``    out    1      Valid in the cycle with ``apb_pready`` high
``apb_irq``        out    1      Level, in the ``apb_pclk`` domain
=================  =====  =====  ==============================================

3. Data formats
---------------

3.1 Tuple
~~~~~~~~~

Each lane of ``in_data`` holds one tuple.

==========  =====  ============================================================
Bits        Name   Description
==========  =====  ============================================================
[63:0]      key    Join key
[111:64]    rowid  Row ID
[127:112]   flags  Flags, carried to the result
==========  =====  ============================================================

3.2 Result
~~~~~~~~~~

Each kept lane of ``res_data`` holds one result, formed from one probe tuple
and one build tuple with equal keys.

==========  ==============  ===================================================
Bits        Name            Description
==========  ==============  ===================================================
[47:0]      probe_rowid     Row ID of the probe tuple
[95:48]     build_rowid     Row ID of the build tuple
[111:96]    probe_flags     Flags of the probe tuple
[127:112]   build_flags     Flags of the build tuple
==========  ==============  ===================================================

3.3 Hash, partition and bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hash h of a key is 16 bits. Bit i is the parity of the key ANDed with
row i of the table below (``h[i] = ^(key & ROW[i])``). The rows are linearly
independent.

===  ======================  ===  ======================
i    ROW[i]                  i    ROW[i]
===  ======================  ===  ======================
0    ``037E4E0B22081579``    8    ``8E74294032A9937F``
1    ``22BF6BDB8BBB6384``    9    ``BB2DA0F0910ECDCE``
2    ``0C39864A065E186B``    10   ``2021ADB1A4152FA9``
3    ``240A72CDEBB82F76``    11   ``2E0153B19CEED82C``
4    ``6A36FD30FB306369``    12   ``FD6945A4C4C2F89C``
5    ``E982C299B4C4DE15``    13   ``7B35E896F4A81AC3``
6    ``51BECDEA148B3E14``    14   ``2F7F232633B0711F``
7    ``E16799F0AD51A932``    15   ``FACFC8516390EF2F``
===  ======================  ===  ======================

The partition is p = h[7:0] and the bucket is b = h[15:8]. Partition p is
kept by slice s = p[2:0] as its local partition p[7:3]. Each slice holds 256
buckets of ``SLOTS`` = 8 slots, so one slice holds at most 2,048 build tuples
and the engine at most 16,384.

4. Join behaviour
-----------------

4.1 Results
~~~~~~~~~~~

A build tuple is accepted when its beat is accepted. A probe tuple yields one
result for each build tuple with an equal key that was accepted before the
probe, and that has not been discarded by CLEAR or reset. Whether a probe
also yields a result for a build tuple with an equal key that was accepted
after it is free: a probe that is matched during or after a reload
(section 5.3) sees every build tuple that the reload reads. No pair of build
and probe tuples yields more than one result, and no result is lost. After an
AXI error response these rules hold again from the next CLEAR (section 5.5).

The order of results on the result port is free. Duplicate tuples are
distinct tuples: two equal build tuples give two results for each probe.

A probe of a partition that is not resident is kept in memory and gives its
results only when the partition is reloaded. Probes of a partition that is
never reloaded give no result.

4.2 Rate and latency
~~~~~~~~~~~~~~~~~~~~

The following figures hold with ``res_ready`` high, no residency change and
keys spread evenly, each key's slice random and equally likely, in every
lane.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Sustained probe rate, every probe      at least 3.96 tuples per cycle
matching one build
Sustained build rate                   at least 1.98 tuples per cycle
Resident-hit latency                   at most 17 cycles
=====================================  ==============================================

Latency is counted from the edge at which a probe's beat is accepted
(``in_valid`` and ``in_ready`` high) to the edge at which the beat holding its
result is taken (``res_valid`` and ``res_ready`` high), on an idle engine.
Each slice decides at most one tuple per cycle, and a build occupies its slice
for two cycles.

No tuple and no result waits without bound, whatever the spread of the keys
over the slices and lanes. The waits in the table below hold while
``res_ready`` is high in every cycle, every partition is resident, no command
is in progress, every tuple in the engine is a probe and each probe matches at
most one build.

=============================================  ======================================
Wait                                           Longest
=============================================  ======================================
Probe tuple, from acceptance to its slice      40 cycles more than on an idle engine
Result, from its slice to the result port,     12 cycles more than on an idle engine
once every earlier result of the slice has
been taken
Result, from acceptance of its probe's beat    80 cycles
to the taking of its beat
=============================================  ======================================

The last figure can be checked at the ports. A cycle with ``res_ready`` low
holds back the claims of that cycle and delays the results behind them. The
rules that bound the waits still apply, so no result is held back for ever.

4.3 Input acceptance and the op barrier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_ready`` is a register output. It is low while the core is in reset,
while CTRL.ENABLE is 0, and while the input buffer has no room for the beats
that may still arrive. It does not depend on ``in_data`` or ``in_build`` in
the same cycle.

When a beat's ``in_build`` differs from that of the previous accepted beat,
the beat waits inside the engine until every earlier tuple has been decided
and has finished its table access. The wait cannot lose or reorder tuples.
Tuples of one lane and one slice are decided in their order of arrival.
Order between slices is free.

5. Residency
------------

5.1 Partition states
~~~~~~~~~~~~~~~~~~~~

Each of the 256 partitions has a state and a two-bit epoch. After reset and
after CLEAR every partition is RESIDENT with epoch 0.

============  =====  ==========================================================
State         Code   Meaning
============  =====  ==========================================================
RESIDENT      0      Build tuples are in the table. Probes are matched
EVICTING      1      The partition's table entries are being moved to memory
SPILLED       2      Every build tuple of the partition is in memory
RELOADING     3      Build tuples are being read back into the table, in one
                     pass or in several. Also shown while a reload waits for
                     an earlier reload of its slice or for an eviction
PURGING       4      A failed reload is removing the tuples it inserted, or a
                     reload in passes is removing the tuples of a pass. Also
                     shown for a short time while a reload reads a full
                     bucket for an overflow report in a later pass
============  =====  ==========================================================

The epoch advances by one (modulo 4) when a partition leaves RESIDENT and
when it returns to it. A RESIDENT partition therefore always has an even
epoch and a partition in any other state an odd one. During a reload in
passes the state goes from RELOADING to PURGING and back once for each pass,
and the epoch does not change.

The engine tags every tuple on entry with the epoch that its partition had in
the engine's map at that time. The map can lag the slice by a few cycles.

5.2 Tuple handling by state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice decides each tuple by the state of its partition at the time of the
decision.

==========  ======================================  =========================================
State       Build tuple                             Probe tuple
==========  ======================================  =========================================
RESIDENT    Inserted into the lowest free slot of   Matched if its tag equals the epoch,
            its bucket, whatever its tag            otherwise appended to the probe stream
EVICTING    Appended to the build stream            Appended to the probe stream
SPILLED     Appended to the build stream            Appended to the probe stream
RELOADING   Held at the slice input                 Appended to the probe stream
PURGING     Held at the slice input                 Appended to the probe stream
==========  ======================================  =========================================

A held build also holds every later tuple for that slice. The table applies
to tuples from the probe port. The probes that a reload in passes reads from
the probe stream are matched whatever the state and are never appended
(section 5.3).

5.3 Eviction, reload and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eviction starts when a build finds its bucket full (overflow) or on an EVICT
command for a RESIDENT partition. The partition that is evicted on overflow is
that of the arriving build. The slice sets EVICTING, advances the epoch,
discards any unfinished earlier content of the build stream in the same cycle,
and appends the overflowing build (on overflow). It then waits for table
accesses decided before the change, scans all 256 buckets, and moves every
stored tuple of the partition to the build stream. The state then becomes
SPILLED.

A RELOAD command for a SPILLED partition sets RELOADING and records the end
of the partition's probe stream as the reload's probe limit. The slice writes
out the partition's buffered build stream data, waits for the write
responses, reads the build stream from memory and inserts the tuples in
order. If every tuple is inserted, the state becomes RESIDENT, the epoch
advances and the whole probe stream is replayed as described below.

If a tuple of the first pass finds its bucket full and the bucket holds a
tuple of another partition, as it always does at the first tuple, the state
becomes PURGING. The slice removes exactly the tuples that this reload
inserted, and the state returns to SPILLED with the epoch unchanged. The
build stream in memory is still complete and no probe has been matched. A
reload overflow sets IRQ_STATUS.RELOAD_OVF and fills the OVF registers with
the bucket and the partitions of the tuples in it, as the slice reads the
bucket after the overflow. That read includes the tuples that the failed
reload inserted, and a slot that an eviction emptied in between reads 0 in
OVF_MASK.

If a tuple of the first pass finds its bucket full of tuples of its own
partition, the reload goes on in passes. The first pass ends at that tuple.
After each pass the slice reads the probe stream from its head up to the
limit, matches each probe against the tuples of the pass, and then sets
PURGING, removes those tuples and returns to RELOADING. The next pass starts at the tuple that ended the previous one and
reads on to the tuple that finds its bucket full or to the end of the build
stream. After the pass that reaches the end, the probes up to the limit are
released from the stream and the state becomes SPILLED with the epoch
unchanged. No overflow is reported. Every probe up to the limit has then
given one result for each build tuple of the partition with an equal key.
Probes that arrived during the reload stay in the stream for the next RELOAD,
and builds held during the reload are appended to the build stream. A
partition whose build stream holds more tuples of one bucket than there are
slots therefore never becomes RESIDENT, and each RELOAD gives the results of
the probes stored up to that RELOAD. Its probe stream fills its region if
probes keep arriving (section 5.4).

If the first tuple of a later pass finds its bucket full, the bucket holds
tuples of other partitions only. The overflow is reported as above, but the
partition stays RELOADING. It may show PURGING for a short time while the
bucket is read for the report. The pass starts again at the same tuple once
an eviction in the slice has ended after the overflow was found, and reports
the overflow anew if the bucket is still full. While it waits, the reload
holds the other reloads of its slice and keeps STATUS.BUSY at 1.

A read of a reload that returns SLVERR or DECERR, on the build stream or on
the probe stream between passes, sets IRQ_STATUS.AXI_ERR and ends the
reload. The state becomes PURGING, the slice removes the partition's tuples,
and the state returns to SPILLED with the epoch unchanged. No probe is
released. If the failing read belongs to the first pass, also with the
error on a beat after the tuple at which the first pass ends, no probe has
been matched. After any other failing read, probes up to the limit have
given some of their results, and a new RELOAD would give these again.

The outcomes of a reload, and what software should do after each, are given
in the table below.

================================  ======================  ===========  ===========================================
Outcome                           State after             IRQ_STATUS   Software
================================  ======================  ===========  ===========================================
Every tuple inserted in one pass  RESIDENT, epoch + 1     None         Nothing
Reload in passes                  SPILLED, epoch          None         Send RELOAD again for the probes that
                                  unchanged                            arrived during the reload. Only a reload
                                                                       of one pass makes the partition RESIDENT
A tuple of the first pass finds   SPILLED, epoch          RELOAD_OVF   Evict one of the partitions named in a slot
its bucket full, with a tuple of  unchanged                            whose OVF_MASK bit is 1, then send RELOAD
another partition in it                                                again. Send RELOAD again at once when no
                                                                       such slot names another partition
First tuple of a later pass       RELOADING               RELOAD_OVF   Evict one of the partitions named in a slot
finds its bucket full                                                  whose OVF_MASK bit is 1. RELOAD is refused,
                                                                       and the reload goes on when the eviction
                                                                       ends
Read error                        SPILLED, epoch          AXI_ERR      As for every AXI error (section 5.5)
                                  unchanged
================================  ======================  ===========  ===========================================

While a partition is RESIDENT and its probe stream is not empty, the slice
replays the stream: it reads the probes from memory in order and matches them
with the current epoch. Leaving RESIDENT pauses the replay, which later goes
on where it stopped. A probe that is replayed is never replayed again, a
probe that a reload in passes has released is never matched again, and the
stream is empty once every stored probe has been decided or released. A
replay read that returns SLVERR or DECERR sets IRQ_STATUS.AXI_ERR and is
retried.

5.4 Spill memory layout
~~~~~~~~~~~~~~~~~~~~~~~

Each partition has two streams in memory, kind 0 for builds and kind 1 for
probes. Stream (p, kind) occupies the region that starts at
SPILL_BASE + ((2p + kind) << REGION_LOG2), taken modulo 2^40, and holds up to
2^(REGION_LOG2 - 4) tuples. Tuple n of the stream, counted from the stream's
start after it was last emptied, is at byte offset 16n of its region, as the
128-bit tuple format of section 3.1 in little-endian byte order. Slot k of a
stream is the aligned 1 KiB at offset 1,024k of its region, which holds
tuples 64k to 64k + 63. Reads are 32-beat bursts of one slot. Writes cover
whole 32-byte rows of one slot, and write strobes are low on a row half that
holds no new tuple. No burst crosses a 1 KiB boundary.

A stream that reaches the end of its region sets STATUS.FATAL for its slice
and stops that slice's input. Only ``rst_n`` clears it. The slice's other
work goes on, so evictions and commands still end, and a tuple that would be
appended to a stream whose region is full is discarded. The region counts
every tuple appended since the stream was last emptied, also those already
replayed or released. A reload in passes empties the probe stream only if no
probe arrived after its limit (section 5.3). Software should therefore
reload a partition that needs passes once the probe input has stopped, or at
a quiet time, or its probe stream can reach the end of its region however
often RELOAD is sent.

5.5 AXI ordering and errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine issues AR and AW round-robin over the slices that have a request.
W beats follow AW order. Each slice has at most two reads and four writes
outstanding, so the master has at most 16 and 32. Read data and write
responses are accepted in every cycle. The ID names the slice, and responses
of one ID return in order as AXI4 requires. A read of a slot of a stream is
issued only when no write to that slot of the same stream is waiting to be
sent or is without its response. Writes to other slots of the stream do not
delay it.

An SLVERR or DECERR response on R or B sets IRQ_STATUS.AXI_ERR. A failed
read of a reload ends the reload, a failed replay read is retried
(section 5.3), and after a failed write the data of that stream in memory is
lost. The bit does not tell which of these happened, and software takes the
same action for each. It writes CTRL.ENABLE = 0, waits until STATUS.BUSY is 0,
evicting a partition named in the OVF registers if a reload waits for an
eviction, and sends CLEAR.

6. Registers
------------

6.1 Register map
~~~~~~~~~~~~~~~~

Registers are 32 bits wide. Fields not listed read as 0 and ignore writes.
An access to an address not listed ends with ``apb_pslverr`` high. The domain
column gives where the register is held: a core register is reached through
the handshake of section 7.3.

=======  ================  ======  ======  =======================================================
Offset   Name              Access  Domain  Fields
=======  ================  ======  ======  =======================================================
0x000    ID                RO      APB     [31:0] 0x484A_0001
0x004    CTRL              RW      core    [0] ENABLE
0x008    STATUS            RO      core    [0] ENABLE, [1] STREAMS_EMPTY, [2] BUSY,
                                           [15:8] FATAL (one bit per slice)
0x00C    SPILL_BASE_LO     RW      core    [31:10] SPILL_BASE[31:10]
0x010    SPILL_BASE_HI     RW      core    [7:0] SPILL_BASE[39:32]
0x014    REGION_LOG2       RW      core    [4:0] REGION_LOG2, reset value 20
0x018    CMD               WO      core    [7:0] PART, [9:8] OP (1 EVICT, 2 RELOAD, 3 CLEAR)
0x01C    IRQ_STATUS        RW1C    core    [0] AXI_ERR, [1] RELOAD_OVF, [2] FATAL
0x020    IRQ_ENABLE        RW      APB     [2:0] one enable per IRQ_STATUS bit
0x024    OVF_INFO          RO      core    [31] VALID, [30] OVERRUN (W1C), [10:8] SLICE, [7:0] BUCKET
0x028    OVF_PARTS_LO      RO      core    Partition of slot n in bits [8n+7:8n], n = 0 to 3, for
                                           slots whose OVF_MASK bit is 1
0x02C    OVF_PARTS_HI      RO      core    Partition of slot n in bits [8n-25:8n-32], n = 4 to 7, for
                                           slots whose OVF_MASK bit is 1
0x030    OVF_MASK          RO      core    [7:0] slot n of the bucket holds a tuple, as read after
                                           the overflow
0x040    CNT_PROBES        RO      core    [31:0] probe tuples accepted, wraps
0x044    CNT_BUILDS        RO      core    [31:0] build tuples accepted, wraps
0x048    CNT_RESULTS       RO      core    [31:0] results delivered, wraps
0x400    PART_STATE[p]     RO      core    At 0x400 + 4p: [2:0] STATE, [5:4] EPOCH, from the map
=======  ================  ======  ======  =======================================================

Every core register takes its reset value when ``rst_n`` is low, and only
then. IRQ_ENABLE takes 0 when ``apb_presetn`` is low.

6.2 Register behaviour
~~~~~~~~~~~~~~~~~~~~~~

CTRL.ENABLE resets to 0. While it is 0 the probe port accepts nothing, and
tuples already inside the engine are processed to the end. Residency commands
work in either setting.

STATUS.STREAMS_EMPTY is 1 when every stream of every partition is empty and
no write is outstanding. STATUS.BUSY is 1 while any partition is EVICTING,
RELOADING or PURGING. A reload that waits for an eviction keeps it at 1 (section 5.3).
STATUS.FATAL is described in section 5.4.

SPILL_BASE resets to 0 and REGION_LOG2 to 20. A write to SPILL_BASE_LO,
SPILL_BASE_HI or REGION_LOG2 ends with ``apb_pslverr`` high and changes
nothing unless CTRL.ENABLE is 0 and STATUS.STREAMS_EMPTY is 1. A write of
REGION_LOG2 outside 10 to 26 also ends with an error.

A write to CMD sends one command. The access completes when the owning slice
has accepted or refused it, and the work of an accepted EVICT or RELOAD goes
on after the access. EVICT is accepted only for a RESIDENT partition
and RELOAD only for a SPILLED one. CLEAR is accepted only while CTRL.ENABLE is
0, STATUS.BUSY is 0 and no STATUS.FATAL bit is set, and then applies to every
partition: it waits until every tuple inside the engine has been decided and
every AXI transaction has completed, empties the table and every stream, and
makes every partition RESIDENT with epoch 0. Results already formed are still
delivered. A refused command, or OP 0, ends the access with ``apb_pslverr``
high and changes nothing.

A slice that has set STATUS.FATAL takes no more tuples, so a CLEAR could wait
for it forever. A FATAL bit that is set while an accepted CLEAR waits
therefore ends the access with ``apb_pslverr`` high. Nothing has changed if
this happens while tuples are still queued in the top level, but after that
some slices may already be cleared. Only ``rst_n`` recovers the engine in
either case (section 5.4).

IRQ_STATUS bits are set by the core and cleared by writing 1.
``apb_irq`` is high while any IRQ_STATUS bit and its IRQ_ENABLE bit are both
1. IRQ_STATUS is seen in the APB domain through a two-flop synchronizer, so
``apb_irq`` follows a change within three ``apb_pclk`` cycles plus one
handshake.

OVF_INFO.VALID is set when a reload overflow report is kept, and a write of 1
to IRQ_STATUS.RELOAD_OVF clears it. The other OVF fields describe the first
report kept while VALID was 0, and keep it until VALID is cleared. When
several slices report an overflow in the same cycle, the lowest slice is
kept. A report that arrives in the cycle in which a write clears VALID is
kept and leaves VALID at 1. OVF_INFO.OVERRUN is set when a report is not
kept, either because VALID is already 1 or because a lower slice reported in
the same cycle. Only a write of 1 to OVF_INFO bit 30 clears it, and the write
changes no other field. IRQ_STATUS.RELOAD_OVF reads 1 while VALID or OVERRUN
is 1, so a report that arrives after software has read OVF_INFO still holds
the interrupt after VALID is cleared.

Software reads OVF_INFO on RELOAD_OVF. With VALID set, it handles the kept
report and writes 1 to RELOAD_OVF. With OVERRUN set, it writes 1 to OVERRUN
and then reads PART_STATE, so that a report lost after that write sets
OVERRUN again. A partition whose reload
it started and that is SPILLED is sent RELOAD again, which reports its
overflow anew. If that partition's reload had ended in passes, the new RELOAD
matches only the probes stored since, so it does no harm. A partition whose
reload it started and that is still RELOADING may be waiting for an eviction,
and RELOAD would be refused. Software then evicts a RESIDENT partition of the
same slice. When that eviction ends the pass starts again, and reports its
overflow anew if the bucket is still full. No register shows whether a
RELOADING partition waits for an eviction, waits behind another reload of
its slice or is between passes, so this eviction can be needless. It loses
no result, but the evicted partition's probes then wait for a RELOAD.

The counters count tuples and results at the ports. PART_STATE reads the
engine's map.

7. Clocks and resets
--------------------

7.1 Core reset alone
~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is low, ``in_ready``, ``res_valid``, ``m_axi_arvalid``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready`` and ``m_axi_bready``
are low, from the moment ``rst_n`` falls. The AXI fabric is taken to be reset
with ``rst_n``, so transactions in progress are abandoned. ``rst_n`` must be
held low over at least eight rising edges of ``clk``. The reset is
synchronized inside the engine and lasts at least four ``clk`` cycles after
``rst_n`` rises. Every core register, the table, the map, every stream and
every queue then take their reset values. Tuples and results inside the engine
are lost.

The synchronized reset reaches the port registers several edges after
``rst_n`` falls. A shorter pulse therefore lies outside this specification:
``in_ready`` and ``res_valid`` can rise with ``rst_n`` and offer a result from
before the reset until the synchronized reset arrives.

An APB access that needs the core ends with ``apb_pslverr`` high while the
core is in reset, including one that was waiting when the reset started. A
command that was waiting is cancelled and has no effect. It never runs after
the reset. An access that the core has answered before ``rst_n`` falls ends
with that answer or with ``apb_pslverr`` high.

7.2 APB reset alone
~~~~~~~~~~~~~~~~~~~

``apb_presetn`` resets IRQ_ENABLE and the APB side of the handshake. The
core's registers, tables and streams are unchanged, and tuple traffic goes on.
A command in progress is cancelled if the core has not yet accepted it. One
that the core has taken is executed once, and its access ends when the slice
has accepted or refused it, as for any CMD write (section 6.2). The next
access to a core register waits until that access has ended (section 7.3),
and never for the work of an accepted EVICT or RELOAD.

7.3 Core register access
~~~~~~~~~~~~~~~~~~~~~~~~

An access to a core register is carried to the ``clk`` domain by a request
and acknowledge handshake through two-flop synchronizers. The APB side writes
the address, data and command fields only when it raises the request, and
holds them until the acknowledge. The access then completes with
``apb_pready`` high. ``apb_presetn`` does not reset the fields.

The core side takes a request only after it has seen the request low since
its last access or its reset, and shows busy to the APB side until then. The
APB side raises a request only while it sees the core neither busy nor
acknowledging. After it has dropped a request without an acknowledge, because
of ``apb_presetn`` or ``rst_n``, it raises no request for three ``apb_pclk``
cycles, so that the core has seen the request low before the fields change.

Every core reset raises a flag toward the APB side, which the core holds until
the APB side acknowledges it, so the APB side sees every reset that meets
section 7.1 whatever its phase against ``apb_pclk``. On the flag the APB side
drops its request and ends the waiting access with ``apb_pslverr`` high, then
sends the acknowledge. Until the flag has gone and three more ``apb_pclk``
cycles have passed, every access to a core register ends with
``apb_pslverr`` high. The core takes no request that was raised before the
APB side saw the reset, and answers only requests that it has taken.

An access to a core register can therefore wait longer than usual. The cases
are listed in the table below.

================================================  ==============================================
Case                                              Added wait before the request
================================================  ==============================================
First access after ``apb_presetn`` rises          Up to three ``apb_pclk`` cycles
First access after ``apb_presetn`` cut an         Until the core has ended that access
access that the core had taken                    (section 7.2), or up to three ``apb_pclk``
                                                  cycles if that is longer
First access after one that ended with            Up to three ``apb_pclk`` cycles
``apb_pslverr`` high because of ``rst_n``
================================================  ==============================================

An access to a core register that starts while the APB side sees the core in
reset, or in the eight ``apb_pclk`` cycles or so after ``rst_n`` rises, ends
with ``apb_pslverr`` high and is not executed.

Each access runs at most once, whichever reset cuts it, and a command always
runs with the fields of a single access.

8. Requests that meet
---------------------

The table below gives the outcome where requests meet on one address or
resource.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
Two builds for one bucket                  Both inserted in order of decision, each in the
                                           lowest free slot. A build that finds no free slot
                                           starts an eviction (section 5.3)
A probe and a build for one bucket         The probe sees the build only if the build was
                                           accepted first (section 4.1)
Two results in one cycle                   Order on the result port is free
Tuples of one lane for one slice           Decided in order of acceptance
A tuple and an EVICT of its partition      Decided by the state at the time of the decision
                                           (section 5.2). Never lost, never matched twice
A probe with a stale tag                   Appended to the probe stream and replayed later
Two commands                               One at a time: a CMD write completes before the
                                           next APB access starts
EVICT while EVICTING, RELOAD while not      Refused, no change
SPILLED
Appends to one stream                      In order of decision
Reads and writes of one slot of a stream   A read waits until no write to that slot is
                                           waiting or without its response (section 5.5)
Transactions of one AXI ID                 Issued in order, responses in order
AR and AW requests of several slices       Round-robin, one burst per grant
Register write while an access waits       Not possible: APB has one access at a time
=========================================  ====================================================
