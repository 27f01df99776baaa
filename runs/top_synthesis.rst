Top synthesis: cell count against the plan
==========================================

The first synthesis of ``hje_top`` with the eight slices as hardened blocks,
timed by the slice's timing view from its placement. The flat netlist has
72,144 cells, 35,597 of them flip-flops, and 14,323 um2 of cells of its own.
The estimate of the layout meets 709 ps with 18 ps to spare.

Cells by unit
-------------

The table sets the count of each unit of the top against the size estimates
of the architecture plan (section 11). Counts come from ``make top-counts``.

=======================================  ======================  ======  ======
Plan unit                                Instances               Cells   Plan
=======================================  ======================  ======  ======
Input registers and buffer, four hashes  ``u_input``, ``u_tag``   6,834   4,000
Residency map                            ``u_map``                2,152   5,000
4-to-8 crossbar and slice queues         ``u_crossbar``          11,739  10,000
Result selection and output stage        ``u_result``,           20,445   5,000
                                         ``u_output``
Column stations                          ``u_column0..3``        14,912   6,000
AXI arbiters and chained buses           ``u_axi``                8,965   2,000
APB, crossings, resets                   ``u_apb``,               2,944   2,000
                                         ``u_control``,
                                         ``u_reset``
Glue at the top's own level                                       4,153
Total                                                            72,144  34,000
=======================================  ======================  ======  ======

Outcome
-------

The top is 2.1 times the plan's estimate and above the ceiling of 68,000
cells in its limits. Half of its cells are flip-flops: the eight result
receive queues (8,240 flip-flops), the 32 tuple queues of the crossbar
(9,344), the write side of the AXI merge (3,675) and the column stations
(4 x 1,706). The RTL owners have the counts. The layout runs at this size
(see ``top_place.rst``), but the size table of the plan and the top's cell
limit no longer agree with the design.
