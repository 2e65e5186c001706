# Moira-DUC

Moira-DUC is a four-lane IQ playback and digital upconverter in IHP SG13G2 at 115.2 MHz. It plays
complex baseband samples from a 8,192-sample segment memory of eight SRAM banks, resamples them by a
rational ratio from 2 to 64, mixes them to a real IF and equalizes the result, and delivers four
16-bit IF samples per core cycle (460.8 MS/s) to its DAC port. The top level, `moira_duc`, holds the
segment memory, the resampler, the register ring and four copies of one hardened lane partition,
`duc_lane`, each with a Farrow interpolator, an NCO with its own SRAM table, a mixer and an equalizer.

![The lane partition after routing](runs/images/duc_lane_route2.png)

The design is not signed off. The partition's sign-off run passes every check but two, and the top
has not been routed yet. What is closed and what is open is listed below.

## Targets and results

Figures come from commit `827afee` and the runs named in the table. Figures that rest on the SRAMs'
Liberty views are estimates, because the kit's SRAM views are not correlated to silicon.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 in every sustained run (R = 2, 64, 10007/1000) | bench `workload`, `burst64`, `burst_frac` |
| SRAM read to DAC port | at most 30 cycles, equal in every lane | 20 cycles in every lane | `tests/latency`, RTL |
| Trigger to NCO apply | at most 5 cycles, same cycle in every lane | 3 cycles in every lane | `tests/latency`, RTL |
| Lane setup slack, slow corner with 5% OCV | at least 0 | +0.422 ns (estimate) | lane route 2 sign-off |
| Lane hold slack, slow and fast corners | at least 0 | +0.053 ns (estimate) | lane route 2 sign-off |
| Lane static IR drop | 2.0% | 0.12% | lane route 2 sign-off |
| Lane outline | 1:1.5 at 52% starting utilization | 705.12 x 1058.40 um, 52.4% | lane floorplan |
| Lane DRC and LVS | clean | 0 violations, LVS match | lane route 2 sign-off |
| Lane cells | 18,000 planned | 22,644 logic cells | `runs/eq_taps_trial.rst` |
| Top outline | about 3:1 | 4750 x 1580 um core | top floorplan |
| Top setup and hold, flat | at least 0 at both corners | not measured, the top is not routed | |
| Top static IR drop | 1.0% | not measured | |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% and 100% | lane route 2 sign-off |

## Closed and open

Closed: the specification, the reference model and a bench of twelve runs that all pass on the RTL;
the partition from RTL to GDS with setup, hold, DRC, LVS, antennas, equivalence, gate-level
simulation, power and IR drop passing sign-off; the scan shift simulation and the four-state reset
check on the lane's netlists.

Open, each with its figure in `signoff/pending`: the top's global route, which overflows in the
SRAM array's pin channels; the top's hold after the clock tree; two NCO SRAM outputs at 70.8 fF
against their 64 fF limit; the sign-off record; flat timing, which needs the routed top; and the
latencies measured on the final netlists.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, together with Yosys,
OpenROAD, Verilator, Icarus and KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Make `build` a link
to a folder outside the checkout before you start.

| Command | What it does |
|---|---|
| `make ci` | The test command (19 minutes from a fresh clone, passed on commit `827afee` plus the flow): sign-off of sources, bench, coverage and mutants, the latency bench, the lane to global placement with its early sign-off, the top's synthesis and early sign-off, the floorplan and scan checks and the four-state check |
| `make lane`, `make top` | Each level to GDS and views |
| `make views` | Abstract and timing views of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `tests/run_bench.sh` | The twelve bench runs on the RTL, or on the model with `model` |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the
bus plan (`bus_plan.rst`), the design review (`design_review.rst`) and the integration notes
(`integration.rst`). Run records are in `runs/`.

## Known weaknesses

- Mutant 5 of the top's draw, `u_lane1.u_exchange.east_e15` never reset, cannot be seen at the
  ports. The register is reloaded at every edge and every legal reset clears its source, so it
  survives.
- Several mutants of the lane's draw in the ring frame decoder survive (`ring_frame.sv`, the byte
  counter and the frame strobe). The bars are met, and no better test was written for them.
- The bench's runs use fixed seeds.
- The output load of 10 fF on every port is not derived from a chip context.
