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
