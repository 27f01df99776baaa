Bewdley-HJE Spill Unit
======================

1. Design
---------

The spill unit ``hje_slice_spill`` keeps the 64 spill streams of one slice. It
takes the tuples that the slice pipeline appends to a stream, combines them
two by two into 32-byte rows in four 1 KiB write-combining pages, and writes a
page to memory when it is full or when its page is needed elsewhere. For a
reload, a pass replay or a replay it reads a stream back one 1 KiB slot at a
time and offers its tuples to the pipeline in order. The unit owns the slice's ``rd_`` and
``wr_`` ports (Slice Interface, sections 1.4 and 1.5) and drives
``ctl_streams_empty`` and ``ctl_fatal``.

The unit is split into the modules below.

==============================  ===============================================
Module                          Contents
==============================  ===============================================
``hje_slice_spill``             Units, REGION_LOG2 register, CLEAR, status
``hje_slice_spill_streams``     Stream tails, replay heads, probe limits,
                                empty flags
``hje_slice_spill_pages``       Append queue, page records, staging rows, both
                                page SRAMs and their port selection, recording
                                of the probe limit
``hje_slice_spill_axi``         AW requests, W pulls, B counting, AR requests,
                                R landing
``hje_slice_spill_fetch``       Reload queue, passes, replay choice, slot
                                reads, read buffers, tuple offer
==============================  ===============================================

2. Interface to the pipeline
----------------------------

Every signal is synchronous to ``clk``. An append is taken at an edge at which
``app_valid`` and ``app_ready`` are both high, and ``app_ready`` is a
register. An offer on ``inj_`` is taken at an edge at which ``inj_valid`` and
``inj_take`` are both high.

The ports toward the pipeline are listed below.

=====================  =====  =====  ============================================
Port                   Dir    Width  Description
=====================  =====  =====  ============================================
``region_log2``        in     5      REGION_LOG2, registered in the unit
``app_valid``          in     1      Append ``app_data`` to ``app_stream``
``app_stream``         in     6      {local partition, kind}, kind 1 for probes
``app_data``           in     128    Tuple
``app_ready``          out    1      Register. Low while the append queue is
                                     full
``trunc_valid``        in     1      Empty the build stream of ``trunc_part``
``trunc_part``         in     5      Local partition
``reload_valid``       in     1      Reload the build stream of ``reload_part``
``reload_part``        in     5      Local partition
``reload_abort``       in     1      The active reload overflowed
``reload_abort_keep``  in     1      With ``reload_abort``: the reload is kept
                                     for passes
``reload_end``         out    1      Pulse, every tuple of the pass was taken
``reload_error``       out    1      Pulse, a read of the reload or of its pass
                                     replay failed
``reload_end_part``    out    5      Partition of ``reload_end``, ``reload_error``
``pass_replay``        in     1      Pulse, replay the probe stream to the limit
``pass_final``         in     1      With ``pass_replay``: the last pass, release
                                     the probes up to the limit after the replay
``pass_start``         in     1      Pulse, start the next pass
``pass_over``          in     1      Pulse, the passes have ended, drop pass work
``pass_replay_end``    out    1      Pulse, the pass replay (and release) is done
``inj_valid``          out    1      A tuple is offered
``inj_build``          out    1      1 for a reload build, 0 for a probe
``inj_pass``           out    1      The probe belongs to a pass replay
``inj_first``          out    1      The build is the first of its pass
``inj_part``           out    5      Local partition of the offer
``inj_data``           out    128    Tuple
``inj_take``           in     1      The pipeline decided the offer
``resident``           in     32     Partition n is RESIDENT
``clear_valid``        in     1      CLEAR
``clear_done``         out    1      Pulse, every stream is empty
``streams_empty``      out    1      Register, drives ``ctl_streams_empty``
``fatal``              out    1      Register, drives ``ctl_fatal``
=====================  =====  =====  ============================================

An offer is held until it is taken, with four exceptions. A replay probe is
withdrawn one or two cycles after its partition leaves RESIDENT. A reload
build is withdrawn after ``reload_abort``. A reload build or a pass probe is
withdrawn after a failed read of its job and after ``pass_over``. Any offer is
withdrawn after ``clear_valid``. The pipeline takes no replay probe or reload
build in those cases, so nothing is lost. A pass probe taken in the cycle of
its read error is matched, which is allowed because the error ends the
reload.

3. Streams
----------

Stream s is {local partition, kind}, so the build stream of partition p is
stream 2p and its probe stream 2p + 1. Tail and head count tuples from the
start of the region. Both are 23 bits wide, a 17-bit slot and a 6-bit index
within the slot. REGION_LOG2 of 26 gives 2^22 tuples in a region, and the
tail of a full region is 2^22, which needs the 23rd bit.

The stream table holds the state below.

=================  =======  ===================================================
Item               Flops    Description
=================  =======  ===================================================
Tail               64 x 23  Written when a page of the stream closes
Empty flag         64       Set by reset, CLEAR, truncation and an emptied
                            replay. A set flag reads the tail as 0
Head               32 x 23  Probe streams only. Written when a replay pauses
Head zero flag     32       Set with the empty flag of the probe stream
Limit              32 x 23  Probe streams only. Tail of the probe stream at
                            the partition's last RELOAD
=================  =======  ===================================================

Each tail, head and limit has its own clock gate, so no multiplexer sits in
front of its flops, and emptying a stream changes one flag rather than 23
flops. While a stream holds an open page, its current tail is in the page
record, and the table holds the tail as of the page's start. A build stream
has no head. A reload reads it from tuple 0, and a later pass from its start,
which the fetch unit holds (section 7.5).

A build stream is not emptied when its reload succeeds. The pipeline may still
report an overflow of the last reloaded tuple with ``reload_abort``, and the
stream must then be complete. The next eviction of the partition truncates the
stream, and until then ``streams_empty`` counts the build stream of a RESIDENT
partition as empty.

4. Pages
--------

4.1 Page records
~~~~~~~~~~~~~~~~

Pages 0 and 1 are in bank 0 and pages 2 and 3 in bank 1, each bank one
``hje_ram_page``. Row r of page k is at address {k[0], r}. A page is taken by
a stream at its tail, so its first row is the tail's row and the stream
continues in the same slot after an early flush.

Each page has the state below.

============  =================================================================
State         Meaning
============  =================================================================
FREE          No owner
OPEN          Owned by a stream and taking its appends
CLOSING       Closed on an odd tail; its staging row still has to be written
READY         Closed and waiting for its write request
FLUSHING      Write request sent, free after the SRAM read of its last beat
============  =================================================================

The record of a page holds the owner stream, the slot, the index of its first
tuple, the index of its next tuple (0 to 64) and a 128-bit staging row. The
age order of the pages (six flops) records which page was taken first.

4.2 Appends
~~~~~~~~~~~

Appends wait in a two-entry queue, which lets ``app_ready`` be a register
without halving the append rate. The head of the queue is handled as follows.

- If the stream has an OPEN page and the next index is even, the tuple goes
  into the staging row.
- If the stream has an OPEN page and the next index is odd, the row {tuple,
  staging row} is written to the page SRAM. The step waits for a cycle in which
  the bank is free (section 6).
- If the stream has no OPEN page, a page is taken. The stream's tail is read
  from the table in the next cycle and loaded into the record, and the append
  is then handled as above. A take waits while a tail write-back is pending.

While the limit of a RELOAD is recorded (section 7.5), an append of that
partition's probe stream that came after the RELOAD waits at the queue head.

A page is taken in bank 0 first, and in bank 1 only while no reload or replay
is active. Among free pages, one in a bank that no flush is reading is
preferred, so that row writes of the new page do not wait for W reads.

4.3 Flushes
~~~~~~~~~~~

A page that reaches index 64 becomes READY at once and is written as one burst
of the rows it holds, 32 beats when it was taken at row 0. An early close ends
a page that is not full. It sets CLOSING when the next index is odd, and the
staging row is then written to its row before the page becomes READY. An early
close has three causes, served one per cycle.

- The queue head needs a page, no page is free for it and none is closing or
  flushing. The page with the oldest first tuple is closed.
- A reload or replay is about to read the slot that holds an open page of its
  stream, and that page is closed.
- A reload or replay starts, and every open page in bank 1 is closed so that
  bank 1 can take read data.

A page that has been taken but holds no tuple yet is never closed. A close
writes the stream's tail back to the table two cycles later, from a register,
because the tail bus fans out to 64 entries.

Each write request covers the rows from the first to the last tuple of the
page. Strobes are set per beat as given below.

============================================  =================================
Beat                                          WSTRB
============================================  =================================
First row, first tuple at an odd index        0xFFFF0000
Last row, last tuple at an even index         0x0000FFFF
Every other beat                              0xFFFFFFFF
============================================  =================================

5. AXI share
------------

5.1 Writes
~~~~~~~~~~

A READY page is requested on ``wr_aw_`` when fewer than four writes are
without a response. ``wr_aw_row`` is the first row and ``wr_aw_len`` the last
row minus the first. The stream and slot of every request are queued until its
response arrives on ``wr_b_valid``, so a read can wait for the writes to its
own slot of the stream (section 7.2). An entry is kept across a truncation of
its stream, because the stream number alone names it. Pages of one stream never
write the same bytes, so requests leave in page order rather than close order.

Each pull is answered on a fixed schedule, given below for a pull registered at
edge E.

======  =======================================================================
Edge    Step
======  =======================================================================
E       ``wr_w_pull`` registered
E + 1   Page, row, strobes and last flag of the beat registered
E + 2   Bank and row address registered, which drive the SRAM
E + 3   SRAM read, after which the page of a last beat is FREE
E + 4   ``wr_w_valid``, ``wr_w_data``, ``wr_w_strb``, ``wr_w_last`` registered
======  =======================================================================

5.2 Reads
~~~~~~~~~

A read request names one slot of the stream being fetched and lands in page 2
or 3, which serve as the two read buffers. R beats are registered at the port
and written to bank 1 in the next cycle, row by row. ``rd_resp`` is recorded
per burst, and the burst is reported with its error bit after its last beat.

6. Bank hazards
---------------

Each bank has one port. The users of a bank are served in the order of
priority below, highest first.

====  =====================================  ==================================
Bank  User                                   Rule
====  =====================================  ==================================
0, 1  W read                                 Fixed by the pull schedule
1     R write                                Fixed by the R beats
0, 1  Staging row of a CLOSING page          Waits for a free cycle
0, 1  Append row write                       Waits for a free cycle
1     Read of a buffered tuple               Waits for a free cycle
====  =====================================  ==================================

W reads and R writes never meet in bank 1. A reload or replay first closes the
open pages of bank 1 and sends its first read only when both bank 1 pages are
FREE, and no page of bank 1 is taken while it is active. A flush from bank 1
is requested only while no read is outstanding. Because a waiting append holds
only the queue head, ``app_ready`` falls when both queue entries are used, not
for the whole length of a flush.

7. Reload and replay
--------------------

7.1 Choice of work
~~~~~~~~~~~~~~~~~~

One stream is fetched at a time. The work of a reload in passes (a pass
replay or the next pass) comes first. Reload requests are kept as one pending
bit per partition and served lowest partition first, but none starts while a
reload is in passes, from ``reload_abort`` with ``reload_abort_keep`` until
``pass_over``. After ``reload_end`` the next reload waits until the
partition is RESIDENT or truncated, or until ``reload_abort`` or
``pass_replay`` arrives, because a late abort belongs to the reload that has
just ended. Replay serves RESIDENT partitions whose probe stream is not
empty, in memory or in a page, lowest partition first. A queued reload or
pass work preempts a replay once the offered probe has been taken.

7.2 Slot reads
~~~~~~~~~~~~~~

A reload starts at the start of its pass (tuple 0 in the first pass), and a
replay and a pass replay at the head. Each slot is read in the steps below,
while a read buffer is free.

1. If an open page of the stream lies in the slot to be read, it is closed.
2. The read waits until no page of the stream in that slot is OPEN, CLOSING,
   READY or FLUSHING, no write to that slot of the stream lacks its response
   and, for a reload, no append of the stream is queued. Writes to other
   slots of the stream do not hold the read, so a stream that is appended at
   a high rate is still read, because each slot takes a bounded number of
   writes.
3. The tail is read from the table. A pass replay uses the limit instead.
4. If the tail lies beyond the read position, the slot is requested. Its
   buffer is valid up to the tail's index in the slot that holds the tail, and
   up to 64 otherwise. The read position moves to the end of the buffer.
   Steps 1 and 2 are checked again in this step, because a write of the
   stream may start between them.
5. If the tail equals the read position and every buffered tuple has been
   taken, a pass ends with ``reload_end`` and a pass replay with
   ``pass_replay_end``. A replay ends in that case too if the stream has no
   page, no queued append and no pending tail, and the stream is then
   emptied. Otherwise the steps start again.

Both buffers can be filled ahead, so the next slot is read while the current
one is offered.

The match of each page and of each write waiting for its response against the
stream and slot to be read is registered. A page keeps its stream and slot
until it is free, and a new write request is covered by its page, which stays
FLUSHING for longer than the match takes. The slot to be read changes only in
a cycle that issues a read or starts a job, and the decision (step 4) comes at
least two cycles after it, so the check there always uses a current match.

7.3 Offer
~~~~~~~~~

The offer register is loaded from the SRAM row that holds the next tuple, one
half or the other by the tuple's index. One row read serves both tuples of a
row, and an R write in between makes the row read again. The offer rate is up
to two tuples in three cycles. A replay keeps its head in the fetch unit and
advances it at each take. A pass replay never writes the head. The head is
written back to the table when a replay pauses, which happens when the partition leaves RESIDENT (one cycle
late, because residency is registered), when a reload preempts it, and on
CLEAR. A paused replay drops its buffers, so it never holds a page that a
reload needs, and it reads them again when it resumes.

7.4 Ending early
~~~~~~~~~~~~~~~~

A read of a reload, in any pass, or of a pass replay that returns SLVERR or
DECERR ends the job with ``reload_error`` after the last beat of that burst.
The residency unit then ends the reload (Slice Interface, section 5.4). An
error in the same cycle as ``reload_abort`` is not reported in the first pass,
whose overflow ends it anyway, but it is reported once the reload is in
passes. The head of the probe stream does not move.

A failed read of a replay is repeated into the same buffer. While it waits,
the write checks of section 7.2 match the slot of the repeated read, and the
repeat is requested only after that slot has been held for a cycle, so that
the registered matches are current. A new slot read waits one cycle after a
repeat for the same reason.

On ``reload_abort``, on a reload error, on ``pass_over``, on a pause and on
CLEAR the offer is withdrawn, the outstanding reads land, and both buffers are
freed.

7.5 Passes
~~~~~~~~~~

The limit of a reload is the tail of the partition's probe stream at its
RELOAD. It is recorded when ``reload_valid`` arrives. Probes of the partition
that the append queue already holds were decided before the RELOAD, because
the RELOAD was sent with the pipeline and the append register empty. They are
let through, and a later one waits at the queue head. The limit is then taken
from the OPEN page of the stream, or from the stream table once no tail
write-back of the stream is pending, through the table's read port. It is
written into the limit table one cycle later, from a register. A pass replay
waits until the limit is written.

A reload is kept for passes after ``reload_abort`` with ``reload_abort_keep``.
After an overflow of the first pass the residency unit first decides whether
the reload goes on in passes. It then sends ``pass_replay``, or ends the
reload with ``pass_over``. The next pass starts at the last build taken,
which is the one that overflowed, because the pipeline takes no reload build
after an overflow.
The fetch unit holds that start (23 flops) and the position of the last build
taken (23 flops), and offers the first build of each pass with ``inj_first``.

A pass replay reads the probe stream from its head to the limit, as a replay
does, and offers each probe with ``inj_pass``. It never writes the head and
never empties the stream. After the pass replay of the last pass
(``pass_final``), the head is moved to the limit. If the tail read from the
table equals the limit and the stream has no page and no queued append, the
stream is emptied instead, as at the end of a replay. ``pass_replay_end``
follows the move.

``pass_over`` arrives after the last purge, after the purge of a reload that
the first-pass decision ended, and when a read error ends the passes. It
clears the pass state and the start of the pass, drops a pass replay or pass
that is queued, and stops one that runs. The next reload can start only
then, so a reload of another partition never overflows while the residency
unit still runs the passes of the first.

8. Truncation, CLEAR and region end
-----------------------------------

Truncation is applied one cycle after ``trunc_valid``, before any append
received in the same cycle. The stream's OPEN, CLOSING and READY pages are
dropped with their staging rows, a tail write-back of the stream in flight is
dropped, and its empty flag is set. A FLUSHING page of the stream completes,
because its request was sent before any later request of the stream.

CLEAR drops the append queue and every page that has not sent its request. It
waits until the fetch has stopped, every flush has been read and every write
has its response, then sets every empty flag and pulses ``clear_done``.

The append that writes the last tuple of a region sets ``fatal``, and that
tuple is written to memory with its page. Appends go on after it. Each take
then reads the stream's tail for one cycle before the page is loaded, and a
stream whose tail lies past the last slot of its region gets no page: the
append at the queue head is discarded. Only ``rst_n`` clears ``fatal``.

9. Decisions
------------

The specification leaves the points below open. They were decided as follows.

====================================  =========================================
Point                                 Decision
====================================  =========================================
Append handshake                      Valid and ready in the same cycle, with
                                      ``app_ready`` a register
Build stream after a good reload      Kept until the next truncation, counted
                                      as empty while RESIDENT
Order of reloads                      Lowest partition first, one at a time,
                                      the next after RESIDENT, a truncation,
                                      an abort or ``pass_over``
Read after write                      Per slot of the stream, from the close
                                      of a page to the write response, with
                                      registered matches
Limit of each RELOAD                  Kept per partition, so a RELOAD that
                                      waits behind a reload in passes keeps
                                      its own
Probe release after the last pass     Ahead of the last purge, at the end of
                                      the last pass replay
Order of replays                      Lowest RESIDENT partition first, a
                                      stream until it is empty or pauses
Paused replay                         Head written back, buffers dropped
Early flush on allocation             Only when no page is already closing or
                                      flushing
Fatal error                           When a region becomes full, not at the
                                      next append
Reload read error                     Reported after the last beat of the
                                      burst, in every pass and pass replay,
                                      never repeated
Write response error                  None in the slice, because the top
                                      sets IRQ_STATUS.AXI_ERR
====================================  =========================================

10. Size and timing
-------------------

The flops of the unit fall into the groups below.

==================================  ======
Group                               Flops
==================================  ======
Stream tails and empty flags        1,536
Replay heads and zero flags         768
Probe limits                        736
Staging rows                        512
Append queue                        270
R data register                     256
W data register                     256
Offer register                      128
Page records, fetch, AXI control    about 690
==================================  ======

A first synthesis at the slow corner (SS, RVT and LVT cells) gave about
10,850 cells, 4,327 of them flops, 109 clock gates and about 4,980 um2,
against an estimate of 5,000 cells for the spill unit. The unit met 709 ps
by the synthesis estimate of the layout, and also 600 ps, with the pipeline's
inputs (``app_``, ``trunc_``, ``reload_``, ``inj_take``, ``resident``)
arriving 240 ps after the clock. The stream table alone, synthesized by
itself, was 4,039 cells: 2,304 flops, 96 clock gates and about 1,640 cells of
read ports, write decode and flags.

The reload in passes adds the probe limits, the recording of the limit and
the pass control of the fetch unit. The synthesis of the slice with its units
kept apart counts them as given below. The 600 ps figure was not measured
again.

======================  ===============  ===============
Module                  Cells (flops)    Cells (flops)
                        before passes    with passes
======================  ===============  ===============
``u_spill`` in all      10,713 (4,359)   12,393 (5,186)
``u_streams``           2,772 (2,304)    3,699 (3,040)
``u_pages``             3,188 (1,004)    3,212 (1,037)
``u_fetch``             1,608 (347)      1,807 (405)
``u_axi``               1,404 (696)      1,400 (696)
======================  ===============  ===============

The unit has 34 more clock gates, one for each limit, one for the recorded
limit and one for the position of the last build taken.

The read-after-write check per slot adds 64 flops for the slots of the writes
that wait for their responses and four for their registered matches, and the
repeated replay read adds two. A synthesis of the whole slice gave 36,402
cells and 12,277 registers with these changes, against 36,111 and 12,202
before, and the layout estimate met 709 ps with no time to spare. The counts
by module in the table above were not measured again. The figures rest on
the abstract model of the page SRAM and are estimates until the slice is
placed.

Every ``rd_`` and ``wr_`` output comes from a flop, and ``wr_w_pull``,
``wr_b_valid``, ``rd_valid`` and the R fields go straight into flops, the R
data through a clock gate enabled by ``rd_valid``. The inputs used in the cycle
they arrive are ``app_valid``, ``inj_take``, ``reload_abort`` with
``reload_abort_keep``, ``resident`` and ``clear_valid``. The longest paths are the take of a page through the
64-to-1 tail read, the append step into the page SRAM and the head write-back
through the limit read.
