Moira-DUC integration notes
===========================

Moira-DUC is delivered as one hard block, ``moira_duc``, that contains four instances of the hard
partition ``duc_lane``. You integrate the top as a macro. The partition views are needed only for
flat timing and for tools that descend into the top.

Views
-----

``make views`` builds the hand-off views of both levels under ``build/``. Nothing in this list is
committed, because every file is rebuilt from the RTL and the flow scripts.

================== ========================================== ==========================================
View               Top                                        Partition
================== ========================================== ==========================================
Layout             ``moira_duc/6_final.gds``                  ``duc_lane/6_final.gds``
Abstract           ``moira_duc/views/moira_duc.lef``          ``duc_lane/views/duc_lane.lef``
Timing             ``moira_duc/views/moira_duc_CORNER.lib``   ``duc_lane/views/duc_lane_CORNER.lib``
Netlist            ``moira_duc/6_final.v``                    ``duc_lane/6_final.v``
Parasitics         ``moira_duc/6_final.spef``                 ``duc_lane/6_final.spef``
Constraints        ``flow/constraints/moira_duc.MODE.sdc``    ``flow/constraints/duc_lane.MODE.sdc``
================== ========================================== ==========================================

CORNER is ``slow``, ``typ`` or ``fast``, and MODE is ``func`` or ``shift``. ``make views`` writes
both levels' views from their routed databases. Both levels give SIGNOFF PASS (top run Q and lane
route 5, see the README).

Each timing view is written in a session with one corner loaded. With several corners loaded, the
fast view would get the slow clock-to-output and hide hold misses above it. Each view is also
written without the ports' driving cells, which the constraints give for the block's own runs:
the timing model would count a port's driver into every arc from that port, the clock port's
too, and the chip's own timing counts its driver a second time. Written with the drivers, the
top's fast view of run Q gave clock-to-output about 0.1 ns later (2.46 against 2.36 ns at
``dac_frame``) and a clock tree path of 0.87 against 0.78 ns, which would have hidden that much
hold at the level above. The timing views are estimates, because they rest on the SRAMs' Liberty
views.

Clocks and resets
-----------------

Both clocks enter at the south edge. ``core_clk`` must be balanced to the mean arrival at the
block's port registers, because every port budget counts from that arrival. In particular the DAC
port's 65% output delay leaves 3.04 ns after the clock reaches the DAC retiming registers, which
stand at the east edge on a short branch of the tree. ``ring_clk`` is asynchronous to ``core_clk``.

The resets are asserted asynchronously and must stay low for at least 4 core cycles
(``core_rst_n``) and 8 ring cycles (``ring_rst_n``). Hold ``test_mode`` low in functional operation
and high during scan.

Power
-----

The top's grid carries VDD and VSS on TopMetal1 and TopMetal2. Connect the supply on the TopMetal2
straps. The static IR drop budget is 1.0% inside the top and 2.0% inside each partition, so the
chip's own grid must hold its drop to the block's edge within what remains of its budget.

Test
----

The block has ten scan chains. Chains 2k and 2k+1 run through lane k's ``core_clk`` and
``ring_clk`` flip-flops, chain 8 through the top's ``core_clk`` flip-flops and chain 9 through its
``ring_clk`` flip-flops. Shift at 50 ns on both clocks with ``scan_en`` and ``test_mode`` high.
The scan pins are budgeted at 20% of their clock's period for input delay and 25% for output
delay, because the lanes' own scan ports take 40% and the top's wires to them lie between.
