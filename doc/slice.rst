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

====================  =====  =====  ===========================================
Port                  Dir    Width  Description
====================  =====  =====  ===========================================
``ctl_cmd_valid``     in     1      One command in this cycle
``ctl_cmd_op``        in     2      1 EVICT, 2 RELOAD, 3 CLEAR
``ctl_cmd_part``      in     5      Local partition (not used by CLEAR)
``ctl_cmd_done``      out    1      The command has been decided
``ctl_cmd_result``    out    2      0 accepted, 1 refused
``ctl_region_log2``   in     5      REGION_LOG2
``ctl_evt_valid``     out    1      A partition changed state
``ctl_evt_part``      out    5      Its local partition
``ctl_evt_state``     out    3      Its new state
``ctl_evt_epoch``     out    2      Its new epoch
``ctl_ovf_valid``     out    1      A reload overflowed
``ctl_ovf_bucket``    out    8      The full bucket
``ctl_ovf_parts``     out    40     Local partition of the tuple in slot n at
                                    bits [5n+4:5n]
``ctl_ovf_mask``      out    8      Slot n holds a tuple
``ctl_streams_empty`` out    1      Every stream is empty, no write outstanding
``ctl_fatal``         out    1      A stream reached the end of its region
====================  =====  =====  ===========================================

The top sends at most one command at a time to a slice and waits for
``ctl_cmd_done``. CLEAR is sent to all eight slices once the top's own queues
are empty, and each slice answers it when its own work has ended and its
tables are cleared. A slice then reports each of its 32 partitions as
RESIDENT with epoch 0 by events.

The slice sends at most one event per cycle. The top writes each event into
its map at partition 8 x ``ctl_evt_part`` + slice.
