Moira-DUC bus plan
==================

The long buses of Moira-DUC run between the top's segment path at the west edge, the four lane
partitions in a row, and the DAC port at the east edge. Every bus spends one core cycle, with its
register at the receiving end only, so no lane needs padding to match another and both fixed
latencies are equal in every lane. This page gives each bus its width, stations, repeaters, layers
and route, derives the repeater spacing and the partition port budgets, and counts the cycles that
each bus spends against the two latencies.

Buses
-----

================ ====== ============================== ============ ========== =============== ======
Bus              Width  From, to                       Stations     Repeaters  Route, layers   Cycles
================ ====== ============================== ============ ========== =============== ======
window, lane k   141    launch register, lane input    receiver     500 um     north, M2-M5    1
exchange         16     mixer output, other lanes      receiver     at ports   feedthrough     1
IF out, lane k   16     ``ifout``, DAC register        receiver     500 um     north, M2-M5    1
DAC port         65     DAC register, east pins        none         port       east margin     0
``lane_ctl``     3      top register, lane input       receiver     500 um     south, M2-M5    1
segment read     8x64   SRAM, capture register         at pins      none       pin channels    1
``core_rst_n``   1      top synchronizer, lane stage   one a lane   500 um     south channel   1
``ring_rst_n``   1      top synchronizer, lane stage   one a lane   500 um     south channel   1 ring
ring             9      node to node                   one a node   at ports   south channel   1 ring
================ ====== ============================== ============ ========== =============== ======

Widths are in bits, and the exchange width is for each lane. Repeaters stand every 500 um along the
channel buses and at every partition port. The channel buses run east and west on Metal3 and
Metal5 and turn on Metal2 and Metal4, since the lanes' north and south pins are on Metal4. The
exchange feedthroughs route on Metal2 to Metal5 inside the lanes.

The window bus carries 140 data bits and ``win_valid``. The exchange slots that pass a lane are wires
inside it with a buffer at each port and no register, so one partition design carries the
feedthroughs for every position. The top ties the exchange inputs that no lane drives to zero.

The floorplan's buffer removal takes out the buffer that synthesis puts between an input port and
an output port, and the flow's port buffering skips a net that joins two ports, so the slot 1
feedthroughs (``xchg_w_in[31:16]`` to ``xchg_e_out[47:32]`` and the reverse) leave the lane's
repair rounds as wires of about 720 um with one hold delay cell. The lane's ECO stage
(``flow/duc_lane/eco_final.tcl``) then puts a ``sg13g2_buf_4`` beside each port pin of every
feedthrough that lacks one, as the slot 0 feedthroughs have through the port buffers. The bus plan
check (``tests/busplan/check_bus_plan.tcl``) holds the routed lane to this.

Repeater spacing
----------------

The spacing follows from the kit's layer resistance and capacitance as the flow sets them
(Metal3: r = 1.54 ohm/um, c = 0.183 fF/um; Metal5: r = 0.68 ohm/um, c = 0.086 fF/um) and from the
slow-corner tables of ``sg13g2_buf_4``, whose delay grows by about 1.1 ns/pF of load, with an
intrinsic delay of about 0.19 ns and an input capacitance of 3.5 fF. A segment of length L then
takes about t0 + Rb (cL + Cin) + rL (cL/2 + Cin), which is least per unit length at

    L = sqrt(2 (t0 + Rb Cin) / (r c))

or about 1.2 mm on Metal3 and 2.6 mm on Metal5. At that length the buffer's output slew at the slow
corner exceeds 0.3 ns on Metal3. The plan takes 500 um, where a segment on Metal3 takes about
0.33 ns and the slew stays under 0.2 ns. A 3 mm bus then takes about 2.0 ns, plus 0.5 ns for the
launch register's clock-to-output, against 8.68 ns. Where the SRAM array blocks Metal1 to Metal4
beside the buses, they run on Metal5 alone, which is faster still. These figures are estimates
from the flow's layer settings, and the routed figures replace them in the run records.

Partition port budgets
----------------------

The budgets are fractions of the clock period, counted from the mean clock arrival at the
registers, so that the partition and the top can be closed apart and joined without a change. The
lane's SDC (``flow/constraints/duc_lane.func.sdc``) sets each one as the delay allowed outside the
lane, and flat timing measures the top's part of it at each lane position. An input's flat figure
is its arrival at the lane pin after the mean clock arrival at that lane's registers. An output's
flat figure is the time that the top takes from the lane pin to its capturing register.

The exchange budgets follow one sample from lane 0 to lane 3, the longest case, with T = 8.68 ns.
It leaves its register and port within A = 1.7 ns, crosses a channel in C = 0.15 ns, passes each
partition in F = 2.2 ns, and must reach its receive register B = 1.7 ns before the edge. Slot s
arrives at a port at A + sF + (s+1)C and must leave at A + (s+1)F + (s+1)C, so a feedthrough has F
and the receiver has T - 0.26 - (A + 2F + 3C) = 1.8 ns for slot 2, more than B. The percentages
are rounded down, which is why slot 0's input budget lies just below A + C.

The setup margin is the budget less the largest figure, taken before rounding, so it can differ by
1 ps from the rounded figures. Every input and output also has a minimum delay of 0, so the top's
part of each path must be long enough for the lane's hold. The hold figures are least at the fast
corner, and since the budget is 0 they are the margins as well. Each figure is that of the port
with the least margin in its group at that lane, and each margin is the least at either corner.

.. budget tables begin

``flow/scripts/budget_tables.py`` generated these tables from the flat timing logs of run T (commit
63d1ba4).

.. table:: Setup figures (ns), func mode at the slow corner

   ==================== =============== =============================== ====== ====== ====== ====== ==============
   Port group           Budget (ns)     Derivation                      Lane 0 Lane 1 Lane 2 Lane 3 Margin (ns)
   ==================== =============== =============================== ====== ====== ====== ====== ==============
   ``win_*``            in 55%, 4.774   about 2.6 mm of north channel   2.430  2.728  3.532  3.469  1.242, lane 2
                                        from the launch registers to
                                        lane 3
   ``ifout``            out 65%, 5.642  about 2.7 mm from lane 0 to the 2.902  3.446  3.524  2.784  2.118, lane 2
                                        DAC registers
   ``lane_ctl``         in 50%, 4.340   a 3 mm broadcast in the south   2.056  2.623  3.130  3.400  0.940, lane 3
                                        channel
   ``core_rst_n``       in 50%, 4.340   the same broadcast, recovery    2.877  2.976  3.667  3.937  0.403, lane 3
   ``ring_rst_n``       in 50%, 25.000  the same on ``ring_clk``        2.037  2.704  3.189  4.005  20.995, lane 3
   exchange in, slot 0  in 21%, 1.823   A + C = 1.85                    1.288  1.218  1.264  1.135  0.534, lane 0
   exchange in, slot 1  in 48%, 4.166   A + F + 2C = 4.20               2.351  2.327  2.247  2.276  1.816, lane 0
   exchange in, slot 2  in 75%, 6.510   A + 2F + 3C = 6.55              3.871  tied   tied   3.647  2.639, lane 0
   exchange out, slot 0 out 80%, 6.944  T - A = 6.98                    4.027  1.588  1.522  4.071  2.873, lane 3
   exchange out, slot 1 out 53%, 4.600  T - (A + F + C) = 4.63          tied   2.961  2.946  tied   1.639, lane 1
   exchange out, slot 2 out 26%, 2.257  T - (A + 2F + 2C) = 2.28        tied   1.412  1.506  tied   0.751, lane 2
   ``ring_in_*``        in 40%, 20.000  40% of the 50 ns ring period    1.362  1.057  1.186  1.361  18.638, lane 0
   ``ring_out_*``       out 40%, 20.000 the same                        4.642  4.744  4.882  3.594  15.118, lane 2
   ``scan_in``          in 40%, 3.472   the top's scan pins take 20%    3.025  2.965  2.972  2.939  0.447, lane 0
                                        and its wires the rest
   ``scan_out``         out 40%, 3.472  the top's scan pins take 25%    2.175  2.236  2.228  2.284  1.188, lane 3
                                        and its wires the rest
   ==================== =============== =============================== ====== ====== ====== ====== ==============

.. table:: Hold figures (ns), func mode at the fast corner

   ==================== ====== ====== ====== ====== =============
   Port group           Lane 0 Lane 1 Lane 2 Lane 3 Margin (ns)
   ==================== ====== ====== ====== ====== =============
   ``win_*``            0.432  0.627  0.778  0.734  0.432, lane 0
   ``ifout``            0.191  0.575  0.404  0.473  0.191, lane 0
   ``lane_ctl``         0.426  0.619  0.786  0.806  0.426, lane 0
   ``core_rst_n``       0.721  0.776  0.985  1.037  0.721, lane 0
   ``ring_rst_n``       0.611  0.786  0.943  1.170  0.611, lane 0
   exchange in, slot 0  0.151  0.163  0.159  0.105  0.105, lane 3
   exchange in, slot 1  0.276  0.338  0.343  0.279  0.276, lane 0
   exchange in, slot 2  0.780  tied   tied   0.779  0.779, lane 3
   exchange out, slot 0 0.107  0.055  0.038  0.122  0.038, lane 2
   exchange out, slot 1 tied   0.563  0.694  tied   0.563, lane 1
   exchange out, slot 2 tied   0.252  0.114  tied   0.114, lane 2
   ``ring_in_*``        0.069  0.256  0.239  0.268  0.069, lane 0
   ``ring_out_*``       0.238  0.260  0.267  0.248  0.238, lane 0
   ``scan_in``          0.097  0.101  0.109  0.136  0.078, lane 1
   ``scan_out``         0.105  0.088  0.083  0.138  0.083, lane 2
   ==================== ====== ====== ====== ====== =============

``scan_in`` has its least hold figure at the slow corner (``scan_in[1]``), and its margin is given
from there. In shift mode the least setup margin is 6.923 ns (``scan_out``, lane 1), and the least
hold margin is 0.038 ns (exchange out, slot 0, lane 2). Every budget held in both modes at both
corners.

.. budget tables end

An exchange slot marked tied carries nothing at that position, because the top ties the inputs
that no lane drives to zero, and an output slot there either passes such an input on or has no lane
to reach. Each scan row gives the chain of least margin. In the setup table this is chain 0, on
``core_clk``, because chain 1, on ``ring_clk``, has a budget of 20 ns. The reset budgets are met at
the recovery checks of the lane's reset stage.

In shift mode the same ports are measured against fractions of the 50 ns shift period. The resets
are bounded there by a max_delay from the top's pins instead, so they have setup paths only. The
figures rest on the SRAMs' Liberty views and are estimates.

Latency count
-------------

========================== ============================================== ======================
Stage                      SRAM read to DAC port                          Trigger to NCO apply
========================== ============================================== ======================
top stages                 2 (e1, e2)                                     1 (``lane_ctl``, t0+1)
window or ``lane_ctl`` bus 1 (e3)                                         1 (lane input, t0+2)
lane stages                15 (e4 to e14, e16 to e19) 1 (NCO phase, t0+3)
exchange bus               1 (e15)
IF bus to the DAC register 1 (e20)
total                      20 of 30                                       3 of 5
========================== ============================================== ======================

The three buses of the data path take 3 of the 20 cycles. The trigger path takes the pin register,
the ``lane_ctl`` register in the top, the lane's input register and the NCO phase register, so the
apply lands at t0+3 in every lane.
