# Moira-DUC

Moira-DUC is a four-lane IQ playback and digital upconverter in IHP SG13G2 at 115.2 MHz. It plays
complex baseband samples from a 8,192-sample segment memory of eight SRAM banks, resamples them by a
rational ratio from 2 to 64, mixes them to a real IF and equalizes the result, and delivers four
16-bit IF samples per core cycle (460.8 MS/s) to its DAC port. The top level, `moira_duc`, holds the
segment memory, the resampler, the register ring and four copies of one hardened lane partition,
`duc_lane`, each with a Farrow interpolator, an NCO with its own SRAM table, a mixer and an equalizer.

![The top after routing and two repair rounds, run K](runs/images/moira_duc_route_k.png)

The design is not signed off. The lane partition gives SIGNOFF PASS on its own, also from a clean
checkout by `make signoff`. The top's latest run, K, is the first since run H to start from the
floorplan, and both levels now repeat exactly from a clean checkout: every database, netlist and
view of a clean clone equals the main build folder's. Run K hangs the resampler's position loop on
a clock subtree of its own, which took the remainder loop that limited runs H to J off the list
of worst paths, and repairs antennas at global routing by jumpers alone. Its sign-off run passes 28
checks, the deck and LVS among them, but setup misses by 0.385 ns at the slow corner on 17
endpoints from `u_segment.recip[5]` into the gather's fraction products, and 10 pins over the slew
limit and one over the capacitance limit remain on nets that the last repair round changed. The
cause of the setup miss is the register tree's split, which runs through the gather column, so
its launch and capture registers hang on different halves with 0.79 ns between their clock
arrivals. Flat timing across both levels reads setup -0.644 ns on the same path with the kit's
Liberty and meets hold at both corners. The RTL is frozen, and the specification gives the
outlines that go with it. What is closed and what is open is listed below and in
`signoff/pending`.

## Targets and results

Figures come from the runs named in the table. Figures that rest on the SRAMs' Liberty views are
estimates, because the kit's SRAM views are not correlated to silicon.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 in every sustained run (R = 2, 64, 10007/1000) | bench `workload`, `burst64`, `burst_frac` |
| SRAM read to DAC port | at most 30 cycles, equal in every lane | 20 cycles in every lane, on the RTL and on both levels' final netlists | `tests/latency/run_latency.sh`, top run K |
| Trigger to NCO apply | at most 5 cycles, same cycle in every lane | 3 cycles in every lane, on the RTL and on both levels' final netlists | `tests/latency/run_latency.sh`, top run K |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, from a clean checkout by `make signoff`; 29 checks in the main build folder | `runs/moira_duc_signoff.rst`, commits `3b1c022` and `08292fc`, lane route 3 |
| Lane setup slack, slow corner with 5% OCV | at least 0 | +0.423 ns (estimate) | lane route 3 |
| Lane hold slack, every corner | at least 0 | +0.054 ns (estimate) | lane route 3 |
| Lane static IR drop | 2.0% | 0.12%, ideal supplies at its pins | lane route 3 |
| Lane outline | 1:1.5 at 52% starting utilization | 705.12 x 1058.40 um, 52.4% | lane floorplan |
| Lane DRC and LVS | clean | 0 violations, LVS match | lane route 3 |
| Lane cells | 18,000 planned | 22,644 logic cells | `runs/eq_taps_trial.rst` |
| Top cells | 13,000 planned | 18,058 logic cells | top synthesis |
| Top outline | about 3:1, channels at most 30 um | 5040 x 1678 um core (3.00:1), channels 20 um | `runs/moira_duc_route.rst` |
| Top routing | no overflow, no DRC | 0 gcells over capacity at global route; 0 detailed-route violations, no antenna net, deck and LVS pass (sign-off) | top run K |
| Top setup and hold, sign-off | at least 0 | setup -0.385 ns at the slow corner in `func` (17 endpoints, TNS -3.184 ns), met at the other corners and in `shift`; hold +0.104 ns (estimate) | `signoff run`, top run K |
| Top slew and capacitance, sign-off | within Liberty's limits | 10 pins over slew at the slow corner, worst `_23902_/A1` 4.425 ns against 2.507 ns; 1 pin over capacitance, `fanout22781/X` 666.2 fF against 300 fF; no fanout miss (estimate) | `signoff run`, top run K |
| Top setup and hold, flow extraction | at least 0 | setup -0.26 ns, hold +0.03 ns (estimate) | `runs/moira_duc_route.rst`, top run K |
| Top clock pin slew, typical corner | 150 ps | 0 of 3,549 pins over, worst 78 ps (estimate) | `flow/scripts/clock_slew.tcl` and `signoff run`, top run K |
| Top setup and hold, flat, both corners | at least 0 | setup -0.644 ns (slow) and +2.165 ns (fast), hold +0.057 ns and +0.012 ns (estimate); every boundary path meets | `runs/flat_timing.rst`, top run K |
| Top static IR drop | 1.0% | 0.19% on VDD and 0.13% on VSS, ideal supplies at the TopMetal2 pins (estimate) | `signoff run`, top run K |
| Repeatable build | a clean checkout rebuilds the same design | every database, netlist and view of both levels identical to the main build folder's; GDS and SPEF differ in time stamps alone | `runs/moira_duc_signoff.rst`, run K |
| Scan chains | every flip-flop on a chain, shifting | all ten chains shift on both levels' final netlists | `tests/scan/run.sh`, top run K |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 (top's draw) | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% and 100% | lane route 3 |

## Closed and open

Closed: the specification, the reference model and a bench of twelve runs that all pass on the RTL;
the lane partition from RTL to GDS with SIGNOFF PASS, also from a clean checkout; repeatable
builds of both levels, shown by a clean checkout whose every database, netlist and view equals
the main build folder's (run K); top hold at every corner in the sign-off run and in flat timing;
top clock pin slew, fanout, antenna, deck and LVS in the sign-off run (run K); the scan shift
simulation of both levels, the four-state reset check and the floorplan check; the latency bench on the RTL
and on layout netlists; the bus plan check and the flat timing script, each shown to fail on bad
inputs; CI (`make ci`, passed on commit `078cec9` from a fresh clone with an empty home folder, in
13 minutes).

Open, each with its figure in `signoff/pending`:

- Setup at the slow corner, -0.385 ns in run K's sign-off run on 17 endpoints, from
  `u_segment.recip[5]` into the gather's fraction products, and -0.253 ns from `u_segment.row_b[0]`
  into bank 6's address register. The register tree's first split runs through the gather column
  (between x = 1,500 and 2,160 um, 974 registers hang on the east half and 548 on the west half),
  so these launch registers get the clock 0.79 ns after their capture registers at the slow corner
  once routed and derated.
  `recip[5]` also drives 306 fF. The resampler's loop had the same cause until run K gave it a
  subtree of its own. A trial that hung the whole gather and resampler on one subtree gained about
  0.4 ns on the gather paths at global routing, but lost 1.1 ns on the synchronous reset into bank
  6's address registers in its global routes, which were not examined; moving the split to the
  array's east edge is the other way open.
- A trial third repair round over run K, with a new edit of the repair stage that buffers
  flip-flop outputs such as `recip[5]` that start failing paths and spread over 200 um, read setup
  +0.032 ns and hold +0.111 ns in the sign-off command's timing group, with one slew pin left, and
  flat timing -0.259 ns at the slow corner from the unbuffered `recip[7]`. The edit is in the
  repair stage, the flow still runs two rounds, and the full flow has not run with it
  (`runs/moira_duc_route.rst`).
- Slew and capacitance: 10 pins over the slew limit at the slow corner (worst `_23902_/A1` at
  4.425 ns against 2.507 ns, with its antenna diode) and `fanout22781/X` at 666.2 fF against
  300 fF, on nets that the second repair round changed and timed without their wires. A trial
  third round over run K is recorded in `runs/moira_duc_route.rst`.
- The routes that cross a bank row: nets from the capture registers south of a bank row to loads
  north of it run 2 to 4.4 mm through the gather column. The placement does not see that detour,
  and the repair stage buffers them after routing. One such net stopped run K's first attempt when
  the diodes' legalization made the incremental global route lose its detour, so the top now
  repairs antennas at global routing by jumpers alone.
- The window selection still sits in both SRAM pin channels, so its nets cross a bank row. Holding
  it in the gather column met timing at the clock tree (run E) but could not be routed.
- Flat timing: setup -0.644 ns at the slow corner in run K, on the same gather path with the kit's
  Liberty, and two lane port budgets broken by output hold (exchange slot 0 at lane 3 by 0.086 ns,
  scan output at lane 2 by 0.048 ns); every boundary path meets.
- The bus plan items that its check reports: the lane's slot 1 feedthroughs have no port buffers;
  at the top in run K, one window span just over 500 um (lane 0, `win_in[13]`) and one `core_rst_n`
  repeater of lane 3 in the channel between lanes 2 and 3, just above the south channel.
- The deck's back-end report of run H listed 2,054 Metal1 pin shapes off the 5 nm grid, in the
  kit's SRAM subcells of the lanes' NCO SRAM; neither the clean-checkout run's report nor those of
  runs J and K have them, and the cause is not known.
- `make signoff` of commit `08292fc` ran in a clean checkout through both levels' flows and the
  lane's sign-off, and its top sign-off was stopped as it began, to keep one top sign-off on the
  machine; the main build folder's run covered the identical databases. No uninterrupted
  `make signoff` has run to its end since commit `3b1c022`.
- Two top sign-off runs side by side ran the machine out of memory (47 GB): one deck run of run I
  was killed. Run one top sign-off at a time.
- The sign-off command's antenna check cannot see the lanes' inputs, whose abstract has no gate
  area. The stricter antenna deck that the kit's rules allow (a driver joined only by a higher
  metal counted as no diode) ran once, on run J's GDS, and flagged 2 nets at ratios of 200.2 and
  203.7 against 200, one of them into lane 0 (`runs/moira_duc_signoff.rst`). It has not run on
  run K, and no check of the project runs it.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, together with Yosys,
OpenROAD, Verilator, Icarus and KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Make `build` a link
to a folder outside the checkout before you start.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run` (12 to 19 minutes from a fresh clone): sign-off of sources, bench, coverage and mutants, the latency bench, the lane to global placement with its early sign-off, the top's synthesis and early sign-off, the floorplan and scan checks and the four-state check |
| `make lane`, `make top` | Each level to GDS and views |
| `make views` | Abstract and timing views of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, then the sign-off command and the project's own checks: scan shift, the four-state check, both latencies on the RTL and the final netlists, flat timing in both modes at the slow and fast corners, the bus plan check of both routed databases and the floorplan check |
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
  script read the kit's own copy, whose pin capacitances and limits differ slightly.
- The repair stage times the nets that its own edits change without wires until the next round
  extracts them, so the last round's figures move once routed (run I's trial round: setup
  -0.064 ns in the sign-off run after a repair that saw no violation; run K: a slew of 4.425 ns and
  a load of 666.2 fF on two nets that the second round changed).
- The repair stage's midpoint search follows the global route's guide boxes and finds no path for
  some nets (11 and 5 in run K's two rounds), which it reports and leaves.
- Global routing at the top takes about 10 to 20 minutes, most of it in timing-driven maze routing.
- The flow and the sign-off command disagree on the top's setup by up to 0.4 ns: run K's finish
  stage read -0.26 ns, the sign-off command -0.385 ns, and a trial third repair round, reading run
  K's routed wires with the corners' scaled capacitance and the kit's Liberty, -0.644 ns, as flat
  timing did.
- The bench's runs use fixed seeds.
- The output load of 10 fF on every port is not derived from a chip context.
