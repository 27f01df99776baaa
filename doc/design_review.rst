Design Review
=============

1. First review
---------------

The findings below were raised against the architecture before design work
began. Each was shown with a failing case, and the architecture was changed
as the table below gives.

======  ============================================  ========  ======================================  ==============================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ==============================
DR-01   An EVICT made the partition SPILLED while     serious   EVICTING lasts until the scan ends,     testbench run residency,
        its scan still ran, so a RELOAD issued soon             and RELOAD is accepted only in SPILLED  protocol model run residency
        after read a stream that the scan was still             (R3, R6).
        filling. Tuples appended after its flush
        were lost or later doubled.
DR-02   A replay read the slot holding the tail of    serious   The open page and staging row are       testbench run residency,
        its probe stream while the newest probes                flushed, and the write response         protocol model runs residency
        were still in the open page. It injected old            awaited, before the tail slot is read   and early_read
        words from memory and lost or doubled the               (R4, R5).
        buffered probes.
DR-03   A read error part way through a reload left   serious   A read error purges as a reload         testbench run axi, reference
        the partition either holding the input for              overflow does and returns to SPILLED    model test of read errors,
        good or with half its builds in the table,              with the epoch unchanged (R4).          protocol model run residency
        which a retry then inserted again.
DR-04   apb_presetn alone reset SPILL_BASE and        serious   Both registers and ENABLE are in the    testbench run apb
        REGION_LOG2 while spilled data was in                   core domain and reset by rst_n only.
        memory, so later flushes and reloads used               They can be written only while the
        the wrong region.                                       engine is disabled with all streams
                                                                empty.
DR-05   rst_n fell during a write burst, and the      serious   Seven outputs are gated by the raw      testbench run axi_reset
        synchronized reset left m_axi_wvalid and the            rst_n with a written maximum delay
        other valids high for three or four cycles              (Design Specification, section 6.3).
        while the fabric was in reset.
DR-06   Early flushes always sent 32 beats. With      serious   An early flush sends only the rows      testbench run spill
        more spilled partitions in a slice than                 that its page holds.
        pages, W needed several beats per cycle and
        the build rate fell far below 2 per cycle.
DR-07   A bucket full of other partitions' tuples     serious   A reload overflow reports the bucket    testbench run overflow,
        made each reload of the partition that                  and the partitions in it. Software      reference model test of reload
        overflowed it fail again, so its probes                 evicts one of them and retries.         overflow, protocol model run
        never replayed.                                                                                 residency (retry after an
                                                                                                        evict)
DR-08   A read waited for all writes of its slice.    serious   A read waits only for the writes of     testbench run axi
        With steady spilling and write responses                its own stream.
        slower than the flush interval, a reload
        never issued its read.
DR-09   With each probe matching once, the result     serious   A 16-entry result queue in each slice,  testbench run workload
        port runs full and each cycle in which fewer            selection from the four fullest, and a
        than four slices offer a result loses a                 probe-rate goal of 3.96 with its
        slot. With no room for the backlog, the                 reason written down.
        probe rate fell below 4.
DR-10   At the power density of the die, a 50 um      serious   Each rail has bumps on a 35 um          grid-only IR run top_ir_3:
        bump lattice gives the top 2.2% to 2.8% of              lattice, offset by half a pitch, and    1.59% VDD, 1.44% VSS against
        static drop against its 2% share.                       the M8 and M9 straps are sized from a   2%. Slice sign-off: 0.76%.
                                                                grid-only IR run.                       Top sign-off at the bumps
                                                                                                        (top_ir_signoff_1): 8.53%
                                                                                                        VDD, 3.23% VSS, open
DR-11   With the AXI merge at the west end, one cut   serious   AR, AW and W are chained through the    global route top_groute_1:
        of a 66 um strip carried 2,600 to 2,850                 column stations and R is broadcast,     busiest cuts M4 984 of 1,980
        wires against about 2,400 tracks.                       which brings the cut to about 1,400. A  tracks, M6 688 of 1,485, no
                                                                110 um strip is the fallback.           cut over. Local gcell overflow
                                                                                                        left to detailed routing, not
                                                                                                        yet run
DR-12   Accepting a beat only when the queues of its  serious   in_ready is a register driven by the    testbench run barrier.
        lanes had room put the hash between in_data             input buffer, and a beat is dispatched  Timing of in_data to
        and in_ready, with about 120 ps left between            only when each slice queue has four     in_ready not yet run
        the two port budgets.                                   free entries.
DR-13   Two-entry skid buffers at each station came   serious   Credit flow control with                first synthesis top_synth_1:
        to about 12,800 flip-flops, and the top                 single-register stations, and the unit  72,144 cells, still over the
        exceeded its estimate of 34,000 cells.                  estimates recounted.                    estimate (Design
                                                                                                        Specification, section 1.2)
DR-14   A die of 666 x 507 um is 1.314:1, not 1.3:1.  minor     666 x 512 um.                           floorplan check on run
                                                                                                        top_place_4: 1.3001:1 (die
                                                                                                        677.808 x 521.370 um)
======  ============================================  ========  ======================================  ==============================

The review also worked cases that it found safe: the wrap of the two-bit
epoch, the SRAM read stage, the 230 um M7 crossing of the north row, the
south-edge pin count of 1,743 and the latency of 15 cycles.

2. Second review
----------------

A second review worked through the residency protocol and the command
handshake as the Interface Specification gives them. Its cases are listed in
the table below.

======  ============================================  ========  ======================================  ==============================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ==============================
R2-1    A partition with more build tuples in one     serious   Reload in passes (Design                testbench run overflow with
        bucket than SLOTS overflows on every reload             Specification, section 4.1, R4, R7      case overfull_bucket, not yet
        and is purged, so it never becomes resident             and R8). Each pass inserts the tuples   run. Reference model test of
        again and its probes stay in memory.                    that fit and matches the probes up to   passes, protocol model run
                                                                the reload's limit against them, and    overfull_bucket and its
                                                                is then purged. After the last pass     counterexample runs
                                                                the probes up to the limit are
                                                                released and the partition stays
                                                                SPILLED.
R2-2    Builds appended to the build stream after     serious   The stream is truncated in the cycle    testbench runs residency and
        EVICTING was set were discarded when the                that sets EVICTING.                     cases, reference model fault
        stream was truncated at the end of the wait.                                                    late_truncate, protocol model
                                                                                                        run late_truncation
R2-3    Whether a probe matched a build accepted      minor     Either outcome is allowed, and each     testbench run residency,
        after it depended on whether the probe was              pair still gives at most one result.    reference model test of
        diverted and replayed, and the rules did not            The testbench and the reference model   later builds
        say which outcome was right.                            accept both.
R2-4    Read data and a flush or an append needed     serious   Both read-buffer pages are in one page  testbench run spill
        one single-port page SRAM in the same cycle,            SRAM. It is not flushed while a read
        and neither the read beat nor the flush                 into it is outstanding, and appends to
        could wait.                                             the other SRAM wait for its flush.
R2-5    A core reset during a command handshake left  serious   Either reset cancels a command that     testbench run resets, protocol
        the request pending on the APB side, and the            the core has not accepted, and a new    model runs handshake and
        command ran again once the core left reset.             request waits until both sides are      resend_after_reset
                                                                idle.
======  ============================================  ========  ======================================  ==============================

3. Weaker cases
---------------

The first review also noted three cases that it did not work through to a
failure. Their status is given in the table below.

======  ============================================  ========  ======================================  ==============================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ==============================
W-1     A replay paused by an eviction kept its       serious   A paused replay releases its page and   testbench run residency
        read-buffer page. Two such replays held both            reads the slot again when it resumes
        read buffers, and a reload of their                     (Design Specification, section 4.2).
        partitions could not start.
W-2     A command pending when rst_n alone was        serious   Closed by the fix of R2-5.              testbench run resets, protocol
        asserted could run again after the reset.                                                       model run handshake
W-3     An eviction scan and a replay in one slice    minor     Accepted. Both advance within the       testbench run residency
        compete for the background share of the                 background share and both end (Design
        table, so a long scan slows the replay under            Specification, section 4.3).
        full load.
======  ============================================  ========  ======================================  ==============================

4. Coverage status
------------------

The last column of each table names where the case is covered: a run of the
top-level testbench, a run of the protocol models, a test of the reference
model or a run of the layout flow. The tests of the reference model pass. The
protocol model runs residency, residency_one_slot, handshake, overfull_bucket,
reload_wait, slot_reads and pipeline pass, and each run that takes a rule
away still finds its counterexample (Design Specification, section 11.3). No testbench
run is recorded yet.

Two cases stay open after their runs. The top came to 72,144 cells in its
first synthesis (run top_synth_1), more than twice the estimate of DR-13,
because the queue depths that its credit loops need hold about 28,000
flip-flops (Design Specification, section 1.2). The global route of DR-11
found no cut over its tracks, but the router listed local gcell overflow that
only detailed routing can show to clear. The outline of DR-14 meets 1.3:1 at
677.808 x 521.370 um in place of 666 x 512 um, because the slices came out
wider and lower than planned.

The built top departs from the fix of DR-12. A beat is not dispatched on four
free entries in every slice queue, but waits in the hash stage until the lane
FIFOs that it hits have room (Design Specification, section 3.2). ``in_ready``
stays a flop fed by the buffer occupancy, and no timing report from
``in_data`` to ``in_ready`` has been made yet. No review of this change is
recorded.

5. Review of the built top
--------------------------

While it was built, the top departed from the reviewed plan in its slice
queues and room check, its stage table, its W strobes and its result path
(Bewdley-HJE Top Level, sections 3, 4 and 8). These changes were reviewed in
the same way, by working cases cycle by cycle through the rules of the
Interface Specification, the Slice Interface (section 1), the Top Level and
the Design Specification (section 3). The faults found are listed in the
table below.

======  ============================================  ========  ======================================  ==============================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ==============================
R3-1    Two beats send lanes 0 and 1 to slice 0 and   serious   A FIFO whose head has waited eight      testbench case of this pattern
        lanes 2 and 3 to slices 2 and 3, and every              cycles is popped first, then the full   with a bound on the latency of
        later beat, one per cycle, sends lane n to              FIFOs and then the others in turn. The  every result, not yet run
        slice n. From the third beat on, the lane 0             room check reads the same wait
        FIFO of slice 0 is full at every pop and is             counters. This keeps 3.996 probes per
        refilled in the same cycle. A full FIFO is              cycle, and the worst latency of the
        always popped first, so the tuple left in               case falls to 33 cycles.
        the lane 1 FIFO is never popped while the               Fixed as proposed. The counters count
        stream lasts (2,013 cycles for a stream of              pops to other lanes, and the picks of
        2,000 beats).                                           the first two rules are registered
                                                                with the credit. The case now takes 23
                                                                cycles and keeps 4.000 probes per
                                                                cycle.
R3-2    For 2,000 beats, one per cycle, lane n goes   serious   A ready slice that has been passed      testbench case of this pattern
        to slice n, each probe matches once, and                over for eight cycles ranks first,      with a bound on the wait of
        res_ready is low for one cycle. From then on            ahead of the count order. This keeps    every result, not yet run
        slices 0 to 3 each hold one more result,                3.996 results per cycle, and the
        because each gains and loses one per cycle.             result of slice 7 is taken 22 cycles
        A probe to slice 7 accepted at edge 150                 after its beat.
        gives one result, and slices 0 to 3 rank                Fixed as proposed, counting the cycles
        above it in every cycle (more results, or a             of claims that pass a ready slice
        tie won by the lower index). It is taken at             over. The result of slice 7 is taken
        edge 2,015, after the stream ends. With                 23 cycles after its beat, and 4.000
        res_ready low for two cycles, slice 0                   results per cycle are kept.
        starves in the same way behind slices 4 to
        7.
R3-3    Every build goes to a spilled partition (two  minor     Delay each pull by 3 - c cycles, as     testbench run spill with 16
        per slice, keys spread evenly over the                  the AR and AW grants are, so every      spilled partitions and builds
        slices), so W must carry one beat per cycle             beat enters the W FIFO 11 cycles after  to them, printing the idle W
        with wready high. The first beat of a burst             its pull and no change of column costs  cycles, not yet run
        from column c2, east of the previous burst's            a cycle. W still has no margin at 2
        column c1, arrives c2 - c1 cycles late, and             builds per cycle, so the build figure
        W idles for as many cycles. With round-robin            should be stated for resident
        grants over columns 0 to 3 this is 3 idle               partitions.
        cycles per 128 beats, so W carries at most
        0.977 beats and the engine at most 1.95
        builds per cycle, below 1.98.
R3-4    Partitions 1 and 2 (slices 1 and 2) are       minor     Keep the first report until RELOAD_OVF  testbench run overflow with
        reloaded one after the other, and each                  is cleared and add an overrun bit to    two reloads that overflow in
        reload overflows a bucket of its slice that             OVF_INFO. Software then reads           one cycle and a cycle apart,
        is full of tuples of partition 9 or 10. In              PART_STATE and retries each failed      not yet run
        one cycle the OVF registers keep slice 1                reload to get its report.
        only, and a cycle apart the later report                Done: OVERRUN is OVF_INFO bit 30.
        overwrites the earlier. RELOAD_OVF is set
        once, and the other partition stays SPILLED
        with no report of the bucket that software
        must clear.
R3-5    With REGION_LOG2 = 10, partition 3 is         minor     Refuse CLEAR with PSLVERR while any     testbench run apb, not yet run
        evicted and sent 65 probes, so slice 3 sets             STATUS.FATAL bit is set, because only
        FATAL and stops its input while tuples for              rst_n recovers the slice.
        it wait in the top. ENABLE is written 0 and             Done. A FATAL bit set while an
        CLEAR is sent. CLEAR is accepted because                accepted CLEAR waits also ends it
        BUSY is 0, and it waits for slice queues                with PSLVERR.
        that never empty, so apb_pready stays low
        until rst_n.
======  ============================================  ========  ======================================  ==============================

The review also worked cases that it found safe. ``in_ready`` is computed from
the buffer count, the port register, its own value and this cycle's dispatch,
and dispatch from the hash stage's decoded slices, the full flags, the credits
and the op barrier, so no path runs from ``in_data``. The four-beat buffer
absorbs the worst case of no dispatch in the two cycles after ``in_ready`` is
set, and after a single stall it settles at two beats with ``in_ready`` high.
No lane FIFO can overflow, because each has one writing lane and one pop that
the room check predicts from the same flops. This held with all four lanes to
one slice (one beat every four cycles), with beats alternating between two
slices and with a slice that keeps its credits, where the hash stage stops
once a lane FIFO of that slice is full. A tuple credit spent at edge 4 returns
as a pulse registered at edge 7 at the earliest (edge 8 for a build), passes
the station at edge 8 and the top's end register at edge 9, and is spent again
at edge 10. The loop is therefore six cycles for a probe and seven for a
build, and eight credits keep a slice at one tuple per cycle for any loop up
to eight. The op barrier sees tuples in the station and the slice through the
credits, and each lane FIFO keeps the order of its lane and slice. The
14-cycle path holds for every slice and lane on an idle engine. The receive
FIFOs, the claims and the output register all sit under the result pins and
``res_data`` comes from a flop, so removing the station leaves no unregistered
path. The longest one-cycle link is from the column 0 station to the receive
FIFOs, about 400 to 550 um by the south pin order (estimate), registered at
both ends as the plan's link into the selection was. With ``res_ready`` low
for 1,000 cycles no queue overflows, the input stops after about 200 tuples,
and results resume at 4 per cycle. The slices write whole row halves only, so
two strobe bits per beat lose nothing. W ahead of AW cannot deadlock, because
the AW of the burst at the head of the grant FIFO has either been taken or is
the head of the AW pin stage. W beats enter the W FIFO at e + 8 + c in
strictly rising order, so none meet on the chain, and 13 entries cover the
loop of 10 + c. FATAL is set on each slice's own rising edge, so a second
slice's error is still reported, and an R or B beat with ID bit 3 set cannot
come from a compliant fabric.

The rates, the traces of R3-1 and R3-2 and the effect of their fixes were
checked in a cycle model of the documented queues, credits, pop rule and
selection, written for this review and not kept in the repository. With keys
spread evenly it gives 3.996 probes and results per cycle for tuple credit
loops of six to eight cycles, 3.97 at ten and 3.92 at eleven, and about 3.4
builds per cycle. The 3.93 probes per cycle that the top's own model gave for
an eight-cycle loop is not reproduced. No testbench run covers these cases
yet, and the timing of the room check and of ``in_ready`` was not part of this
review.


6. Review of the reload in passes
---------------------------------

The reload in passes, which closes R2-1, changes rules R4, R7 and R8 of the
Design Specification, section 4.1, and the Interface Specification,
sections 5 to 7. It was reviewed by one reviewer who was given only the
requirements and the two specifications, and who worked each case step by
step through their text (mainly Design Specification, sections 3.2, 4, 5
and 11.1 to 11.3, and Interface Specification, sections 5, 6.2 and 7). In
the cases, ``SLOTS`` is 8 and p is the partition being reloaded. The nine
faults found are listed in the table below.

======  ============================================  ========  ======================================  ==============================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ==============================
R4-1    A write of slot 1 of p's probe stream got     serious   A read error of a reload ends it in     protocol model runs
        DECERR, because no slave answers there. A               every pass and pass replay: purge,      overfull_bucket and
        RELOAD of p ran in passes, and the pass                 SPILLED with the epoch unchanged, no    slot_reads (read errors in
        replay's read of slot 1 got DECERR at each              release, AXI_ERR (R8). After an error   later passes and pass
        retry. STATUS.BUSY stayed at 1, so the                  later than pass 1 the partition's       replays, then CLEAR),
        CLEAR that every AXI error calls for was                results hold again only from the next   error_release and
        refused, and only rst_n recovered the                   CLEAR, which BUSY at 0 now allows.      later_read_error. Reference
        engine.                                                                                         model tests of a later read
                                                                                                        error. Testbench case
                                                                                                        later_read_error still
                                                                                                        expects the retry
R4-2    Every probe of the slice belonged to p,       serious   A read of a 1 KiB slot waits only for   protocol model runs
        which was RELOADING, so each was appended               the writes to that slot of its stream,  whole_stream_wait and
        at 7/8 a cycle. A page of the stream                    from the flush to BRESP (Design         slot_reads. Testbench run
        flushed every 73 cycles and waited 132                  Specification, section 4.3). A slot     overflow with probes at the
        for BRESP, so a write was always                        fills after 64 tuples, so the wait is   slice's full rate during the
        outstanding. The pass replay's read, which              bounded. The flush before the read of   passes, not yet in the
        waited for every write of the stream,                   the slot that holds the tail or limit   testbench
        never left, and the stream grew until                   stays.
        FATAL.
R4-3    At REGION_LOG2 = 10, p was reloaded in        moderate  No change of the logic. Listed as a     none
        passes with L = 40 while 20 probes                      limitation (Design Specification,
        arrived. The release moved the head to 40               section 4.4, Interface Specification,
        but left the stream not empty, so no                    section 5.4). Software reloads such a
        space came back, and four probes during                 partition after the probe input has
        the next RELOAD set FATAL with 24 probes                stopped, or at a quiet time, so that
        stored.                                                 the release empties the stream.
R4-4    X was RESIDENT with three tuples in bucket    moderate  Pass 1 goes on in passes only when      protocol model run
        b, and p SPILLED with six builds in b.                  all SLOTS tuples of the full bucket     occupant_starts_passes.
        Pass 1 put five of them in b and the sixth              belong to p. Otherwise the reload       Reference model test of an
        found b full, so passes started. Every                  fails with the report that names X, as  occupant in pass 1.
        RELOAD ended SPILLED with no RELOAD_OVF,                at the first tuple (R4). Pass 1 has     Testbench case
        although p fits b once X is evicted, and                matched no probe, so this is safe.      occupant_starts_passes, not
        no report named X.                                                                              yet in the testbench
R4-5    p had nine builds of one key and one probe    moderate  The testbench reads the final states    reference model tests of a
        P. Pass 1 gave P eight results, and the                 once STATUS.BUSY is 0, evicting a       log that ends in passes. The
        first tuple of pass 2 found the bucket                  partition named in the OVF registers    testbench does not print the
        full of a RESIDENT partition's builds.                  if a reload waits. The reference model  transaction log yet
        The run ended with p RELOADING, and the                 fails a log that ends with a partition
        reference model failed P's eight of nine                RELOADING or PURGING (Design
        results as partial.                                     Specification, section 11.2).
R4-6    RELOAD p was accepted and apb_presetn fell    moderate  The text now says that a command's      protocol model run handshake.
        before the APB side saw done. The reload                access ends when the slice has          Testbench run resets, whose
        then waited for an eviction (R8). Read as               accepted or refused it, and that no     case of an APB reset before
        waiting for the command's work, Interface               access waits for an accepted EVICT or   a RELOAD that waits is not
        Specification, section 7.2, held the next               RELOAD (Design Specification, section   yet in the testbench
        access, the EVICT that ends the wait, and               4.2, Interface Specification, sections
        only rst_n recovered. The text was                      6.2 and 7.2). The handshake already
        ambiguous.                                              ends the access at the slice's answer.
R4-7    Reports of two slices in one cycle set        minor     None. Listed as a limitation (Design    none
        OVERRUN. Following Interface                            Specification, section 4.4, Interface
        Specification, section 6.2, software                    Specification, section 6.2), and no
        evicted a RESIDENT partition of a slice                 register was added.
        whose partition u was RELOADING, but u was
        only between passes. The eviction was
        needless and lost no result.
R4-8    A build read in pass 2 of p's reload got      minor     With R4-1 every AXI error leaves a      testbench run axi (failed
        SLVERR while a write of q's stream got                  state in which CLEAR is accepted, and   write, then CLEAR). A read
        SLVERR. One AXI_ERR bit stood for both.                 Interface Specification, section 5.5,   error in a pass followed by
        The reload table called for nothing and                 gives one action for every AXI_ERR:     CLEAR, in run overflow, is
        section 5.5 for CLEAR, so software                      ENABLE to 0, wait for BUSY at 0, and    not yet in the testbench
        following the table lost q's results                    CLEAR.
        without notice.
R4-9    Rules and numbers that verification needs     minor     (a) The runs and their cases are in     (a) make model. (b) No run
        were missing or stated twice: (a) model                 sections 11.1 and 11.3, with the run    measures the bound. (c) and
        runs of the passes had no testbench                     cases of the testbench. (b) T(n, L) in  (d) no run
        cases in 11.1; (b) no bound for a reload                section 11.1, and reload_cycles_max
        in passes, and no scope for                             counts reloads that end RESIDENT. (c)
        reload_cycles_max; (c) an error on beat 20              One rule in R8: an error on any beat
        of a burst whose tuple 9 overflowed ended               of a read issued in pass 1 ends the
        the reload by R4 but not by Interface                   reload before any probe is matched.
        Specification, section 5.3; (d) the short               (d) Interface Specification, section
        PURGING of a report was not in section                  5.1, lists it.
        5.1.
======  ============================================  ========  ======================================  ==============================

The review also worked cases that it found safe. A probe in flight at a
RELOAD is decided before the command, because commands wait for an empty
pipeline, and a later probe is appended after L. The limit may fall in an
open page or the staging row, which the flush before the pass replay writes
with the strobe of the empty half low. Stale and diverted probes are appended
after L and wait for the next RELOAD, and a later one-pass reload replays
from L. A pass-1 read error that arrives after the overflow still precedes
all pass replay data, because responses of one ID return in order.
Evictions of other partitions remove only their own tuples, and an EVICT of
p is refused. The epoch does not change in the passes, and the two-bit epoch
cannot wrap while one probe is in flight. A core or APB reset in the passes
is covered by Interface Specification, section 7. Whether a release and an
append of p in the same cycle meet was not worked out, because the text does
not say in which slot the release is decided.

A stream's append rate during the passes, a region filled in the passes and
the bound of a reload in passes are not checked by any run yet. The reference
model's log check in an interval with an AXI error allows any subset of
results, so it checks only that no pair is repeated there.
