Top level: run S, the clock tree and the long nets at their causes
===================================================================

Run R's fifth trial reached the finish stage without a named edit, but its sign-off failed the
port skew of ``accepted_count[12]`` by 7 ps, the bus plan check found a ``lane_ctl`` repeater in the
channel between lanes 0 and 1, and the ``ring_clk`` lanes spread over 0.062 ns (see
``moira_duc_run_r.rst``). Its global routing read -0.68 ns against the aim of -0.43 ns. Run S reads
run R's fifth trial for the causes and moves each fix to the stage that makes the fault. It runs in
trial build folders of its own (eight threads) over lane route 5. Its flow was on the branch
``trial-s5`` and the later ``trial-s*`` branches named below. These branches were held only on the
build machine and did not survive its replacement, so they are not in the repository, and this
record keeps what they found.

Causes found in run R's fifth trial
-----------------------------------

A probe replayed run R's clock stage and printed the arrivals of the register tree's nodes after
each step, and a second probe routed the clock stage's database globally without the stage's
repair. Both read the slow corner.

=================================== =====================================================================
Finding                             Evidence
=================================== =====================================================================
The register tree's root and first  ``clkbuf_regs_0_core_clk`` and the buffers below it stood at x = 2,793
split stood in the channel between  um, in the 20 um channel between lanes 0 and 1; their parent and children
lanes 0 and 1                       stood in the gather column at x = 2,062 um. Two of those nets routed
                                    round lane 0 through the south channel: 0.545 and 0.584 pF, 1.07 and
                                    1.16 ns at global routing, against 0.16 pF on the placement estimate
The column subtree arrived 0.9 ns   ``recip[5]`` at 4.66 ns and ``products[38]`` (pin channel subtree) at
after the pin channel subtrees      3.77 ns already on the clock stage's own estimate; the subtree root's
                                    node was measured before the root's wire loaded it, and the stage's
                                    later taps moved it from 3.28 to 3.72 ns
The read offsets, ``start_row`` and on the tool's tree at 4.16 to 4.27 ns beside the column subtree's
``accepted_count`` sat outside the   4.49 to 4.53 ns; ``accepted_count[12]`` is the port register that
column subtree                      failed sign-off's port skew
413 nets joined both pin channels   52 from capture registers, the rest repeaters of placement's design
at placement                        repair along straight lines across bank rows 1 and 2; at global
                                    routing ``pin_data[24]`` into bank 6's ``hold_data[408]`` had a 2.73 ns
                                    wire, ``start_row[1]`` into ``hold_row[62]`` one of 2.89 ns
A ``lane_ctl`` repeater in a lane   the channels between the lanes were soft blockages, which
channel                             legalization ignores
=================================== =====================================================================

Changes
-------

=============================================== ==============================================================
Change                                          Where
=============================================== ==============================================================
Tree buffers in the lane row move to the row's  ``flow/moira_duc/clock.tcl``, after the tree builder
edge nearest to their driver and loads: the
gather column, the north or the south channel
Tree buffers on nets that join both pin         ``flow/moira_duc/clock.tcl``
channels move to the array's east side
Every segment register in the gather column     ``flow/moira_duc/clock.tcl``
hangs on the column subtree, the read offsets,
``start_row`` and the ingress among them
Each subtree root is chosen with itself off the ``flow/moira_duc/clock.tcl``
tree, and the three subtrees are balanced
against the plain registers' mean twice, until
no root finds a better node
Nets that join both pin channels lose           ``flow/moira_duc/channel_nets.tcl``, called by the clock stage
placement's repeaters, take a buffer at each    before the tree
channel's mouth and are repaired again with
placement's limits
The channels between the lanes are blocked      ``flow/moira_duc/floorplan.tcl``
outside the band of the exchange pins
Port drivers and loads from the integration     ``flow/constraints/moira_duc.func.sdc``, ``.shift.sdc``
notes
The lane clock report judges the bus plan's     ``flow/scripts/lane_clocks.tcl``, ``tests/lane_clocks/``
0.05 ns
=============================================== ==============================================================

Attempts
--------

The first attempt (S1) had the lane row moves, the crossing-net moves, the balance and the lane
channel blockages, with the port loads, from a new floorplan and placement. Its clock stage read
setup +0.11 ns and hold +0.08 ns, and its global routing -0.57 ns (TNS -8.69 ns) and hold
-0.06 ns, against -0.68 and -0.20 ns in run R's fifth trial. The worst path launched from
``p_rem[1]`` on the column subtree at 4.33 ns and was captured at ``offsets[6]`` on the tool's tree
at 3.59 ns; the next, ``start_row[1]`` into ``hold_row[62]``, had a 2.89 ns wire across the bank
rows. Its detailed routing ended clean, and a first repair round, run by hand over it, read
-0.90 ns (TNS -21.76 ns) on the extracted wires and found 620 hold endpoints before it was stopped.

The second attempt (S2) put every segment register of the gather column on the column subtree and
split the nets that join both pin channels with one buffer at the far channel's mouth. Its clock
stage stopped with a Tcl error: the high channel's subtree root had been hung on its own output
net, a loop, because the root was still on the tree while its node was chosen. With the root taken
off first, the clock stage read setup -0.34 ns on the placement estimate: ``iq_data[54]`` ran from
its port in the low channel to the column, into the high channel to a repeater that placement had
put at the channel's west end (x = 29 um), and back to ``pin_data[54]`` in the column.

The third attempt (S3) removes placement's repeaters from those nets first, 1,788 of them, then
puts 660 buffers at the mouths of 330 nets; after the repair one net still joins both channels.
Its clock stage read setup +0.13 ns and hold +0.08 ns on the true lengths. The lanes' registers
arrive 0.21 ns after the top's mean for ``core_clk`` (4.705 against 4.496 ns), since the branch
root's own wire to its node is not counted when the node is chosen; the spread between the lanes
is 0.004 ns.

S3 to the finish
----------------

S3 went on through detailed routing (clean) and the four repair rounds, which read before
repairing -0.82 ns (TNS -11.59 ns, 613 hold endpoints, 550 hold buffers inserted), -0.49 ns,
-0.18 ns and -0.23 ns. The ECO stage found no bus span over 500 um and wrote its input unchanged,
and the finish stage's extraction read setup +0.16 ns and hold +0.14 ns. The scan shift of the top
then failed: chain 8 gave no pattern back in 6,000 cycles, while the structural trace of the same
database found all 3,317 flip-flops. ``dac_data[60]`` had no clock: the clock stage had hung its
leaf buffer ``wire23608``, one that the tree builder put on a long clock wire, through a tap on
that leaf's own output net, a loop. The scheduling of the DAC leaves left each leaf on the tree
while it chose the leaf's node, the same fault as S2's. S3 is therefore not signed off.

The project's checks on S3's database, from ``tests/signoff.sh``'s steps: the bus plan check passed
105 of 105 on the top and 31 of 31 on the lane, the ECO stage's second run and its failing case
passed, and the lane clock check passed with the four lanes' ``core_clk`` registers within 0.023 ns
(slow) and 0.028 ns (fast), and their ``ring_clk`` registers within 0.049 and 0.040 ns, 1 ps under
the plan's 0.05 ns at the slow corner; its failing case, lane 3 one buffer early, failed as it must.
The ``ring_clk`` lanes 0 and 1 arrive about 0.045 ns after lanes 2 and 3, as in run R. The scan
shift of the lane, the cross-checks, both latencies and both floorplan checks passed.

S3's sign-off, run to its end beside the next attempt, failed these steps, all but the last from
that loop: structure (the loop), crossings and constrained (``dac_data[60]`` without a clock), equiv
and rtl (the loop and that register's clock; rtl also left 252 registers undecided), and clocks::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.62589 ns (at most 0.5),
    u_control.trigger_pin$_DFF_PN0_/CLK at 3.574, mean 4.2; 2 of 145 port registers over

The subtrees had been brought to the plain registers' mean, which moved the mean of all registers
later, while two port registers stayed on early leaves of the tool's tree.

The fifth attempt (S5) takes each DAC leaf off the tree before its node is chosen, brings the leaves
of the port registers outside the subtrees to the subtrees' arrival (two of them, 0.44 and 0.49 ns
early), and stops the clock stage when any register clock pin sees no clock. Its clock stage
hung ``wire23608`` on ``net23607``, the net before it, and every register sees a clock.

S5 to sign-off
--------------

S5's global routing read -0.51 ns (TNS -6.27 ns) and hold +0.02 ns, with no gcell over capacity:
the new leaf and port moves shifted the tree by a little, and the worst path is again ``recip[7]``
into ``products[279]``. Detailed routing ended clean, and the four repair rounds read before
repairing -1.00 ns (TNS -13.19 ns; 553 hold endpoints, 521 hold buffers inserted), -0.71 ns,
-0.08 ns and -0.13 ns, with hold +0.15 ns from the second round on. The ECO stage found no bus span
over 500 um and wrote its input unchanged, and the finish stage's extraction read setup +0.27 ns and
hold +0.15 ns, with a design area of 4,867,825 um2.

The project's checks, from ``tests/signoff.sh``'s steps (``/var/cache`` build folder, commit
``e50a6c2`` and the one after it on ``trial-s5``):

========================= ===========================================================================
Check                     Result
========================= ===========================================================================
scan, both levels         passed; the top's chain 8 shifts its 3,317 flip-flops
cross-checks, latency     passed, on the RTL and on the final netlists
bus plan                  passed, 105 of 105 on the top and 31 of 31 on the lane
ECO second run            passed: 0 bus spans, the same database; its failing case passed
lane clocks               passed: ``core_clk`` 0.039 ns (slow) and 0.036 ns (fast), ``ring_clk``
                          0.042 and 0.037 ns, against 0.05 ns; its failing case passed
floorplan, both levels    passed
========================= ===========================================================================

The top's sign-off failed its clocks step on one port register::

    FAIL  clocks       15 of 16 items passed, 421 s
        fail port_skew/func/slow_1p08V_125C/core_clk: 0.58687 ns (at most 0.5),
        iq_ready$_DFF_PN0_/CLK at 4.836, mean 4.249; 1 of 146 port registers over

The run ended with the tool's line::

    SIGNOFF FAIL moira_duc (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults, record

drc (4,598 s) and lvs among the 28. It ran with ``--record``, whose new ``runs/signoff.csv`` was not
kept, since the run failed. A probe of the routed database with the flow's extraction (``iq_ready``
4.689 ns against a mean of 4.128 ns) agreed with sign-off to 0.03 ns. The stricter antenna check
passed, and its failing case too.

Flat timing across both levels failed in three of its four runs:

========================= ===========================================================================
Run                       Result
========================= ===========================================================================
func, slow                worst setup -0.080 ns (TNS -0.140 ns), ``u_core_reset.stage2`` into
                          ``dac_data[38]``'s reset; hold +0.108 ns; the lanes' ``scan_in`` setup
                          budget broken by 0.260 to 0.310 ns at all four lanes
func, fast                ``scan_in[1]`` into lane 1 under its hold budget of 0 by 0.003 ns
shift, fast               the same ``scan_in[1]`` hold figure
shift, slow               passed
========================= ===========================================================================

The lanes' ``core_clk`` registers arrive about 0.2 ns before the top's mean in this database (3.91
to 3.95 ns against 4.13 ns at the slow corner), against the 0.21 ns after it at S3's clock stage, so
the top-to-lane scan hop has that much less setup time. The reset path into the DAC registers has
not been read further. Both are open for the next attempt.

``iq_ready``'s register stands in the gather column at (1,585, 763) um. The clock stage moved its
leaf to the subtrees' arrival, 4.40 ns on the placement estimate, by a tap on a leaf net of the high
channel's subtree, whose wire then runs down the column to it. Two faults remain there: the port
registers were aimed at the subtrees' arrival, which stands about 0.15 ns after the mean arrival of
all registers that the port budgets and sign-off count from, and a tap on another subtree's leaf
net adds a wire that the node's own arrival does not show.

S6, aimed at the mean
---------------------

The sixth attempt (S6, branch ``trial-s6``) brings the port registers outside the subtrees to the
mean arrival of all registers, after the last subtree balance, in up to three rounds that measure
the tree again and move any port register more than 0.15 ns from the mean. Its first try stopped
in the second round: a leaf moved in the first round hung on a tap of its own name, which the new
tap could not take; the old tap now goes with the old node. At the clock stage two port registers
stood more than 0.15 ns from the mean of 4.507 ns, and after the rounds one at +0.285 ns, for which
no nearer node was found. Its global routing read -0.53 ns (TNS -6.05 ns) and hold +0.02 ns, and
the four repair rounds read before repairing -0.90 ns (TNS -16.78 ns), -0.15 ns, -0.15 ns and
-0.19 ns. The ECO stage found no bus span over 500 um, and the finish stage's extraction read setup
+0.14 ns and hold +0.14 ns. On the routed database with the flow's extraction, the port registers
stand within 0.140 ns of the mean of 4.103 ns (``iq_ready`` the farthest, against 0.561 ns in S5),
and the lane clock check passes: ``core_clk`` spread 0.031 ns at both corners, ``ring_clk`` 0.044
and 0.038 ns. The lanes' ``core_clk`` registers arrive 0.25 to 0.28 ns before the top's mean, as in
S5, so the lanes' ``scan_in`` setup budgets that S5's flat timing broke are likely to break again.
S6's sign-off, flat timing and the other project checks had not been run when this record was
written.

S6's sign-off failed its clocks step on one DAC register, and was stopped during drc::

    FAIL  clocks       15 of 16 items passed, 519 s
        fail port_skew/func/slow_1p08V_125C/core_clk: 0.51432 ns (at most 0.5),
        dac_data[60]$_DFF_PN0_/CLK at 3.71, mean 4.224; 1 of 146 port registers over

Every step that had ended before it was stopped passed: 25 of them, lvs among them. Flat timing
was run once, at the slow corner in ``func`` with the flow's extraction of the top: setup +0.138 ns
and hold +0.108 ns, the reset path into the DAC registers met, and one budget broken, lane 2's
``scan_in[0]`` at 3.765 ns against 3.472 ns. That input comes straight from the port ``scan_in[4]``
through two delay cells that the clock stage's hold repair put in, when the placement estimate had
the lanes' registers after the top's mean at the fast corner. After routing the lanes' registers
stood 0.20 to 0.23 ns before it (3.878 to 3.909 ns against 4.103 ns at the slow corner).

A probe of S6's routed database compared the flow's extraction with the placement estimate along
the lane branch and the DAC leaves:

================================================= ============== ============== ==========
Slow corner, ns                                   estimate       routed         difference
================================================= ============== ============== ==========
Mean arrival of the top's ``core_clk`` registers  4.517          4.103          -0.414
Branch root input (``lane_core_clk/A``)           2.468          1.854          -0.614
Lane 0's ``core_clk`` pin                         3.410          2.514          -0.896
================================================= ============== ============== ==========

The branch root hung on the last of the tool's delay buffers, 1.5 mm west of it, through one wire:
0.370 ns and 0.705 ns of slew at the root on the estimate, 0.057 ns and 0.125 ns after routing. The
flow's clock wire setting (2.49 ohm/um) is several times the resistance of the Metal3 to Metal5
layers that the clock routes on. ``dac_data[60]``'s leaf (a wire buffer of the tool's tree) stood
858 um from its register, and the other DAC leaves' taps hung about 850 um from their node, so that
routing put the DAC registers 0.3 to 0.5 ns before the arrival that the estimate gave them.

S7 and S8, repeated clock wires
-------------------------------

The seventh attempt (S7, branch ``trial-s7``) repeats every wire that the clock stage adds to the
lane branches at most every 400 um, below the bus plan's 500 um spacing, hangs the branch root in
rounds that measure the lanes' registers with the repeated feed in place, and removes the clock
buffers left without loads at the end of the stage (five in S6, four of them the tool's delay
buffers). At the clock stage the lanes' ``core_clk`` registers stood +0.045 ns from the top's mean
after two rounds, and the ``ring_clk`` registers 0.000 ns. Its global routing read -0.48 ns (TNS
-5.40 ns) and hold -0.07 ns. After its first repair round the flow's extraction put the lanes'
``core_clk`` registers 0.10 ns before the top's mean of 4.082 ns (S6: 0.22 ns), and the ``ring_clk``
registers 0.12 ns after the top's 1.981 ns. It was stopped in its second repair round, because its
DAC leaves were still hung as in S6.

The eighth attempt (S8, branch ``trial-s8``) adds the same treatment for the leaves that the clock
stage hangs off the tree, the DAC registers' and the port registers'. Each leaf moves to the middle
of its registers, and each round takes the group's leaves that stand more than 0.06 ns from their
target off the tree and hangs each through a tap on the node whose arrival, counted with 0.15 ns
for the tap and for each repeater of the wire to it, comes nearest. A first form, which hung one
leaf at a time through the macro scheduler, took three rounds of two estimates for each DAC leaf
without meeting 0.06 ns, and was stopped. At S8's clock stage the DAC registers stood -0.076 to
+0.032 ns from the input registers' arrival after three rounds, each leaf fed through seven
repeaters from a node about 2.8 mm west, and the lanes' ``core_clk`` registers -0.028 ns from the
top's mean (+0.186 ns at the fast corner), the ``ring_clk`` registers 0.000 ns. Its global routing
read -0.52 ns (TNS -7.06 ns) and hold +0.01 ns.

S8's first repair round read -1.03 ns (TNS -11.99 ns) and hold -0.28 ns before repairing, the worst
hold at the port ``dac_data[60]``, and put in 568 hold buffers. A probe of its repaired database
with the flow's extraction found the lanes' ``core_clk`` registers 0.50 ns before the top's mean
of 3.946 ns, and the eight DAC registers of one leaf 0.92 ns before it, where the clock stage had
put both within 0.06 ns of their aim. Both hang below one wire of the tool's own trunk, from
``clkbuf_1_1_4_core_clk`` to the wire buffer after it, 1,576 um long: 0.395 ns with 0.753 ns of
slew on the estimate, and 0.073 ns with 0.156 ns after routing, the buffer after it 0.329 against
0.173 ns. The clock stage's own wires were repeated, but the tool's tree still held 55 loads more
than 400 um from their drivers. S8 was stopped in its second repair round.

S9, the tool's long wires repeated
----------------------------------

The ninth attempt (S9, branch ``trial-s9``) repeats every wire of the tool's tree whose load stands
more than 400 um from its driver, right after the tree is built and moved off the lane row and
before any subtree or branch is aimed: 72 wires took 137 repeaters.
At S9's clock stage the port registers stood within 0.15 ns of the mean of 4.236 ns after two port
rounds, the lanes' ``core_clk`` registers -0.059 ns from it (+0.115 ns at the fast corner) and the
``ring_clk`` registers +0.039 ns. The stage's hold repair put in 2,362 hold buffers (S8: 1,438; S6:
1,076): with the long wires repeated, the estimate showed skew that the tool's tree had balanced
away on its own wire setting. Global routing read -0.64 ns (TNS -8.25 ns) and hold +0.02 ns, and
the first repair round -0.88 ns (TNS -15.24 ns) and hold -0.12 ns before repairing, with 588 hold
buffers.

S9's repaired database still put the DAC registers 0.56 to 0.68 ns and the lanes' ``core_clk``
registers 0.31 ns before the top's mean of 3.998 ns on the flow's extraction, with
``cfg_ratio_n[0]`` 0.42 ns after it. Along a DAC register's clock path, each 400 um repeater stage
read about 0.165 ns on the estimate and 0.130 ns after routing, so the 17 stages to the DAC at the
die's north-east corner read 0.6 ns slow: repeated or not, the platform's clock wire setting of
2.49 ohm/um and 0.145 fF/um overstates every clock wire. The estimate was taken again on that
database with the clock wire set to each of the clock routing layers:

=============================== ========= ========= ========= ========= ========= ===========
Before the top's mean, ns       routed    platform  Metal3    Metal4    Metal3    Metal5
                                                                        and 4     and 4
=============================== ========= ========= ========= ========= ========= ===========
Lane 0's ``core_clk`` pin        1.614     1.408     1.483     1.515     1.451     1.514
``dac_data[25]``                 0.677     0.123     0.231     0.417     0.265     0.450
``dac_data[9]``                  0.555     0.097     0.206     0.401     0.248     0.434
``cfg_ratio_n[0]``               -0.417    -0.371    -0.328    -0.333    -0.329    -0.392
``pin_data[5]``                  0.253     0.304     0.274     0.235     0.262     0.199
Lane 0's ``ring_clk`` pin        0.815     0.796     0.786     0.786     0.754     0.834
=============================== ========= ========= ========= ========= ========= ===========

S9 was stopped in its second repair round, its sign-off not run, since the DAC registers would
fail the port skew limit of 0.5 ns.

S10, clock wires on the clock layers
------------------------------------

The tenth attempt (S10, branch ``trial-s10``) sets the clock wire estimate of the top's clock stage
to the Metal5 and Metal4 layer values, the nearest column above, before the tree is built, so that
the tool's tree, the subtrees and every aim of the stage use it.
S10's first clock stage repeated 73 of the tool's wires with 138 buffers. Its DAC leaves went from
+0.12 ns in their first round to -0.39 ns in their third, since the nodes that reach the die's
north-east corner lie up to 0.4 ns apart, and the port rounds found the same 17 registers off each
time; it was stopped. A leaf still off its target after three rounds now returns to its best aim.
The second clock stage stopped in its second port round::

    Error: cts.tcl, 19 invalid command name "NULL"

on a leaf whose input net was gone; the rounds could hang one leaf's tap on another leaf of the
same group, or on its tap, which the next round takes off the tree. The third clock stage takes no
node on a leaf of the group or on a tap, and stops with the leaf's name if one loses its input.

The third clock stage completed. After four rounds the DAC leaves stood about -0.2 ns from the
input registers' arrival, and after two port rounds every port register stood within 0.15 ns of
the mean of 3.845 ns. The lanes' ``core_clk`` registers stood +0.032 ns from the top's mean
(+0.111 ns at the fast corner) after two feed rounds, and the ``ring_clk`` registers -0.006 ns
(+0.012 ns). The stage's hold repair put in 1,478 hold buffers (S9: 2,362), and it ended at
+0.06 ns of setup on the estimate. Global routing read -0.50 ns (TNS -5.99 ns) and hold -0.11 ns.
S10 was stopped in detailed routing, so whether routing now agrees with the calibrated estimate
has not been measured, and its repair rounds, finish, sign-off and flat timing have not run.

What S6 to S10 leave open:

* The clock stage aims on an estimate that routing must confirm. S10's calibration rests on one
  routed database (S9's), and the DAC's 17-stage chain still read 0.12 to 0.23 ns off on it.
* The nodes that reach the DAC registers at the die's north-east corner lie up to 0.4 ns apart,
  so the leaf rounds cannot bring them within 0.06 ns of their target by the choice of node
  alone; a subtree of their own with a short chain of small delay steps would.
* The port registers' aim (0.15 ns) and the DAC registers' reference (the input registers, which
  stand in the column subtree) differ, so the port rounds move the DAC leaves again.
