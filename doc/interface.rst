Moira-DUC interface
===================

This document gives what is seen at the ports and in the registers of ``moira_duc`` and of its
partition ``duc_lane``. You can verify the design from it together with the specification.

Top ports
---------

=============================== === ====== ========================================================
Port                            Dir Clock  Function
=============================== === ====== ========================================================
``core_clk``                    in         core clock, 115.2 MHz
``ring_clk``                    in         register ring clock, 20 MHz
``core_rst_n``                  in  async  core domain reset, active low
``ring_rst_n``                  in  async  ring domain reset, active low
``iq_valid``                    in  core   input word valid
``iq_data[63:0]``               in  core   two complex samples, the earlier in bits [31:0]
``iq_ready``                    out core   input word accepted when high together with ``iq_valid``
``dac_data[63:0]``              out core   four IF samples, lane k in bits [16k+15:16k]
``dac_frame``                   out core   ``dac_data`` carries samples of valid windows
``ring_in_data[7:0]``           in  ring   ring bytes in
``ring_in_frame``               in  ring   frame strobe in
``ring_out_data[7:0]``          out ring   ring bytes out
``ring_out_frame``              out ring   frame strobe out
``trigger``                     in  core   playback start and NCO apply, as CTRL enables
``test_mode``                   in  static holds reset synchronizers transparent for scan
``scan_en``                     in  shift  scan shift enable
``scan_in[9:0]``                in  shift  scan chain inputs
``scan_out[9:0]``               out shift  scan chain outputs
=============================== === ====== ========================================================

Scan chains 2k and 2k+1 run through lane k's ``core_clk`` and ``ring_clk`` flip-flops, chain 8
through the top's ``core_clk`` flip-flops and chain 9 through the top's ``ring_clk`` flip-flops.

Partition ports
---------------

================== === ===== ======================================================
Port               Dir Width Function
================== === ===== ======================================================
``core_clk``       in  1     core clock
``ring_clk``       in  1     ring clock
``core_rst_n``     in  1     synchronized core reset from the top
``ring_rst_n``     in  1     synchronized ring reset from the top
``lane_id``        in  2     lane index, tied at the top
``lane_ctl``       in  3     commit, apply, active (see the specification)
``win_in``         in  140   this lane's window
``win_valid``      in  1     the window is valid
``ifout``          out 16    this lane's equalized IF sample
``xchg_w_in``      in  48    samples of lanes k-1, k-2, k-3, nearest in bits [15:0]
``xchg_e_in``      in  48    samples of lanes k+1, k+2, k+3, nearest in bits [15:0]
``xchg_w_out``     out 48    own sample, then ``xchg_e_in`` slots 0 and 1
``xchg_e_out``     out 48    own sample, then ``xchg_w_in`` slots 0 and 1
``ring_in_data``   in  8     ring bytes from the previous node
``ring_in_frame``  in  1     frame strobe from the previous node
``ring_out_data``  out 8     ring bytes to the next node
``ring_out_frame`` out 1     frame strobe to the next node
``test_mode``      in  1     reset stage bypass for scan
``scan_en``        in  1     scan shift enable
``scan_in``        in  2     chain 0 ``core_clk``, chain 1 ``ring_clk``
``scan_out``       out 2     chain outputs
================== === ===== ======================================================

The window and the IF sample stand on the north edge, the exchange ports on the west and east edges
at matching heights, and the rest on the south edge.

Input stream
------------

A word is transferred in a cycle in which ``iq_valid`` and ``iq_ready`` are both high at the rising
edge of ``core_clk``. The host may raise ``iq_valid`` at any time and may drop it between words.
``iq_ready`` is a register whose rule is in the specification (Segment memory, Input path). It is 0
while the core domain is in reset and until the third rising edge of ``core_clk`` after
``core_rst_n`` rises, so no word is taken by logic in reset.

In loop mode the host loads a segment while playback is stopped. The words fill segment words
SEG_START onward, and ``iq_ready`` falls after SEG_LEN words. In stream mode the host may prefill
the ring before the trigger. ``iq_ready`` then falls once 4,096 words are held ahead of the reader,
and rises again as playback frees them.

DAC port
--------

``dac_data`` and ``dac_frame`` come straight from the DAC retiming register. Lane k's sample of
output cycle n is output sample 4n+k of the stream. ``dac_frame`` is high in a cycle whose samples
come from valid windows. Samples of invalid windows are zero apart from the equalizer's reach into
the neighbouring valid samples.

Register ring frames
--------------------

A frame is exactly seven bytes with ``ring_in_frame`` high, followed by at least one cycle with it
low. Bytes beyond the seventh are passed on unchanged and ignored.

===== =================================================================================
Byte  Content
===== =================================================================================
B0    bit 7: 1 write, 0 read. Bits [6:4]: node, 0 for the top, 1 to 4 for lanes 0 to 3,
      7 for a write to all lanes. Bits [3:0] are sent as 0 and ignored.
B1    register address
B2-B5 data bits [7:0], [15:8], [23:16], [31:24]
B6    status, sent as 0. Bit 0 ACK, bit 1 ERR, bit 2 GO (commit accepted).
===== =================================================================================

Each node forwards every byte one ring cycle later. The addressed node sets ACK if the address
exists, replaces B2 to B5 with the register value that it held when B1 passed the node for a read, and takes a write at the edge at which
B6 passes it. A read of a write-only register returns 0. An access to an address that does not exist
is passed on without ACK and changes nothing. A write to a read-only register gets ACK and changes
nothing. A write to node 7 is taken by all four lanes, each deciding on its own, so a broadcast
TBL_DATA write that one busy lane refuses comes back with ACK and ERR while the other lanes write.
A read of node 7, and a frame to a node number that does not exist, come back unchanged. The top
sets GO of a commit frame to its own decision, whatever the host sent, and ORs the other status
bits.

Top registers (node 0)
----------------------

======= ========= ==== ========== ================================================
Address Name      Type Reset      Fields
======= ========= ==== ========== ================================================
0x00    CTRL      RW   0x0000000E bit 0 MODE (0 loop, 1 stream), bit 1 TRIG_START,
                                  bit 2 TRIG_APPLY, bit 3 ENABLE, bit 4 FLUSH
0x01    COMMIT    W    none       any value starts a commit
0x02    STATUS    R    0x00000000 bit 0 BUSY, bit 1 CORE_READY, bit 2 PLAYING,
                                  bit 3 UNDERFLOW
0x03    RATIO_N   RW   0x00001000 bits [15:0]
0x04    RATIO_D   RW   0x00000800 bits [15:0]
0x05    RECIP     RW   0x0000FFFF bits [15:0]
0x06    SEG_START RW   0x00000000 bits [11:3], word index of the segment start
0x07    SEG_LEN   RW   0x00001000 bits [12:3], segment length in words, 8 to 4,096
======= ========= ==== ========== ================================================

RW registers read back their staging value, and unused bits read 0. CTRL, RATIO_N, RATIO_D, RECIP,
SEG_START and SEG_LEN take effect at a commit. Their committed values reset with the core domain
and their staging values with the ring domain, to the same reset values.

STATUS.BUSY and STATUS.CORE_READY are ring-domain values. STATUS.PLAYING and STATUS.UNDERFLOW are
copies of core-domain values, renewed by a request and acknowledge loop every 6 ring cycles (300 ns).
They read 0 while CORE_READY is 0, and a copy taken before a core reset is not read once CORE_READY
has shown that reset.

Lane registers (nodes 1 to 4, and 7 for writes)
-----------------------------------------------

======= ========= ==== ========== ==================================================
Address Name      Type Reset      Fields
======= ========= ==== ========== ==================================================
0x00    NCO_PHASE RW   0x00000000 phase of lane 0 at the apply, bits [31:0]
0x01    NCO_INCR  RW   0x00000000 phase increment per output sample, bits [31:0]
0x02    TBL_ADDR  RW   0x00000000 bits [7:0], next table address
0x03    TBL_DATA  RW   0x00000000 bits [15:0] cosine, [31:16] sine; a write starts a
                                  table write
0x04    STATUS    R    0x00000000 bit 0 TBL_BUSY, bit 1 CORE_READY
0x08    EQ_COEF0  RW   0x00004000 bits [15:0], h0
0x09    EQ_COEF1  RW   0x00000000 bits [15:0], h1
======= ========= ==== ========== ==================================================

There is one EQ_COEF register for each of h0 to hH, so with EQ_TAPS = 3 the last is EQ_COEF1.
NCO_PHASE, NCO_INCR and the EQ_COEF registers take effect at a commit. The NCO values then wait in
the committed set for an apply.

Where requests meet
-------------------

============================================ ====================================================
Case                                         Outcome
============================================ ====================================================
Ring write and a commit copy of one register The commit copies the staging value as the commit
                                             frame passed the node. A later write changes only
                                             staging.
Commit while a commit is in progress         Refused: ERR set, GO clear, nothing copied.
Commit while a lane's staging write is in    The write is taken first, because frames keep their
flight                                       order on the ring.
Trigger while a commit is in progress        The apply loads the values committed before its
                                             edge. An apply at the lanes' commit edge takes the
                                             old values.
Trigger during start-up after core reset     Ignored before the third core edge after
                                             ``core_rst_n`` rises, taken from then on.
Start trigger while playing                  Restarts when loop mode is both active and
                                             committed, otherwise ignored. The apply part always
                                             acts.
NCO table write while playing                Held until ``lane_ctl.active`` is 0, then written.
                                             TBL_BUSY stays 1 meanwhile.
TBL_DATA write while TBL_BUSY                Refused: ERR set, TBL_DATA and TBL_ADDR unchanged.
Bank read and write in one cycle             The read is taken, and the write waits in the
                                             holding register.
Full ring and ``iq_ready``                   ``iq_ready`` falls before a word could overwrite the
                                             oldest word that the reader needs.
Full holding register and ``iq_ready``       ``iq_ready`` falls before a word could overwrite a
                                             word that still waits in its holding register.
Commit or TBL_DATA write while the core      Refused with ERR while CORE_READY is 0. One taken
domain is in reset                           just before the reset is served after it.
Any ring access while the ring is in reset   Lost. ``ring_out_frame`` is 0.
Commit during playback                       NCO values and coefficients change at once, the
                                             playback configuration at the next start.
============================================ ====================================================
