Moira-DUC integration notes
===========================

Moira-DUC is delivered as one hard block, ``moira_duc``, of 5,049.60 by 1,693.44 um, which contains
four instances of the hard partition ``duc_lane``. You integrate the top as a macro. The partition
is needed only for flat timing and for tools that descend into the top. The files that go with
both levels are listed in the document Hand-off views. Every figure below comes from top run Q and
lane route 5, both with SIGNOFF PASS, and run Q's figures were rebuilt identical by the clean
checkout of commit ``ff5dbb1``. The hand-off views are those of top run T, which is run Q's layout
with seven cells added to the status loop of the top's ring node. Run T's sign-off, flat timing and
IR figures equal run Q's, but for the top's worst hold at the fast corner, +0.145 ns in sign-off
against +0.156 ns, now on the scan hop between the two status copy registers. Timing and power
figures rest on the SRAMs' Liberty views and are estimates.

Pins
----

The signal pins stand on three edges of the die, 0.20 um wide and 0.72 um deep, at a pitch of at
least 2.1 um. The 45 south pins lie under the lanes, between x = 2,077 and 4,387 um.

============== ==================================================== ===== ========= ==========================
Group          Ports                                                Edge  Layer     Position (um)
============== ==================================================== ===== ========= ==========================
Input stream   ``iq_valid``, ``iq_data[63:0]``, ``iq_ready``        west  Metal3    y = 341.8 to 478.5
DAC port       ``dac_data[63:0]``, ``dac_frame``                    east  Metal3    y = 1,316.2 to 1,450.8
Clocks         ``core_clk``, ``ring_clk``                           south Metal4    x = 2,103.8 and 2,108.6
Resets         ``core_rst_n``, ``ring_rst_n``                       south Metal4    x = 2,168.5 and 2,211.7
Ring in        ``ring_in_data[7:0]``, ``ring_in_frame``             south Metal4    x = 2,077.3 to 2,101.5
Ring out       ``ring_out_data[7:0]``, ``ring_out_frame``           south Metal4    x = 4,326.1 to 4,386.3
Trigger        ``trigger``                                          south Metal4    x = 2,086.9
Test           ``test_mode``, ``scan_en``                           south Metal4    x = 2,113.3 and 2,110.9
Scan           ``scan_in[9:0]``, ``scan_out[9:0]``                  south Metal4    x = 2,098.9 to 4,379.1
Supply         ``VDD``, ``VSS``                                     face  TopMetal2 23 straps each, see Power
============== ==================================================== ===== ========= ==========================

Port drivers and loads
----------------------

The top's SDCs still drive every input with a ``sg13g2_buf_4`` and load every output with 10 fF, the
floor of the sign-off configuration. The table below derives each interface's driver and load from
the place where the chip joins it, and these go into the constraints with the next run of the top's
flow, since a change of the constraints rebuilds the top from its floorplan. The host receiver
stands beside the west edge. The DAC link serializer lies across the die, so the DAC
port is reached through the chip's repeaters at the bus plan's spacing of 500 um, and the top sees
the nearest repeater and the wire up to it. The ring, the trigger, the resets and the test pins are
taken as joined the same way, because their far ends are not placed yet. Wires are taken at the
flow platform's nominal capacitance (Metal3 0.183 fF/um, Metal4 0.166 fF/um), and pins at the
kit's largest capacitance of any corner. An input's load is the wire that its driver sees besides
the top's own net.

=============== =================================== ============================ ================ ===================== =======
Interface       Ports                               Driver                       Wire             Receiver pin          Load
=============== =================================== ============================ ================ ===================== =======
Clocks          ``core_clk``, ``ring_clk``          the chip's last clock        100 um Metal4,   the top               17 fF
                                                    buffer, ``sg13g2_buf_4``     16.6 fF
Input stream    ``iq_valid``, ``iq_data``           the receiver's port buffer,  100 um Metal3,   the top               19 fF
                                                    ``sg13g2_buf_4``             18.3 fF
Input stream    ``iq_ready``                        the top's ``sg13g2_buf_4``   100 um Metal3,   the receiver's port   23 fF
                                                                                 18.3 fF          buffer, 4.0 fF
DAC port        ``dac_data``, ``dac_frame``         the top's ``sg13g2_buf_4``   500 um Metal3,   first repeater,       96 fF
                                                                                 91.4 fF          ``sg13g2_buf_4``,
                                                                                                  4.0 fF
Ring in         ``ring_in_data``, ``ring_in_frame`` last repeater,               500 um Metal3,   the top               92 fF
                                                    ``sg13g2_buf_4``             91.4 fF
Ring out        ``ring_out_data``,                  the top's ``sg13g2_buf_4``   500 um Metal3,   first repeater,       96 fF
                ``ring_out_frame``                                               91.4 fF          4.0 fF
Trigger, resets ``trigger``, ``core_rst_n``,        last repeater,               500 um Metal3,   the top               92 fF
                ``ring_rst_n``                      ``sg13g2_buf_4``             91.4 fF
Test            ``test_mode``, ``scan_en``,         last repeater,               500 um Metal3,   the top               92 fF
                ``scan_in``                         ``sg13g2_buf_4``             91.4 fF
Test            ``scan_out``                        the top's ``sg13g2_buf_4``   500 um Metal3,   first repeater,       96 fF
                                                                                 91.4 fF          4.0 fF
=============== =================================== ============================ ================ ===================== =======

Your driver must be at least as strong as the one in the table, and your load no larger. The top's
clock pins themselves carry 170 to 201 fF (see Clocks), so a ``sg13g2_buf_4`` gives ``core_clk`` a
slew of 0.33 ns at the pin at the slow corner. The receiver must not drive ``iq_valid`` from a bare
1x register. The top's own ``iq_valid`` net carries 58 fF at the slow corner before its first
buffer, and a driver as strong as ``sg13g2_buf_1`` misses setup there by 0.027 ns with the kit's
Liberty, where one as strong as ``sg13g2_buf_2`` meets it by 0.201 ns. The resistance of your
wires is left out of the loads and belongs to your share of each budget.

Static timing of run Q's final netlist with the sign-off command's parasitics, the lanes' timing
views and the kit's cell Liberty gives the worst slack at the top's ports in func mode as below,
with the constraints' drivers and loads, then with the derived ones. The figures are estimates,
because they rest on the SRAMs' Liberty views and on a layout made for the old loads.

================== =============== =============== =============== ===============
Ports              Setup, slow     Setup, fast     Hold, slow      Hold, fast
================== =============== =============== =============== ===============
input stream in    0.354, 0.317    2.899, 2.883    0.536, 0.565    0.131, 0.141
``iq_ready``       2.732, 2.715    3.890, 3.882    1.390, 1.404    0.456, 0.463
DAC port           1.720, 1.600    2.285, 2.234    0.539, 0.631    0.243, 0.283
ring in            19.237, 19.037  21.802, 21.725  0.442, 0.589    0.104, 0.160
ring out           21.891, 21.789  22.840, 22.792  0.880, 0.973    0.319, 0.358
``trigger``        2.464, 2.290    3.877, 3.800    1.206, 1.378    0.445, 0.505
resets (bound)     8.305, 8.107    8.531, 8.454    none            none
scan in            4.206, 4.010    5.550, 5.471    0.663, 0.810    0.243, 0.299
scan out           4.640, 4.524    5.627, 5.578    1.052, 1.145    0.420, 0.459
worst port         0.354, 0.317    2.285, 2.234    0.442, 0.565    0.104, 0.141
================== =============== =============== =============== ===============

The worst port setup path runs from ``iq_valid`` into the ``iq_ready`` register at the slow corner
and from ``dac_data[9]`` at the fast corner. The heavier loads and the input wire make every hold
figure larger, so the old figures stand for a chip that drives harder or loads less than the
table. In shift mode the worst port setup moves from 14.943 to 14.823 ns at the slow corner, and
hold is as in func mode. Read with the flow platform's cell Liberty, which the sign-off command
uses, the same netlist gives 0.459 and 0.421 ns for the worst port setup at the slow corner, and
the whole top's worst setup at the slow corner (+0.348 ns) and worst hold at the fast corner
(+0.156 ns, derived drivers and loads) equal run Q's sign-off figures. The input hold of ``ring_in_data[3]``
at the fast corner reads 0.130 ns there with the old constraints against sign-off's 0.181 ns, a
difference whose cause was not found.

Port budgets
------------

The top's port budgets are fractions of the period of the port's clock, counted from the mean
arrival of that clock at the top's port registers. Every minimum delay is 0. In shift mode the same
fractions apply to the 50 ns period of both clocks.

================================= ============ ================= =================
Ports                             Clock        Input delay (ns)  Output delay (ns)
================================= ============ ================= =================
``iq_valid``, ``iq_data``         ``core_clk`` 45%, 3.906
``iq_ready``                      ``core_clk``                   45%, 3.906
``dac_data``, ``dac_frame``       ``core_clk``                   65%, 5.642
``trigger``                       ``core_clk`` 40%, 3.472
``ring_in_*``                     ``ring_clk`` 50%, 25.0
``ring_out_*``                    ``ring_clk``                   50%, 25.0
even ``scan_in``, ``scan_out``    ``core_clk`` 20%, 1.736        25%, 2.170
odd ``scan_in``, ``scan_out``     ``ring_clk`` 20%, 10.0         25%, 12.5
================================= ============ ================= =================

The DAC port's 65% leaves 3.04 ns after the clock reaches the DAC retiming registers, which stand
at the east edge on a short branch of the tree. The scan budgets are small because the lanes' own
scan ports take 40% and the top's wires to them lie between. The resets are asynchronous and are
bounded by one period of their clock from the pin, with no hold relation. The lanes' own budgets,
their derivation and their flat margins are in the bus plan, section Partition port budgets.

Clocks
------

Both clocks enter at the south edge and are asynchronous to each other. Each level's timing view
gives the insertion delay from its clock pin to its earliest and its latest sink for a rising edge,
and the pin capacitance that your clock driver sees.

========= ============== ====================== ============== ============== ==============
Level     Clock pin      Pin capacitance (fF),  Slow (ns)      Typical (ns)   Fast (ns)
                         slow, typical, fast
========= ============== ====================== ============== ============== ==============
top       ``core_clk``   170.5, 173.0, 176.1    1.611 to 4.855 1.078 to 3.526 0.781 to 2.756
top       ``ring_clk``   195.2, 197.7, 200.8    0.738 to 2.258 0.541 to 1.561 0.427 to 1.173
lane      ``core_clk``   185.5, 187.9, 191.0    0.535 to 1.388 0.357 to 0.912 0.262 to 0.667
lane      ``ring_clk``   76.6, 79.1, 82.2       0.728 to 0.875 0.476 to 0.580 0.329 to 0.410
========= ============== ====================== ============== ============== ==============

Balance each clock to the mean arrival at the top's port registers, because every port budget
counts from that arrival. The sign-off command's clock check gives that mean and the farthest port
register from it (run Q and lane route 5, limits 0.5 ns on ``core_clk`` and 1.5 ns on
``ring_clk``):

========= ============== ================== ================== ================== ================
Level     Clock          Slow (ns)          Typical (ns)       Fast (ns)          Port registers
========= ============== ================== ================== ================== ================
top       ``core_clk``   4.232, 0.364       2.781, 0.240       1.962, 0.168       147
top       ``ring_clk``   2.361, 0.239       1.527, 0.179       1.058, 0.139       65
lane      ``core_clk``   1.639, 0.124       1.038, 0.080       0.714, 0.055       241
lane      ``ring_clk``   0.996, 0.047       0.638, 0.031       0.430, 0.023       65
========= ============== ================== ================== ================== ================

Each cell gives the mean arrival and the largest distance of a port register from it. At the top
the farthest ``core_clk`` port register is ``iq_ready``, early by 0.364 ns at the slow corner, and
the farthest ``ring_clk`` one is ``u_ring.pending``. These figures were read with a
``sg13g2_buf_4`` at each clock pin and no wire, and the 17 fF of derived wire moves the top's mean
arrival of ``core_clk`` by 0.030 ns at the slow corner.

Resets
------

Both resets are asserted asynchronously and released through two stages of their own clock in the
top and one more stage in each lane, so all four lanes leave reset one cycle after the top. Hold
``test_mode`` low in functional operation, because a high ``test_mode`` passes the pin resets
through every stage for scan.

============== ============================ ==========================================================
Reset          Minimum length               Effect when asserted alone
============== ============================ ==========================================================
``core_rst_n`` 4 core cycles (34.7 ns)      Stops playback, clears the data path, the NCO, the
                                            committed registers, STATUS.UNDERFLOW and the core side of
                                            the commit and table handshakes, and flushes the ingress,
                                            with ``iq_ready`` at 0. Staging registers, transfer
                                            registers, the segment memory and the NCO tables keep
                                            their contents, and a request that is still high at the
                                            release is served again with the same data. The status
                                            loop keeps running, and STATUS.PLAYING and
                                            STATUS.UNDERFLOW read 0 while CORE_READY is 0.
``ring_rst_n`` 8 ring cycles (400 ns)       Clears the ring pipeline, the staging registers and the
                                            ring side of every handshake, and loses a frame in
                                            flight. Playback, the committed registers and the NCO
                                            tables are not affected. It also clears
                                            STATUS.CORE_READY of every node and the top's PLAYING
                                            and UNDERFLOW copies until they are renewed, so a STATUS
                                            read in the first frame after the reset can return 0 in
                                            them.
============== ============================ ==========================================================

The ring reset's length covers the core side of a handshake, which drops its acknowledge within 3
core cycles of seeing the request low. After ``core_rst_n`` rises, ``trigger`` is sampled and
``iq_ready`` can rise from the third rising edge of ``core_clk``. After ``ring_rst_n`` rises, the
ring takes frame bytes from the third rising edge of ``ring_clk``.

Power
-----

============= ============================================= ================================================
Level         Supply pins                                   Grid
============= ============================================= ================================================
top           ``VDD`` and ``VSS``, 23 straps each on        Metal1 rails, TopMetal1 and TopMetal2 straps
              TopMetal2, 2.2 um wide, running east and      2.2 um wide at a pitch of 75.6 um, and Metal5
              west across the whole core                    straps 2.0 um wide at 30.24 um over the segment
                                                            banks, joined to their Metal4 supply pins
lane          ``VDD`` 9 and ``VSS`` 10 straps on            Metal1 rails, TopMetal1 straps 2.2 um wide at
              TopMetal1, 2.2 um wide, running north and     75.6 um, and Metal5 straps 2.0 um wide at
              south over the full height                    15.12 um over the NCO SRAM, joined to its Metal4
                                                            pins
============= ============================================= ================================================

The top joins the lanes' TopMetal1 straps from its TopMetal2 straps. Connect the chip's supply to
the top's TopMetal2 straps.

The sign-off command measures each level's static IR drop with ideal supplies at that level's own
supply pins. Each figure is therefore the drop inside that level alone, against its share of the
3% that the specification allows a rail inside the block:

========= ====== ================== ======= ===================================
Level     Rail   Static IR drop     Share   Run
========= ====== ================== ======= ===================================
top       VDD    0.188% (2.26 mV)   1.0%    run Q, clean checkout of ``ff5dbb1``
top       VSS    0.134% (1.61 mV)   1.0%    run Q, clean checkout of ``ff5dbb1``
lane      VDD    0.115% (1.38 mV)   2.0%    lane route 5
lane      VSS    0.076% (0.91 mV)   2.0%    lane route 5
========= ====== ================== ======= ===================================

A lane register sees at most the sum of both levels, 0.30% on VDD and 0.21% on VSS. The drop in
your grid up to the top's TopMetal2 straps comes on top of these figures, because the sign-off
held every pin shape at the supply over its whole length.

Keep-outs
---------

The top's abstract obstructs every layer from Metal1 to TopMetal2 over the full width and from
y = 0 to 1,686.51 um, so no wire of yours may cross the block. The northernmost 6.9 um of the
outline are left unobstructed. Place your repeaters, the host receiver's port buffers and your
last clock buffer outside the outline, within the distances of the table in Port drivers and
loads.

Test
----

The block has ten scan chains. Chains 2k and 2k+1 run through lane k's ``core_clk`` and
``ring_clk`` flip-flops, chain 8 through the top's ``core_clk`` flip-flops and chain 9 through its
``ring_clk`` flip-flops. Shift at 50 ns on both clocks with ``scan_en`` and ``test_mode`` high.

Timing views and Liberty
------------------------

Each timing view is written from the level's routed database with one corner loaded, so that the
fast view cannot take the slow clock-to-output. It is also written without the ports' driving
cells, because the timing model would count a port's driver into every arc from that port, the
clock port's too, and your own timing counts the driver again. Written with the drivers, the top's
fast view of run Q gave ``dac_frame`` a clock-to-output about 0.1 ns later (2.46 against 2.36 ns)
and a clock tree path of 0.87 against 0.78 ns, which would have hidden that much hold at your
level.

============= ===================================== ===================================== ==============================
Timed by      Cell Liberty                          SRAM and lane views                   Parasitics
============= ===================================== ===================================== ==============================
timing views  the kit's ``sg13g2_stdcell``,         the kit's SRAM Liberty, and in the    the flow's extraction at
              revision 0.1.4                        top's views the lane's views          nominal RC, one file for all
                                                                                          corners
sign-off      the flow platform's copy,             the platform's copy of the segment    its own extraction, RC times
              revision 0.1.3                        SRAM view, the kit's NCO SRAM view    1.12 at slow and 0.88 at fast
                                                    and the lane's views
============= ===================================== ===================================== ==============================

The corners are 1.08 V and 125 C (slow), 1.20 V and 25 C (typical) and 1.32 V and -40 C (fast),
where the SRAMs' fast view is at -55 C. The two copies of the cell Liberty differ slightly in pin
capacitances and limits, and the kit's delays are longer on the top's worst paths. Run Q's worst
setup reads +0.38 ns in the flow (kit's Liberty, nominal RC), +0.348 ns in sign-off and +0.055 ns
in flat timing (kit's Liberty with sign-off's parasitics). At the top's ports the kit's copy reads
the worst setup 0.10 ns lower than the platform's copy. Your timing with these views therefore
sees the kit's delays with nominal wires, while the block was signed off with the platform's
delays and wires 12% heavier at the slow corner.

Open points
-----------

- The drivers and loads of the table stand for a chip that is not yet placed: the host receiver
  within 100 um of the west pins, repeaters every 500 um, and the last clock buffer within 100 um
  of the clock pins. Your floorplan must confirm them.
- The derived drivers and loads are not in the constraints yet. Every run so far, lane route 5
  among them, was built and signed off with a ``sg13g2_buf_4`` at every input and 10 fF at every
  output, and the derived ones were timed on run Q's netlist with static timing alone.
- The IR drop of your grid along the top's 5 mm TopMetal2 straps has not been analysed, and only
  static IR drop was checked.
