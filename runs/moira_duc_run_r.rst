Top level: run R, fixes at the stage that causes them
=====================================================

Run Q signed off with an ECO stage that named cells and nets of its own repaired database: the
lane clock pins of lanes 0 and 3 moved off one leaf buffer, a 4x buffer after each of three 1x
``o21ai`` gates, a delay cell after every lane's ``scan_out[0]``, and repeaters on bus spans over
500 um. Run R moves each of these to the stage that causes it and gives the ECO stage only what it
can find by query. It runs in a trial build folder of its own (eight threads) over lane route 5,
whose views are unchanged, so run Q's flow and databases stay as they were. Its flow was on the
branch ``trial-r``, which was held only on the build machine and is not in the repository.

Changes
-------

=================================== ============================================= ==============================================
Class                               Run Q                                         Run R
=================================== ============================================= ==============================================
Lane clock pins                     ECO: lanes 0 and 3 moved off a leaf that       Clock stage: an H-shaped branch for each
                                    drove both over 1.1 mm, buffers chosen by      clock along the south channel, one driver
                                    trial                                          beside each pin, hung where the lanes'
                                                                                   registers meet the top's mean arrival
Register tree's first split         through the gather column                      the gather column, window launch registers,
                                                                                   reciprocal and resampler on one subtree
                                                                                   (1,267 registers); each SRAM pin channel's
                                                                                   plain registers on a subtree of their own
                                                                                   (560 each)
Synchronous reset of the banks      ``u_core_reset.stage2`` into every bank's      a registered copy beside each bank (RTL)
                                    control registers, -1.31 ns at global route
Weak drivers on long wires          ECO: a 4x buffer after three named gates       placement repair at 0.75 ns of slew and 400 um
                                                                                   of wire
Bus spans over 500 um               ECO, 4 spans                                   placement repair at 400 um; the ECO stage
                                                                                   keeps the span query
Lane scan output hold budget        ECO: a delay cell after each ``scan_out[0]``   none: the lanes' registers now arrive at the
                                                                                   top's mean, so the budget holds from the
                                                                                   lane's own clock-to-output
=================================== ============================================= ==============================================

The ECO stage's second run was tried on run Q's repaired database, which the old stage had already
given its repeaters: ``tests/eco/second_run.sh`` printed ``eco: 0 bus spans over 500 um`` and wrote
a database with the same MD5 (``3b1136c0...``), so it passed. Run R has not reached its ECO stage,
so the check has not run on run R's own output, and ``tests/eco/bad_input.sh`` has not run either.

The lane is lane route 5 as before, and its views came out byte for byte the same. Its sign-off
ran again in the trial folder, because the bench and the top's RTL are among its inputs, and gave
``SIGNOFF PASS duc_lane: 29 passed`` with the outline goal among them.

Lane clock arrivals
-------------------

``flow/scripts/lane_clocks.tcl`` adds to each lane pin's clock arrival the mean register arrival
that the lane's timing view states (``duc_lane_<corner>.clocks``), and reports the four lanes
against the top's own mean. Figures in ns:

======================= ================== ================== ================== ==================
Database                core_clk slow      core_clk fast      ring_clk slow      ring_clk fast
======================= ================== ================== ================== ==================
run Q, final, flow SPEF top 4.084, lanes   top 2.043, lanes   top 2.288, lanes   top 1.095, lanes
                        3.218 to 3.306,    1.525 to 1.595,    1.868 to 2.067,    0.907 to 0.964,
                        spread 0.088       spread 0.069       spread 0.199       spread 0.057
run R, clock stage,     top 4.323, lanes   top 2.308, lanes   top 2.446, lanes   top 1.316, lanes
placement estimate      4.331 to 4.335,    2.417 to 2.420,    2.541 to 2.544,    1.370 to 1.373,
                        spread 0.004       spread 0.003       spread 0.003       spread 0.003
======================= ================== ================== ================== ==================

The bus plan's lane clock skew allows 0.05 ns. In run Q the lanes' core registers arrived about
0.8 ns before the top's at the slow corner. The ``ring_clk`` branch hangs on the ring tree's root
buffer, its earliest node, which leaves the lanes' ring registers about 0.1 ns behind the top's.

First trial: -4.65 ns at global routing
---------------------------------------

With the lane branches, the column subtree, the bank reset copies and the placement repair limits,
global routing read -4.65 ns (TNS -187.2 ns) and hold -2.14 ns, against -1.31 ns in run Q. The worst
path ran from ``u_segment.capture[129]`` (bank 2, lower pin channel) into the window registers::

     2    0.600    0.154    1.685    5.223 ^ clkbuf_3_0_4_core_clk_regs/X (sg13g2_buf_16)
     3    0.071    0.111    1.423    6.646 ^ clkbuf_4_0_0_core_clk_regs/X (sg13g2_buf_16)
     ...
                   0.044    0.005    7.222 ^ u_segment.capture[129]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     2    0.802    4.621    2.287    9.509 ^ u_segment.capture[129]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    0.049    0.318    4.540   14.049 ^ place15185/X (sg13g2_buf_2)

The tree builder had put ``clkbuf_3_0_4_core_clk_regs`` in the upper pin channel (y = 1,077 um)
between two buffers in the lower one (y = 616 um), so its input and output nets each crossed the
back-to-back bank rows 1 and 2, which the global router can only pass round the array's east side,
about 3 mm each. The capture register's output net did the same to reach a window selection cell
that placement had put in the upper channel. The run was stopped at global routing.

Second trial: a channel between the bank columns
------------------------------------------------

The second trial left 29.76 um between the two bank columns, so that nets could pass from one pin
channel to the other without going round the array, and hung the plain registers of each pin
channel on a subtree built inside that channel. Global routing stopped with 4,480 gcells over
capacity (2,473 horizontal, 2,007 vertical), every one of them over rows 1 and 2 between x = 400
and 1,400 um. The nets that had gone round the array now all took the channel and spilled onto the
banks, where no track is free. The floorplan went back to abutting columns.

Third trial: global routing
---------------------------

The third trial keeps the pin channels' subtrees and the abutting bank columns. At the clock stage
it read setup +0.13 ns and hold +0.03 ns (run Q: +0.10 and +0.08 ns). At global routing:

===================================== ================ ================ ================
Global routing, flow extraction       Run Q            Run R, trial 1   Run R, trial 3
===================================== ================ ================ ================
gcells over capacity                  0                0                0
setup (TNS)                           -1.31 (-35.21)   -4.65 (-187.18)  -0.53 (-6.35)
failing of 50 listed endpoints        50               50               35
hold                                  -0.82            -2.14            -1.09
worst path                            bank 6 reset     capture into     ``p_rem[0]`` into
                                      into its address window register  ``offsets[7]``
===================================== ================ ================ ================

The aim was setup within 5% of the period (-0.43 ns) before any repair after routing. The third
trial comes to 6.1%. Its worst path launches from the resampler's ``p_rem[0]`` on the column
subtree at 4.67 ns and is captured at ``u_segment.offsets[7]`` at 3.91 ns: the read offsets, and the
ingress's ``accepted_count``, are outside the subtree's selection, so they see the subtree's 0.76 ns
of lateness. The gather's products (-0.50 ns) and the resampler's lane remainders (-0.36 ns) make
up most of the rest. The bank reset path has gone from the list.

Third trial: the first repair round
-----------------------------------

Detailed routing of the third trial ended with no violation (16,510 at its first iteration, 0 at
its sixth), and the first repair round read setup -0.70 ns (TNS -17.29 ns) and hold -1.40 ns on the
extracted wires, against run Q's -2.02 ns and -0.59 ns. Its hold repair found 963 endpoints (run Q:
857) and inserted 1,495 buffers, and still left -0.611 ns. The round changed 1,952 cells and 3,701
nets (run Q: 1,326 and 2,677), and their incremental detailed routing did not converge:

========= ======================= =======================
Iteration Run Q, first round      Run R, first round
========= ======================= =======================
0         12,544                  43,683
1         2,038                   22,935
2         1,888                   18,786
3         31                      16,430 at 90%
========= ======================= =======================

The run was stopped after 40 minutes of that routing. The hold misses are the scan hops and the
holding-row paths from the capture and write data registers into the holding registers: at the
fast corner ``u_segment.capture[143]`` arrives at 1.99 ns on the lower pin channel's subtree, and
``u_segment.hold_data[143]`` at 3.69 ns. At the clock stage, on the placement estimate, the two
arrive at 2.205 and 2.447 ns. The holding register's gate hangs on ``clkbuf_4_0_0_core_clk_regs``
in the lower channel, which the tool's tree feeds through ``clkbuf_3_0_4_core_clk_regs`` in the
upper channel: two nets across the back-to-back bank rows, each routed round the array. The pin
channels' own subtrees had taken their plain registers off those nodes, but 6 clock nets still
had pins in both channels at the clock stage (run Q: 6), among them the column subtree's, some of
whose registers placement had put in the pin channels.

Fourth trial: the pin channels walled off in the clock stage
------------------------------------------------------------

The fourth trial names a zone for each pin channel in the top's clock stage. A tap, gate or subtree
root hangs only on a tree node whose buffers from the port lie outside the other channel, the
subtrees are built before the bank taps and the gates are scheduled, and column registers that
placement put in a pin channel join that channel's subtree. Placement is the third trial's.
At the clock stage it read setup -0.08 ns and hold +0.09 ns, and 3 clock nets still had pins in
both channels: two nets of the tool's tree (``clkbuf_1_0_2_core_clk`` and
``clkbuf_3_2_1_core_clk_regs``, each from a buffer in the lower channel to one in the upper), and
bank 2's tap, on which the gates of the holding registers of banks 2 and 4 hung. That tap stood on
the bank's edge at the time, outside either zone, so the filter let bank 4's gate reach it from
the other channel. At global routing:

===================================== ================ ================
Global routing, flow extraction       Run R, trial 3   Run R, trial 4
===================================== ================ ================
gcells over capacity                  0                0
setup (TNS)                           -0.53 (-6.35)    -0.64 (-8.58)
failing of 50 listed endpoints        35               37
hold                                  -1.09            -1.52
worst hold path                       ``capture[143]`` ``pin_data[53]``
                                      into             into
                                      ``hold_data``    ``hold_data``
===================================== ================ ================

The worst hold path launches from the ingress's ``pin_data[53]`` at 1.79 ns and is captured at bank
4's ``hold_data[309]`` at 3.94 ns (fast corner). The run was stopped at global routing.

Fifth trial: the zones reach into the bank rows
-----------------------------------------------

Each channel's zone now reaches 10 um into the back-to-back rows, so that a tap at a bank's clock
pin belongs to the channel that its pin faces.
At the clock stage it read setup -0.08 ns and hold +0.09 ns, and the gates of banks 2 and 4 hang
on nodes of their own channels. Two nets of the tool's tree still cross the rows
(``clkbuf_1_0_2_core_clk`` and ``clkbuf_3_2_1_core_clk_regs``). At global routing:

===================================== ================ ================ ================
Global routing, flow extraction       Run R, trial 3   Run R, trial 4   Run R, trial 5
===================================== ================ ================ ================
gcells over capacity                  0                0                0
setup (TNS)                           -0.53 (-6.35)    -0.64 (-8.58)    -0.68 (-11.22)
failing of 50 listed endpoints        35               37               40
hold                                  -1.09            -1.52            -0.20
worst register hold                   -1.09            -1.52            -0.10
===================================== ================ ================ ================

Hold at global routing is now better than run Q's (-0.82 ns). The worst hold is at the ring output
ports (-0.20 ns), and the worst register hold is ``u_segment.row_a[1]`` at -0.10 ns. Setup lost
0.15 ns against the third trial: the gather's products (-0.68 ns), the read offsets (-0.64 ns) and
bank 6's ``hold_data[408]`` (-0.64 ns) lead the list, 0.25 ns over the aim of -0.43 ns.

The fifth trial went on through detailed routing (15,175 violations at its first iteration, 0 at
the end) and its first repair round, which read setup -0.77 ns (TNS -12.32 ns) and hold -0.05 ns
on the extracted wires, against the third trial's -0.70 and -1.40 ns and run Q's -2.02 and
-0.59 ns. It found 285 hold endpoints (third trial 963, run Q 857), inserted 272 hold buffers,
changed 569 cells and 1,258 nets (run Q: 1,326 and 2,677), and its incremental routing converged
as run Q's did (11,286, 1,565, 1,357, 0 violations), with one antenna net left for the next round.
The second round then read setup -1.68 ns (TNS -23.37 ns) and hold +0.11 ns before repairing, with
one slew miss of 3.35 ns at ``wire20253/A``, where run Q's second round read -0.32 ns: the first
round's edits are timed without wires until the next round extracts them, as the README's known
weaknesses say. The second round changed 63 cells and 173 nets, routed them with no violation and
no antenna net left, and the third round read setup -0.71 ns (TNS -3.80 ns) and hold +0.13 ns before
repairing (run Q: -0.24, -0.31 and +0.15 ns). The run was stopped there, at the end of the session
that ran it. The rounds close setup slowly because their setup repair sizes cells and swaps pins
but does not buffer, so the 0.71 ns left after two rounds is not likely to close in two more, and
the ECO stage no longer has the named edits that closed run Q's last paths. The setup paths of the
fifth trial at global routing (the products, the read offsets and the holding registers) are where
the next trial has to gain.

Fifth trial to the finish
-------------------------

The fifth trial's database was taken on from its second repair round in the next session, by
``make build/moira_duc/6_final.odb`` at the same commit. The third round read setup -0.71 ns before
repairing and sized 21 cells up; the fourth read -0.16 ns (TNS -0.20 ns, 11 endpoints) and hold
+0.15 ns and sized 4. The ECO stage found ``eco: 0 bus spans over 500 um`` and wrote its input
unchanged. The finish stage's extraction read setup +0.25 ns and hold +0.13 ns. The jump from the
fourth round's -0.16 ns to +0.25 ns is the rounds' own parasitics, which are the extraction scaled
for each corner, against the finish stage's extraction at both corners; sign-off's figures decide.

The project's checks on that database (``tests/signoff.sh``'s steps, run one by one):

========================= ===========================================================================
Check                     Result
========================= ===========================================================================
scan, both levels         passed
cross-checks, latency     passed, on the RTL and on the final netlists
bus plan, lane            passed
bus plan, top             failed: 102 of 105; a ``lane_ctl`` repeater of the repair rounds,
                          ``wire20968``, stands at (2,802, 57) um in the channel between lanes 0
                          and 1, where the plan allows none
ECO second run, bad input passed
lane clocks               ``core_clk`` spread 0.016 ns slow, 0.018 ns fast; ``ring_clk`` 0.062 ns
                          slow, 0.060 ns fast, over the bus plan's 0.05 ns. The script reported
                          the spread without judging it; judged, it fails
floorplan, both levels    passed
========================= ===========================================================================

The top's sign-off (``signoff run signoff/moira_duc.toml -j 4``) failed its clocks step::

    FAIL  clocks       15 of 16 items passed, 796 s
        fail port_skew/func/slow_1p08V_125C/core_clk: 0.50705 ns (at most 0.5),
        u_segment.u_ingress.accepted_count[12]$_DFFE_PN0P_/CLK at 4.611, mean 4.104; 1 of 147 port registers over

and passed design, size, structure, equiv, crossings, parasitics, electrical, slack, bench,
corners, routing, constrained, exceptions, sdc, antenna, placement, power, coverage, grid, rtl,
ir, lvs, macros and gatesim. It was stopped then, with its drc and mutant steps unfinished, and the
flat timing, antenna and ``make handoff`` steps were not run. Run R's fifth trial is therefore not
signed off, and run Q's flow stays.

The ``ring_clk`` branch is built like the ``core_clk`` branch and its nets are routed straight on
Metal3 in the south channel, but its west pair node's input arrives 0.036 ns after the east one's,
and the west pin drivers another 0.017 ns after the east ones: the branch's root net carries
0.210 pF in the flow's extraction, against 0.154 pF for ``core_clk``'s, from the wires beside it in
the south channel's west half.

.. image:: images/moira_duc_run_r5_cts.png

The picture is the fifth trial's clock stage image, reduced to 826 pixels wide and 64 colours with
ImageMagick's ``convert``.
