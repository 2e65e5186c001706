Sizing trial of EQ_TAPS
=======================

The first synthesis of ``duc_lane`` used ``EQ_TAPS`` = 5. The flow's synthesis script was then run
again on a copy of the RTL with ``EQ_TAPS`` = 3. The counts are from ``reports/synth_cells.txt`` of
each run (slow-corner library, buffers and ties not counted).

=========== ============ ========== ===========
EQ_TAPS     Logic cells  Registers  Buffers
=========== ============ ========== ===========
5           24,891       2,329      6,811
3           22,644       2,151      5,970
=========== ============ ========== ===========

Both exceed the planned 18,000 cells, and 3 comes nearest, so ``EQ_TAPS`` is 3. The multipliers
dominate. Each Farrow component has about 6,300 cells and the mixer about 3,750, because every
multiply is split into two registered partial products to meet the slow corner. A run with 7 taps
was not made, since 5 was already further from the plan than 3.

The top's own logic, synthesized by the flow with the lanes as black boxes, has 18,058 logic cells
against the planned 13,000, with 3,533 flip-flops. ``EQ_TAPS`` does not change it.
