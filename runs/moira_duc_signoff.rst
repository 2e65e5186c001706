Top sign-off run of run C
=========================

``signoff run signoff/moira_duc.toml -j 4 --out build/signoff/moira_duc`` was run on the routed
top of run C (commit ``616824a``, with the lane of lane route 3). The figures below are the run's
own lines, in short. The run took 110 minutes with four jobs, most of it in the deck, and ended::

    SIGNOFF FAIL moira_duc (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure,
    placement, macros, grid, power, ir, corners, parasitics, levels; open: crossings, routing,
    antenna, drc, lvs, slack, clocks, electrical, record

Every check in the failed list failed only on a stale open row whose check now passes, and those
rows are removed.

============= ================================================================================
Check         Result
============= ================================================================================
lock, design  pass
size, sdc     pass
bench         pass, 16 items
coverage      pass
equiv         pass (only a stale open row failed)
structure     pass (only a stale open row failed)
placement     pass (only a stale open row failed)
grid          pass (only a stale open row failed)
macros        pass (only a stale open row failed)
parasitics    pass (only a stale open row failed)
corners       pass (only a stale open row failed)
gatesim       pass (only a stale open row failed)
power         pass (only a stale open row failed)
ir            pass (only a stale open row failed); static, ideal supplies on the TopMetal2 pins
rtl           pass (only a stale open row failed); 1 of 14,075 compare points on random cycles
constrained   pass
exceptions    pass
crossings     two pin-reset synchronizers unlisted
antenna       3 nets over the ratio of 200 on Metal2 (251.9, 409.0, 271.4)
routing       8 power shorts against the lanes' Metal1 obstruction
electrical    110 pins over the slew limit and 65 over the capacitance limit at the slow corner
slack         setup -5.297 ns, hold -1.468 ns, scan output hold -0.717 ns, pulse width -0.281 ns
clocks        clock pin slew up to 2,373.5 ps at the typical corner, 154 of 3,533 pins over 150 ps
lvs           114,540 faults at the banks' edge and 292 at the lanes' (wires touch inner Metal1)
drc           57,694 M1.b, 21,350 M1.e, 272 M4.b and 1,971 NW.b1 faults
mutants       pass; survivor 5, ``u_lane1.u_exchange.east_e15`` never reset, as before
levels        pass (only a stale open row failed)
record        open: the top has no row in ``runs/signoff.csv``
============= ================================================================================

Slack and electrical misses have the causes given in ``moira_duc_route.rst``. The worst setup path
runs from ``u_segment.capture[138]`` to ``u_segment.u_gather.win_data[246]``, and the worst hold
path from ``u_segment.capture[278]`` to the scan input of ``u_segment.hold_data[279]``. The slew
misses sit on the long capture-to-gather wires and in the holding registers' gated clock
subtrees, whose buffers stand beside the bank array. The power shorts stand at the same place in
every lane (x = lane west + 357 um, y = 211.68 um), where a top Metal1 rail meets the lane's
obstruction. The run listed the two reset synchronizers' crossings as drafts, and they were added
to the configuration after it.

The bank faults stand on the TopMetal1 strap positions (x = 396.4 um and every 75.6 um), in every
Metal1 row over the banks, where the core grid's Metal1 to TopMetal1 via stacks meet the banks'
own Metal1; the top's grid script must keep those connections off the macros. The lane faults and
the eight power shorts stand at one place in each lane, about 360 um east of its west edge, on
Metal1 rows near y = 211 um. Their cause has not been found yet.

The Metal1 faults of the deck lie next to the banks, on the same rows as the LVS faults, and the
M4.b and NW.b1 faults lie where the back-to-back bank rows meet (y = 846.4 um), where cells of the
two pin-side register blocks or the grid's vias may stand too close; they were not examined
further. The run's figures: 19,712 synthesized cells, 602,240 um2 of cells, 5,566 mm of wire,
135.4 mW (each lane counted with its own run's 22.69 mW), setup -5.297 ns and hold -1.468 ns.

Sign-off run of run F
---------------------

``signoff run signoff/moira_duc.toml -j 6 --out build/signoff/moira_duc`` was run on the routed top
of run F (commit ``2eb03db``). The lines below are from its log. The run took 97 minutes with six jobs, most of it in the deck, and ended::

    SIGNOFF FAIL moira_duc (not signed off): 22 passed; failed: crossings, routing, drc, lvs; open:
    antenna, slack, clocks, electrical, record

The four failed checks failed only on their stale pending rows, which are removed.

============= ================================================================================
Check         Result
============= ================================================================================
lvs           pass apart from the stale pending row: no fault at the banks or lanes
routing       pass apart from the stale pending row: no power short
crossings     pass apart from the stale pending row: both reset synchronizers judged
ir            pass: 0.28% on VDD and 0.22% on VSS, ideal supplies on the TopMetal2 pins
slack         setup -2.508 ns (166 of 8,445 endpoints), hold -2.939 ns (693 endpoints) at the slow
              corner and -1.818 ns at the fast corner
clocks        clock pin slew 2,117.7 ps at ``u_segment.hold_data[159]/CLK``, 127 pins over 150 ps
electrical    239 pins over the slew limit and 88 over the capacitance limit at the slow corner
antenna       5 nets over the ratio of 200 on Metal2
drc           pass apart from the stale pending row: no fault of the deck (density not checked)
============= ================================================================================

Every other check passed as in run C: bench, coverage, mutants, equivalence, gate simulation,
structure, placement, grid, macros, power, parasitics, corners, constraints and exceptions. The
stale rows of LVS, routing and crossings are removed from ``signoff/pending``. The worst setup path
runs from ``u_segment.capture[196]`` to ``u_segment.u_gather.win_data[316]``, and the worst hold
path from ``u_segment.u_memory.g_bank[2].addr[6]`` into the scan input of
``u_segment.hold_row[23]``, whose gated clock is 10.35 ns late at global routing. The slew and
capacitance misses grew because the top now skips the repair after global routing.

Timing checks of run G
----------------------

Run G's finished database went through the sign-off command's timing group alone, in run G's trial
build folder::

    signoff run signoff/moira_duc.toml --only timing -j 4 --out <own folder>

The run took about 5 minutes and ends ``SIGNOFF PARTIAL``: parasitics, corners, constraints,
exceptions and SDC pass; slack, clocks and electrical stay open. The other groups (deck, LVS,
antenna, IR, power, bench and the rest) were not run on run G.

============= ================================================================================
Check         Run G, timing group only
============= ================================================================================
slack         setup -2.392 ns (124 of 8,445 endpoints), hold -0.741 ns (99 endpoints) at the
              slow corner, -0.659 ns at the typical and -0.612 ns (184 endpoints) at the fast
              corner; output hold -0.091 ns at ``scan_out[6]`` (typical corner)
clocks        clock pin slew 240.05 ps at ``ring_out_data[2]/CLK``, 9 of 3,533 pins over 150 ps
electrical    212 pins over the slew limit and 81 over the capacitance limit at the slow corner;
              ``clkbuf_5_23_1_core_clk_regs`` drives 9 clock pins against a fanout limit of 8
============= ================================================================================

Against run F, hold at the slow corner moved from -2.939 ns to -0.741 ns and clock pin slew from
2,117.7 ps to 240.05 ps. The worst setup path now runs from ``u_segment.start_row[2]`` into
``u_segment.hold_row[3]``, the worst slow-corner hold path from ``u_segment.u_memory.g_bank[4].din[21]``
into the SRAM's data input, and the worst fast-corner hold path from ``u_segment.capture[258]``
into the scan input of ``u_segment.hold_data[259]``. Two misses are new in run G: the output hold
at ``scan_out[6]``, which comes from lane 3's scan output, and the clock buffer with a fanout of 9,
on whose net the DAC registers' leaf schedule in ``flow/scripts/macro_clock.tcl`` hung seven tap
buffers beside the two of the tree; the schedule does not yet look at a node's fanout. ``signoff/pending`` carries run G's
figures for slack, clocks and electrical.

make signoff from a clean checkout
----------------------------------

Commit ``3b1c022`` was cloned into an empty folder with an empty build folder and built by
``make signoff THREADS=8``, which ran both levels from synthesis to GDS and views, the sign-off
command on both levels and the project's own checks (``tests/signoff.sh``). The flow of that commit
is run G's: no repair stage on the routed database. The clone had no sibling lock folder, so the
lock check reads N/A there. The top's stages took 38 s (synthesis), 19 minutes (placement), 7
minutes (clock tree) and 60 minutes (routing, beside another top routing on the same machine); the
top's sign-off run took about 105 minutes with four jobs, 103 of them in the deck.

``duc_lane`` gives ``SIGNOFF PASS duc_lane: 28 passed; not applicable: lock, frozen, rebuilt,
levels, goals, faults``, the lane's first pass from a clean checkout. Its routed database is
identical, byte for byte, to that of the lane in the main build folder.

The top ends ``SIGNOFF OPEN moira_duc (not signed off): 25 passed; open: antenna, slack, clocks,
electrical, record``. The deck, LVS, routing, crossings and IR checks pass. Its placement differs
from run G's, and the open checks read:

============= ================================================================================
Check         Commit ``3b1c022`` from a clean checkout
============= ================================================================================
slack         setup -1.878 ns (131 of 8,445 endpoints, ``u_segment.row_b[2]`` into bank 2's
              address), hold -0.911 ns at the slow corner (208 endpoints, bank 4 write data into
              its SRAM), -0.784 ns at the fast corner (364 endpoints, capture registers into the
              holding registers' scan inputs); output hold -0.079 ns at ``scan_out[6]``
clocks        clock pin slew 282.47 ps at ``u_ring.return_commit``, 10 of 3,533 pins over 150 ps
electrical    238 slew and 95 capacitance misses at the slow corner; ``clkbuf_5_23_1_core_clk_regs``
              drives 9 clock pins against 8
antenna       7 nets, the worst ratio 245.40 at ``u_segment.capture[470]`` on Metal2
record        no row for the top in ``runs/signoff.csv``
============= ================================================================================

Of the project's own checks, the scan shift simulation of both levels, the four-state check and
the latency bench on the RTL and on the final netlists passed, and so did the floorplan check of
both levels and both checks' bad-input cases. Flat timing failed in all four runs (setup -1.962 ns
and hold -0.942 ns, func mode, slow corner), and the bus plan check failed at both levels (the
lane's slot 1 feedthroughs, and repeater spans over 500 um at the top). ``make signoff`` therefore
ended ``signoff: FAILED`` with exit status 2, after 4 hours 46 minutes.

Sign-off run of run H
---------------------

``signoff run signoff/moira_duc.toml -j 8 --out <own folder>`` ran on run H after its second
repair round, in the trial build folder that holds it (the flow of commit ``09f8fcf``; the lane of
lane route 3). That folder has no sibling lock folder, so the lock check reads N/A there.

============= ================================================================================
Check         Run H, second repair round
============= ================================================================================
slack         setup -0.068 ns at the slow corner, 3 of 8,445 endpoints (0.156 ns in all),
              ``u_segment.u_resampler.p_rem[1]`` into ``p_rem[12]``; hold and output hold met
              at every corner in both modes
clocks        clock pin slew 161.72 ps at ``u_ring.core_alive``, 2 of 3,533 pins over 150 ps
electrical    29 slew and 31 capacitance misses at the slow corner (worst ``place14887/A``
              3.274 ns against 2.507 ns, ``u_segment.capture[139]/Q`` 818.2 fF against 600 fF);
              2 and 13 at the typical corner, 0 and 1 at the fast corner; no fanout miss
antenna       no net over the ratio; the check failed only on its stale open row, now removed
ir            pass, static: 0.17% on VDD and 0.15% on VSS with ideal supplies at the TopMetal2
              pins
other         design, size, structure, crossings, equiv, placement, bench, grid, parasitics,
              corners, coverage, macros, constrained, exceptions, sdc, power, gatesim, routing,
              rtl and mutants pass
remaining     drc, lvs, levels, goals, faults and record had not finished when this record
              was written, after 2 hours; LVS had extracted the layout. The deck's back-end
              report, written by then, lists 2,054 Metal1 pin shapes off the 5 nm grid at the
              top level along y = 140 to 150 um (for example x = 4,839.421 um), which the
              clean-checkout run's report does not have, beside the 806 ``M1.b`` items that
              both runs list and that its passing deck check accepted. The shapes lie in the
              kit's SRAM subcells (``RM_IHPSG13_1P_BLDRV`` and two others) of the lanes' NCO
              SRAM; the lane GDS of both runs holds the same 4 off-grid pin shapes there, so
              why only run H's report lists them is not known
============= ================================================================================

Against run G's timing group, setup moved from -2.392 ns to -0.068 ns, slow-corner hold from
-0.741 ns to met, fast-corner hold from -0.612 ns to met, the output hold at ``scan_out[6]`` is
met, and clock pins over 150 ps fell from 9 to 2. The pending list carries run H's figures.

The lane's own run is missing from that trial folder, so its LVS check later stopped with an error
(``inside/duc_lane``: nothing shows that the lane is clean), and the run was not taken further.

The lane in the main build folder
---------------------------------

``signoff run signoff/duc_lane.toml -j 4`` on the main build folder's lane (lane route 3,
unchanged) gave SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, goals and faults
not applicable: setup +0.4231 ns, hold +0.0541 ns, 22.686 mW (estimate). The top's LVS check
reads this run to accept the lane as a macro.

make signoff of commit a949e21 from a clean checkout
----------------------------------------------------

``make signoff THREADS=8`` ran on a fresh clone of commit ``a949e21`` (repair stage in two rounds,
without the driver and clock leaf edits) in an empty build folder. Both levels reached GDS and
views in 2 hours 33 minutes: the lane's stages gave the same databases as the main build folder,
byte for byte, up to its routed database, and the top's stages ran 929 s (placement), 365 s
(clock tree), 2,913 s (routing), 1,416 s and 1,114 s (the two repair rounds) beside other runs.
The top's finish stage read setup -0.03 ns (TNS -0.04 ns) and hold +0.15 ns on the flow's
extraction, 4,878,684 um2 of design area, no detailed-route violation and no antenna net. The run
was stopped when it reached the sign-off steps, since its repair stage was by then two commits
old and the machine was needed for run J; its sign-off and checks did not run.

The top's floorplan database of that run differs from the main build folder's, from the same
inputs: the floorplan stage placed the gather column's segment registers, the window launch
registers and the bank followers in the order of their database handles, which name memory
addresses and change from one session to the next. The two runs therefore have placements of
their own, and no top run so far repeats exactly from a clean checkout. The floorplan stage now
orders these registers by name; runs H, I and J predate that change.

Sign-off runs of runs I and J
-----------------------------

``signoff run signoff/moira_duc.toml -j 6`` ran on run I and on run J in the main build folder,
each with an output folder of its own. Run I's run started before the lane's own run had been
made in that folder, so its LVS check stopped with the same error as run H's; run J's started
after it.

============= =========================================== ===========================================
Check         Run I (commit ``53ad350``)                  Run J (commit ``ee95ca5``)
============= =========================================== ===========================================
slack         met in both modes at every corner; setup    met in both modes at every corner; setup
              +0.0378 ns at the slow corner on the        +0.0118 ns at the slow corner on the same
              resampler's remainder                       path, hold +0.128 ns at the fast corner
clocks        pass                                        pass
electrical    3 slew misses at the slow corner, worst     1 slew miss, ``wire16139/A`` 2.977 ns
              ``wire16139/A`` 2.955 ns against 2.507 ns,  against 2.507 ns at the slow corner and
              2 at the typical corner; no capacitance or  2.602 ns at the typical corner; no
              fanout miss                                 capacitance or fanout miss
antenna       3 nets over the ratio (230.35 to 270.23     pass
              against 200)
lvs           error: no run of the lane in that folder    pass
drc           error: one of the deck's runs was killed    pass, the lanes and the kit's SRAMs as
              when the machine ran out of memory, with    black boxes, density not checked
              two top deck runs side by side
levels        fail: no run of the lane's own on this GDS  pass
goals         pass                                        pass
record        open: no row for the top                    open: no row for the top
ir            pass                                        pass, 0.17% on VDD and 0.14% on VSS with
                                                          ideal supplies at the TopMetal2 pins
other         design, size, structure, crossings,         the same checks pass
              equiv, placement, bench, grid, parasitics,
              corners, coverage, macros, constrained,
              exceptions, sdc, power, gatesim, routing,
              rtl and mutants pass
============= =========================================== ===========================================

Run J's verdict was SIGNOFF FAIL with 27 checks passed: slack and clocks failed only on their
pending rows, which nothing failed under any more and which are now removed, and electrical and
record stayed open; with the current pending list the same figures read SIGNOFF OPEN. The deck
took 6,527 s. Its back-end report lists the 806 ``M1.b`` items that the clean-checkout run also
lists and no off-grid pin shape, and its well report 8 ``NW.b1`` items; the deck check passed with
them. Run J's power is 131.48 mW with the four lanes at 22.69 mW each from their own run. The
power and IR figures rest on the SRAMs' and the lane's Liberty views and are estimates. The
project's own checks on run J: the scan shift simulation passed through every chain, the
four-state check passed, the latency bench measured 20 and 3 cycles in every lane on the final
netlists, the floorplan check passed 45 of 45, the bus plan check failed 5 of 105 (the same
repeater spans as run H), and ``flow/scripts/clock_slew.tcl`` found no clock pin over 150 ps at
the typical corner (worst 83 ps at ``dac_data[60]``). Flat timing is in ``flat_timing.rst``.


Sign-off run of run K
---------------------

``signoff run signoff/moira_duc.toml -j 8`` ran on run K in the main build folder, after the
sign-off command's timing group had run alone in a folder of its own for early figures (3.7
minutes). The whole run took 72 minutes with eight jobs, the deck finishing last at 4,323 s, and
ended::

    SIGNOFF FAIL moira_duc (not signed off): 28 passed; failed: slack; open: electrical, record;
    not applicable: frozen, rebuilt, faults

The slack check failed because the pending list it read had no row for it; ``signoff/pending``
now carries run K's figures for slack and electrical.

============= ================================================================================
Check         Run K (commit ``08292fc``)
============= ================================================================================
slack         setup -0.385 ns at the slow corner in func mode, 17 of 8,445 endpoints (TNS
              -3.184 ns), ``u_segment.recip[5]`` into ``u_segment.u_gather.products[118]``; met
              at the typical and fast corners and in shift mode; hold +0.104 ns
electrical    10 pins over the slew limit at the slow corner (worst ``_23902_/A1`` 4.425 ns
              against 2.507 ns) and 5 at the typical corner; ``fanout22781/X`` 666.2 fF against
              300 fF at the slow corner, also over at the typical and fast corners; no fanout miss
clocks        pass
antenna       pass; the lanes' inputs not checked, for want of gate area in their abstract
lvs           pass, the lanes and the kit's SRAMs as black boxes
drc           pass, the lanes and the kit's SRAMs as black boxes, density not checked
levels        pass
goals         pass
record        open: no row for the top
ir            pass, 0.19% on VDD and 0.13% on VSS with ideal supplies at the TopMetal2 pins
power         131.82 mW, the four lanes at 22.69 mW each from their own run
other         lock, design, size, structure, placement, equiv, bench, grid, crossings,
              parasitics, corners, coverage, constrained, exceptions, sdc, routing, gatesim,
              macros, rtl and mutants pass
============= ================================================================================

The deck's back-end report lists the same 806 ``M1.b`` items as run J's, and its well report 8
``NW.b1`` items; the deck check passed with them. The power and IR figures rest on the SRAMs' and
the lane's Liberty views and are estimates. The project's own checks on run K: the scan shift
simulation passed through every chain, the four-state check passed, the latency bench measured 20
and 3 cycles in every lane on the final netlists, the floorplan check passed 45 of 45,
``flow/scripts/clock_slew.tcl`` found no clock pin over 150 ps at the typical corner (worst 78 ps
at ``u_segment.u_gather.products[4]``), and the bus plan check failed 2 of 105: one window span
just over 500 um (lane 0, ``win_in[13]``), and a repeater of lane 3's ``core_rst_n``
(``wire15953`` at 4272, 57 um) in the channel between lanes 2 and 3 instead of the south channel.
Flat timing is in ``flat_timing.rst``.

The stricter antenna deck on run J
----------------------------------

The sign-off command's antenna check reads the routed database, in which the lanes' abstract has
no gate area, and the kit's deck counts a gate as protected when a diode joins its net only on a
higher metal. A copy of the kit's ``antenna.drc`` that counts such a diode as absent (the sed edit
that ``signoff help closing`` gives) ran on run J's GDS with KLayout in batch mode, one thread, in
about 40 minutes. It flagged 5 gates on 2 nets, all under Ant.b (cumulative metal to gate area
without a diode, limit 200):

=========================================== ================ ====================================
Gate position (um)                          Ratio            Where
=========================================== ================ ====================================
(1618.2, 990.9) and (1618.2, 992.9)         203.67           the gather column, top cells
(2040.7, 322.2), (2041.2, 322.2), (2041.2,  200.23           inside ``u_lane0``, near its south
323.8)                                                       edge, on a net from the top
=========================================== ================ ====================================

Both ratios are within 2% of the limit. The check has not been run on a later run, and nothing in
the flow runs it.

Run K from a clean checkout
---------------------------

Commit ``f253143`` was cloned into an empty folder with an empty build folder, and ``make signoff
THREADS=8`` started there beside run K's first attempt in the main build folder, each pinned to
cores of its own. The clone was fast-forwarded to ``28b88f4`` and then to ``08292fc`` before the
stages that those commits change had started; the commits differ from ``f253143`` only in the
top's clock, routing and edit scripts and the lane's routing script, so every stage ran on the same
inputs as in a clean checkout of ``08292fc``. Stage by stage, the clone's results equal the main
build folder's:

=========================================== ==================================================
Result                                      Clone against main build folder
=========================================== ==================================================
lane, ``1_synth.v`` to ``6_final.odb``      identical files (MD5); routing ran twice in each
                                            folder, with the same database each time
lane views (LEF, three Liberty files)       identical files
lane ``6_final.gds``                        same layout (KLayout's layout compare); the files
                                            differ in the GDS time stamps alone
top ``1_synth.v``, ``2_floorplan.odb``,     identical files
``3_place.odb``, ``4_cts.odb``
top ``5_route.odb``, ``5_repair_1.odb``,    identical files
``5_repair.odb``, ``6_final.odb``
top ``6_final.v``, ``6_final.def``, views   identical files
top ``6_final.spef``                        differs in its ``*DATE`` line alone
top ``6_final.gds``                         same layout; time stamps differ
=========================================== ==================================================

Before the subtree's removal order went by net name (commit ``28b88f4``), the two folders' clock
stage databases differed, and with ``08292fc`` they are equal. Both levels now repeat exactly from
a clean checkout, so the sign-off run in the main build folder stands for the clone's databases
too. In the clone, ``tests/signoff.sh`` gave ``SIGNOFF PASS duc_lane: 28 passed`` for the lane; its top sign-off was stopped as it began, because two top sign-off runs side by side
exceed the machine's memory, and the project's checks after it did not run there. The clone's
two invocations of ``make signoff`` took 3 hours 0 minutes to the top's views, counting the first
attempt's stop and the second lane routing, and the lane's sign-off 21 minutes.

Sign-off run of run M3
----------------------

``signoff run signoff/moira_duc.toml -j 8 --record`` ran on run M3 in the main build folder
(commit ``cffabac``), after the sign-off command's timing group had run alone in a folder of its
own for early figures (3.2 minutes). With the timing group passing slack and electrical, the rows
``moira_duc:slack``, ``moira_duc:electrical`` and ``moira_duc:record`` were taken out of
``signoff/pending`` before the whole run started. It took 73 minutes with eight jobs, the deck
finishing last at 4,375 s, and ended::

    SIGNOFF PASS moira_duc: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote the run's 14 main figures to ``runs/signoff.csv``, so the record check had
nothing to compare in this run; later runs are held to those figures.

============= ================================================================================
Check         Run M3 (commit ``cffabac``)
============= ================================================================================
slack         pass in both modes at every corner: setup +0.279 ns at the slow corner in func
              mode, hold +0.108 ns
electrical    pass: no slew, capacitance or fanout miss
clocks        pass
antenna       pass; the lanes' inputs not checked, for want of gate area in their abstract
lvs           pass, the lanes and the kit's SRAMs as black boxes
drc           pass, the lanes and the kit's SRAMs as black boxes, density not checked
levels        pass
goals         pass
ir            pass, 0.189% on VDD and 0.133% on VSS with ideal supplies at the TopMetal2 pins
power         131.8 mW at the typical corner on the bench's workload run, the four lanes at
              22.69 mW each from their own run
other         lock, design, size, structure, crossings, placement, equiv, grid, bench,
              parasitics, corners, constrained, exceptions, sdc, macros, gatesim, coverage,
              routing, mutants and rtl pass
============= ================================================================================

The deck's back-end report lists 806 ``M1.b`` items, as runs J and K's did, and no off-grid pin
shape, and its well report 8 items; the deck check passed with them. The power and IR figures
rest on the SRAMs' and the lane's Liberty views and are estimates. The lane's own sign-off run in
the main build folder, which the levels, lvs and drc checks read, is the one of lane route 3; the
lane's databases did not change.

The project's own checks on run M3: the scan shift simulation passed through every chain, the
four-state check passed, the latency bench measured 20 and 3 cycles in every lane on the final
netlists, the floorplan check passed 45 of 45, ``flow/scripts/clock_slew.tcl`` found no clock pin
over 150 ps at the typical corner (worst 76 ps at ``u_segment.u_gather.products[94]``), and the
bus plan check failed the same 2 of 105 as in run K. Flat timing is in ``flat_timing.rst``.

The stricter antenna check (``tests/antenna/strict.sh``) ran on run M3's GDS in 33 minutes, one
thread. Its first run ended without a report, since the deck saved it relative to the GDS's
folder and KLayout exited with status 0; the check failed on the missing report, and now passes
absolute paths. The second run flagged 3 gates of one net in the top's cells, at (312.2, 470.8),
(312.7, 469.3) and (312.7, 470.8) um, under Ant.b on Metal3 to TopMetal2 with a cumulative ratio
of 200.24 against 200, and passed them as within 1.1 times the limit; nothing else was flagged,
the lanes' inputs included.

Sign-off run of run N
---------------------

``signoff run signoff/moira_duc.toml -j 8 --record`` ran on run N in the main build folder
(commit ``83c03df``), after the sign-off command's timing group, flat timing and the bus plan check
had run, and after the ``flat_timing`` row was taken out of ``signoff/pending`` and the
``bus_plan`` row narrowed to the lane. It ran beside the clean-checkout ``make signoff`` of the
same commit, which was routing and repairing the top, and took 100 minutes with eight jobs, the
deck finishing last at 6,004 s (4,375 s in run M3 with the machine to itself). It ended::

    SIGNOFF PASS moira_duc: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote the run's 14 main figures to ``runs/signoff.csv`` in place of run M3's.

============= ================================================================================
Check         Run N (commit ``83c03df``)
============= ================================================================================
slack         pass in both modes at every corner: setup +0.280 ns at the slow corner in func
              mode, hold +0.108 ns
electrical    pass: no slew, capacitance or fanout miss
clocks        pass
antenna       pass; the lanes' inputs not checked, for want of gate area in their abstract
lvs           pass, the lanes and the kit's SRAMs as black boxes
drc           pass, the lanes and the kit's SRAMs as black boxes, density not checked
levels        pass
goals         pass
ir            pass, 0.189% on VDD and 0.133% on VSS with ideal supplies at the TopMetal2 pins
power         131.9 mW at the typical corner on the bench's workload run, the four lanes at
              22.69 mW each from their own run
other         lock, design, size, structure, crossings, placement, equiv, grid, bench,
              parasitics, corners, constrained, exceptions, sdc, macros, gatesim, coverage,
              routing, mutants and rtl pass
============= ================================================================================

The deck's back-end report lists 806 ``M1.b`` items and its well report 8 items, as in run M3;
the deck check passed with them. The power and IR figures rest on the SRAMs' and the lane's
Liberty views and are estimates. The lane's own sign-off run in the main build folder, which the
levels, lvs and drc checks read, is the one of lane route 3; the lane's databases did not change.

The project's own checks on run N: the scan shift simulation passed through every chain, the
four-state check passed, the latency bench measured 20 and 3 cycles in every lane on the final
netlists, the floorplan check passed 45 of 45, ``flow/scripts/clock_slew.tcl`` found no clock pin
over 150 ps at the typical corner (worst 76 ps at ``u_segment.u_gather.products[94]``), the bus
plan check passed 105 of 105 on the top and failed 1 of 31 on the lane (``bus_plan_check.rst``),
and flat timing passed in both modes at both corners (``flat_timing.rst``). The stricter antenna
check passed run N's GDS with the same 3 gates at 200.24 against 200 as run M3's.

Clean checkout of commit ``83c03df``
------------------------------------

``make signoff THREADS=8`` started from a fresh clone of commit ``83c03df`` in a folder of its own
on the build disk, beside run N. Both levels' flows ran to their views in 3 hours 3
minutes. Their results, compared by MD5 with the main build folder's: the lane's routed and final
databases, netlist, abstract and timing views, and the top's synthesis netlist, routed database,
every repair round's database, the ECO stage's and the finish stage's databases, the final netlist
and the timing views are identical. The top's clock tree database differs in 3 bytes of its
19,589,090, and the routed database that follows from it is identical again.

The run then went on without a stop. Both sign-off runs, with four jobs each, ended::

    SIGNOFF PASS duc_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS moira_duc: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's own folder. The top's
figures equal run N's: setup +0.280 ns, hold +0.108 ns, 131.86 mW. Of the project's checks, the
scan shift simulations, the four-state check, both latency runs, flat timing in both modes at both
corners (setup +0.004 ns at the slow corner, hold +0.038 ns at the fast), the top's bus plan check
(105 of 105), the stricter antenna check (the same 3 gates at 200.24), the floorplan checks of
both levels and the failure cases of the bus plan, antenna and flat timing checks passed. The
lane's bus plan check failed 1 of 31, the slot 1 feedthroughs that ``signoff/pending`` lists, so
``make signoff`` ended with ``signoff: FAILED: busplan_duc_lane`` and exit status 2, after 5 hours
52 minutes (5.5 GB at the most).

Sign-off run of run Q
---------------------

``signoff run signoff/moira_duc.toml -j 8 --record`` ran on run Q in its own build folder, after
the ECO trial's timing group, flat timing and bus plan check, with the project's other checks
beside it. It took 75 minutes, the deck finishing last at 4,464 s, and ended::

    SIGNOFF PASS moira_duc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check is not applicable in that folder, which has no locked limits beside it; ``signoff
lock`` in the repository, whose ``signoff`` folder is the same as the run's, gave ``LOCK PASS``.
``--record`` wrote the run's figures to ``runs/signoff.csv`` in place of run N's, and the lane's
figures are route 5's, from a run of its own with ``--record`` that the levels check read.

============= ================================================================================
Check         Run Q
============= ================================================================================
slack         pass in both modes at every corner: setup +0.348 ns at the slow corner in func
              mode, from ``u_segment.remainders[58]`` into ``u_gather.products[298]``; hold
              +0.156 ns at the fast corner
electrical    pass: no slew, capacitance or fanout miss
clocks        pass: worst clock pin slew 84 ps at the typical corner, port skew 0.364 ns
              (``core_clk``) and 0.239 ns (``ring_clk``) at the slow corner
antenna       pass; the lanes' inputs not checked, for want of gate area in their abstract
lvs           pass, the lanes and the kit's SRAMs as black boxes
drc           pass, the lanes and the kit's SRAMs as black boxes, density not checked
levels        pass, on lane route 5's run
goals         pass
ir            pass, 0.188% on VDD and 0.134% on VSS with ideal supplies at the TopMetal2 pins
power         132.0 mW at the typical corner on the bench's workload run, the four lanes at
              22.70 mW each from their own run
other         design, size, structure, crossings, placement, equiv, grid, bench, parasitics,
              corners, constrained, exceptions, sdc, macros, gatesim, coverage, routing, mutants
              and rtl pass
============= ================================================================================

The deck's back-end report lists 806 ``M1.b`` items and its well report 8 items, as in runs M3 and
N; the deck check passed with them. The power and IR figures rest on the SRAMs' and the lane's
Liberty views and are estimates.

The project's own checks on run Q: the scan shift simulation passed through every chain of both
levels, the four-state check passed, the latency bench measured 20 and 3 cycles in every lane on
the final netlists, the floorplan check passed 45 of 45 on the top and 17 of 17 on the lane,
``flow/scripts/clock_slew.tcl`` found no clock pin over 150 ps at the typical corner (worst 85 ps
at ``u_ring.return_header``), the bus plan check passed 105 of 105 on the top and 31 of 31 on the
lane (``bus_plan_check.rst``), and flat timing passed in both modes at both corners
(``flat_timing.rst``). The stricter antenna check passed run Q's GDS with no gate over 1.1 times
the kit's limit; it accepted 5 gates at 200.55 and 201.70 against 200 (Ant.b, Metal2 and up), where
runs M3 and N had 3 gates at 200.24. The run logs are not committed. ``make signoff`` was not run
from a clean checkout of this flow.

Clean checkout of commits ``fa4149a`` and ``ff5dbb1``
-----------------------------------------------------

A fresh clone of commit ``fa4149a`` (run Q's flow) in a folder of its own on the build disk, with
an empty build folder, ran ``make lane THREADS=8`` and ``make place-top THREADS=8`` in 45 minutes,
and in a later sitting ``make top THREADS=8`` from the clock tree to the GDS in 1 hour 42 minutes.
The clone was then brought forward to commit ``ff5dbb1``, whose flow differs only in the views
script (the timing views are now written without the ports' driving cells), and ``make signoff
THREADS=8`` rewrote both levels' views and ran the sign-off command and the project's checks in
2 hours 40 minutes (6.1 GB at the most). No stage before the views ran twice.

Compared by MD5 with run Q's build folder (whose views were rewritten by the same script): the
lane's routed database, its fourth repair round's and ECO stage's databases, its final database
and netlist, its abstract and its three timing views, and the top's synthesis netlist, floorplan,
placed database, routed database, the four repair rounds' databases, the ECO stage's and the
finish stage's databases, the final netlist, its abstract and its three timing views are
identical. The top's clock tree database differs in 3 bytes of its 19,515,329, as in the clean
checkout of ``83c03df``, and the routed database that follows from it is identical again. Both
levels' GDS files hold the same records as run Q's but for the dates in their library and
structure headers (8,819,053 records in the top's, 2,768,951 in the lane's), and both levels'
SPEF files differ from run Q's only in their ``*DATE`` lines.

Both sign-off runs, with four jobs each, ended::

    SIGNOFF PASS duc_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS moira_duc: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's own folder. The lane's run
took 18 minutes and the top's 85 minutes, the deck last at 5,070 s. Their figures equal lane route
5's and run Q's: the lane's setup +0.416 ns, hold +0.051 ns, 22.70 mW; the top's setup +0.348 ns,
hold +0.156 ns, 131.97 mW (estimates, on the SRAMs' Liberty views).

The project's checks in the same run: the scan shift simulations through every chain of both
levels, the four-state check, the latency bench on the RTL and on the final netlists (20 and 3
cycles in every lane), flat timing in both modes at both corners (setup +0.055 ns at the slow
corner in func mode, hold +0.043 ns at the fast corner, as run Q), the bus plan checks (31 of 31 on
the lane, 105 of 105 on the top) and their failure cases, the stricter antenna check of the top's
GDS (no gate over 1.1 times the kit's limit; the same 5 gates at 200.55 and 201.70 against 200 as
run Q), the failure cases of the antenna and flat timing checks, and the floorplan checks of both
levels (17 of 17 and 45 of 45) all passed, and ``make signoff`` ended with ``signoff: PASS`` and
exit status 0. The whole clean build, over its three sittings, took about 5 hours 7 minutes of
running time. The run logs are not committed.

Run T, with the status ECO
--------------------------

Run T (``moira_duc_run_t.rst``) rebuilt both levels from an empty build folder at commit
``63d1ba4``. ``signoff run signoff/duc_lane.toml -j 3`` and then ``signoff run
signoff/moira_duc.toml -j 6 --record`` ran in that build folder and ended::

    SIGNOFF PASS duc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moira_duc: 31 passed; not applicable: rebuilt, faults, record

The record check is not applicable in a run that writes ``runs/signoff.csv``. The top's equivalence
check compared the final netlist with the synthesis of the current RTL (``build/current``), and the
frozen check held the ports, pin shapes, outline and clock tree of the ECO stage's database. The
top's run took 61 minutes with six jobs, the deck last at 3,696 s.

============================ ================================ ================================
Figure                       Run Q                            Run T
============================ ================================ ================================
setup, slow corner           +0.348 ns                        +0.348 ns
hold, fast corner            +0.156 ns                        +0.145 ns, ``u_ring.status_shadow[0]``
                                                              to ``status_shadow[1]``/SCD
port skew, ``core_clk``      0.364 ns at the slow corner      0.364 ns at the slow corner
clock pin slew, typical      84 ps                            84 ps
static IR drop, VDD and VSS  0.188% and 0.134%                0.188% and 0.134%
power, typical corner        131.97 mW                        131.97 mW
cell area                    610,010 um2                      610,068 um2
timed endpoints              19,015                           19,009
============================ ================================ ================================

The figures are estimates, because they rest on the SRAMs' Liberty views. The status ECO's rerouted
nets moved the worst hold to the scan hop out of the first status copy register, and the six
recovery and removal endpoints of the three core-side registers that left the core reset are gone.
The lane's figures equal route 5's. The run logs are not committed.

Both levels were then signed off again with the release bars, in folders of their own
(``signoff run signoff/duc_lane.toml --release -j 3`` and ``signoff run signoff/moira_duc.toml
--release -j 6``, side by side), and both passed::

    SIGNOFF PASS duc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moira_duc: 32 passed; not applicable: rebuilt, faults

In the release run the top's record check compared its figures with the ``runs/signoff.csv`` that
the run above wrote, and passed.
