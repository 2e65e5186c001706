Flat timing across both levels
==============================

``tests/flat/flat_timing.tcl`` timed the assembled design flat: the top's final netlist of run C
(commit ``616824a``) with the routed lane's netlist in all four positions, each level's parasitics
as its own sign-off run extracted them (``build/signoff/moira_duc/parasitics`` and
``build/signoff/lane_pass/parasitics``), the top's SDC and sign-off's 5% derates.

============ ============ =========== ================= ==================
Mode, corner Setup (ns)   Hold (ns)   Setup TNS (ns)    Broken budgets
============ ============ =========== ================= ==================
func, slow   -5.394       -1.549      -1,519.4          12 (8 of them scan)
func, fast   +0.543       -1.345      0                 8 (4 of them scan)
shift, slow  +15.235      -1.549      0                 scan only
shift, fast  +15.684      -1.345      0                 scan only
============ ============ =========== ================= ==================

The worst setup and hold paths lie inside the top, from the SRAM capture registers to the window
launch registers and on scan hops into the holding registers, as run C's record explains. Every
path across a partition boundary meets setup and hold in func at the slow corner except the scan
outputs, whose hold reads -0.19 to -0.51 ns:

=========== ================ ================ ================ ================
Boundary    Lane 0 (ns)      Lane 1 (ns)      Lane 2 (ns)      Lane 3 (ns)
=========== ================ ================ ================ ================
window      +2.175 / +2.395  +1.966 / +2.240  +1.475 / +2.716  +0.982 / +2.947
exchange    +3.690 / +0.639  +3.690 / +0.639  +3.690 / +0.517  +3.690 / +0.517
IF out      +5.343 / +0.515  +4.486 / +1.275  +4.547 / +1.270  +5.463 / +0.713
lane_ctl    +3.635 / +2.695  +3.484 / +2.772  +3.022 / +3.152  +2.452 / +3.738
resets      +4.074 / +1.531  +4.259 / +2.146  +3.551 / +2.333  +2.969 / +3.279
ring        +43.02 / +0.833  +43.07 / +1.082  +43.07 / +1.161  +43.14 / +0.964
=========== ================ ================ ================ ================

Each cell gives setup / hold slack of the worst path through that lane's pins. The reset rows
are recovery and removal, which covers the reset release paths of the design review's item R2.

Partition budgets
-----------------

The script compares every port budget of the lane's SDC with the flat figure at each position.
These broke in func (slow corner unless stated):

=================== ======== ========= ========= ====================================
Budget              Lane     Budget    Flat      Note
=================== ======== ========= ========= ====================================
``lane_ctl`` input  3        4.340 ns  4.628 ns  the broadcast to the far lane
``win_valid`` input 3        4.774 ns  4.923 ns  one merged ``win_valid`` register
exchange slot 0 out 0 and 3  0 (hold)  -0.118 ns hold at the slow and fast corners
``ifout`` out, fast 0 and 3  0 (hold)  -0.288 ns hold at the fast corner
scan input          all      3.472 ns  3.953 ns  the lane's 40% scan budget
scan output         all      0 (hold)  -1.331 ns hold
=================== ======== ========= ========= ====================================

The ``lane_ctl`` and window misses are the far lane's share of the top's clock skew, since the
budgets count from the mean clock arrival at each side's registers. The scan budgets of the lane
were set equal to the top's own scan pin budgets and leave the top no room; they are listed open.
The run logs are not committed.

Run F
-----

The same script timed run F (commit ``2eb03db``) with the parasitics of run F's sign-off run and
the lane's own (``build/signoff/duc_lane/parasitics``):

============ ============ =========== ================= ==================
Mode, corner Setup (ns)   Hold (ns)   Setup TNS (ns)    Broken budgets
============ ============ =========== ================= ==================
func, slow   -2.641       -3.023      -134.3            7 (2 of them scan)
func, fast   +2.285       -1.882      0                 4
shift, slow  +14.886      -3.023      0                 5 (2 of them scan)
shift, fast  +15.508      -1.882      0                 4
============ ============ =========== ================= ==================

The worst paths are again inside the top. Every path across a partition boundary now meets setup
and hold at both corners, the scan outputs included (func, slow corner):

=========== ================ ================ ================ ================
Boundary    Lane 0 (ns)      Lane 1 (ns)      Lane 2 (ns)      Lane 3 (ns)
=========== ================ ================ ================ ================
window      +4.009 / +1.149  +4.022 / +0.945  +3.525 / +1.256  +2.919 / +1.886
exchange    +3.656 / +0.408  +3.656 / +0.408  +3.656 / +0.455  +3.656 / +0.455
IF out      +2.806 / +2.656  +2.093 / +3.506  +2.002 / +3.381  +2.673 / +3.085
lane_ctl    +5.204 / +1.433  +5.234 / +1.220  +4.753 / +1.602  +4.110 / +2.298
resets      +5.451 / +1.709  +5.306 / +1.720  +4.795 / +2.171  +4.210 / +2.777
ring        +43.26 / +0.630  +43.19 / +1.029  +43.14 / +1.103  +43.14 / +1.072
scan        +4.338 / +0.654  +4.251 / +0.545  +4.223 / +0.518  +4.508 / +0.696
=========== ================ ================ ================ ================

At the fast corner the tightest boundary hold is +0.122 ns, on exchange slot 0 from lane 0 to
lane 1. These lane budgets broke (slow corner unless stated):

=================== ======== ========= ========= ====================================
Budget              Lane     Budget    Flat      Note
=================== ======== ========= ========= ====================================
``ifout`` output    2        5.642 ns  5.658 ns  by 0.016 ns
exchange slot 0 in  0        1.823 ns  1.824 ns  by 0.001 ns
exchange slot 0 in  1        0 (hold)  -0.128 ns also -0.036 ns at the fast corner
exchange slot 0 out 0 and 3  0 (hold)  -0.327 ns also -0.114 ns at the fast corner
scan input          1 and 2  0 (hold)  -0.089 ns
``ring_in``, fast   0        0 (hold)  -0.008 ns
=================== ======== ========= ========= ====================================

The ``lane_ctl`` and ``win_valid`` misses of run C are gone, and so are the scan input setup and
scan output hold misses. The run logs are not committed.

Run H
-----

``tests/flat/flat_timing.tcl`` ran in both modes at the slow and fast corners on run H's final
netlists (after the second repair round), with the parasitics that the sign-off command extracted
from run H's top and from the lane (the lane's routed database is unchanged since lane route 3).

============ ============== ============= ============
Mode, corner Setup (ns)     TNS (ns)      Hold (ns)
============ ============== ============= ============
func, slow   -0.325         -3.371        +0.060
func, fast   +2.169         0             +0.014
shift, slow  +14.532        0             +0.060
shift, fast  +15.392        0             +0.014
============ ============== ============= ============

The worst setup path is the one that the sign-off command also reports, from
``u_segment.u_resampler.p_rem[1]`` into ``p_rem[12]``, inside the top; the script reads it 0.26 ns
worse than the sign-off run, with the kit's copy of the cell Liberty (see the README's known
weaknesses). Every boundary path meets at both corners. At the slow corner, func mode, setup and
hold slack at the boundaries are:

=========== ================ ================ ================ ================
Boundary    Lane 0 (ns)      Lane 1 (ns)      Lane 2 (ns)      Lane 3 (ns)
=========== ================ ================ ================ ================
window      +3.716 / +1.953  +3.352 / +1.980  +2.653 / +2.126  +2.386 / +2.812
exchange    +3.614 / +0.836  +3.614 / +0.836  +3.614 / +0.519  +3.614 / +0.519
IF out      +4.190 / +1.332  +3.935 / +2.306  +3.805 / +2.603  +4.975 / +1.278
lane_ctl    +4.250 / +1.883  +3.815 / +2.142  +3.479 / +2.371  +2.918 / +2.937
resets      +5.182 / +2.075  +4.627 / +2.545  +4.497 / +2.629  +3.861 / +3.264
ring        +42.87 / +0.928  +43.19 / +1.006  +43.08 / +1.179  +43.08 / +1.050
scan        +3.976 / +0.908  +4.100 / +0.775  +4.236 / +0.783  +3.927 / +0.876
=========== ================ ================ ================ ================

At the fast corner the tightest boundary hold is +0.210 ns, on the exchange between lanes 2 and 3.
Two lane budgets break: exchange slot 0 output hold at lane 3 (``xchg_w_out[12]``) by 0.087 ns at
the slow corner and 0.003 ns at the fast corner, and scan output hold at lane 2 (``scan_out[0]``)
by 0.043 ns at the fast corner. The scan input budgets of lanes 1 and 2, broken in run F, now
hold (+0.097 and +0.103 ns at the fast corner). The run logs are not committed.

Run J
-----

``tests/flat/flat_timing.tcl`` ran in both modes at the slow and fast corners on run J's final
netlists, with the parasitics that the sign-off command extracted from run J's top and, in a run
of its own in the main build folder, from the lane (lane route 3).

============ ============== ============= ============
Mode, corner Setup (ns)     TNS (ns)      Hold (ns)
============ ============== ============= ============
func, slow   -0.237         -0.699        +0.060
func, fast   +2.162         0             +0.014
shift, slow  +14.541        0             +0.060
shift, fast  +15.385        0             +0.014
============ ============== ============= ============

The worst setup path is again the resampler's remainder, ``p_rem[1]`` into ``p_rem[12]``, which
the sign-off command reads +0.0118 ns with the flow platform's cell Liberty. Every boundary path
meets; the tightest are setup +2.349 ns (window, lane 3, slow corner) and hold +0.199 ns (scan,
lane 1, fast corner). At the slow corner, func mode:

=========== ================ ================ ================ ================
Boundary    Lane 0 (ns)      Lane 1 (ns)      Lane 2 (ns)      Lane 3 (ns)
=========== ================ ================ ================ ================
window      +3.678 / +1.982  +3.314 / +1.997  +2.628 / +2.141  +2.349 / +2.846
exchange    +3.614 / +0.836  +3.614 / +0.836  +3.614 / +0.519  +3.614 / +0.519
IF out      +4.205 / +1.318  +3.950 / +2.293  +3.821 / +2.589  +4.991 / +1.266
lane_ctl    +4.246 / +1.906  +3.811 / +2.198  +3.476 / +2.457  +2.915 / +3.041
resets      +5.155 / +2.093  +4.599 / +2.572  +4.469 / +2.657  +3.833 / +3.291
ring        +42.87 / +0.970  +43.19 / +1.006  +43.08 / +1.179  +43.08 / +1.050
scan        +3.944 / +0.960  +4.068 / +0.827  +4.204 / +0.835  +3.895 / +0.928
=========== ================ ================ ================ ================

Three lane budgets break, all output hold: exchange slot 0 at lane 3 (``xchg_w_out[12]``) by
0.087 ns at the slow corner and 0.002 ns at the fast corner, and scan output (``scan_out[0]``) at
lanes 1 and 2 by 0.088 and 0.041 ns at the fast corner. The run logs are not committed.

The clean-checkout run of commit ``3b1c022`` (see ``moira_duc_signoff.rst``) read setup -1.962 ns
(TNS -77.34 ns) and hold -0.942 ns at the slow corner and hold -0.817 ns at the fast corner, with 5
lane budgets broken; its top had no repair stage.

Run K
-----

``tests/flat/flat_timing.tcl`` ran in both modes at the slow and fast corners on run K's final
netlists, with the parasitics that the sign-off command's timing group extracted from run K's top
(``signoff run --only timing``, own output folder) and, as for run J, the lane's own run in the
main build folder, whose lane databases run K left unchanged.

============ ============== ============= ============
Mode, corner Setup (ns)     TNS (ns)      Hold (ns)
============ ============== ============= ============
func, slow   -0.644         -8.228        +0.057
func, fast   +2.165         0             +0.012
shift, slow  +14.572        0             +0.057
shift, fast  +15.388        0             +0.012
============ ============== ============= ============

The remainder loop, which set run J's figure, is no longer among the worst paths. The worst setup
path now runs from ``u_segment.recip[5]`` into ``u_segment.u_gather.products[118]``, the path that
the sign-off command reads at -0.385 ns with the flow platform's cell Liberty (see
``moira_duc_route.rst`` for its cause). Every boundary path meets; the tightest are setup +2.600 ns
(window, lane 3, slow corner) and hold +0.197 ns (ring, lane 0, fast corner). At the slow corner,
func mode:

=========== ================ ================ ================ ================
Boundary    Lane 0 (ns)      Lane 1 (ns)      Lane 2 (ns)      Lane 3 (ns)
=========== ================ ================ ================ ================
window      +3.930 / +1.842  +3.544 / +2.031  +3.188 / +2.280  +2.600 / +2.848
exchange    +3.586 / +0.867  +3.586 / +0.845  +3.586 / +0.522  +3.586 / +0.522
IF out      +4.533 / +1.879  +3.449 / +2.338  +3.993 / +2.442  +4.561 / +1.394
lane_ctl    +4.789 / +1.848  +4.078 / +2.065  +3.812 / +2.349  +3.187 / +2.937
resets      +4.607 / +2.580  +4.359 / +2.778  +4.270 / +2.825  +3.408 / +3.663
ring        +43.18 / +0.775  +43.09 / +1.026  +43.02 / +1.180  +43.02 / +0.813
scan        +3.961 / +1.154  +4.052 / +0.796  +4.192 / +0.813  +3.885 / +1.164
=========== ================ ================ ================ ================

Two lane budgets break, both output hold: exchange slot 0 at lane 3 (``xchg_w_out[12]``) by
0.086 ns at the slow corner and 0.003 ns at the fast corner, and scan output (``scan_out[0]``) at
lane 2 by 0.048 ns at the fast corner. Lane 1's scan output, which broke its budget in run J, now
meets it. The run logs are not committed.

Runs M and M3
-------------

``tests/flat/flat_timing.tcl`` ran in both modes at the slow and fast corners on the final
netlists of runs M and M3, each with the parasitics of its own sign-off timing group and the
lane's own run in the main build folder, whose lane databases neither run changed.

============ ====================== ====================== ======================
Mode, corner Run M setup, TNS (ns)  Run M3 setup, TNS (ns) Hold, M and M3 (ns)
============ ====================== ====================== ======================
func, slow   -0.514, -2.622         -0.009, -0.009         +0.052, +0.052
func, fast   +2.155, 0              +2.155, 0              +0.011, +0.011
shift, slow  +14.562, 0             +14.562, 0             +0.052, +0.052
shift, fast  +15.378, 0             +15.378, 0             +0.011, +0.011
============ ====================== ====================== ======================

Run M's worst path runs from ``u_segment.recip[4]`` through its output buffer and the 1x buffer
``fanout22824`` into ``u_segment.u_gather.products[118]`` (see ``moira_duc_route.rst``). Run M3's
one failing endpoint is ``u_segment.u_resampler.d3_minus_n[17]``, from ``cfg_ratio_d[3]``, whose
clock comes through the commit gate; the sign-off command reads the top at +0.279 ns with the flow
platform's cell Liberty, and this script, with the kit's own Liberty, at -0.009 ns. Every boundary
path meets; the tightest are setup +2.609 ns (window, lane 3, slow corner) and hold +0.186 ns
(ring, lane 0, fast corner). Run M3 at the slow corner, func mode:

=========== ================ ================ ================ ================
Boundary    Lane 0 (ns)      Lane 1 (ns)      Lane 2 (ns)      Lane 3 (ns)
=========== ================ ================ ================ ================
window      +3.986 / +1.801  +3.545 / +2.020  +3.189 / +2.265  +2.609 / +2.827
exchange    +3.558 / +0.892  +3.558 / +0.845  +3.558 / +0.523  +3.558 / +0.523
IF out      +4.481 / +1.924  +3.434 / +2.353  +3.978 / +2.458  +4.545 / +1.411
lane_ctl    +4.855 / +1.864  +4.177 / +2.105  +3.911 / +2.385  +3.287 / +2.972
resets      +4.657 / +2.530  +4.392 / +2.748  +4.303 / +2.795  +3.442 / +3.631
ring        +43.13 / +0.756  +43.09 / +1.050  +43.02 / +1.180  +43.02 / +0.823
scan        +4.013 / +1.202  +4.077 / +0.753  +4.217 / +0.770  +3.911 / +1.206
=========== ================ ================ ================ ================

The same two lane budgets break in both runs, both output hold: exchange slot 0 at lane 3
(``xchg_w_out[12]``, into lane 2) by 0.085 ns at the slow corner and 0.003 ns at the fast corner,
and scan output (``scan_out[0]``) at lane 2 by 0.037 ns at the fast corner. The lanes' registers
arrive at 3.272, 3.341, 3.485 and 3.165 ns on average at the slow corner (lanes 0 to 3), so lane
2's capture registers get the clock 0.32 ns after lane 3's launch registers; the budgets assume
one mean arrival for every partition. The run logs are not committed.

Run N
-----

``tests/flat/flat_timing.tcl`` ran in both modes at the slow and fast corners on run N's final
netlist, with the parasitics of its sign-off timing group and the lane's own run in the main build
folder. Run N is run M3's routed database with the top's ECO stage (``moira_duc_route.rst``).

============ ============== ============= ============
Mode, corner Setup (ns)     TNS (ns)      Hold (ns)
============ ============== ============= ============
func, slow   +0.004         0             +0.092
func, fast   +2.155         0             +0.038
shift, slow  +14.561        0             +0.092
shift, fast  +15.378        0             +0.038
============ ============== ============= ============

Every mode passes at both corners. The worst setup path runs from ``u_segment.recip[9]`` into
``u_segment.u_gather.products[218]``, 4 ps from failing with the kit's Liberty. Every boundary
path meets; the tightest are setup +2.807 ns (window, lane 3, slow corner) and hold +0.180 ns
(ring, lane 0, fast corner). At the slow corner, func mode:

=========== ================ ================ ================ ================
Boundary    Lane 0 (ns)      Lane 1 (ns)      Lane 2 (ns)      Lane 3 (ns)
=========== ================ ================ ================ ================
window      +4.022 / +1.740  +3.471 / +2.103  +3.123 / +2.338  +2.807 / +2.605
exchange    +3.705 / +0.790  +3.705 / +0.790  +3.705 / +0.804  +3.705 / +0.804
IF out      +4.420 / +1.976  +3.517 / +2.278  +4.051 / +2.392  +4.322 / +1.609
lane_ctl    +4.907 / +1.803  +4.105 / +2.186  +3.851 / +2.456  +3.491 / +2.748
resets      +4.710 / +2.467  +4.337 / +2.813  +4.257 / +2.850  +3.678 / +3.375
ring        +43.10 / +0.742  +43.08 / +1.079  +43.05 / +1.192  +43.05 / +0.845
scan        +4.065 / +1.215  +4.003 / +0.755  +4.152 / +0.777  +4.110 / +1.228
=========== ================ ================ ================ ================

Every lane port budget holds at both corners. The lanes' registers arrive at 3.328, 3.262, 3.416
and 3.375 ns on average at the slow corner and 1.536, 1.466, 1.519 and 1.533 ns at the fast corner
(lanes 0 to 3), 0.15 and 0.07 ns apart. The tightest budgets, all output or input hold at the
fast corner, are lane 1's exchange output into lane 0 (``xchg_w_out[12]``) at +0.003 ns, lane 0's
ring input frame at +0.050 ns and lane 1's scan input at +0.055 ns. The run logs are not
committed.

Run Q
-----

``tests/flat/flat_timing.tcl`` ran in both modes at the slow and fast corners on run Q's final
netlist (ECO trial t2), with the parasitics of its sign-off timing group and those of lane route
5's own sign-off run. Run Q is a new top placement and routing over lane route 5, with the repair
rounds and the top's ECO stage (``moira_duc_route.rst``).

============ ============== ============= ============
Mode, corner Setup (ns)     TNS (ns)      Hold (ns)
============ ============== ============= ============
func, slow   +0.055         0             +0.101
func, fast   +2.288         0             +0.043
shift, slow  +14.947        0             +0.101
shift, fast  +15.511        0             +0.043
============ ============== ============= ============

Every mode passes at both corners. The worst setup path runs from ``u_segment.recip[9]`` into
``u_segment.u_gather.products[298]``, with the kit's Liberty. Its launch clock comes down the west
half of the register tree (``clkbuf_1_0_*``) and reaches ``recip[9]`` at 4.511 ns, and its capture
clock comes down the east half (``clkbuf_1_1_*``) and reaches ``products[298]`` at 3.870 ns after
its edge; reconvergence gives back 0.130 ns of their common path. The tree's first split thus
costs this path about 0.5 ns, as it did in runs I to N. A walk of run Q's final database down
each half of the tree (``flow/scripts/tree_halves.tcl``, which counts the first cells below the
buffers) found both halves among the gather column's registers: between x = 1,500 and 2,250 um,
482 sinks hang under the west half and 917 under the east half. Every boundary path meets; the
tightest are setup +2.739 ns (window, lane 3, slow corner) and hold +0.255 ns (IF out, lane 0, fast
corner). At the slow corner, func mode:

=========== ================ ================ ================ ================
Boundary    Lane 0 (ns)      Lane 1 (ns)      Lane 2 (ns)      Lane 3 (ns)
=========== ================ ================ ================ ================
window      +3.882 / +1.853  +3.405 / +2.043  +2.892 / +2.387  +2.739 / +2.518
exchange    +3.407 / +0.910  +3.407 / +0.866  +3.407 / +0.866  +3.407 / +0.879
IF out      +4.762 / +1.276  +4.190 / +2.225  +4.173 / +1.875  +4.879 / +1.690
lane_ctl    +5.045 / +1.736  +4.493 / +2.071  +3.969 / +2.449  +3.682 / +2.593
resets      +4.342 / +2.258  +4.229 / +2.791  +3.455 / +3.302  +3.287 / +3.619
ring        +43.20 / +0.892  +43.16 / +1.036  +42.95 / +1.207  +42.95 / +0.853
scan        +4.118 / +0.882  +4.174 / +0.772  +4.168 / +0.782  +4.197 / +0.946
=========== ================ ================ ================ ================

Each cell gives setup / hold. Every lane port budget holds at both corners. The lanes' registers
arrive at 3.333, 3.394, 3.386 and 3.420 ns on average at the slow corner and 1.525, 1.508, 1.502
and 1.550 ns at the fast corner (lanes 0 to 3), 0.09 and 0.05 ns apart. The tightest budgets, all
hold budgets at the fast corner, are lane 2's exchange output into lane 3 (``xchg_e_out[15]``) at
+0.038 ns, lane 1's exchange output into lane 0 (``xchg_w_out[11]``) at +0.055 ns and lane 0's ring
input frame at +0.066 ns; the scan outputs, with their delay cells, hold by +0.083 to +0.138 ns.

Run Q's first ECO trial (t1) failed here: setup -0.227 ns in func at the slow corner, from
``cfg_ratio_d[2]`` into ``u_segment.u_resampler.d3_minus_n[17]``, and the scan output hold budgets
of lanes 0, 1 and 3 (-0.034, -0.051 and -0.019 ns at the fast corner). The second trial's edits for
both are in ``moira_duc_route.rst``. The run logs are not committed.

Run T
-----

The same script ran in both modes at the slow and fast corners on run T's final netlist, which is
run Q's with the status ECO (``moira_duc_run_t.rst``), with the parasitics of run T's own sign-off
run and of the lane's sign-off run in the same build folder. Every figure of run Q above came out
again:

============ ============== ============= ============
Mode, corner Setup (ns)     TNS (ns)      Hold (ns)
============ ============== ============= ============
func, slow   +0.055         0             +0.101
func, fast   +2.288         0             +0.043
shift, slow  +14.947        0             +0.101
shift, fast  +15.511        0             +0.043
============ ============== ============= ============

The worst paths, the boundary table and the lanes' arrivals are run Q's. The nets that the status
ECO routed again lie in the top's ring node, and they moved only lane 0's ring input budget, whose
hold margin at the fast corner reads +0.069 ns against run Q's +0.066 ns. The run logs are not
committed.
