# Moira-DUC

Moira-DUC is a four-lane IQ playback and digital upconverter in IHP SG13G2 at 115.2 MHz. It plays
complex baseband samples from a 8,192-sample segment memory of eight SRAM banks, resamples them by a
rational ratio from 2 to 64, mixes them to a real IF and equalizes the result, and delivers four
16-bit IF samples per core cycle (460.8 MS/s) to its DAC port. The top level, `moira_duc`, holds the
segment memory, the resampler, the register ring and four copies of one hardened lane partition,
`duc_lane`, each with a Farrow interpolator, an NCO with its own SRAM table, a mixer and an equalizer.

![The top after routing, four repair rounds and both ECO stages, run T](runs/images/moira_duc_route_t.png)

The lane partition gives SIGNOFF PASS on its own (route 5). Its ECO stage gives each slot 1 exchange
feedthrough a repeater at each port, so the lane passes every check of the bus plan. The top's
layout is run Q's: a placement, clock tree and routing over lane route 5, the repair stage in four
rounds on the routed database, and a scripted ECO stage for what the rounds do not read. That stage
takes the `core_clk` pins of lanes 0 and 3 off a leaf buffer that drove both over 1.1 mm, so that
the four lanes' registers arrive within 0.09 ns of each other, buffers three 1x gates on flat
timing's worst path, puts a delay cell after every lane's scan output and repeats bus spans over
500 um. The top's latest run, T, rebuilds that flow from an empty build folder up to a database
whose netlist equals run Q's signed-off netlist byte for byte, and then gives the top the status
loop of the current RTL in a second scripted ECO stage (`flow/moira_duc/eco_status.tcl`). The stage
adds an AND gate with CORE_READY before and after each of the two status copy registers, and a tie
cell on the reset pin of each of the three core-side registers of the status loop
(`runs/moira_duc_run_t.rst`). Run T gives SIGNOFF PASS with 31 checks, the final
netlist proved equal to a synthesis of the current RTL. Flat timing across both levels passes in
both modes at both corners, every lane port budget holds, and both levels pass every check of the
bus plan. The RTL is frozen, and the specification gives the outlines that go with it; the locked
limits hold those outlines as goals, which both levels meet. What is closed and what is open is
listed below.

Runs R and S tried to move each class of violation that run Q's ECO stage repairs by name to the
stage that causes it (`runs/moira_duc_run_r.rst`, `runs/moira_duc_run_s.rst`). None of their
trials gave SIGNOFF PASS. Their branches were held only on the build machine, which has since been
replaced, so their flows are not in the repository, and the records keep what they found.

## Targets and results

Figures come from the runs named in the table. Figures that rest on the SRAMs' Liberty views are
estimates, because the kit's SRAM views are not correlated to silicon.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 in every sustained run (R = 2, 64, 10007/1000) | bench `workload`, `burst64`, `burst_frac` |
| SRAM read to DAC port | at most 30 cycles, equal in every lane | 20 cycles in every lane, on the RTL and on both levels' final netlists | `tests/latency/run_latency.sh`, top run T |
| Trigger to NCO apply | at most 5 cycles, same cycle in every lane | 3 cycles in every lane, on the RTL and on both levels' final netlists | `tests/latency/run_latency.sh`, top run T |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (route 5), also from a clean checkout by `make signoff`, and 30 with the lock check in run T's build folder, where route 5 was rebuilt identical | `runs/duc_lane_route.rst`, lane route 5; `runs/moira_duc_signoff.rst`, clean checkout of commits `fa4149a` and `ff5dbb1`, and run T |
| Lane setup slack, slow corner with 5% OCV | at least 0 | +0.416 ns (estimate) | lane route 5 |
| Lane hold slack, every corner | at least 0 | +0.051 ns (estimate) | lane route 5 |
| Lane static IR drop | 2.0% | 0.12%, ideal supplies at its pins | lane route 5 |
| Lane outline | 1:1.5 at 52% starting utilization | 705.12 x 1058.40 um, 52.4% | lane floorplan |
| Outline goals | die area within the locked goals | lane 767,266 um2 (767,200 to 767,300), top 8,551,195 um2 (8,550,000 to 8,552,000) | `signoff run`, lane route 5 and top run T |
| Lane DRC and LVS | clean | 0 violations, LVS match | lane route 5 |
| Lane cells | 18,000 planned | 22,644 logic cells | `runs/eq_taps_trial.rst` |
| Top cells | 13,000 planned | 18,058 logic cells in the layout's synthesis, 18,098 in the current RTL's | top synthesis, `make synth-current` |
| Top outline | about 3:1, channels at most 30 um | 5040 x 1678 um core (3.00:1), channels 20 um | `runs/moira_duc_route.rst` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the lock and frozen checks, the final netlist proved equal to the current RTL's synthesis; 32 with the release bars | `runs/moira_duc_signoff.rst`, top run T |
| Top routing | no overflow, no DRC | 0 gcells over capacity at global route; 0 detailed-route violations after each repair round and both ECO stages, no antenna net, deck and LVS pass (sign-off) | top run T |
| Top setup and hold, sign-off | at least 0 | setup +0.348 ns at the slow corner in `func`, met in both modes at every corner; hold +0.145 ns (estimate) | `signoff run`, top run T |
| Top slew and capacitance, sign-off | within Liberty's limits | no slew, capacitance or fanout miss (estimate) | `signoff run`, top run T |
| Top setup and hold, flow extraction | at least 0 | setup +0.38 ns, hold +0.08 ns (estimate) | `runs/moira_duc_run_t.rst`, top run T |
| Top clock pin slew, typical corner | 150 ps | 0 of 3,533 register clock pins over, worst 84 ps (estimate) | `signoff run`, top run T |
| Top setup and hold, flat, both corners | at least 0 | setup +0.055 ns (slow) and +2.288 ns (fast), hold +0.101 ns and +0.043 ns (estimate); every boundary path meets and every lane port budget holds | `runs/flat_timing.rst`, top run T |
| Top static IR drop | 1.0% | 0.188% on VDD and 0.134% on VSS, ideal supplies at the TopMetal2 pins (estimate) | `signoff run`, top run T |
| Bus plan | every check of `doc/bus_plan.rst` | top 105 of 105; lane 31 of 31 | `tests/busplan`, top run T, lane route 5 |
| Repeatable build | a clean checkout rebuilds the same design | every database, netlist and view of both levels identical to the main build folder's; GDS and SPEF differ in time stamps alone (run K); at commit `83c03df` the same, but for 3 bytes of the top's clock tree database (run N); at commits `fa4149a` and `ff5dbb1` (run Q's flow) the same: GDS and SPEF differ in dates alone, the top's clock tree database in the same 3 bytes; at commit `63d1ba4`, from an empty build folder on a new machine, lane route 5's netlist and views and run Q's final netlist again, byte for byte | `runs/moira_duc_signoff.rst`, runs K, N and Q; `runs/moira_duc_run_t.rst`, run T |
| Hand-off views | every view with its checksum, a stand-alone SDC | GDS, LEF, Liberty at 3 corners, netlists, SPEF at 3 corners, SDC in both modes; the SDC check meets the finish report within 0.01 ns at both levels | `make handoff`, `tests/handoff/check_sdc.sh`, top run T, lane route 5 |
| Scan chains | every flip-flop on a chain, shifting | all ten chains shift on both levels' final netlists | `tests/scan/run.sh`, top run T, lane route 5 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 (top's draw) | `signoff run`, top run T |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run`, top run T |

## Closed and open

Closed: the specification, the reference model and a bench of twelve runs that all pass on the RTL;
the status loop's behaviour through a core reset, checked by the bench's `resets` run and by a unit
bench of the top's ring node (`tests/status`) that fails on the ring node of run Q's layout; the
lane partition from RTL to GDS with SIGNOFF PASS (route 5, rebuilt identical in run T), with a
repeater at each port of every exchange feedthrough; the top to GDS with SIGNOFF PASS (run T: run
Q's placement, clock tree, routing, four repair rounds and ECO stage, and the status ECO), its deck
and LVS among the checks; repeatable builds of both levels, shown by a clean checkout whose every
database, netlist and view equals the main build folder's (run K, run N at commit `83c03df`, and run
Q at commits `fa4149a` and `ff5dbb1`, whose `make signoff` passed every check), by run N's repair
rounds, which rebuilt run M3's databases byte for byte, and by run T, which rebuilt lane route 5 and
run Q's netlist from an empty build folder on a new machine; flat timing across both levels in both
modes at both corners, with every boundary path and every lane port budget met (run T); the bus
plan check of both routed levels (run T, lane route 5); the scan shift simulation of both levels,
the four-state reset check and the floorplan check; the latency bench on the RTL and on layout
netlists; the bus plan check, the flat timing script, the stricter antenna check, the status unit
bench, the status ECO stage and the lane's ECO stage, each shown to fail on bad inputs; the hand-off views (`make
handoff`, listed with their checksums in the document "Hand-off views") with stand-alone SDCs whose
check meets the finish report and fails on five bad inputs; the integration notes in tables; the
partition budget tables of the bus plan, generated from a run's flat timing logs by a script shown
to fail on bad inputs; CI (`make ci`, passed on commits `63d1ba4` and `62e51e7` from fresh clones
with an empty home folder, in 9 and 8 minutes).

Open (`signoff/pending` lists the project's checks that fail, and has no row today):

- Closure at the cause. The top's layout rests on two ECO stages that name what they edit: run Q's,
  which names cells and nets of its own repaired database, and the status ECO, which names the
  registers of the ring node in `flow/moira_duc/base`. Runs R and S, which moved run Q's fixes to
  the stages that cause them, ended without SIGNOFF PASS. The last of them, S10, put every port
  register within 0.15 ns of the mean and the lanes' registers within 0.04 ns of it on its clock
  stage's estimate, read -0.50 ns at global routing and was stopped in detailed routing
  (`runs/moira_duc_run_s.rst`).
- Release 1.0 has not been made. Both levels pass `signoff run --release` in run T's build folder
  (`runs/moira_duc_signoff.rst`). Run T was built by `make lane`, `make top` and `make views` in one
  sitting from an empty build folder, and its checks were run in the steps of `tests/signoff.sh`,
  but one uninterrupted `make signoff` from a clean checkout of it has not run.
- The derived drivers and loads of the integration notes were in the constraints of run S's
  branches only, which are not in the repository. The flow times its inputs from a `sg13g2_buf_4`
  and its outputs into 10 fF, the configuration's floor.
- The top's layout is synthesized from the ring node in `flow/moira_duc/base`, not from
  `rtl/top/top_ring_node.sv`. Any other change to the ring node's RTL needs the status ECO extended
  to it, or a new run of the top; the sign-off's equivalence check fails until one of them is done.
- Any change to the lane's timing views moves the top's timing-driven placement (runs P and Q
  placed differently from run N), and the top's ECO stage names cells and nets of the repaired
  database, so each lane change means choosing the top's edits again.
- Thin margins in runs Q and T, all met: flat setup +0.055 ns at the slow corner with the kit's cell
  Liberty (`u_segment.recip[9]` into `u_segment.u_gather.products[298]`), and lane 2's exchange
  output hold budget into lane 3 at +0.038 ns at the fast corner. The ECO stage set the lanes'
  clock arrivals by its choice of buffers, read back in trials, not by a target that it computes.
- The lane's slot 1 feedthroughs keep the hold delay cell that route 3's repair put in their
  middle; since the ECO stage, it drives half the feedthrough's wire, about 360 um, and the
  feedthrough takes 1.25 ns at the slow corner against 0.54 ns before, inside its 2.2 ns budget.
- The lanes' `ring_clk` pins of lanes 0 and 3 still hang on one leaf buffer over 1.1 mm each (run N
  read a slew of 0.36 ns there at the slow corner). In run Q the four lanes' ring registers arrive
  within 0.17 ns of each other at the slow corner and 0.04 ns at the fast corner, and every ring
  budget holds.
- In run N the register tree's first split ran through the gather column (between x = 1,500 and
  2,160 um), so launch and capture registers there hung on different halves about 0.8 ns apart;
  the repair stage closes such paths with output buffers and drive strength, not with the tree.
  Run Q's flat timing shows the same on its worst path (+0.055 ns): `recip[9]` on the west half
  at 4.511 ns, `products[298]` on the east half at 3.870 ns, with 0.130 ns given back by
  reconvergence. A walk of run Q's final database down each half (`flow/scripts/tree_halves.tcl`)
  found both halves among the gather column's registers (x = 1,500 to 2,250 um: 482 sinks under
  the west half, 917 under the east half), so run Q's split runs through the column as run N's did.
- The routes that cross a bank row: nets from the capture registers south of a bank row to loads
  north of it run 2 to 4.4 mm through the gather column. The placement does not see that detour,
  and the repair stage buffers them after routing. Run Q's routed top holds 331 nets over 1.5 mm
  and twice their pins' spread, and about 420 nets of runs Q and R have pins in both pin channels.
  Run R's trials did not remove the data nets: a 29.76 um channel between the bank columns
  overfilled (4,480 gcells over capacity, all over the back-to-back rows). On the clock side,
  subtrees for each pin channel's registers still left 6 clock nets across the rows, and clock
  zones that keep each channel's taps, gates and subtrees within it left 2, both in the tool's own
  tree. One such net stopped run K's first attempt when the diodes' legalization made the
  incremental global route lose its detour, so the top now repairs antennas at global routing by
  jumpers alone.
- The window selection still sits in both SRAM pin channels, so its nets cross a bank row. Holding
  it in the gather column met timing at the clock tree (run E) but could not be routed.
- The placement repair's maximum wire length equals the bus plan's 500 um repeater spacing, so routed
  spans come out just below or above it; the ECO stage repeats the ones above (4 in run Q). A
  margin in the placement repair would need every top stage to run again.
- The stricter antenna check accepts a ratio up to 1.1 times the kit's limit. On runs Q and T it flagged
  the same 5 gates at 200.55 and 201.70 against 200 (Ant.b, Metal2 and up), and on runs M3 and N 3 gates of
  one net at 200.24, which the kit's deck and the sign-off command pass.
- Two top sign-off runs side by side ran the machine out of memory (47 GB): one deck run of run I
  was killed. Run one top sign-off at a time.
- The deck's back-end report of run H listed 2,054 Metal1 pin shapes off the 5 nm grid, in the
  kit's SRAM subcells of the lanes' NCO SRAM; none of the later reports have them, and the cause
  is not known.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, together with Yosys,
OpenROAD, Verilator, Icarus and KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Make `build` a link
to a folder outside the checkout before you start.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run` (9 to 19 minutes from a fresh clone): sign-off of sources, bench, coverage and mutants, the latency bench, the status unit bench and its failure case, the lane to global placement with its early sign-off, the top's synthesis for layout and of the current RTL, with its early sign-off, the floorplan and scan checks, the four-state check and the stricter antenna check's failure cases |
| `make lane`, `make top` | Each level to GDS and views |
| `make synth-current` | The top's RTL as it stands, synthesized into `build/current` for the sign-off's equivalence, gate simulation and early checks |
| `make views` | Abstract and timing views of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, then the sign-off command and the project's own checks: scan shift, the four-state check, the status unit bench and its failure case, both latencies on the RTL and the final netlists, flat timing in both modes at the slow and fast corners, the bus plan check of both routed databases, the floorplan check and the stricter antenna check of the top's GDS |
| `make handoff` | The hand-off views of both levels in `build/handoff`, with their manifest; `tests/handoff/check_sdc.sh` then checks the stand-alone SDCs |
| `tests/run_bench.sh` | The twelve bench runs on the RTL, or on the model with `model` |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the
bus plan (`bus_plan.rst`), the design review (`design_review.rst`) and the integration notes
(`integration.rst`), with the hand-off views (`handoff.rst`). Run records are in `runs/`.

## Known weaknesses

- Mutant 5 of the top's draw, `u_lane1.u_exchange.east_e15` never reset, cannot be seen at the
  ports. The register loads `xchg_e_in` at every core edge, and in lane 1 that port carries the
  `sample_e14` registers of lanes 2 and 3 and a zero slot from lane 3's tied input. Those lanes take
  their core reset from the same synchronizer through a stage of the same depth on the same clock,
  so their samples are cleared asynchronously whenever lane 1 is in reset. One core edge with the
  lane's reset low therefore loads the reset value, and the registers that read `east_e15`
  (`east_previous` and the taps) are held in reset until that edge. In functional mode the
  synchronizer and the lane stage keep the lane's reset low for the first three core edges after
  `core_rst_n` rises, after any pulse that resets the synchronizer. With `test_mode` high the lane
  takes the pin directly, so `core_rst_n` must be low at a core edge with setup and hold margin. Any
  low time of 2 core cycles contains such an edge, and the minimum of 4 core cycles provides it. A
  test-mode pulse with no core edge inside, which the minimum rules out, would leave the old value
  to the taps at the first edge after the release.
- Mutant 5 of the lane's draw, `u_mixer.sine_low_e12` never reset, survives for the same reason. The
  register loads the product of `quadrature_e11` and the low byte of `sine_e11`. `quadrature_e11` is
  the result register of `u_farrow.u_quadrature`, which the lane's core reset clears asynchronously,
  so the product is zero at every core edge in reset whatever the NCO table returns. It needs the
  same single core edge with the lane's reset low, which functional mode always gives and the
  minimum core reset of 4 cycles gives in test mode.
- Mutant 29 of the lane's draw, `u_farrow.u_quadrature.a2_e4` never reset, loads a sum of the four Q
  samples of `window_e3`. The lane's core reset clears `window_e3` asynchronously, so the sum is
  zero at every core edge in reset. The mutant needs one such edge, as above.
- Mutant 109 of the lane's draw, the byte counter `count` of `ring_frame.sv` in `u_ring_node` never
  reset, needs no edge in reset at all. The counter loads zero at every ring edge at which
  `ring_in_frame` is low, and every decode of it is gated by `ring_in_frame`. The lane's
  `ring_in_frame` is the previous node's frame register (for lane 0, the top's ring node), which the
  ring reset clears asynchronously and which leaves reset at most one ring edge before the lane.
  `ring_in_frame` therefore stays low through the lane's last ring edge in reset, or in test mode
  through the first edge after the release, and the counter loads zero there before any frame byte
  can reach it. The argument holds for a ring reset of any length.
- The frame-strobe, commit-compare and CORE_READY mutants of the lane's draw are killed by the
  `after_reset` run.
- Two of the `after_reset` steps rest on a reading of the interface document: a frame started one
  ring edge after a ring reset loses its first byte, and a write with GO set in its last byte.
- The latency bench itself checks only the 30 and 5 cycle bounds and equal lanes; the exact 20 and
  3 cycles are checked by `run_latency.sh` in its netlist mode only.
- Sign-off times with the flow platform's standard-cell Liberty, and the flow and the flat timing
  script read the kit's own copy, whose pin capacitances and limits differ slightly and whose
  delays are longer on the top's worst paths (see below).
- The repair stage times the nets that its own edits change without wires until the next round
  extracts them, so the last round's figures move once routed (run K: a slew of 4.425 ns and a
  load of 666.2 fF on two nets that the second round changed; run M: a 1x fanout buffer of the
  third round at -0.514 ns in flat timing; run M3: pin swaps of the fourth round, read at
  +0.137 ns by the round and -0.009 ns by flat timing). The fourth round of run M3 changed 3 cells
  and 60 nets, and nothing checks that a fifth would change none.
- The repair stage's midpoint search follows the global route's guide boxes and finds no path for
  some nets (11 and 2 in run M3's first two rounds), which it reports and leaves.
- The repair stage's setup repair runs without buffering, since the resizer cannot buffer a net
  with extracted parasitics and its buffering move stopped run M2 on a net whose global route did
  not reach all its pins (`RSZ-0074`).
- Global routing at the top takes about 10 to 20 minutes, most of it in timing-driven maze routing.
- The flow and the flat timing script read the kit's cell Liberty and the sign-off command the flow
  platform's copy, and they disagree on the top's setup by up to 0.3 ns: run Q's finish stage
  read +0.38 ns on the nominal extraction, the sign-off command +0.348 ns and flat timing, on the
  sign-off command's parasitics, +0.055 ns (run N: +0.31, +0.280 and +0.004 ns; run M3's flat
  timing -0.009 ns). Both the flow's own extraction and
  the sign-off command's, read with the kit's Liberty, put run M's worst path at -0.514 ns.
- The top's ECO stage names cells and nets of run Q's repaired database, and stops at the first
  edit whose cell or net it does not find as it expects: run on its own output, it stopped at the
  lane clock edit (`u_lane0/core_clk hangs on eco_clock_u_lane0_pin22247, not on
  clknet_leaf_3_core_clk`). Its later edits, the delay cells and the gate buffers, would not stop
  on their own and would be added a second time. Any change before the stage in the flow means
  choosing its edits again.
- The lane's ECO stage finds the feedthroughs from the netlist and names no cell; its closing check
  stopped it on a bad input whose edits were turned into no-ops. From a clean checkout it rebuilt
  route 5 byte for byte.
- The bench's runs use fixed seeds.
- The bench's `resets` run reads STATUS once every 8 ring cycles, so the ring cycle between
  CORE_READY rising after a core reset and the next renewal of the status copy is hit only by
  chance (it was hit after the 100-cycle reset and not after the 980-cycle one). The status unit
  bench reads STATUS at every ring cycle and covers it.
- The status unit bench has no delays and no metastability. Its check that the ring never copies
  `status_transfer` in a ring cycle in which it changed is a rule on the simulated edges, and it
  drives PLAYING and UNDERFLOW itself rather than through the playback control.
- A core reset shorter than a ring cycle may not show in CORE_READY at all. The status copy then
  takes the cleared values within two renewals, as the specification states, without CORE_READY
  having read 0.
- The ports are timed from a `sg13g2_buf_4` and into 10 fF. The integration notes derive each
  interface's driver and load from the chip context, and estimate their effect on run Q's ports
  (the worst port setup at the slow corner goes from 0.354 to 0.317 ns with the kit's Liberty),
  but they are not yet in the constraints.
