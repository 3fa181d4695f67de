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

![Routed layout of run full5](runs/images/full5_final.png)

The design is **not signed off**. It has been taken from RTL to GDS and
through the whole sign-off run five times; the latest is run full5
(record `runs/full5.rst`), `make signoff` of commit 0b5a11f in a clean
clone beside the project, at 12 threads throughout. 27 sign-off groups
pass, `lock` among them, and every own check and the views pass.
Functional setup misses by 0.146 ns at 7 endpoints, hold by 0.052 ns at
11 at the fast corner, and one net misses the slew limit by 0.4 ps
(section "Status"). The ECO stage repaired all of it on global routes of
the nets it changed, but its detailed routing left two shorts, so it gave
no layout for run full5.

## Targets and measured results

The table sets each target of the specification against the latest
measurement. Layout figures come from run full5: `make signoff` of commit
0b5a11f from synthesis to GDS in a clean clone, with the sign-off run,
the own checks and the views of that commit (`runs/full5.rst`). Bench,
coverage and mutant figures come from that sign-off run. The RTL is that
of 5dfe30d throughout.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Forward ingress, 32-byte packets at full rate | 100% | 100% | bench workload, full5 | met |
| Return ingress, 32-byte packets at full rate | 100% | 100% | bench workload, full5 | met |
| Return latency, one-cell packet, idle path | at most 12 cycles | 11 cycles | bench latency, full5 | met |
| Every packet out of full-rate bursts from an empty pool | all | all | bench burst, full5 | met |
| Drops counted against packets missing, 7-byte forward packets at full rate | every drop counted once | drops equal the missing packets plus the second headers that the model drops, at every checkpoint | bench fwd7, full5 | met |
| Lane offsets +/-200 ppm mixed, skew up to 8 words, 50,000 cycles | no overflow or underflow | none, worst lead 9 words | `make lanes-long`, full5 | met |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 / 19 of 20 | signoff mutants, full5 | met; 3 survivors proved unreachable by SBY |
| Line and branch coverage, all runs | 90% | 99.68% / 98.26%, no exclusions | signoff coverage, full5 | met |
| Setup and hold, every mode and corner | 0 ns or better | func setup -0.146 ns (slow, 7 endpoints, TNS -0.583 ns); hold -0.052 ns (fast, 11 endpoints) and -0.0008 ns (typical, 1), both modes; shift setup met | signoff slack, full5 | missed |
| Electrical rules (slew 1 ns, fanout 8, pin loads) | none over | slew 1.0004 ns at two pins of one net; capacitance and fanout met | signoff electrical, full5 | missed |
| Clock slew at registers | 150 ps | 61.9 ps, typical | signoff clocks, full5 | met |
| Core skew and insertion | 0.6 / 2.7 ns | 0.396 / 2.346 ns at slow (typical 0.294 / 1.676, fast 0.240 / 1.274) | `make clock-report`, full5 | met |
| SRAM clock ahead of its registers | 0.2 to 0.6 ns | 0.355 to 0.497 ns at slow, every bank | `make clock-report`, full5 | met |
| Lane skew and insertion | 0.5 / 1.5 ns | worst 0.180 / 1.136 ns at slow | `make clock-report`, full5 | met |
| cfg_clk insertion against core_clk | within 0.3 ns | +0.003 ns at slow | `make clock-report`, full5 | met |
| Gray pointer skew at the first synchronizer, crossing path | under 2.0 ns, one period | worst 0.565 ns, longest path 0.784 ns, slow | `make gray-skew`, full5 | met |
| Static IR drop per rail | 2.5% | 0.190% (VSS), 0.126% (VDD) | signoff ir, full5 | met |
| DRC, LVS | clean | clean | signoff drc, lvs, full5 | met |
| Nothing on TopMetal2 | no shape | none; TM2.bR met by construction | `make topmetal2-check`, full5 | met |
| Control outputs known after reset | no X | 11 control and 7 qualified outputs known | `make fourstate`, full5 | met |
| Outline | at most 5,565,000 um2 | 5,509,847 um2 (4037.8 x 1364.6 um die) | signoff goals, full5 | met |
| Placed cells | about 32,000 in the statement of work; after trial synthesis at `NUM_CTX` 4, the smallest value the specification accepts, about 84,000 logic cells (specification, section 12) | 119,859 standard cells, 84,407 logic cells (ties and buffers aside); by unit (run full4): extractors 32,347, crossbar 15,463, buffer manager 13,479, segmenters 13,657, registers 6,561, lane buffers 9,004, SRAM wrappers 3,449, parsers 2,789, deskew 707, AXI4-Lite 345 (`runs/unit_cells.txt`, hierarchical mapping) | full5, `make unit-cells` | as corrected |
| Utilization | 53% starting, rows at most 60% | rows 45.4% full | `make utilization`, full5 | met |
| SRAM read data nets | within 80 um, one load | all within 80 um, one load; worst load 14.1 fF at sign-off | `make floorplan-check`, full5 | met |
| Lane rx_clk side inside its fence | every cell | every cell (the check fails full3 with about 1,200 a lane outside) | `make floorplan-check`, full5 | met |
| Scan chains | twelve, one clock each | 12 stitched, each ending in a buffer at its pin; the shift flush passes on the final database | `make scan-shift`, full5 | met |
| Power, func workload | (figure for the chip) | 170.6 mW at typical | signoff power, full5 | reported |

The level is `rse`, one flat block, so its sign-off timing is flat
timing: every path is timed on the whole routed layout, macros by their
Liberty views. The own clock and Gray reports read sign-off's own corner
extraction, one STA session a corner, and print the file that they read.

## Test command

CI runs `bash .ci/run`, which checks every tool that CI uses and calls
`make ci`. That runs `signoff run signoff/rse.toml --only
lock,design,bench,coverage,mutants`, the four-state check, the
utilization and TopMetal2 failing inputs and the mutant proofs (`make
formal formal-bad`) and the ECO stage's failing inputs in the background,
while the flow runs through global placement (`make gp`, 12 threads). On the global-placement database it
then runs the floorplan check and its bad input, `signoff run --early`,
and the scan shift simulation with its failing input. Any failure fails
CI.

`make signoff` builds every stage from synthesis to GDS (`make finish`),
then runs the ECO stage on the routed database (`make eco`, below), whose
output is the final layout. On that layout it runs `signoff run
signoff/rse.toml --record` (every group, both modes, slow, typical and
fast corners) and then `make final-checks`: the floorplan check on the
legal placement, the scan shift simulation, the clock skew and insertion
report, the Gray pointer skew report, the 50,000-cycle lane run, the
four-state reset check, utilization and the TopMetal2 check, each with its
failing input and a log in `build/final_checks/`. The hand-off views
(`make views views-check-bad`, below) are built beside the sign-off run.
Every OpenROAD stage runs at the 12 threads that `flow/config.mk` sets.
Run full5 took 2 h 12 min to the GDS and 23 min for the sign-off run;
the ECO stage adds 30 to 60 minutes.

The ECO stage reads sign-off's corner extraction of the routed database,
sizes or buffers the drivers of pins over a limit, repairs setup and hold
on the global route of the nets it changes (up to three passes, margins
0.10 ns and 0.03 ns), and routes those nets with every clock wire fixed
and every cell on a clock net locked, so that the clock tree keeps its
routes. A round that comes out worse in any slow or fast figure is
dropped and the input kept (`build/rse/reports/.../eco/eco_report.txt`).
`signoff run signoff/rse.toml -D variant=base` signs off the flow's own
layout before the ECO stage.

`make views` writes into `build/views/`, from the final database: the GDS
with the SRAM layouts, the logic netlist and the netlist with supplies and
physical cells, the abstract LEF (pins, TopMetal1 supply pins,
obstructions, TopMetal2 left free), Liberty models of `func` at the slow,
typical and fast corners (one OpenROAD session each), SPEF at the three
corners with sign-off's rules and scaling, and the SDC of both modes. Each
view is read back once by the tool that consumes it, and the slow model's
port timing is compared with flat timing (`build/views/port_timing.txt`).

Other targets: `make eco` (the ECO stage alone), `make clock-estimate`
(tap and SRAM clock arrivals on sign-off's extraction against the
estimate that the tree step balances on), `make formal`, `make model` (Murphi models, outside CI), `make
cts`, `make grt` (which writes `5_global_route_rse.rpt`: each lane's read
select path, SRAM read-data loads, lane group placement and clock
insertion on the global route's parasitics), `make route`, `make
place-triage` (failing endpoints by unit), `make power-sources` (IR feed
points for the current floorplan), `make unit-cells` (standard cells by
unit from a hierarchical mapping), `make flow-images`.

`scripts/layer_rc_fit.py` fits the wire capacitance of each routing
layer to an extraction; the Metal5 value that global routing and its
repair use (`flow/layer_rc.tcl`) comes from its fit to run full3.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off: bench, mutants, coverage, timing, layout, decks |
| OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`) | synthesis, floorplan, placement, clock tree, routing, GDS |
| Verilator 5 | RTL simulation of the testbench and the unit benches, scan shift simulation |
| Icarus Verilog 13 | four-state reset check (`make fourstate`) |
| SymbiYosys with Yosys's ABC (`pdr`) | proofs that three mutants differ only in unreachable states (`make formal`) |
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
  interfaces (`doc/`), with the Murphi models (`make model`). The lane
  strip change had its own review (design review, sections 4 and 5), and
  the findings on run full4 are in section 6 (R19 to R25), each with the
  run or test that covers it.
- The full RTL at the plan's sizes, with `NUM_CTX` = 4, passing every run
  of its self-checking testbench, the mutant bars and coverage (in CI).
  RTL freeze is declared at the RTL of commit 5dfe30d (`runs/runs.rst`).
  The crossbar mutant that survived is caught by the skid run; the other
  three are shown unreachable by two SBY proofs (testbench notes, section
  6), which CI runs with their failing inputs.
- The 7-byte forward probe is the bench's `fwd7` run (in CI). The bench's
  drop rule was wrong: a second header that completes in one 64-bit word
  is dropped and counted in `drop_alloc`, as the specification says, and
  the design and the model drop the same headers, but such a packet never
  entered the bench's expected list. The rule now adds the model's own
  drops; the RTL did not change (design review, R19).
- Lane fences that hold the whole rx_clk side of their lane, with the
  floorplan check's fence item; the spread lane strip (`runs/strip.rst`).
- The SRAM read registers beside their pins with nothing else on DOUT
  (worst load 14.1 fF at sign-off of full5 against 64 fF), and Metal5's
  capacitance for the repairs fitted to sign-off's extraction.
- Core clock: the pin buffer drives the trunk, eight spine drivers feed
  64 taps, and each SRAM clock buffer hangs on the spine segment of its
  row and column. In full5 the core insertion is 2.346 ns and the skew
  0.396 ns at the slow corner, every SRAM comes 0.355 to 0.497 ns ahead
  of its registers, and the tree step's estimate of each tap lies within
  0.079 ns of the extraction (`make clock-estimate`); the clock report
  passes at every corner in both modes.
- Scan outputs: each chain ends in a buffer at its last flip-flop and one
  at its pin, so no scan output misses the slew limit.
- The whole sign-off run on full5 but for slack and electrical: `lock`
  (the clone sat beside the project), DRC, LVS, IR drop, routing,
  antenna, equivalence, gate simulation, crossings, clocks, power and the
  goals (`runs/full5_signoff.txt`), at one thread count from synthesis to
  GDS.
- Own checks for what sign-off does not measure, each seen to fail on its
  bad input, all passing on full5: floorplan, scan shift, clock skew and
  insertion with the SRAM advance, Gray pointer skew, the 50,000-cycle
  lane run, four-state reset, utilization, TopMetal2, and the hand-off
  views (`make views`, slow model within 0.002 ns of flat timing).
- The ECO stage is a stage of `make signoff`. On a copy of full4's routed
  database (trial eco5) it took setup from -0.202 to +0.045 ns and hold
  from -0.089 to +0.034 ns with no figure worse, once the clock wires are
  fixed for its routing and the cells on clock nets locked (trial eco4,
  without that, rerouted the spines and lost 0.74 ns of hold and kept its
  input).
- A round of the ECO stage that stops on an error is dropped with its
  error in the stage's report and the input kept, so `make signoff` goes
  on to sign off the input; the third attempt on full5 ran that way.
- CI runs the flow through global placement only, with the function
  checks beside it (rehearsed on cfab553 from a clean clone with an empty
  HOME: passed; later commits change the ECO stage's legalization, which
  CI does not run, and records only).

Open, with the reason (each miss stands in `signoff/pending`):

- Functional setup -0.146 ns at the slow corner (7 endpoints, through
  buf_2 repeaters of the placer's fanout repair) and hold -0.052 ns at the
  fast corner (11 endpoints, bank 7's write data into its macro), and one
  net 0.4 ps over the slew limit, in run full5 before its ECO round. The
  ECO round on full5 repaired all three on the global routes of the nets
  it changed (+0.150 ns setup, +0.046 ns hold, no slew pin), but its
  detailed routing kept two Metal2 shorts between one new net and a local
  clock tree's leaf net through 20 iterations and 64 more, with the clock
  wire fixed, given back and routed anew. A third attempt with a free
  site around every changed cell left four such shorts, and the stage
  returned the input unchanged (`runs/full5.rst`, section 5). The cause
  has not been traced further.
- The one `make signoff` from a clean checkout with the ECO stage inside
  it has not been run; run full5 was made before the stage joined the
  target.
- The buf_1 chains of the placer's fanout repair remain: gain buffering
  ahead of placement (trial D) and stronger repeaters (trial E) both made
  the placement slower, and the further repair passes after global
  routing and the ECO stage take their place (design review, R20).
- The closed-up lane strip that the plan's change asked for did not route
  (trial C2); the spread strip is built instead.
- Release 1.0 has not been started: it needs a `make signoff` from a clean
  checkout of the release commit with every check passing.
- The segmenters' output words and flags are unknown after reset while
  their valid is low, as the interface allows.
- The Liberty model holds no derates and one clock-to-output value for
  both edges, so its earliest outputs are up to 0.19 ns optimistic for
  chip-side hold (integration notes, section 10). The integration notes'
  clock and power figures are still those of run full1.

The figures above come from run full5; its flow is that of commit
0b5a11f, and the later commits change the ECO stage, its place in `make
signoff`, the sign-off configuration's variant, records and documents.
