Slice synthesis: cell count against the plan
============================================

The first synthesis of ``hje_slice`` at full size (``SLOTS`` = 8), at the SS
corner and 709 ps, with the slot and page SRAMs as macros and every register
kept under its RTL name. The counts come from ``make slice-counts``, which
builds the same RTL with the modules kept apart. The flat netlist of
``make slice-synth`` has 33,898 cells, 11,366 of them flip-flops, and
19,695 um2 of area, of which 14,348 um2 are the ten SRAMs. The estimate of
the layout meets the clock with no time to spare.

Cells by unit
-------------

The table sets the count of each unit of the slice against the size
estimates of the architecture plan (section 11).

======================================  =============  ======  ======
Plan unit                               Instances      Cells   Plan
======================================  =============  ======  ======
Table, compare and valid bits           ``u_table``     9,461  26,000
Slice pipeline, result queue, control   ``u_input``,   13,893   5,000
                                        ``u_pipe``,
                                        ``u_result``,
                                        ``u_resid``,
                                        glue
Spill pages, stream table, reload, AXI  ``u_spill``    10,544   5,000
Total                                                  33,898  36,000
======================================  =============  ======  ======

The glue at the slice's own level is 2,282 cells. Inside ``u_spill`` the
stream table (``u_streams``, 2,790 cells, 2,304 flip-flops) and the page
control (``u_pages``, 2,963 cells) are the largest parts. The compare of
the eight keys is counted in ``u_pipe``, so the table proper (valid bits
and their 256 clock gates) is far below the plan's 3,250 cells a slot,
while the pipeline and the spill path are each about twice their estimate.

Outcome
-------

The slice as a whole is 6% under the estimate of 36,000 cells, so
``SLOTS`` stays at 8, which is nearest the estimate. The per-unit split
differs from the plan, and the plan's size table should be updated with
these counts. A draft of the RTL from before its first commit gave 40,726
cells. Leaving the full adder cell out of synthesis (see ``top_place.rst``)
moved the total by 16 cells.
