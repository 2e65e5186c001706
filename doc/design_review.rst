Moira-DUC design review
=======================

The plan was reviewed twice before design work, from the requirements and the plan alone. Each row
gives the failing case that was shown, its severity, the fix that the specification now carries,
and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

==== ===================================================== ======== ================================================ ==========================
Item Failing case                                          Severity Fix                                              Covered by
==== ===================================================== ======== ================================================ ==========================
R1   A ring reset while the core still sees a table write  high     Level request and acknowledge for every           ``resets``
     request lets the core write cleared address and data,          transfer, with address, data and configuration
     and a toggle-based apply flips back on a ring reset.           in transfer registers that the sending domain's
                                                                    reset does not clear.
R2   Lanes with their own reset synchronizers leave reset  medium   One synchronizer for each clock in the top and    ``after_reset``; flat
     one cycle apart, so a trigger right after reset                one register stage of equal depth in each lane.   timing of the reset paths
     reaches three lanes.                                                                                             (top run Q, both corners)
R3   A missing stream word makes the resampler read the    medium   A word is available only once written into its   ``gaps``
     same bank every cycle, so its holding register never           bank. The resampler holds, issues no read,
     drains and reader and input deadlock.                          outputs zeros and sets UNDERFLOW.
R4   A zero shifted into a reset synchronizer resets its   medium   Reset synchronizers and lane reset stages pass    scan shift simulation of
     domain during shift.                                           the pin reset through while ``test_mode`` is      both levels, all ten
                                                                    high.                                             chains
R5   The first top outline was 4.1:1 because the SRAM      medium   Top core 5,040 by 1,678 um (3.0:1) with a north   floorplan check in CI;
     array adds width at the row's height.                          channel for the window and IF buses.              bus plan check
R6   SRAM input hold fails at the slow corner by about     low      SRAM clock pins scheduled about 0.8 ns early at   sign-off hold at every
     0.75 ns with the macro clock balanced.                         both levels.                                      corner, lane and top run Q
R7   Stream prefill overwrites unplayed words after 4,096  high     ``iq_ready`` falls from a register before a word  ``prefill``
     cycles because ``iq_ready`` never falls.                       could overwrite the oldest word still needed.
R8   Lanes take a ring setting in different core cycles,   medium   Staging registers, one commit synchronized once   ``commit``
     so a trigger meets half-written NCO values.                    in the top and broadcast on ``lane_ctl``.
R9   A lane offset stored for the old increment puts lane  medium   One phase and one increment are broadcast, and    ``hop``
     3 about 94 degrees off after a hop.                            each lane computes PHASE + ``lane_id`` x INCR at
                                                                    the apply.
R10  A 26-bit step drifts at R = 2.5, so a loop slips one  low      R is a ratio of integers with an exact remainder  ``loop``
     sample after about 1.5 s.                                      and a programmed reciprocal for the fraction.
==== ===================================================== ======== ================================================ ==========================

Second review
-------------

==== ===================================================== ======== ================================================ ==========================
Item Failing case                                          Severity Fix                                              Covered by
==== ===================================================== ======== ================================================ ==========================
S1   At R = 64 a bank is read for 128 cycles in a row,     high     ``iq_ready`` also falls while the holding         ``burst64``
     and a host at full rate overwrites a word still                register that the next word needs is occupied,
     waiting in its holding register.                               allowing for the registered ready.
S2   An asynchronous core reset 0.5 ns after an SRAM edge  medium   Every register that drives an SRAM input has a    ``resets``; structure of
     changes SRAM inputs inside the macro's hold window.            synchronous reset from the synchronized core      the bank control registers
                                                                    reset.                                            in the netlist
S3   The DAC output delay of 65% leaves 2.78 ns from the   medium   None in the logic. The budget counts from the     port budgets in the
     clock port, less than a balanced tree's insertion.             mean clock arrival at the DAC registers, and the  sign-off command's slack
                                                                    chip's tree is balanced to it. The DAC registers  check (top run Q)
                                                                    stand at the east edge on a short branch.
S4   A commit completes in the top before a write that     high     The commit is a frame that passes every node.     ``commit``
     was sent before it reaches lane 3.                             Each node copies staging to transfer registers
                                                                    as it passes, and the core request rises only
                                                                    when the frame comes back from lane 3.
S5   A commit during playback changes the denominator      medium   Ratio, reciprocal, mode and segment are frozen    ``commit``
     under a running remainder, so the fraction overflows.          while playing and loaded at the start.
S6   It is undefined whether a hop trigger restarts a      medium   CTRL.TRIG_START and CTRL.TRIG_APPLY select what   ``hop``
     running stream.                                                a trigger does. A start while streaming is
                                                                    ignored, and a start while looping restarts.
==== ===================================================== ======== ================================================ ==========================
