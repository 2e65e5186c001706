# Moira-DUC

Moira-DUC is a four-lane IQ playback and digital upconverter in IHP SG13G2 at 115.2 MHz. It plays
complex baseband samples from a 8,192-sample segment memory of eight SRAM banks, resamples them by a
rational ratio from 2 to 64, mixes them to a real IF and equalizes the result, and delivers four
16-bit IF samples per core cycle (460.8 MS/s) to its DAC port. The top level, `moira_duc`, holds the
segment memory, the resampler, the register ring and four copies of one hardened lane partition,
`duc_lane`, each with a Farrow interpolator, an NCO with its own SRAM table, a mixer and an equalizer.

![The top after routing and two repair rounds, run H](runs/images/moira_duc_route_h.png)

The design is not signed off. The lane partition gives SIGNOFF PASS on its own, also from a clean
checkout by `make signoff`. The top has been taken to GDS several times. Its latest run, H, adds a
repair stage on the routed database, run in two rounds, and moves clock leaf buffers that the tree
left far from their registers. The sign-off command over run H reads setup -0.068 ns at the slow
corner (3 of 8,445 endpoints), meets hold at every corner, and leaves 2 clock pins over the slew
limit of 150 ps and 29 slew and 31 capacitance misses at the slow corner (run G: setup -2.392 ns,
hold -0.741 ns, 9 clock pins, 212 and 81). Flat timing across both levels reads setup -0.325 ns at the slow corner and meets hold at both
corners. The RTL is frozen, and the
specification gives the outlines that go with it. What is closed and what is open is listed below
and in `signoff/pending`.

## Targets and results

Figures come from the runs named in the table. Figures that rest on the SRAMs' Liberty views are
estimates, because the kit's SRAM views are not correlated to silicon.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 in every sustained run (R = 2, 64, 10007/1000) | bench `workload`, `burst64`, `burst_frac` |
| SRAM read to DAC port | at most 30 cycles, equal in every lane | 20 cycles in every lane, on the RTL and on both levels' final netlists | `tests/latency/run_latency.sh`, top run H |
| Trigger to NCO apply | at most 5 cycles, same cycle in every lane | 3 cycles in every lane, on the RTL and on both levels' final netlists | `tests/latency/run_latency.sh`, top run H |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, from a clean checkout by `make signoff` | `runs/moira_duc_signoff.rst`, commit `3b1c022` |
| Lane setup slack, slow corner with 5% OCV | at least 0 | +0.423 ns (estimate) | lane route 3 |
| Lane hold slack, every corner | at least 0 | +0.054 ns (estimate) | lane route 3 |
| Lane static IR drop | 2.0% | 0.12%, ideal supplies at its pins | lane route 3 |
| Lane outline | 1:1.5 at 52% starting utilization | 705.12 x 1058.40 um, 52.4% | lane floorplan |
| Lane DRC and LVS | clean | 0 violations, LVS match | lane route 3 |
| Lane cells | 18,000 planned | 22,644 logic cells | `runs/eq_taps_trial.rst` |
| Top cells | 13,000 planned | 18,058 logic cells | top synthesis |
| Top outline | about 3:1, channels at most 30 um | 5040 x 1678 um core (3.00:1), channels 20 um | `runs/moira_duc_route.rst` |
| Top routing | no overflow, no DRC | 0 gcells over capacity at global route; 0 detailed-route violations, no antenna net (sign-off); the deck and LVS of run H not finished, and its deck report lists 2,054 Metal1 pin shapes off grid (clean checkout of `3b1c022`: deck and LVS pass) | top run H |
| Top setup and hold, sign-off | at least 0 | setup -0.068 ns (slow, 3 endpoints), hold met at every corner (estimate) | `signoff run`, top run H |
| Top slew and capacitance, sign-off | within Liberty's limits | 29 pins over slew, 31 over capacitance at the slow corner (estimate) | `signoff run`, top run H |
| Top setup and hold, flow extraction | at least 0 | setup +0.02 ns, hold +0.15 ns (estimate) | `runs/moira_duc_route.rst`, top run H |
| Top clock pin slew, typical corner | 150 ps | 2 of 3,533 pins over, worst 161.72 ps (estimate) | `signoff run`, top run H |
| Top setup and hold, flat, both corners | at least 0 | setup -0.325 ns (slow) and +2.169 ns (fast), hold +0.060 ns and +0.014 ns (estimate); every boundary path meets | `runs/flat_timing.rst`, top run H |
| Top static IR drop | 1.0% | 0.17% on VDD and 0.15% on VSS, ideal supplies at the TopMetal2 pins | `signoff run`, top run H |
| Scan chains | every flip-flop on a chain, shifting | all ten chains shift on both levels' final netlists | `tests/scan/run.sh`, top run H |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 (top's draw) | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% and 100% | lane route 3 |

## Closed and open

Closed: the specification, the reference model and a bench of twelve runs that all pass on the RTL;
the lane partition from RTL to GDS with SIGNOFF PASS, also from a clean checkout; top hold at
every corner in the sign-off run and in flat timing (run H); the scan shift simulation of both levels, the
four-state reset check and the floorplan check; the latency bench on the RTL and on layout
netlists; the bus plan check and the flat timing script, each shown to fail on bad inputs; CI
(`make ci`, passed on commit `cae4c2d` from a fresh clone with an empty home folder).

Open, each with its figure in `signoff/pending`:

- The top's setup at the slow corner: -0.068 ns on 3 endpoints inside the resampler in run H. The
  repair stage repairs on the flow's extraction, which reads the kit's nominal RC; the sign-off
  command scales capacitance by 1.12 at the slow corner and sets its own via resistances, so it
  reads slower. A repair round on the sign-off command's own parasitics is the next step.
- Slew and capacitance: 29 and 31 pins at the slow corner in run H, on nets that the repair stage's
  20% margin did not cover on the scaled capacitance, the worst `u_segment.capture[139]` driving
  818.2 fF against 600 fF.
- Clock pin slew: 2 pins over 150 ps in run H, worst 161.72 ps at `u_ring.core_alive`. That
  register and `iq_ready` hang straight from `clkbuf_6_14_0_core_clk_regs`, a tree node whose
  other loads are four leaf buffers up to about 900 um apart; the leaf relocation moves only
  buffers that drive no other buffer, so it leaves such a node in place.
- The window selection still sits in both SRAM pin channels, so its nets cross a bank row. Holding
  it in the gather column met timing at the clock tree (run E) but could not be routed.
- Flat timing: setup -0.325 ns at the slow corner in run H, on the same resampler path, and two
  lane port budgets broken by hold (exchange slot 0 output at lane 3 by 0.087 ns, scan output at
  lane 2 by 0.043 ns); every boundary path meets.
- `make signoff` has run once from a clean checkout, at commit `3b1c022`, which had no repair
  stage yet: the lane gave SIGNOFF PASS, the top SIGNOFF OPEN (setup -1.878 ns, hold -0.911 ns),
  and flat timing and the bus plan check failed, so the target ended in failure after 4 hours 46
  minutes (`runs/moira_duc_signoff.rst`). Run H was built by make in the main build folder up to
  its first repair round; its second round ran in a trial build folder with the same script, and
  the flow of the current commit, which runs both rounds, has not yet been run from a clean
  checkout.
- The deck and LVS on run H: not finished when run H was recorded. The deck's back-end report
  lists 2,054 Metal1 pin shapes off the 5 nm grid along y = 140 to 150 um at the top level, which
  the clean-checkout run does not have. They lie in the kit's SRAM subcells of the lanes' NCO
  SRAM, whose shapes are the same in both runs' lane GDS; why only run H's report lists them is
  not yet known.
- The bus plan items that its check reports: the lane's slot 1 feedthroughs have no port buffers,
  and five repeater spans of 500 to 513 um at the top in run H.
- The stricter antenna deck that the kit's rules allow (a driver joined only by a higher metal
  counted as no diode) has not been run on the top's GDS; the sign-off command's antenna check
  passes run H but cannot see the lanes' inputs, whose abstract has no gate area.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, together with Yosys,
OpenROAD, Verilator, Icarus and KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Make `build` a link
to a folder outside the checkout before you start.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run` (19 minutes from a fresh clone): sign-off of sources, bench, coverage and mutants, the latency bench, the lane to global placement with its early sign-off, the top's synthesis and early sign-off, the floorplan and scan checks and the four-state check |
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
- Global routing at the top takes about 20 minutes, most of it in timing-driven maze routing.
- The bench's runs use fixed seeds.
- The output load of 10 fF on every port is not derived from a chip context.
