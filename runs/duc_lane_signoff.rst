Sign-off of the lane partition
==============================

Route 3 of ``duc_lane`` reran the lane from placement with a 30% capacitance margin in the design
repair and a supply connection after every cell insertion. The two NCO SRAM outputs that drove
70.8 fF and 65.6 fF in route 2 now drive at most 40 fF. The table data crossing was relisted as
held data. ``signoff run signoff/duc_lane.toml --record`` then gave::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.4231 hold_slack_ns=0.054121 ...
    SIGNOFF PASS duc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

============================== ========= =========
Figure                         Route 2   Route 3
============================== ========= =========
setup slack, slow (ns)         +0.422    +0.423
hold slack, worst (ns)         +0.053    +0.054
worst NCO SRAM output load     70.8 fF   40 fF
checks passed                  26        28
============================== ========= =========

The command's notes say what it left out. Equivalence and the RTL comparison hold ``scan_en`` at 0
and do not compare the scan outputs, which the scan shift simulation covers. 383 of 6,730 compare
points of the RTL comparison rest on random cycles rather than a proof. The IR drop of 0.12% is
static, with ideal supplies on the TopMetal1 pins, so the top's grid adds to it. DRC treats the SRAM
as a black box and did not check density. Three crossings (``tbl_data``, the commit transfer
register and ``lane_id``) are taken on their written reasons. The SRAM timing comes from the kit's
Liberty views, so the slack figures are estimates in the sense of the specification.

Rerun with the new bench
------------------------

The lane was rebuilt from a clean build folder on a new machine and came out identical (the same
checksums of its final database, netlist, GDS and views). A first run on it failed gatesim only
because the bench was being edited while the run built it::

    error synth/build: the bench does not build: %Error: tb/moira_duc_tb.sv:1613:18: Can't find
    definition of variable: 'frame'

Once the ``after_reset`` run's new steps were in place (commit ``d846c1d``), the run gave SIGNOFF
PASS with 29 checks, setup +0.4231 ns and hold +0.0541 ns. Its mutant draw kept three survivors,
the byte counter of ``ring_frame.sv``, ``u_mixer.sine_low_e12`` and ``u_farrow.u_quadrature.a2_e4``,
each never reset, which cannot reach a port under a legal reset.

.. image:: images/duc_lane_route3.png
