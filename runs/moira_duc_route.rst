Top level: floorplan, clock tree and global route
=================================================

The top was placed and clock-treed against the lane's abstract and timing views, then stopped at
global routing.

First floorplan
---------------

The first top core was 4750 x 1580 um, with the eight segment banks in two columns of four rows,
two 300 um pin channels and a 212 um gather column between the array and ``u_lane0``. Global
routing failed::

    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report held 4,778 entries, 3,926 of them vertical, in the pin channels and the gather
column (nets ``u_segment.capture[*]``, ``g_bank[*].dout[*]`` and the holding-register clocks). The
banks block Metal2 and Metal4, the vertical layers, over their whole area, so every vertical
connection from the two pin channels to the gather logic must run in the gather column, and more
than 1,000 signals cross it.

The clock tree left hold at -0.21 ns at the fast corner, with repair stopped by RSZ-0064. The
gated holding registers and the free-running bank data-input registers were about 1.1 ns apart
in clock arrival, because the nine ``core_clk`` clock gates hung on the macro tree.

Second floorplan
----------------

The core became 5040 x 1678 um (3.00:1). The gather column is 502 um wide, the pin channels 456 um,
and bank rows 1 and 2 stand back to back, since cells between the banks' backs could reach nothing
vertically. Hard placement blockages of 8 um in front of each bank row's pins and of 10 um along
the array's east side keep logic off the pin edges. The Metal2 routing adjustment at the top is
0.50. The clock gates move to the register tree, 0.6 ns ahead of their registers.

================================ ============== ==============
Figure                           First          Second
================================ ============== ==============
global route overflow entries    4,778          0
hold at the clock tree (ns)      -0.21          +0.08
setup at the clock tree (ns)     +0.08          +0.02
hold buffers                     stopped        1,396
================================ ============== ==============

The floorplan check passes on the second floorplan, and the scan shift simulation of the placed
top, with the routed lane netlist, shifts through all ten chains (3,309 and 224 flip-flops in the
top's own chains, 1,819 and 332 in each lane).

What remains
------------

Timing at global route reads setup -8.18 ns and TNS -294.6 ns, with slews up to 9.41 ns on
``g_bank[4].addr[8]``. Nets run from a register on one side of a bank row to a pin on the other,
which placement estimates as short but the router takes round the array through the gather
column. The repair step after global routing had not finished its first pass after ten minutes and
was stopped. The next run keeps each bank's address, data and capture registers in that bank's own
pin channel with placement regions. At the clock tree stage ``g_bank[5]`` A_CLK has 0.54 ns of slew
against a 0.38 ns limit and ``g_bank[3]`` A_DOUT[15] drives 80 fF against 64 fF. The top has no
detailed route, GDS, DRC, LVS or sign-off run.

.. image:: images/moira_duc_cts.png
