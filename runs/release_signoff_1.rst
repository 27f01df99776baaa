Whole sign-off from a clean checkout (release_signoff_1)
========================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
ffd1d44, with ``build/`` a link to an empty folder, on 8 threads for the
slice's layout and 4 for the top's, and the sign-off runs at ``-j 4``. It
rebuilt both levels to GDS, ECO stage included, then ran the whole sign-off
of the slice and of the top. It is the first full run of ``make signoff``.

1. Flow
-------

Both levels came out with the figures of slice_final_4 and top_final_9 at
every stage, which shows that the committed files reproduce them. The
flow's own figures are given in the table below.

===========  ==============  ==============  ===========  ===========
Level        Setup, SS       TNS, SS         Hold, FF     Cells
===========  ==============  ==============  ===========  ===========
hje_slice    +4.3 ps         0               +9.6 ps      44,406
hje_top      -176.4 ps       -32.6 ns        +4.1 ps      125,761
===========  ==============  ==============  ===========  ===========

2. Slice
--------

The slice's whole run ended with the verdict below, its first since the
reload in passes::

    SIGNOFF PASS hje_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +16.0 ps at SS, hold +9.4 ps at FF, drop 0.69%
(4.34 mV), 86.7% of its mutants and 85% of those in control logic caught,
latency 14 cycles, probe rate 3.9767 and build rate 3.4758 a cycle. The
gate-level check passed all 24 items with the bench of commit 6d1aaa5. The
bench check notes that its runs took 121 s together, over the 40 s that
keep the gate-level and mutant checks short. The mutant check lists seven
survivors, four in the spill pages, one in the spill AXI unit and two in
control logic, for the testbench to take up. The run wrote its figures to
``runs/signoff.csv``.

3. Top
------

The top's whole run started at 13:21 on the build above, on the same
commit. The checks that had ended when this record was written::

    PASS  size, structure, design, coverage, equiv, crossings
    PASS  bench        16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed

The gate-level check, which failed in the run of top_final_9 on the
testbench's order of probes between lanes, passes with the bench of commit
6d1aaa5. The top's netlist and layout are those of top_final_9, whose
slack and electrical figures the pending list gives (SS setup -155.1 ps,
1,088 pins over the slew limit).

4. Not done
-----------

The top's remaining checks (slack, electrical, drc, ir, routing, clocks,
constraints, mutants and record among them) and the project's own checks
of ``make signoff`` that follow it (scan shift, reset simulation, flat
timing, floorplan, pin order and SLVT) had not
ended when the session that ran it closed, and their results are not in
this record.
