# Moira-DUC

Moira-DUC is a four-lane IQ playback and digital upconverter in IHP SG13G2 at 115.2 MHz. It plays
complex baseband samples from a 8,192-sample segment memory of eight SRAM banks, resamples them by a
rational ratio from 2 to 64, mixes them to a real IF and equalizes the result, and delivers four
16-bit IF samples per core cycle (460.8 MS/s) to its DAC port. The top level, `moira_duc`, holds the
segment memory, the resampler, the register ring and four copies of one hardened lane partition,
`duc_lane`, each with a Farrow interpolator, an NCO with its own SRAM table, a mixer and an equalizer.

![The top after routing and four repair rounds, run M3](runs/images/moira_duc_route_m3.png)

The lane partition gives SIGNOFF PASS on its own, also from a clean checkout by `make signoff`.
The top's latest run, M3, gives SIGNOFF PASS with 30 checks, in the main build folder. It reuses
run K's placement, clock tree and routing, and runs the repair stage on the routed database in
four rounds, which now also buffer the flip-flop outputs that start failing setup paths over wide
nets, such as `u_segment.recip[5]`, and give the buffers that the resizer adds on wide nets an 8x
drive. Setup at the slow corner went from -0.385 ns in run K to +0.279 ns, and the slew and
capacitance misses are gone. The project's own checks do not all pass: flat timing across both
levels reads setup -0.009 ns on one endpoint with the kit's cell Liberty, which the flow and the
flat script read and which is slower than the flow platform's copy that the sign-off command
reads, and two of the lane's output hold budgets break, since the top clocks the four lanes'
registers up to 0.32 ns apart. The bus plan check still reports two repeaters off the plan, and
no `make signoff` of the current flow has run from a clean checkout. The RTL is frozen, and the
specification gives the outlines that go with it. What is closed and what is open is listed below
and in `signoff/pending`.

## Targets and results

Figures come from the runs named in the table. Figures that rest on the SRAMs' Liberty views are
estimates, because the kit's SRAM views are not correlated to silicon.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 in every sustained run (R = 2, 64, 10007/1000) | bench `workload`, `burst64`, `burst_frac` |
| SRAM read to DAC port | at most 30 cycles, equal in every lane | 20 cycles in every lane, on the RTL and on both levels' final netlists | `tests/latency/run_latency.sh`, top run M3 |
| Trigger to NCO apply | at most 5 cycles, same cycle in every lane | 3 cycles in every lane, on the RTL and on both levels' final netlists | `tests/latency/run_latency.sh`, top run M3 |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, from a clean checkout by `make signoff`; 29 checks in the main build folder | `runs/moira_duc_signoff.rst`, commits `3b1c022` and `08292fc`, lane route 3 |
| Lane setup slack, slow corner with 5% OCV | at least 0 | +0.423 ns (estimate) | lane route 3 |
| Lane hold slack, every corner | at least 0 | +0.054 ns (estimate) | lane route 3 |
| Lane static IR drop | 2.0% | 0.12%, ideal supplies at its pins | lane route 3 |
| Lane outline | 1:1.5 at 52% starting utilization | 705.12 x 1058.40 um, 52.4% | lane floorplan |
| Lane DRC and LVS | clean | 0 violations, LVS match | lane route 3 |
| Lane cells | 18,000 planned | 22,644 logic cells | `runs/eq_taps_trial.rst` |
| Top cells | 13,000 planned | 18,058 logic cells | top synthesis |
| Top outline | about 3:1, channels at most 30 um | 5040 x 1678 um core (3.00:1), channels 20 um | `runs/moira_duc_route.rst` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `runs/moira_duc_signoff.rst`, top run M3 |
| Top routing | no overflow, no DRC | 0 gcells over capacity at global route; 0 detailed-route violations after each repair round, no antenna net, deck and LVS pass (sign-off) | top runs K and M3 |
| Top setup and hold, sign-off | at least 0 | setup +0.279 ns at the slow corner in `func`, met in both modes at every corner; hold +0.108 ns (estimate) | `signoff run`, top run M3 |
| Top slew and capacitance, sign-off | within Liberty's limits | no slew, capacitance or fanout miss (estimate) | `signoff run`, top run M3 |
| Top setup and hold, flow extraction | at least 0 | setup +0.31 ns, hold +0.11 ns (estimate) | `runs/moira_duc_route.rst`, top run M3 |
| Top clock pin slew, typical corner | 150 ps | 0 of 3,549 pins over, worst 76 ps (estimate) | `flow/scripts/clock_slew.tcl` and `signoff run`, top run M3 |
| Top setup and hold, flat, both corners | at least 0 | setup -0.009 ns (slow, one endpoint) and +2.155 ns (fast), hold +0.052 ns and +0.011 ns (estimate); every boundary path meets; two lane output hold budgets broken | `runs/flat_timing.rst`, top run M3 |
| Top static IR drop | 1.0% | 0.189% on VDD and 0.133% on VSS, ideal supplies at the TopMetal2 pins (estimate) | `signoff run`, top run M3 |
| Repeatable build | a clean checkout rebuilds the same design | every database, netlist and view of both levels identical to the main build folder's; GDS and SPEF differ in time stamps alone | `runs/moira_duc_signoff.rst`, run K |
| Scan chains | every flip-flop on a chain, shifting | all ten chains shift on both levels' final netlists | `tests/scan/run.sh`, top run M3 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 (top's draw) | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% and 100% | lane route 3 |

## Closed and open

Closed: the specification, the reference model and a bench of twelve runs that all pass on the RTL;
the lane partition from RTL to GDS with SIGNOFF PASS, also from a clean checkout; the top to GDS
with SIGNOFF PASS in the main build folder (run M3, whose repair rounds ran over run K's routed
database), its deck and LVS among the checks; repeatable builds of both levels, shown by a clean
checkout whose every database, netlist and view equals the main build folder's (run K); top hold at every corner in the sign-off run and in flat
timing; every path across a partition boundary in flat timing; the scan shift simulation of both
levels, the four-state reset check and the floorplan check; the latency bench on the RTL and on
layout netlists; the bus plan check, the flat timing script and the stricter antenna check, each
shown to fail on bad inputs; CI (`make ci`, passed on commit `799d6c2` from a fresh clone with an
empty home folder, in 12 minutes).

Open (the project's checks that fail have their figures in `signoff/pending`):

- Flat timing: setup -0.009 ns at the slow corner in run M3 on one endpoint, from `cfg_ratio_d[3]`
  into `u_segment.u_resampler.d3_minus_n[17]`, with the kit's cell Liberty. The sign-off command
  reads the same top at +0.279 ns with the flow platform's copy, which is faster on this path; the
  repair stage reads the kit's copy and had taken the path to +0.137 ns in its last round by
  swapping pins, before routing the swapped nets again.
- Two lane port budgets broken by output hold in flat timing: exchange slot 0 from lane 3 into
  lane 2 by 0.085 ns at the slow corner (0.003 ns at the fast corner), and scan output at lane 2 by
  0.037 ns at the fast corner. The top's tree hangs the lanes on its macro tree, and their
  registers' mean arrivals differ by up to 0.32 ns (lane 2 at 3.485 ns, lane 3 at 3.165 ns, slow
  corner); the budgets count from one mean arrival for every partition. A trial clock stage with a
  tap buffer for each lane clock pin cleared their slew but not the spread
  (`runs/moira_duc_route.rst`).
- The register tree's first split still runs through the gather column (between x = 1,500 and
  2,160 um), so launch and capture registers there hang on different halves about 0.8 ns apart;
  run M3 closes those paths with output buffers and drive strength, not with the tree.
- The routes that cross a bank row: nets from the capture registers south of a bank row to loads
  north of it run 2 to 4.4 mm through the gather column. The placement does not see that detour,
  and the repair stage buffers them after routing. One such net stopped run K's first attempt when
  the diodes' legalization made the incremental global route lose its detour, so the top now
  repairs antennas at global routing by jumpers alone.
- The window selection still sits in both SRAM pin channels, so its nets cross a bank row. Holding
  it in the gather column met timing at the clock tree (run E) but could not be routed.
- The bus plan items that its check reports: the lane's slot 1 feedthroughs have no port buffers;
  at the top in runs K and M3, one window span just over 500 um (lane 0, `win_in[13]`) and one
  `core_rst_n` repeater of lane 3 in the channel between lanes 2 and 3, just above the south
  channel.
- The stricter antenna check accepts a ratio up to 1.1 times the kit's limit. On run M3 it flagged
  3 gates of one net in the top's cells at 200.24 against 200 (Ant.b, Metal3 and up), which the
  kit's deck and the sign-off command pass.
- No uninterrupted `make signoff` from a clean checkout has run to its end since commit
  `3b1c022`. One of commit `d7b5e96` (run M's flow) started beside run M and was stopped in its
  top routing stage, so that runs M2 and M3 had the machine; one of commit `08292fc` ran through both
  levels' flows and the lane's sign-off and was stopped as its top sign-off began.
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
| `make ci` | The test command, run by `.ci/run` (12 to 19 minutes from a fresh clone): sign-off of sources, bench, coverage and mutants, the latency bench, the lane to global placement with its early sign-off, the top's synthesis and early sign-off, the floorplan and scan checks, the four-state check and the stricter antenna check's failure cases |
| `make lane`, `make top` | Each level to GDS and views |
| `make views` | Abstract and timing views of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, then the sign-off command and the project's own checks: scan shift, the four-state check, both latencies on the RTL and the final netlists, flat timing in both modes at the slow and fast corners, the bus plan check of both routed databases, the floorplan check and the stricter antenna check of the top's GDS |
| `tests/run_bench.sh` | The twelve bench runs on the RTL, or on the model with `model` |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the
bus plan (`bus_plan.rst`), the design review (`design_review.rst`) and the integration notes
(`integration.rst`). Run records are in `runs/`.

## Known weaknesses

- Mutant 5 of the top's draw, `u_lane1.u_exchange.east_e15` never reset, cannot be seen at the
  ports. The register is reloaded at every edge and every legal reset clears its source, so it
  survives.
- Three mutants of the lane's draw survive: the `ring_frame.sv` byte counter, `u_mixer.sine_low_e12`
  and `u_farrow.u_quadrature.a2_e4`, each never reset. Each register's input comes from registers
  that the same reset clears, so it loads zero at the first edge of any legal reset and cannot
  reach a port. The frame-strobe, commit-compare and CORE_READY mutants are now killed by the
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
  platform's copy, and they disagree on the top's setup by up to 0.3 ns: run M3's finish stage
  read +0.31 ns on the nominal extraction, the sign-off command +0.279 ns and flat timing, on the
  sign-off command's parasitics, -0.009 ns. Both the flow's own extraction and the sign-off
  command's, read with the kit's Liberty, put run M's worst path at -0.514 ns.
- The bench's runs use fixed seeds.
- The output load of 10 fF on every port is not derived from a chip context.
