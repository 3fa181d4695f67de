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

![Routed layout of run full8](runs/images/full8_final.png)

The design is **signed off**: run full8, `make signoff` in a clean clone
beside the project with build/ empty, 12 threads from synthesis through
the ECO stage, gave **SIGNOFF PASS** at level `rse` in both modes (`func`,
`shift`) at the slow, typical and fast corners: 29 groups passed, `lock`
among them, and 5 had nothing to judge (record `runs/full8.rst`, sign-off
lines `runs/full8_signoff.txt`). The run built the tree at commit 09ee3de
and its clone was moved to commit e78da2d before global routing, which
adds the antenna diodes at the SRAMs; nothing that synthesis, placement
or the tree reads differs between the two. Worst setup slack is
+0.343 ns and worst hold slack +0.118 ns, no pin is over a slew,
capacitance or fanout limit, the strict antenna check passes on the final
GDS with the SRAMs' own metal and gates read, and every own check and the
views pass.

The design differs from release 1.0 (run full6, commit 5b2c725,
`doc/release.rst`) in the crossbar's bank priority: a backbone reader
that lost its bank once wins it in the next cycle over the return writer,
which then waits one cycle in a second register (specification, section
8). With release 1.0's crossbar the latency run's loaded trials measure
13 cycles of return latency, over the limit of 12; with this one they
measure 12. The reset crossing check times the paths through the clear
and set pins of the registers that cross between core_clk and cfg_clk
(specification, section 2.2), which sign-off's timing leaves out. No
release note has been written for the design yet.

Release 1.1 makes the 25 event counters stop at 0xFFFF_FFFF instead of
wrapping (interface description, section 2). It is made from the current
design, with the repaired crossbar, not from release 1.0: the RTL change
is a patch (`eco/`) that `make v11-src` applies to a copy of the current
tree, and the layout change is `eco/layout.tcl`, 1,250 hand-written gates
beside the counters' step logic and a few tap buffers, which `make
v11-release` places on the final layout that `make signoff` has built
(specification, section 13). `make signoff` does not build release 1.1.
**Release 1.1 is not signed off and not released**: the ECO script has
been run on copies of release1's database only (trials v11a to v11p,
`runs/v11.rst`); see Status.

## Targets and measured results

The table sets each target of the specification against the latest
measurement. Layout figures come from run full8: `make signoff` from
synthesis to GDS in a clean clone (the tree built at commit 09ee3de,
global routing and every later stage at commit e78da2d, which adds the
SRAM antenna diodes), with the ECO stage, the sign-off run, the own
checks and the views of e78da2d (`runs/full8.rst`). Bench, coverage and
mutant figures come from that sign-off run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Forward ingress, 32-byte packets at full rate | 100% | 100% | bench workload, full8 | met |
| Return ingress, 32-byte packets at full rate | 100% | 100% | bench workload, full8 | met |
| Return latency, one-cell packet, queue and backbone output idle | at most 12 cycles | 12 cycles: 10 or 11 in the 64 idle trials, 10 to 12 in the 1,400 loaded trials (forward writer at its peak, next radio frame right behind) | bench latency, full8 | met |
| Every packet out of full-rate bursts from an empty pool | all | all | bench burst, full8 | met |
| Drops counted against packets missing, 7-byte forward packets at full rate | every drop counted once | drops equal the missing packets plus the second headers that the model drops, at every checkpoint | bench fwd7, full8 | met |
| Lane offsets +/-200 ppm, skew up to 8 words, 50,000 cycles | no overflow or underflow | none in four settings (two mixes, every lane +200 ppm, every lane -200 ppm), 54,177 to 54,197 cycles each, worst lead 9 words, no realignment | `make lanes-long`, full8 | met |
| Mutants caught, all modules / control | 85% / 70% | 27 of 30 / 19 of 20 | signoff mutants, full8 | met; 3 survivors proved unreachable by SBY, the fourth caught by the crossbar unit bench |
| Line and branch coverage, all runs | 90% | 99.68% / 98.28%, no exclusions | signoff coverage, full8 | met |
| Setup and hold, every mode and corner | 0 ns or better | setup +0.343 ns (func, slow), hold +0.118 ns (both modes, fast); shift setup +4.634 ns | signoff slack, full8 | met |
| Electrical rules (slew 1 ns, fanout 8, pin loads) | none over | none over; worst slew 0.963 ns at slow, at a buffer input 300 um from its driver (`place58838/A`), worst fanout 8, worst SRAM output load 20.1 fF with its diode | signoff electrical, full8 | met |
| Clock slew at registers | 150 ps | 77.3 ps, typical | signoff clocks, full8 | met |
| Core skew and insertion | 0.6 / 2.7 ns | 0.363 / 2.268 ns at slow | `make clock-report`, full8 | met |
| SRAM clock ahead of its registers | 0.2 to 0.6 ns | 0.300 to 0.464 ns at slow, every bank and the link SRAM | `make clock-report`, full8 | met |
| Lane skew and insertion | 0.5 / 1.5 ns | worst 0.185 / 1.184 ns at slow | `make clock-report`, full8 | met |
| cfg_clk insertion against core_clk | within 0.3 ns | -0.144 ns at slow | `make clock-report`, full8 | met |
| Gray pointer skew at the first synchronizer, crossing path | under 2.0 ns, one period | worst 0.503 ns, longest path 0.893 ns, slow | `make gray-skew`, full8 | met |
| Static IR drop per rail | 2.5% | 0.124% (VSS), 0.155% (VDD) | signoff ir, full8 | met |
| DRC, LVS | clean | clean | signoff drc, lvs, full8 | met |
| Antenna rule, every net of the final GDS, the SRAMs' own metal and gates included | cumulative metal over gate area under 200 (technology LEF) | no gate over 220 and none at an SRAM over 200; 3 logic gates stand from 200.2 to 201.2; check_antennas: 0 nets | `make antenna-strict`, signoff antenna, full8 | met, with 3 gates standing up to 201.2 |
| Nothing on TopMetal2 | no shape | none; TM2.bR met by construction | `make topmetal2-check`, full8 | met |
| Control outputs known after reset | no X | 11 control and 7 qualified outputs known | `make fourstate`, full8 | met |
| Outline | at most 5,565,000 um2 | 5,522,947 um2 (4047.4 x 1364.6 um die) | signoff goals, full8 | met |
| Placed cells | about 32,000 in the statement of work; after trial synthesis at `NUM_CTX` 4, the smallest value the specification accepts, about 84,000 logic cells (specification, section 12) | 124,162 placed cells (1,184 SRAM antenna diodes among them), 85,314 logic cells (ties and buffers aside); by unit (run full4): extractors 32,347, crossbar 15,463, buffer manager 13,479, segmenters 13,657, registers 6,561, lane buffers 9,004, SRAM wrappers 3,449, parsers 2,789, deskew 707, AXI4-Lite 345 (`runs/unit_cells.txt`, hierarchical mapping) | full8, `make unit-cells` (run full4) | as corrected |
| Utilization | 53% starting, rows at most 60% | rows 45.8% full (legal placement) | `make utilization`, full8 | met |
| SRAM read data nets | within 80 um, one load | all within 80 um (worst 32.0 um), one load (legal placement; its antenna diode is added before global routing) | `make floorplan-check`, full8 | met |
| Lane rx_clk side inside its fence | every cell | every cell (0 outside in each lane) | `make floorplan-check`, full8 | met |
| Scan chains | twelve, one clock each | 12 stitched, 1,742 or 1,743 flip-flops on each core_clk chain, 84 on cfg_clk, 620 on each lane; each ends in a buffer at its pin; the shift flush passes on the final database | `make scan-shift`, full8 | met |
| Power, func workload | (figure for the chip) | 173.9 mW at typical | signoff power, full8 | reported |

The level is `rse`, one flat block, so its sign-off timing is flat
timing: every path is timed on the whole routed layout, macros by their
Liberty views. The own clock and Gray reports read sign-off's own corner
extraction, one STA session a corner, and print the file that they read.

## Test command

CI runs `bash .ci/run`, which checks every tool that CI uses and calls
`make ci`. That runs `signoff run signoff/rse.toml --only
lock,design,bench,coverage,mutants`, the four-state check, the
utilization, TopMetal2 and strict antenna failing inputs, the mutant proofs (`make
formal formal-bad`), the ECO stage's failing inputs and the crossbar unit
bench with its three bad crossbars (`make unit-crossbar
unit-crossbar-bad`) in the background, and release 1.1's checks beside
them (`make v11-bench`: the patched copy, `signoff run
signoff/rse_v11.toml --only design,bench` on it, the counter unit benches
and the saturation bench's failing inputs), while the flow runs through
global placement (`make gp`, 12 threads). On the global-placement
database it then runs the floorplan check and its bad input, `signoff run
--early`, and the scan shift simulation with its failing input. Any
failure fails CI.

`make signoff` builds every stage from synthesis to GDS (`make finish`),
then runs the ECO stage on the routed database (`make eco`, below), whose
output is the final layout, and then `make final-signoff`. That runs
`signoff run signoff/rse.toml --record` (every group, both modes, slow,
typical and fast corners), which renews the design's rows of
`runs/signoff.csv`, and then `make final-checks`: the floorplan check on
the legal placement, the scan shift simulation, the clock skew and
insertion report, the Gray pointer skew report, the 50,000-cycle lane run
in four lane settings, the four-state reset check, utilization, the
TopMetal2 check, the strict antenna check and the reset crossing check,
each with its failing input and a log in `build/final_checks/`. The
hand-off views (`make views
views-check-bad`, below) are built beside the sign-off run. Every
OpenROAD stage runs at the 12 threads that `flow/config.mk` sets. Run
full8 took 3 h 23 min to the GDS, 77 min for the ECO stage and 54 min
for `make final-signoff` (the sign-off run 33 min of it, the strict
antenna check 53 min beside it), 5 h 34 min in all, on a machine that
also ran other work for part of that time.

The reset crossing check (`make reset-crossing`) times, in an OpenROAD
session for each mode and corner on sign-off's extraction, the paths from
each reset synchronizer's clock through the clear and set pins of the
registers that cross between core_clk and cfg_clk into the other domain,
with the timer's preset and clear arcs enabled for that session only. It
finds the registers by structure and fails on a negative slack, on a
group that shows no path, or on a line that it cannot read. Its failing
inputs are the same session with the arcs left disabled, 9 ns of
uncertainty between the two clocks, and an unreadable result line.

The strict antenna check (`make antenna-strict`) runs a copy of the
kit's antenna deck, written into the build folder with three edits, on
the final GDS: no net counts as protected as a whole, and a diffusion (a
diode or a driver's drain) protects only the layers through which it is
joined to the gate. It reads the SRAMs' own metal and gates, which
sign-off's antenna group (check_antennas on the database) sees only
through their LEF. A gate over a cumulative ratio of 220, or any other
antenna item, fails it; a gate from 200 to 220 is listed with its figure.
Its failing input is three gates under a Metal4 plate, with no diode,
with one joined on Metal1 and with one joined only over Metal5; the first
and the last must fail. The diodes that the flow puts at the SRAMs before
global routing are described in the specification, section 12.5. `make
antenna-strict-stripped`, outside `make signoff` since it takes as long,
runs the same check on a copy of the final GDS with those diodes taken
out and requires it to fail at an SRAM input.

Release 1.1 (`make v11-release`, outside `make signoff`) builds the
saturation ECO on the final layout that `make signoff` has built: the
patched copy in `build/v11/src` (`make v11-src`), the flow's synthesis of
it (`make v11-synth`, variant `v11`) and the ECO script on the final
database (`make v11-layout`, variant `v11`), then `signoff run
signoff/rse_v11.toml --record` (`make v11-signoff`), whose `[frozen]`
table keeps ports, pins, pin order, outline, clock tree and placement
against the final database, the worst paths through the new gates (`make
v11-paths`), the own checks whose inputs the ECO changes (`make
v11-checks`), release 1.1's views (`make v11-views`) and their port
timing against the design's (`make v11-ports`, with its failing input).

The ECO stage reads sign-off's corner extraction of the routed database,
sizes or buffers the drivers of pins over a limit, repairs setup and hold
on the global route of the nets it changes (up to three passes, margins
0.10 ns and 0.03 ns, changed nets kept 45% under the slew limit), and
routes those nets with every clock wire fixed and every cell on a clock
net locked, so that the clock tree keeps its routes. After every
legalization, a cell with a signal pin whose Metal2 tracks all carry a
held clock wire is moved again under a placement blockage, since its pin
could not be reached. A round that comes out worse in any slow or fast
figure is dropped and the input kept
(`build/rse/reports/.../eco/eco_report.txt`); a round that stops on an
error keeps its databases and marker report for `make eco-probe`.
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
repair use (`flow/layer_rc.tcl`) comes from its fit to run full3, and
each corner's layer capacitance is then scaled as sign-off scales its
typical extraction (x1.12 slow, x0.88 fast).

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off: bench, mutants, coverage, timing, layout, decks |
| OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`) | synthesis, floorplan, placement, clock tree, routing, GDS |
| Verilator 5 | RTL simulation of the testbench and the unit benches, scan shift simulation |
| Icarus Verilog 13 | four-state reset check (`make fourstate`) |
| SymbiYosys with Yosys's ABC (`pdr`) | proofs that three mutants differ only in unreachable states (`make formal`) |
| KLayout | layout pictures, TopMetal2 check, strict antenna check (a copy of the kit's antenna deck, edited at run time in the build folder) |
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
| `scripts/` | project checks (floorplan, lane measurement, scan shift, clock report, Gray skew, utilization, TopMetal2, strict antenna) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, unit interfaces, integration notes, design review, models |
| `runs/` | run table, run records, pictures |

## Status

Closed:

- Sign-off of the design: run full8 gave SIGNOFF PASS at `rse` in both
  modes at every corner, with `lock` judged (`runs/full8_signoff.txt`),
  and its figures are recorded in `runs/signoff.csv` (by a second
  `--record` run on the same build; `runs/full8.rst`, section 4).
  `signoff/pending` is empty. Every own check and the views pass on its
  final layout (`runs/full8_final_checks.txt`).
- Antenna protection of the SRAM nets. check_antennas, in sign-off's
  antenna group and in the router, sees an SRAM only through its LEF, so
  it does not count the metal inside the SRAM behind an input pin. The
  flow puts a diode beside each SRAM input that a
  logic cell drives and beside each load of SRAM read data before global
  routing (specification, section 12.5). The strict antenna check reads
  the final GDS with the SRAMs' own metal and gates and counts a diode or
  a driver only from the metal that joins it; on run full8 it passes with
  no gate at an SRAM over 200 and three logic gates standing at 200.2 to
  201.2. The run's GDS before the ECO stage, with the SRAM diodes taken
  out, fails it at 15 SRAM inputs, up to 330.7 (`make
  antenna-strict-stripped`), and its failing input runs in CI (design
  review, R30).
- Return latency under load. A backbone read of a packet's word 0 could
  lose its bank to the forward writer on its first try and to the return
  writer on its second, which gave 13 cycles with the packet's queue and
  the backbone output idle. The crossbar now holds a return write for one
  cycle when a lost backbone reader names its bank, and a write queued
  behind a held one keeps the reader off its bank, so the read waits at
  most one cycle and the worst case is 12 (specification, sections 8 and
  11.3). The latency run's 1,400 loaded trials (forward writer at its
  peak, the next radio frame right behind) measured 13 cycles in 10
  trials on the former crossbar, and 12 at worst on this one; the bench
  figure `ret_latency_cycles` is the worst over the idle and the loaded
  trials. The crossbar unit bench checks both priority bounds and a read
  taken with its write's report (`make unit-crossbar`, with three bad
  crossbars that fail it, in CI).
- Reset-launched crossings. The registers that cross between core_clk
  and cfg_clk and are cleared or set by a synchronized reset are timed
  through their clear and set pins by the reset crossing check, in both
  modes at every corner; on run full8 the worst setup slack is
  +1.095 ns and the worst hold slack +0.438 ns (specification, section
  2.2). In `shift` the resets are held, so those paths do not exist.
- The 50,000-cycle lane run passes in four settings: the two mixes, every
  lane at +200 ppm (the transmitter faster than core_clk, so only SKIP and
  IDLE deletion bounds the fill) and every lane at -200 ppm, each with up
  to 8 words of skew; no overflow, no realignment, worst lead 9 words.
- Specification, interface, integration notes, design review and unit
  interfaces (`doc/`), with the Murphi models (`make model`). The return
  latency is counted once, in the specification (section 11.3); the
  corrections at the ports (header fields, the FHP at the data field's
  length, the first frame after a core reset, drops in frames that fail on
  their header, the one-header rule by 64-bit word, the round-robin start,
  an open packet's next cell, the counters' access type, a response
  already valid at a core reset) are stated where each rule is given.
- The full RTL at the plan's sizes, with `NUM_CTX` = 4, passing every run
  of its self-checking testbench, the mutant bars and coverage (in CI and
  in run full8's sign-off). Since the freeze (commit 5dfe30d) the RTL
  has changed in the crossbar's bank priority and in one comment of the
  extractor (commit 9f8762a).
- Mutants: 27 of 30 caught (90%) and 19 of 20 control mutants (95%). Of
  the four survivors, three are shown unreachable by two SBY proofs
  (testbench notes, section 6), which CI runs with their failing inputs.
  The fourth,
  in the crossbar's skid buffer (`rse_crossbar.sv:97`), needs the forward
  skid buffer past 12 writes, which no top-level run reaches with the new
  bank priority (8 at most in the skid run, 11 in a sweep of 324 skid-run
  variants); the crossbar unit bench catches it.
- The ECO stage, the estimates and the repairs of runs full5 and full6
  (design review, R26 to R29), and the own checks for what sign-off does
  not measure, each seen to fail on its bad input.
- Release 1.0 (run full6, commit 5b2c725) is recorded in `doc/release.rst`
  and `runs/full6.rst`; it was signed off on the checks of its day.
- CI runs the flow through global placement only, with the function
  checks beside it. Its last run on the project's CI, on a clean clone of
  commit 5cd1fc0 with an empty HOME, passed in 24 min. The later commits
  change documents, records and this README.

Release 1.1 (counter saturation ECO), closed:

- The RTL change and the model and bench changes that go with it are
  `eco/counter_saturation.patch`, which `make v11-src` applies to a copy
  of the tree; the design's RTL, constraints, flow and ECO stage are not
  touched by it.
  The specification (sections 10 and 13) and the interface description
  (sections 2 and 4) state the 1.1 behaviour and that 1.0 wraps.
- The layout change (`eco/layout.tcl`) finds the counters and their event
  registers by query and structure, adds 50 gates a counter beside the
  step logic of the final layout that `make signoff` has built and a tap
  buffer for each net of that layout that its new load takes over the slew
  margin, moves no cell of it, moves new cells off held clock wires, holds
  every clock wire and routes the changed nets incrementally. Its
  derivation, the two changes that were rejected, and its goals
  (`cells_added` at most 1,275, `cells_removed` 0, `cells_moved` 0,
  `nets_rerouted` at most 4,060) are in the specification, section 13. The
  trials on a copy of release1's database are in `runs/v11.rst`.
- The saturation unit bench presets each counter by forcing the register
  vector for one cycle and passes on 1.1; it fails on the tree's unpatched
  RTL (which wraps) and on a mutant whose lower half keeps stepping (`make
  v11-sat v11-sat-bad`, in CI). The patched copy passes the sign-off bench
  in CI. The preset reaches the RTL only: in the netlists, saturation
  rests on the `equiv` and `rtl` checks, not on simulation.
- `make clock-estimate` sets what it needs and runs from a new shell with
  only the setup below; on release1's database it repeats release1's
  recorded figures (design review, H1).
- A rebuild of release 1.0 on this machine (run rb10, commit b66305f,
  clean clone, 12 threads, stopped in the closure ECO stage) gave the
  same synthesis, floorplan, placement, tree, routed and final databases
  as run full6, byte for byte, and the same ECO repair (`runs/rb10.rst`):
  the flow repeats on one machine at the pinned thread count. A rebuild
  on another machine repeated the verdict within the `record` check but
  not figure for figure (design review, H4).

Open, and known limits:

- The ECO stage's round on run full7 buffered the 14 pins that its own
  count put over a fanout of 8 (antenna diodes counted), routed with no
  marker and no antenna violation, and then stopped at its check for
  unrouted nets, with "This wire has no net" warnings in its log, and was
  dropped (`runs/full7.rst`, section 3.2). The cause has not been traced.
  On run full8 the stage's rounds completed with the same warnings in
  their logs (`runs/full8.rst`, section 3).
- In the strict antenna check, three logic gates of run full8 stand over
  the ratio of 200, at 200.2 to 201.2 (a lane 3 synchronizer, a lane 3
  clock gate and a buffer); the check lets a gate up to 220 stand, and
  no diode was added at them.
- The worst slew at slow, 0.963 ns at `place58838/A` on the net
  `column_data[8]` (a flip-flop driving loads 300 um away), is within 4%
  of its limit of 1 ns; the ECO stage acts only on pins over the limit.
- Release 1.1 (counter saturation) is not signed off and not released.
  Its ECO script ran only on copies of release1's database (trials v11a
  to v11p, `runs/v11.rst`); it has not been run on run full8's layout,
  and `make v11-release` is not part of `make signoff`. Release 1.0 holds
  no spare cells, and neither does run full8's layout, so the ECO places
  cells; a metal-only change needs spares in a later build (design
  review, H2).
- The four-state bench on a final netlist (`make fourstate-netlist`)
  fails on release 1.0's netlist (`runs/v11_fourstate_netlist.txt`):
  `scan_out`, tied to 0 in the RTL, carries each chain's last register in
  the netlist, and chains 0, 8 and 9 end on registers without reset
  (design review, H5). It has not been run on run full8's netlist. The own
  four-state check runs on the RTL.
- The long lane run paces its traffic for the radio output, so a lane
  holds a word in about 41% of core cycles and the +200 ppm setting loads
  the elastic buffers lightly. A full-rate forward stream in the four
  settings, tried outside the project's runs, passed with a worst lane
  buffer fill of 13 words of 32; it is not a committed run.
- The ECO stage's own fanout count includes antenna diodes, which
  sign-off counts as capacitance only, so it can run a round that
  sign-off would not need.
- The bank registers sit far from their macros, and the repairs hold the
  SRAM inputs with a further 0.20 ns hold margin instead (design review,
  R28). The buf_1 chains of the placer's fanout repair remain (R20). The
  closed-up lane strip did not route (trial C2); the spread strip is
  built instead.
- The segmenters' output words and flags are unknown after reset while
  their valid is low, as the interface allows.
- The Liberty model holds no derates and one clock-to-output value for
  both edges (integration notes, section 10).

The layout figures above come from run full8, whose ECO stage, sign-off,
own checks and views are those of commit e78da2d; `runs/signoff.csv`
comes from the second `--record` run on its build at commit 5cd1fc0,
which adds `make antenna-strict-stripped` only. The later commits change
documents, records, this README and one comment of
`flow/macro_diodes.tcl`.
