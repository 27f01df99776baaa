Top closure 8: four faults mended, build x34
============================================

This record covers the fourth change after RTL freeze and the build made
from it, x34. Each level was built whole by ``make slice`` and ``make top``
on the committed files, and each had a whole sign-off run with ``--record``.

1. Reason for the RTL change
----------------------------

Four faults were reproduced at the ports, each with a testbench case that
fails on the RTL before the change (a worktree of commit 7033d28) and passes
after it (commits e00dda3, c5c697c and e58b45d). The table below gives each
fault, the first error of its case on the old RTL and the cause.

=========================  ============================================  ===========================================
Case (run)                 First error on 7033d28                        Cause
=========================  ============================================  ===========================================
pulse_cuts_write           20 of 58 writes cut by rst_n ran after the    The APB side learned of a core reset only
(resets), and              reset: an EVICT with rst_n low over 8 edges   from two ``apb_pclk`` flops on the raw
short_core_reset (cases)   left partition 22 in state 1 with epoch 1     ``rst_n``, so a pulse between two samples
                                                                         was missed. The core's busy level after
                                                                         reset lasted a few ``clk`` cycles, and an
                                                                         error branch raised done after every reset
pulse_cuts_read (resets)   16 of 30 reads cut by rst_n ended without     The response registers were reset with the
                           PSLVERR, the first returning 0x00000000       core, after the core had answered
overrun_beside_later_pass  OVF_INFO read 0x00000328 where 0x4000_0000    The write of 1 to RELOAD_OVF also cleared
(overflow)                 was expected, ``apb_irq`` 0, STATUS.BUSY 1    OVERRUN, also for a report that arrived
                           after 40,000 cycles                           after software's read of OVF_INFO
commands_after_fatal       Q still EVICTING after 20,000 cycles, then    After FATAL the spill pages kept
(resets)                   no answer to RELOAD R in 3,000 ``apb_pclk``   ``app_ready`` low and took no page for any
                           cycles                                        stream
=========================  ============================================  ===========================================

2. The change
-------------

Every core reset sets a flag in the core's control unit, which it holds
until it sees a rising edge of the APB side's acknowledge after the reset.
The APB side synchronizes the flag, drops its request and ends the waiting
access with PSLVERR, then sends a one-cycle acknowledge and looks at the
flag again three cycles later. The core keeps busy high while the flag is
set, answers only requests that it has taken, and keeps its response
registers through a reset. OVF_INFO.VALID became a flop of its own, cleared
by a write of 1 to RELOAD_OVF, and OVERRUN is cleared only by a write of 1
to its own bit, while RELOAD_OVF reads VALID or OVERRUN. After FATAL the
spill pages go on appending for every stream with room, read a stream's
tail for one cycle before a take, and discard the append of a stream whose
tail lies past its region.

What was run on it:

- The twelve runs of the sign-off bench, each ending ``BENCH PASS``, and
  seeds 11 to 66 of the runs resets and overflow.
- The protocol model of the residency messages with the new handshake
  (``make model``, three threads): the eight checking runs pass, and the run
  short_core_reset, with the old rules, finds an access from before a core
  reset executed after it in 4,692 states.
- The project's equivalence proofs, scan shift and reset checks on x34, and
  the whole sign-off runs of section 5.

3. Flow changes
---------------

Two changes of the flow came out of the first builds on the new RTL.

The top's repair after global routing frees ``scan_en`` for the hold
repair, so that shift paths get hold buffers. With it free, the 4 ns shift
budgets of the scan ports made every SE and SI path miss setup by
microseconds at the functional period. The hold repair ended with two
misses, then won setup back against those paths (36,975 endpoints at
-5.6 ns) and downsized 4,287 cells of functional logic. Setup from the scan
ports is now false in that session only, since sign-off holds ``scan_en``
constant in both modes and times the scan inputs in the shift mode alone.

The slice's hold repair buffered the output ``wr_w_data[15]``, which left
the routed slice 0.4 ps short at SS. A setup repair after the hold repair,
which sizes cells and takes out no buffer, wins that back.

==========================  ============  ============  ============
Stage (SS setup, ps)        First build   Fixed         x33
==========================  ============  ============  ============
Top, groute_repaired        -243.6        -59.1         -58.9
Top, route                  -134.4        -22.4         -15.0
Slice, final                -0.4          +0.3          +5.9
==========================  ============  ============  ============

The top's first build and its fix differ also in the slice's views, since
the slice was built again with its fix before the top's final build.

4. Build x34
------------

x34 is the build of commit ae8ce2b. The table below gives its stages at SS,
with hold at FF. The column "sign-off's extraction" is the ECO stage's own
extraction of the routed top as sign-off does it, timed with SS and FF in
one session. It is the project's own figure.

===========================  ========  ==========  =========  ========
Stage                        WNS (ps)  TNS (ns)    Hold FF    Cells
===========================  ========  ==========  =========  ========
Slice, final                 +0.3      0.0         +4.6       44,923
Top, place                   +20.9     0.0                    96,140
Top, cts                     -17.4     -0.11       +3.2       105,461
Top, groute_repaired         -59.1     -1.84       +4.5       115,289
Top, route                   -22.4     -0.27       +6.1       115,289
Top, ECO after pruning       -8.1      -0.03       +6.1       115,252
Top, sign-off's extraction   -4.3      -0.005      -0.6       115,520
Top, final                   +5.7      0.0         +5.5       115,520
===========================  ========  ==========  =========  ========

The ECO took out 37 of 87 hold buffers on failing setup paths. The routed
top has 11,389 hold buffers (x33 10,419), 0 router violations, and 265 pins
over the slew limit in sign-off's extraction (x33 343).

5. The chain end: build x35
---------------------------

The top's whole sign-off run of x34 (``--record``, ``-j 8``, commit 911927d
for the configuration) failed the crossing check after 775 s, and was
stopped after 16 checks. The line was::

    FAIL  crossings    5 of 6 items passed, 775 s
            fail synchroniser/u_apb.request: u_control.axi_err to
            u_apb.g_irq_sync[0].u_sync.meta: stage 1 of 2
            (u_apb.g_irq_sync[0].u_sync.meta) must feed one flip-flop of its
            own clock and nothing else, and feeds scan_out[15],
            u_apb.g_irq_sync[0].u_sync.q

Chain 15 holds the 103 flops of ``apb_pclk``, and the clock-tree stage's
restitch had ended it on that first stage, with another first stage
(``u_apb.u_flag_sync.meta``, new in this RTL) before it. Before the stop,
lock, size, structure, design, equivalence, bench (16 of 16), coverage,
placement, RTL, gate-level simulation (24 of 24), grid, LVS, macros,
mutants and power had passed.

A first fix gave the chain's end to its last flop that is no first stage in
the clock-tree stage. It ended chain 15 on ``u_apb.u_done_sync.q``, but the
rest of that build moved with the new order: the repair after global
routing was taken back for its cost in hold, and the build read -162.5 ps at
groute_repaired and -46.2 ps after routing. It was dropped before its ECO.

The fix now sits in the ECO stage, which moves three sink pins on the routed
top and routes the three nets again with the hold-buffer pruning, so every
stage before it repeats x34 exactly (each figure of section 4 up to route
came out the same). Build x35 is commit 38b106f, with the slice of x34. Its
ECO gave the figures below.

===========================  ========  ==========  =========
Stage                        WNS (ps)  TNS (ns)    Hold FF
===========================  ========  ==========  =========
Top, ECO after pruning       -8.1      -0.03       +6.1
Top, sign-off's extraction   -0.4      -0.0004     +1.6
Top, final                   +7.0      0.0         +7.6
===========================  ========  ==========  =========

The routed top still has 265 pins over the slew limit in sign-off's
extraction, and 0 router violations.

6. Sign-off runs
----------------

Both whole runs used ``--record``, which wrote their figures to
``runs/signoff.csv``. The slice's run so_slice_x34 (configuration of commit
ae8ce2b, ``-j 4``, about 55 minutes) ended::

    SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with setup +12.1 ps (SS), hold +3.6 ps, drop 0.52% on VDD and 0.71% on
VSS, lines 99.76% and branches 99.13% covered, and 27 of 30 and 18 of 20
mutants caught. Its bench compiled the top at commit ae8ce2b, before the
cases short_core_reset and the write past a full region were added.

The top's run so_x35 (configuration of commit 38b106f, ``-j 12``) ended::

    SIGNOFF FAIL hje_top (not signed off): 27 passed; failed: record;
    open: slack, electrical; not applicable: frozen, antenna, rebuilt,
    faults

in 2 hours 36 minutes. The record check's only failure was the pending row
``hje_top:record``, left from so_x33, under which nothing failed; the run
wrote its figures to ``runs/signoff.csv``, and the row is now removed.
Lines 99.22% and branches 98.80% were covered, and 27 of 30 and 19 of 20
mutants were caught.

The table below gives its timing files' worst figures (func mode; shift
gives the same hold and meets setup by over 4.9 ns).

======  ===================================  ===================================
Corner  Setup                                Hold
======  ===================================  ===================================
SS      -0.4 ps, 1 of 76,535 endpoints       +27.1 ps
TT      +100.2 ps                            +9.4 ps
FF      +143.7 ps                            -0.8 ps, 4 of 76,533 endpoints
======  ===================================  ===================================

The setup miss is the enable of a result FIFO entry's clock gate
(``u_result.g_fifo[4]``) from a column station's ``result_valid``; the
hold misses are the write request's head select and three of its copies
from ``m_axi_awready``. The ECO stage's own extraction as sign-off does it
had read -0.4 ps and +1.6 ps at FF, with both corners in one session.
Slew exceeds the 320 ps limit at 265 pins at SS (215 at TT, 186 at FF),
worst 438 ps at ``rebuffer34305/A`` (so_x33: 342 pins, 518 ps). The drop was 1.61% on
VDD and 1.89% on VSS against the top's 2% share.
The mutant check left the same four survivors as so_x33 (Testbench,
section on mutants).

7. Flat timing
--------------

``checks/flat_timing.py`` timed the top with every slice in place, from the
netlists and sign-off parasitics of so_x35 and so_slice_x34 (four threads).
Its summary is given in the table below (times in ps).

=====  ======  =========  ==========  ========  ========
Mode   Corner  Setup WNS  Setup TNS   Hold WNS  Hold TNS
=====  ======  =========  ==========  ========  ========
func   SS      -25.4      -248.4      +11.1     0.0
func   FF      -          -           -6.6      -26.6
shift  SS      +4,991.3   0.0         +11.1     0.0
shift  FF      -          -           -6.6      -26.6
=====  ======  =========  ==========  ========  ========

The worst setup paths run from ``u_output``'s head select copies to
``res_data``, and the worst hold paths from ``m_axi_awready`` to the write
request's head select. In the flat netlist the port budgets count from a
slice's register (``u_slice1/u_pipe.s3_data_q[116]`` for the worst setup
path), whose clock arrives 105 ps (SS) and 65 ps (FF) before that of the
port's own register, so these paths read tighter than in the top's own run
(-0.4 ps and -0.8 ps). so_x33's flat timing had read -11.2 ps of setup and
met hold. The two drivers without parasitics are ``apb_paddr[0]`` and
``apb_paddr[1]``, which have no load.

8. Not run or open
------------------

- Setup (-0.4 ps), hold at FF (-0.8 ps) and slew (265 pins) of the top
  stay open, in ``signoff/pending``. No ECO for these was run: a change of
  the routed top needs a whole sign-off run of about two hours, which did
  not fit after so_x35.
- Flat timing misses setup and hold at the ports (section 7).
- The slice's sign-off run predates two testbench cases (its bench ran the
  testbench of commit ae8ce2b); the top's run had both. The four-state
  simulator ran all twelve runs with them on the final RTL.
- The views' read-back checks of the Integration Notes, section 6.3, were
  not repeated on x35.
- ``make signoff`` was not run as one target; its parts were run one by
  one on x34 and x35 (the own checks all passed: scan shift of both levels,
  reset simulation, ``make bench-long``, floorplan, utilization, channels,
  pin order, SLVT, equivalence, bumps, early constraint checks).
