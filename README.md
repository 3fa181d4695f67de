# RSE: relay frame reassembly and segmentation engine

The RSE relays space packets between an orbiter's backbone and its
proximity radio. Forward frames arrive on four bonded 16-bit SerDes lanes,
each on its own recovered clock; return frames arrive from the radio
baseband as 32-bit words. The engine checks every frame (CRC-16, sequence
count), extracts its space packets through per-channel reassembly
contexts, stores whole packets in a pool of 512 cells of 64 bytes spread
over eight single-port SRAMs with a two-port link SRAM, queues them in
eight queues per direction and sends each in a frame of its own, 32-bit to
the radio and 64-bit to the backbone transmitter. It is one flat block,
level `rse`, in IHP SG13G2 at 120 MHz, with AXI4-Lite registers and
counters on a 60 MHz synchronous clock.

![Routed layout of run full1](runs/images/full1_final.png)

The design is **not signed off**. It has been taken from RTL to GDS and
through the whole sign-off run once (run full1, record
`runs/full1.rst`): DRC, LVS, IR drop, routing, antenna, equivalence,
gate simulation, crossings and the function checks pass, while slack,
electrical rules and one clock slew miss (section "Status").

## Targets and measured results

The table sets each target of the specification against the latest
measurement. Sign-off figures come from run full1: the flow of commit
b96fd0d to the clock tree, routing with the tree-rule removal of
9766cc9, sign-off and own checks with the configuration of ea81ef8
(`runs/full1.rst`). Bench, coverage and mutant figures come from that
run's sign-off and agree with the CI run of commit 66c9954 on a clean
clone with an empty HOME (passed in 36 minutes); the RTL is that of
5dfe30d throughout.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Forward ingress, 32-byte packets at full rate | 100% | 100% | bench workload | met |
| Return ingress, 32-byte packets at full rate | 100% | 100% | bench workload | met |
| Return latency, one-cell packet, idle path | at most 12 cycles | 11 cycles | bench latency | met |
| Every packet out of full-rate bursts from an empty pool | all | all | bench burst | met |
| Lane offsets +/-200 ppm mixed, skew up to 8 words, 50,000 cycles | no overflow or underflow | none, worst lead 9 words | `make lanes-long`, full1 | met |
| Mutants caught, all modules / control | 85% / 70% | 27 of 30 / 19 of 20 | signoff mutants, full1 | met, 4 survivors |
| Line and branch coverage, all runs | 90% | 99.41% / 97.77%, no exclusions | signoff coverage, full1, in CI | met |
| Setup and hold, every mode and corner | 0 ns or better | func setup -3.388, shift setup -3.501, func hold -0.080 ns (slow); typ and fast met | signoff slack, full1 | missed |
| Electrical rules (slew 1 ns, fanout 8, pin loads, port buffers) | none over | 881 slew pins (4.74 ns), 6 SRAM output loads, 4 scan ports | signoff electrical, full1 | missed |
| Clock slew at registers | 150 ps | 179 ps at one register, typ | signoff clocks, full1 | missed |
| Core skew and insertion | 0.6 / 2.7 ns | 0.490 / 2.891 ns at slow (route1: 0.368 / 2.626 ns) | `make clock-report`, full1 | insertion missed |
| Lane skew and insertion | 0.5 / 1.5 ns | worst 0.301 / 1.410 ns at slow | `make clock-report`, full1 | met |
| cfg_clk insertion against core_clk | within 0.3 ns | -0.167 ns at slow | `make clock-report`, full1 | met |
| Gray pointer skew at the first synchronizer, crossing path | under 2.0 ns, one period | worst 0.427 ns, longest path 0.809 ns, slow | `make gray-skew`, full1 | met |
| Static IR drop per rail | 2.5% | 0.13% | signoff ir, full1 | met |
| DRC, LVS | clean | clean | signoff drc, lvs, full1 | met |
| Nothing on TopMetal2 | no shape | none; TM2.bR met by construction | `make topmetal2-check`, full1 | met |
| Control outputs known after reset | no X | 11 outputs known | `make fourstate` | met |
| Placed cells | about 32,000 | 113,614 standard cells (84,407 logic cells) | full1 placement | missed |
| Outline | about 3:1, 53% starting utilization | 4018 x 1342 um core, 57.4% with macros, rows 45.8% full | `make utilization`, full1 | met |
| Scan chains | twelve, one clock each | 12 stitched, core chains 1,731 to 1,732 flops; shift passes | `make scan-shift`, full1 | met |

The level is `rse`, one flat block, so its sign-off timing is flat
timing: every path is timed on the whole routed layout, macros by their
Liberty views.

## Test command

CI runs `bash .ci/run`, which calls `make ci`. That runs, in order:
`signoff run signoff/rse.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (`make place`), the floorplan check and its
bad input, `signoff run --early` on the placed database, and the own
checks that need no routing, each with its failing input: `make
fourstate fourstate-bad`, `make utilization utilization-bad
topmetal2-check-bad`, `make gray-skew gray-skew-bad` on the placed
database and `make scan-shift scan-shift-bad`.

`make signoff` builds every stage from synthesis to GDS (`make finish`),
runs `signoff run signoff/rse.toml --record` (every group, both modes,
slow, typical and fast corners), and then `make final-checks`: the scan
shift simulation, the clock skew and insertion report, the Gray pointer
skew report, the 50,000-cycle lane run, the four-state reset check,
utilization and the TopMetal2 check, each with its failing input, with
a log of each in `build/final_checks/`. A full run takes about 2.5 hours
at 8 threads.

Other targets: `make model` (Murphi models, outside CI), `make cts`,
`make grt`, `make route`, `make place-triage` (failing endpoints by
unit), `make power-sources` (IR feed points for the current floorplan).

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off: bench, mutants, coverage, timing, layout, decks |
| OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`) | synthesis, floorplan, placement, clock tree, routing, GDS |
| Verilator 5 | RTL simulation of the testbench and the unit benches, scan shift simulation |
| Icarus Verilog 13 | four-state reset check (`make fourstate`) |
| KLayout | layout pictures, TopMetal2 check |
| Python 3 | reference model, vector generator, floorplan generator, checks |
| rumur (Debian package) | Murphi models, `make model` only |

The IHP SG13G2 kit, its SRAM views and the flow are read where they are
installed ($PDK_ROOT, $FLOW_HOME); none of their files is copied here.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, unit benches, generated vectors (`tests/cases/`) |
| `model/` | Python reference model and vector generator, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `mk/` | flow settings, floorplan, grid and placement scripts |
| `scripts/` | project checks (floorplan, lane measurement, scan shift, clock report, Gray skew, utilization, TopMetal2) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, unit interfaces, integration notes, design review, models |
| `runs/` | run table, run records, pictures |

## Status

Closed:

- Specification, interface, integration notes, design review and unit
  interfaces (`doc/`), with the Murphi models (`make model`).
- The full RTL at the plan's sizes, with `NUM_CTX` = 4, passing every run
  of its self-checking testbench, the mutant bars and coverage (in CI).
  RTL freeze is declared at the RTL of commit 5dfe30d (`runs/runs.rst`);
  later RTL changes need a reason from a report, a review or a failing
  test.
- Floorplan, grid, lane fences, scan, the core clock trunk and branches,
  routing with antenna repair, fill cells without decaps, and GDS, run in
  full once (run full1). DRC, LVS, IR drop, routing, equivalence and
  gate simulation pass on it.
- Own checks for what sign-off does not measure, each seen to fail on
  its bad input: scan shift, clock skew and insertion, Gray pointer skew,
  the 50,000-cycle lane run, four-state reset, utilization, TopMetal2.

Open, with the reason (each sign-off miss stands in `signoff/pending`):

- Timing and electrical rules of run full1: the flow's SDC held
  test_mode at 0, so the reset nets behind the test_mode bypass muxes
  were never buffered (4.74 ns slew) and the slow-corner paths through
  them miss by up to 3.5 ns. The fix (test_mode free in the flow,
  commit aa9cf9e) and the scan port buffers (9766cc9, 4031f4c) pass CI
  through placement and were taken to global routing in run grt2
  (`runs/grt2.rst`): setup -0.032 ns and 39 slew pins (worst 0.25 ns
  over) against -0.214 ns and 82 pins (1.43 ns over) in full1 at the same
  step. They have not been detail-routed or signed off yet. Core-side paths
  between the fenced lanes, six SRAM output loads, one func hold path
  (-0.080 ns) and one clock slew (179 ps against 150 ps) are open with
  no fix yet.
- core_clk insertion reads 2.891 ns at the slow corner in full1 against
  2.7 ns (mean 2.552 ns), on the latest local trees; route1 without lane
  fences read 2.626 ns.
- The own clock and Gray reports read the flow's single nominal
  extraction at every corner, not sign-off's corner extractions.
- Size: about 84,000 logic cells at 4 contexts against the plan's
  32,000 (`runs/trial1_place.rst`), so the core is 4.02 x 1.34 mm. The
  sign-off bar on logic cells is 96,000 and passes; about 8,900 tie
  cells serve storage flip-flops without reset.
- Four surviving mutants that the bench cannot reach from the ports
  (`tb/README.rst`, section 6).
- The segmenters' output words and flags are unknown after reset while
  their valid is low, as the interface allows.

The figures above come from run full1 and route1; the landing commit
changes the flow after full1's placement only as listed in
`runs/full1.rst`.
