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
