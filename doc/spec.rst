Moira-DUC specification
=======================

Moira-DUC plays back complex baseband samples from an on-chip segment memory, resamples them by a
rational ratio R between 2 and 64, mixes them to a real IF and equalizes the result. It delivers four
16-bit IF samples per core cycle, 460.8 MS/s at 115.2 MHz, to the DAC port. The design is built in
IHP SG13G2 as one top level, ``moira_duc``, and four instances of one hardened partition,
``duc_lane``. Lane k computes output samples 4n+k, so the four lanes together form one polyphase
stream. This document is the plan of record: data formats, pipeline, memories, control, resets,
floorplan, clocking and power. The ports and registers are in the interface document, and the long
buses are in the bus plan.

Names
-----

================ ====================================================================
Item             Name
================ ====================================================================
Top level        ``moira_duc``
Partition        ``duc_lane``, instances ``u_lane0`` to ``u_lane3`` from west to east
Clocks           ``core_clk`` (8.680 ns), ``ring_clk`` (50 ns, asynchronous)
Modes            ``func``, and ``shift`` with both clocks at 50 ns
Resets           ``core_rst_n``, ``ring_rst_n``, active low, asserted asynchronously
Sizing parameter ``EQ_TAPS`` (odd, 3 to 7), set to 3 (see Sizing)
Segment SRAM     ``RM_IHPSG13_1P_512x64_c2_bm_bist``, eight in the top
NCO SRAM         ``RM_IHPSG13_1P_256x32_c2_bm_bist``, one in each lane
================ ====================================================================

A hardened block is instantiated without parameter overrides, so every position-dependent choice
inside ``duc_lane`` is made from its ``lane_id[1:0]`` port, which the top ties to the lane index.

Data formats
------------

Every sample is signed two's complement. A complex sample is 32 bits with I in bits [15:0] and Q in
bits [31:16]. An input word on ``iq_data`` carries two complex samples, the earlier one in bits
[31:0]. The segment memory holds 4,096 words (8,192 samples). Word w lies in bank w mod 8 at row
w div 8.

The window of a lane is 140 bits. Bits [31:0] hold sample s0, [63:32] s1, [95:64] s2, [127:96] s3,
and [139:128] the fraction mu as an unsigned 12-bit value (mu/4096 of a sample). The four samples
are consecutive input samples, and the interpolated point lies between s1 and s2. A window that is
not valid has every bit zero.

Equalizer coefficients are signed 16-bit values in units of 1/16384. NCO phases and increments are
unsigned 32-bit fractions of a turn. An NCO table word holds the cosine in bits [15:0] and the sine
in bits [31:16], both signed 16-bit values in units of 1/32768.

In the formulas below, ``>>>`` is an arithmetic shift right (rounding toward minus infinity), and
``sat16(x)`` limits x to the range -32768 to 32767.

Pipeline
--------

All four lanes run in lockstep. The edges of ``core_clk`` are numbered from the edge at which the
segment banks sample a read (e0). Each row gives the edge at which the stage's register is loaded.

======= ===================================================== =====
Edge    Stage                                                 Level
======= ===================================================== =====
e-3     resampler position register, availability check       top
e-2     lane positions, window start word and offsets         top
e-1     bank control registers (address, enables, write data) top
e0      segment SRAM read                                     top
e1      read data captured at the SRAM pins                   top
e2      bank rotation, window selection, window launch        top
e3      window bus, lane input register                       bus
e4      Farrow coefficient sums                               lane
e5-e10  Farrow Horner steps, two edges for each of three      lane
e11     Farrow rounding and saturation                        lane
e12-e14 mixer, two edges of products and one of difference    lane
e15     exchange bus, receive registers                       bus
e16     wait for the next cycle's samples                     lane
e17     equalizer pre-add                                     lane
e18     equalizer products                                    lane
e19     equalizer sum and rounding, ``ifout`` register        lane
e20     IF bus, DAC retiming register on ``dac_data``         bus
======= ===================================================== =====

The NCO runs beside the Farrow interpolator. Its phase register is loaded at e3, at the same edge as
the window, and its table read and quadrant mapping are delayed so that the mixer multiplies the
Farrow output of a window with the table value of the same phase.

Both latencies are fixed and equal in every lane:

* From a segment SRAM read to the DAC port: exactly 20 core cycles. A sample of a window whose words
  are read at e0 is driven on ``dac_data`` from edge e20.
* From the trigger port to the NCO apply: exactly 3 core cycles. A trigger sampled at edge t0 loads
  the NCO phase register of every lane at edge t0+3.

Each long bus spends one cycle with its register at the receiving end. This leaves 10 of the 30
cycles that the requirements allow for stages that timing closure may add.

Segment memory
--------------

The eight 512x64 banks form a ring of 4,096 words. Each bank has a control register that drives its
address, enables and write data, a write holding register for one word, and a capture register at
its read data pins. The control register and the capture register sit next to the macro pins.

Reads have priority. At every edge each bank control register is loaded with a read if the lane
position stage requests that bank, else with the write of its holding register if that register
holds a word, else with no access. The holding register is free again from the edge at which its
write is loaded. The bit masks and the delay pins of every bank are tied high, because writes always
cover whole words.

Input path
^^^^^^^^^^

The pin registers capture ``iq_data`` in every cycle and ``iq_valid`` and ``iq_ready`` as one
accepted flag. A word accepted in cycle t is in the pin register during cycle t+1 and is moved into
the holding register of its bank at the edge that ends cycle t+1. Words are numbered in the order
in which they are accepted. In loop mode word i goes to segment word SEG_START+i. In stream mode
word i goes to ring word i mod 4096.

``iq_ready`` comes from a register. At every edge it is loaded with 1 exactly when all of the
following hold, where n is the number of the word that would be accepted in the next cycle, counting
the word in the pin register and a word accepted in the current cycle:

* the core domain is out of reset and the ingress is not being flushed at this edge,
* the holding register of bank n mod 8 is free after this edge,
* in loop mode, playback is stopped and n is below SEG_LEN,
* in stream mode, n minus the read word (below), taken modulo 8,192, is at most 4,095.

The rule and the segment word of an accepted word use MODE and SEG_START as the active copy holds
them after the edge, so while playback is stopped they are the values committed before that edge.

The holding register condition keeps a word from being overwritten while its bank is read for many
cycles in a row, which happens at high ratios (a bank is read for 128 cycles in a row at R = 64).
The ring condition keeps the host from overwriting a word that the reader still needs. At R = 2
neither condition stalls an input of one word per cycle once the ring is primed.

Availability
^^^^^^^^^^^^

A word counts as available from the edge at which its write is loaded into its bank control
register. The available count A is the number of words, in order from word 0, that are available.
At each edge A advances past every word, up to eight, that has been accepted, is not in the pin
register and is not still waiting in its holding register after this edge.

Flush
^^^^^

A flush empties every holding register and the pin register (a word accepted at the flush edge is
dropped, and a write loaded into a bank control register at that edge still completes), and sets the accepted and available
counts to zero, and sets the read position to its start value (p_int = 1, p_rem = 0). It happens at core reset, at the edge at which playback
stops, and at the first edge after a commit edge (x+1, see Register ring) when playback is stopped
and the committed CTRL value has FLUSH set.

Resampler
---------

The resampler holds the read position P in input samples as an integer part p_int and a remainder
p_rem, so that P = p_int + p_rem/N. The ratio is R = N/D with N = RATIO_N and D = RATIO_D. It must
satisfy 4,096 <= N <= 65,535 and N/64 <= D <= N/2. The host scales N and D by a common factor to
meet the lower bound on N, and programs RECIP = floor((2^28 - 1)/N).

The position counts within a segment of L samples. In loop mode L is 2 x SEG_LEN and the segment
starts at word SEG_START, a multiple of 8. In stream mode L is 16,384, two laps of the ring, and the
segment starts at word 0. Ring words are then taken modulo 4,096.

Playback start loads p_int = 1 and p_rem = 0. In every cycle in which playback runs and the window
is available, the position advances by 4/R::

    t     = p_rem + 4*D
    c     = 2 if t >= 2*N, else 1 if t >= N, else 0
    p_rem = t - c*N
    p_int = (p_int + c) mod L

The lane position stage computes, for lane k = 0 to 3::

    u_k     = p_rem + k*D
    c_k     = 2 if u_k >= 2*N, else 1 if u_k >= N, else 0
    rem_k   = u_k - c_k*N
    start_k = (p_int - 1 + c_k) mod L
    mu_k    = (rem_k * RECIP) >> 16            (12 bits)

The read word is W0 = floor(((p_int - 1) mod L) / 2). The stage reads segment words W0 to W0+3,
taken modulo L/2 within the segment, one from each of four different banks. Lane k's window starts
at offset o_k = (start_k - 2*W0) mod L within the eight samples of those four words, and o_k is at
most 3. Because a loop segment is a multiple of 8 words, the wrap keeps the banks of the four words
distinct.

The read word used by the ``iq_ready`` rule is W0 of the position register in the current cycle. In
stream mode the window is available when word W0+3 is available, that is when (A - W0) mod 8,192
is at least 4. In loop mode every window is available. If playback runs and the window is not
available, the position holds, no read is issued, every lane receives an invalid window, and the
sticky UNDERFLOW flag is set. Invalid windows produce zero samples. The holding registers then keep
draining, so the reader and the input never wait on each other.

Playback control
----------------

Configuration values are written over the register ring into staging registers and take effect at a
commit (see Register ring). The resampler uses an active copy of the playback configuration (MODE,
RATIO_N, RATIO_D, RECIP, SEG_START, SEG_LEN). While playback is stopped the active copy follows the
committed values in every cycle. While playback runs it is frozen, so a commit during playback
changes the ratio and the segment only at the next start.

The ``trigger`` port is sampled by a pin register, and every cycle in which it is sampled high is a
trigger. A trigger sampled high at edge t0 acts at edge t0+1 as follows:

* Start, if CTRL.TRIG_START and CTRL.ENABLE are set. When stopped, playback starts: the active
  configuration is loaded, the position is set to its start value and UNDERFLOW is cleared. When
  playing in loop mode with loop mode committed, playback restarts in the same way. The window of
  the cycle before the restart edge is still issued. Any other start while playing is ignored, so a
  stream is never disturbed.
* Apply, if CTRL.TRIG_APPLY is set. The apply travels on ``lane_ctl`` and loads the NCO of every
  lane at edge t0+3.

Playback stops at the first edge after the commit edge at which CTRL.ENABLE is committed as 0, and
stays stopped while it is 0. The window of that last cycle is still issued if it is available. A
start while ENABLE is 0 is ignored. A start and a flush at the same edge both act, and a start
clears UNDERFLOW even where the same edge would set it. In loop mode ``iq_ready`` falls at the start
edge, and the loop rule compares with the committed SEG_LEN. A segment that passes ring word 4,095
wraps to word 0. SEG_LEN outside 8 to 4,096 is not supported.
A frequency hop is a commit of new NCO values followed by a trigger with only TRIG_APPLY enabled.

The top broadcasts ``lane_ctl[2:0]`` from a register to every lane. Each lane captures it in an
input register of the same depth.

=== ====== ================================================================================
Bit Name   Meaning
=== ====== ================================================================================
0   commit one cycle: copy the transfer registers to the committed set
1   apply  one cycle: load the NCO phase and increment
2   active playback runs, or a valid window is still in the pipeline up to the DAC register
=== ====== ================================================================================

Lane data path
--------------

Farrow interpolator
^^^^^^^^^^^^^^^^^^^

The interpolator is a cubic Catmull-Rom spline in Farrow form, applied to I and Q separately. With
x0 to x3 the window samples of one component and mu the fraction::

    a3 = (x3 - x0) + 3*(x1 - x2)
    a2 = 2*x0 - 5*x1 + 4*x2 - x3
    a1 = x2 - x0
    a0 = 2*x1
    v2 = a2 + ((a3 * mu) >>> 12)
    v1 = a1 + ((v2 * mu) >>> 12)
    v0 = a0 + ((v1 * mu) >>> 12)
    y  = sat16((v0 + 1) >>> 1)

Every intermediate value fits in 21 signed bits. Each Horner step takes two edges, split at the
6-bit halves of mu.

NCO
^^^

The NCO holds a phase register phi and a step register. At an apply it loads
phi = PHASE + lane_id x INCR and step = 4 x INCR, modulo 2^32. At every other edge phi advances by
step. Both registers reset to zero. The window in the lane input register in a cycle is mixed with
the table value addressed by phi in the same cycle.

The table holds one quarter wave. The address is phi[29:22] and the quadrant is phi[31:30]. With C
and S the cosine and sine of the addressed word:

============ == ===
Quadrant cos    sin
============ == ===
0            C  S
1            -S C
2            -C -S
3            S  -C
============ == ===

Negation is saturating, so -(-32768) gives 32767. The table is not initialized at reset. The host
loads it over the register ring while playback is stopped.

Mixer
^^^^^

The mixer gives the real IF sample::

    p  = y_I * cos - y_Q * sin
    z  = sat16((p + 2^14) >>> 15)

Equalizer
^^^^^^^^^

The equalizer is a symmetric FIR with EQ_TAPS taps on the full-rate IF stream z[j], j = 4n+k. With
H = (EQ_TAPS - 1)/2 and committed coefficients h0 to hH::

    acc  = h0*z[j] + sum over i = 1..H of h_i*(z[j-i] + z[j+i])
    e[j] = sat16((acc + 2^13) >>> 14)

Output j needs the IF samples of all four lanes in cycles n-1, n and n+1. Every lane sends its own
sample to the other three over the exchange ports and waits one cycle for the next cycle's samples.
The reset coefficients (h0 = 16384, others 0) pass the stream through unchanged.

Coefficients committed at the lanes' commit edge x are used by every product register loaded after
x, so every lane switches at the same output sample.

Exchange
^^^^^^^^

Each lane drives its own sample on slot 0 of ``xchg_w_out`` and ``xchg_e_out`` from its mixer output
register. The slots that pass a lane are wires through it with repeaters and no register:
``xchg_e_out`` slots 1 and 2 are ``xchg_w_in`` slots 0 and 1, and ``xchg_w_out`` slots 1 and 2 are
``xchg_e_in`` slots 0 and 1. Slot s of ``xchg_w_in`` therefore holds the sample of lane k-1-s, and
slot s of ``xchg_e_in`` the sample of lane k+1+s. The top ties the inputs that no lane drives to
zero. Each lane picks its neighbours' samples by ``lane_id``.

Register ring
-------------

The register ring is byte-wide on ``ring_clk``. It runs from ``ring_in_*`` through the top's node,
then lanes 0 to 3, and back through the top's return register to ``ring_out_*``. Each node, and the
return register, adds one ring cycle, so a frame leaves ``ring_out_*`` six ring cycles after it
enters. The frame format, the registers and the outcome of every access are in the interface
document.

Ring writes go to staging registers in the ring domain. A commit frame, a write to the top's COMMIT
register, passes every node. The top accepts it only if no commit is in progress and its core domain
is ready, and marks it with GO. As the accepted frame passes each node, the node copies its staging
registers into its transfer registers. The top raises the commit request at the ring edge at which
B6 of the accepted frame enters its return register. Because frames keep their order on the ring,
every write sent before the commit has reached its node by then, even in lane 3.

The core domain of the top synchronizes the request with two flip-flops. At the edge after the
second stage shows it (edge x), the top copies its transfer registers to its committed registers,
raises the acknowledge and sends ``lane_ctl.commit``. Every lane copies its transfer registers to
its committed registers at edge x+2. The acknowledge is synchronized back into the ring domain with
two flip-flops and drops the request, and the core drops the acknowledge when it sees the request
low. STATUS.BUSY is set from the commit frame until the synchronized acknowledge shows 0, and it is 0 in
that cycle, and a trigger
sent after BUSY reads 0 always meets the new values.

Every transfer between the clocks uses such a level request and acknowledge: the commit, the NCO
table write and the status read. The transferred address, data or configuration is held in a
transfer register that the sending domain's reset does not clear, from before the request rises
until the acknowledge falls, and the status from the edge at which the acknowledge rises until the
request falls. A reset of one domain therefore leaves a transfer either done once with its own data or not
done.

The status read runs without pause. The top raises its request whenever the request and the
synchronized acknowledge are both low. At the edge at which the synchronized acknowledge shows 1 it
drops the request and copies the transfer register into its copy of PLAYING and UNDERFLOW. The core
side of this loop alone has no reset: it loads the transfer register at the edge after its
synchronizer shows the request and follows the request with its acknowledge, so a core reset neither
withdraws an acknowledge that the ring may still act on nor changes the transfer register while the
ring can copy it. While CORE_READY is 0 the top clears its copy and takes none, and STATUS.PLAYING
and STATUS.UNDERFLOW read 0. A copy from before a core reset is therefore never read once
CORE_READY has shown that reset. A core reset too short for CORE_READY to show is reflected in the
copy within two renewals.

An NCO table write is started by a write to TBL_DATA. The lane copies TBL_ADDR and the data into its
table transfer register, raises the request and increments TBL_ADDR. The core domain writes the
table at the edge after its synchronizer shows the request, but only while ``lane_ctl.active`` is 0.
Otherwise it holds the write until playback has stopped and the last valid sample has left the DAC
register. After a start the lanes hold table writes from the third edge after the start edge.
STATUS.TBL_BUSY is 1 until the acknowledge is seen low again.

STATUS.CORE_READY of each node is a two-flip-flop synchronizer in the ring domain of a core
flip-flop that is cleared by the node's core reset and set at every core edge after it. It
therefore rises at the second or third ring edge after the first core edge that follows the
release.

Resets
------

``core_rst_n`` and ``ring_rst_n`` each pass through one synchronizer in the top, which asserts
asynchronously and releases on the second rising edge of its clock. Each lane takes the synchronized
reset through one more register stage of the same depth in every lane, so all four lanes leave
reset in the same cycle, one cycle after the top. While ``test_mode`` is high each synchronizer and
each lane stage passes its pin reset through, so that scan shift cannot reset a domain.

Every core register that drives an SRAM enable or address (control registers of the banks and of
the NCO table) has a synchronous reset from the synchronized core reset, and the write data
registers have no reset. An asynchronous assertion close to a clock edge therefore cannot change an
SRAM input inside the macro's hold window.

============== ==========================================================================
Reset alone    Effect
============== ==========================================================================
``core_rst_n`` Stops playback, clears the data path, the NCO, the committed registers,
               STATUS.UNDERFLOW and the core side of the commit and table handshakes, and
               flushes the ingress. ``iq_ready`` is 0. Staging registers, transfer
               registers, the segment memory and the NCO tables keep their contents. A
               request that is still high when the core leaves reset is served again with
               the same transfer data. The status loop keeps running, and STATUS.PLAYING
               and STATUS.UNDERFLOW read 0 while CORE_READY is 0.
``ring_rst_n`` Clears the ring pipeline, the staging registers and the ring side of every
               handshake. A frame in flight is lost. Playback, committed registers and
               the NCO tables are not affected. It also clears STATUS.CORE_READY of every
               node and the top's PLAYING and UNDERFLOW copies until they are renewed, so
               a STATUS read in the first frame after the reset can return 0 in them.
============== ==========================================================================

Minimum lengths: ``core_rst_n`` must be low for at least 4 core cycles, and ``ring_rst_n`` for at
least 8 ring cycles (400 ns). The ring reset length covers the core side of a handshake, which drops
its acknowledge within 3 core cycles of seeing the request low. The core domain samples ``trigger``
from the third rising edge of ``core_clk`` after ``core_rst_n`` rises, and ``iq_ready`` can rise at
that edge at the earliest. The ring takes frame bytes from the third rising edge of ``ring_clk``
after ``ring_rst_n`` rises.

Clocks, scan and clock gating
-----------------------------

``core_clk`` enters at the south edge. The top's tree is balanced over the top's registers and the
four partition clock pins, using each partition's insertion delay from its timing view. The SRAM
clock pins are scheduled about 0.8 ns earlier than their registers at both levels. This clears the
macros' input hold of about 1.0 ns at the slow corner without delay cells and gives the read path,
whose clock-to-output is 6.42 ns at the slow corner, the same margin back.

The resampler's position loop is the top's deepest logic: the remainder update is about 31 gates
from ``p_rem`` back into ``p_rem``. Its registers (``p_rem``, ``first_sample``, ``read_word`` and
the lane remainders, 94 flip-flops) hang on one subtree of their own, rooted at the tree node that
keeps their mean arrival. Launch and capture then share the tree down to that subtree, so the loop
sees neither skew between the tree's halves nor the 5% derates on their unshared insertion delay.

Every flip-flop is on a scan chain. Each level has separate chains for ``core_clk`` and ``ring_clk``.
No chain ends on the first stage of a synchronizer. In ``shift`` mode both clocks run at 50 ns, and
``test_mode`` holds every reset synchronizer transparent. Wide enables (holding registers, staging
and transfer registers) use clock gates through the ``duc_clock_gate`` wrapper, whose test enable is
driven by ``scan_en``.

Floorplan
---------

Each lane partition has a core of 705.12 by 1,058.40 um (1:1.5, width to height) at 52% starting
utilization, counted as standard cells plus the NCO SRAM over the core area. The flow derives it
from the synthesized area: (338,447 um2 of cells + 49,488 um2 of SRAM) / 0.52 = 746,030 um2, and a
width of sqrt(746,030 / 1.5) = 705.12 um on the site grid. The window enters and
the IF leaves at the north edge. The exchange pins of each slot stand at the same height on the west
and east edges, so the top joins neighbours with straight wires across the channel. The NCO macro
sits against the south edge with its pins facing the mixer. Clock, reset, ring, ``lane_ctl`` and
scan pins are on the south edge. The partition routes signals on Metal1 to Metal5 and has its grid
on Metal5 and TopMetal1, with supply pins on TopMetal1.

The top core is 5,040 by 1,678 um (3:1). The segment SRAMs stand along the west edge as an array
of two columns by four rows, 1,569 um wide, with each pair of facing rows sharing one pin channel of
454 um that holds the capture and control registers. The two middle rows stand back to back, 4.2 um
apart, because abutted banks break the well and Metal4 spacing rules. The
gather and launch registers fill a column of 502 um between the array and ``u_lane0``. The banks
block both vertical routing layers, so every signal between the pin channels and the gather logic
turns in that column, and its width is set by those roughly 1,000 signals rather than by its cells.

Placement cannot see that a net between the two pin channels must go round a bank row, so the
floorplan fixes the registers that decide those nets before global placement and frees them after
it:

* every register on a bank pin (address, control, write data and capture) stands in the four rows
  in front of its pin, the holding register that feeds a write data register in the next two rows,
  and the holding registers' clock gate with its row registers in the two rows after that;
* the other segment registers (IQ ingress, resampler and the bank selection) stand in a band of the
  gather column at the height of the back-to-back bank rows, from where their nets reach both pin
  channels through the column;
* the window launch registers stand in the column's north-east corner, where the window buses
  enter the north channel;
* the DAC retiming registers stand at the east edge, each in the row of its pin.

The standard-cell rows are cut 2 um clear of every bank and lane before any register is fixed, so
that no rail or fill cell crosses a macro.

The IQ pins stay at the west edge, and their nets run along the lower pin channel to the ingress
registers in the column. The partitions are placed in R0 in a row with channels of at most 30 um,
and no top net crosses a partition. A north channel of about 550 um above the row carries the
window and IF buses with their repeaters and the top's control logic. A south channel of about
50 um carries clocks, resets, ``lane_ctl``, the ring and scan. The top routes signals on Metal1 to
Metal5, and TopMetal1 and TopMetal2 carry power.

Sizing
------

The first synthesis of each level (flow script of the synthesis stage, slow-corner library, buffers
and ties not counted) gave these logic cell counts. ``EQ_TAPS`` is set to 3, the value that comes
nearest the planned 18,000 cells a lane. The lane keeps the symmetric structure, so 5 or 7 taps
need only the parameter and a new run.

================= ============ =========== =======
Level             EQ_TAPS = 3  EQ_TAPS = 5 Planned
================= ============ =========== =======
``duc_lane``      22,644       24,891      18,000
``moira_duc`` own 18,058       not run     13,000
================= ============ =========== =======

The lane is larger than planned because each of the six Horner multipliers and the two mixer
multipliers is built with two registered partial products, so that every stage meets the slow
corner. The top's own figure comes from the flow's synthesis of the top with the lanes as black boxes.

RTL freeze
----------

The RTL is frozen. From here on an RTL change needs a reason from a report, a review finding or a
failing test, and the run record that gives it. The outlines below are fixed with it.

============= ===================== ================================================================
Level         Core (um)             Derivation
============= ===================== ================================================================
``duc_lane``  705.12 x 1,058.40     (338,447 um2 of cells + 49,488 um2 of SRAM) / 0.52, at 1:1.5
``moira_duc`` 5,040.00 x 1,678.32   width of the bank array, gather column, lanes and channels,
                                    height at 3:1 on the 3.78 um row grid
============= ===================== ================================================================

The top's width is the sum of the bank array (2 x 784.48 um), the gather column (502.2 um), the four
lane instances (4 x 714.72 um with their margins), three channels of 20 um and 50 um at the east
edge for the DAC registers. A third of it is 1,680 um, which the row grid rounds to 444 rows. The
banks take 4 x 191.34 um of that height and the back-to-back gap 4.2 um, which leaves two pin
channels of 454.4 um. With the lanes on a 50 um south channel the north channel is about 555 um
high. The synthesized cells (362,022 um2) and the macros and lanes (4,269,884 um2) fill 54.8% of
the top's core.

No register stage is added between the capture registers and the window selection. The long paths
of top run C come from where the selection was placed, and with the selection in the gather column
the top came within 0.17 ns of setup at the clock tree stage (top run E).

Power
-----

Static IR drop is shared as 2.0% inside a partition and 1.0% at the top, within the 3% that the two
levels add up to. The partition grid runs on Metal5 and TopMetal1, with Metal5 straps crossing the
NCO macro's Metal4 supply pins. The top joins the partitions' TopMetal1 pins with TopMetal2 straps.
