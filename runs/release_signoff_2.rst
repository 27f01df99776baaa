Whole sign-off from a clean checkout (release_signoff_2)
========================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
ea2bde3 (build x25 of ``runs/top_closure_4.rst``), with ``build/`` a link
to an empty folder, on 8 threads for the slice's layout and 4 for the
top's. Since commit 611d2f9 the slice's sign-off run (``-j 4``) goes beside
the top's layout, and the top's run (``-j 8``) beside the light own checks.
The run started at 20:03, the slice's verdict came at 21:00, and the
top's whole run ended after 3 h 11 min with the verdict::

    SIGNOFF FAIL hje_top (not signed off): 24 passed; failed: gatesim, ir; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

make signoff then ran flat timing and ended with 2 of its parts failed
(signoff-hje_top and flat-timing). It is the first whole run at both levels.

1. Flow
-------

Both levels came out with the figures of the runs that they repeat, given
in the table below.

===========  ==============  ==============  ===========  ===========
Level        Setup, SS       TNS, SS         Hold, FF     Cells
===========  ==============  ==============  ===========  ===========
hje_slice    +4.3 ps         0               +9.6 ps      44,406
hje_top      -38.0 ps        -8.4 ns         +2.9 ps      122,111
===========  ==============  ==============  ===========  ===========

``make handoff`` on the same clone wrote the hand-off views of both levels.

2. Slice
--------

The slice's whole run ended with the verdict below in 55 minutes::

    SIGNOFF PASS hje_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are those of release_signoff_1: setup +16.0 ps at SS, hold
+9.4 ps at FF, drop 0.69%, probe rate 3.9767 and build rate 3.4758 a cycle,
latency 14 cycles. The mutant check lists the same seven survivors, which
the testbench now takes up (Testbench, section 6). The run wrote its
figures to ``runs/signoff.csv``.

3. Top
------

The checks of the top's whole run::

    PASS  size, structure, design, placement, bench, equiv, coverage,
          crossings, rtl, lvs, mutants, grid, power, macros, drc,
          parasitics, corners, exceptions, constrained, clocks, sdc,
          routing, levels, goals
    FAIL  ir           1 of 2 items passed
          fail drop/VDD: 2.4913 % (at most 2), 15.7 mV at clkbuf_0__041055_ (348.354, 2.43)
    FAIL  gatesim      23 of 24 items passed
          fail final/test=cases: fails from seed3: BENCH FAIL: 18 errors in run cases,
          after: ERROR at 29918.137 ns: register 0x028 reads 0x28282860,
          expected 0x48403830 under mask 0xffffffff
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 859 pins over; worst u_column1.g_station[1].u_station.
          result_data[113]$_DFF_P_/D 0.722 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.062127 ns (at least 0), u_column1.beat_chain[142]$_DFF_P_/QN
          to u_column0.beat_chain[142]$_DFF_P_/D; 431 of 76294 endpoints miss, by 12.61 ns in all

DRC passes at the top for the first time, and LVS, grid and power pass as
in release_signoff_1. Hold is met at every corner (+41.1 ps at SS, +23.6 ps
at TT, +13.4 ps at FF). Against x23's slack check the failing endpoints fall
from 595 to 431 and the worst from -102.3 to -62.1 ps. The worst class is
now the result beat chain from one column's band of the strip to the next,
whose paths cross about 160 um on two long wires with weak receivers
(178 ps and 158 ps).

The gate-level failure is new. The routed netlist fails run cases at seed
3 only: seeds 1, 2, 4 and 5 and the all-ones start pass, and the
synthesized netlist passes seed 3. Run again outside the check with every
register starting at 0, and at 1, seed 3 fails with the same 18 errors, so
the bench's stimulus of that seed decides it, not the start state. The
routed netlist of x25 is proved equal to the RTL by the project's
equivalence run (``make equiv-top``, EQUIVALENT with scan_en held at 0),
which does not look for glitches on clocks and resets. The netlist of x23
(commit 611d2f9), built again and run through the same check alone, fails
the same run with the same 18 errors, so the flow change of ea2bde3 did
not bring it. The cause was not found. The drop on VDD (2.49% against 2%)
is the first sign-off figure of the new grid at the top and was not
analysed.

4. Own checks
-------------

The parts of ``make signoff`` that read the layouts and the RTL alone
passed: scan shift of both levels, the reset simulation, the long testbench
runs (region21), the floorplan of both levels with its utilization and
channel items, the pin order and the SLVT share of both levels. The flat
timing part runs after the top's whole run. The same script, run by hand
on the parasitics that the top's run had written, gave::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS unannotated listed
    func   SS          -62.2      -9815.1       -1.0         -1.0           0      2
    func   FF              -            -        0.6          0.0           0      2
    shift  SS         4856.1          0.0       -1.0         -1.0           0      2
    shift  FF              -            -        0.6          0.0           0      2

The hold miss is the input ``in_keep[0]`` into ``u_input.port_keep[0]``,
whose budget counts from the mean arrival of all registers when the
slices' own registers are timed too.

5. Not done
-----------

The causes of the gate-level failure and of the drop were not found. The
record wrote the top's figures to ``runs/signoff.csv``.
