First routes of the lane partition
==================================

The partition was taken from synthesis to GDS by ``make lane`` and judged by
``signoff run signoff/duc_lane.toml``. The first route met setup but left four kinds of fault.

::

    FAIL  slack        34 of 42 items passed
            fail hold/func/slow_1p08V_125C: -0.019341 ns (at least 0),
                 u_nco.u_table.write_data[8]$_SDFF_PN0_/Q to u_nco.u_table.u_sram/A_DIN[8]
            fail output_hold/func/fast_1p32V_m40C: -0.015766 ns (at least 0),
                 xchg_w_in[20] to xchg_e_out[36]; 24 of 123 endpoints miss
    FAIL  electrical   16 of 19 items passed
            fail port_buffers: 64 ports meet logic with no buffer or pad between: xchg_e_in[16] ...
    FAIL  sdc          13 of 21 items passed
            fail driver/func: core_clk, core_rst_n, lane_ctl[0] and 254 more: ... no [[timing.port]]

The hold misses were an SRAM data input, whose hold at the slow corner is larger than a register's
clock-to-output, and the exchange feedthroughs, which have no cell between pins when the port
buffers are left out. In route 2 the placement stage buffers every port and the clock tree
stage repairs hold with a 0.1 ns margin, and both misses are gone. The sign-off configuration gained the drivers and loads of every port and
the crossing list.

============================ ========= =========
Figure                       Route 1   Route 2
============================ ========= =========
setup slack, slow (ns)       +0.441    +0.422
hold slack, worst (ns)       -0.019    +0.053
feedthrough ports unbuffered 64        0
checks passed                18        26
============================ ========= =========

Route 2 passes DRC, LVS, routing, antennas, equivalence, gate-level simulation, coverage, mutants,
power and IR drop. Two checks still fail. Two outputs of the NCO SRAM drive 70.8 fF and 65.6 fF
against the macro's 64 fF limit at the slow corner, because their capture registers were placed too
far from the pins. The table data crossing was listed as qualified, but its register samples every
cycle and only the write enable follows the synchronizer, so it is now listed as held data.

.. image:: images/duc_lane_route3.png
