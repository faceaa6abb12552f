# Damodar-ACR

Damodar-ACR is the adaptive clock recovery block of a packet-optical
aggregation chip. It buffers E1 pseudowire flows in eight jitter-buffer SRAM
banks, plays their payload to the SONET mapper, and recovers each flow's clock
from its packet arrivals with a shared, pipelined proportional-integral loop
filter whose per-flow state lives in four two-port SRAMs. It is one flat level
on IHP SG13G2 with 15 SRAM macros, built as two products from the same RTL:
`damodar_acr` with 48 flows, and the derivative `damodar_acr_f64` with 64
flows, which takes a whole STM-1 in one block and carries spare cells for
metal-only fixes. Each ships in two steppings: the first at 111 MHz from the
layout flow, and the second at 115 MHz by timing ECO rounds on a copy of the
first stepping's routed database.

| `damodar_acr_f64`, 64 flows, 3,374.88 x 2,109.24 um | `damodar_acr`, 48 flows, 3,229.44 x 2,018.52 um |
|---|---|
| ![Layout of the 64-flow derivative's first stepping: SRAM rows and their pin edges, cells by unit, spare clusters, pins by interface](doc/images/layout_units_f64.png) | ![Layout of the 48-flow block's first stepping: SRAM rows and their pin edges, cells by unit, pins by interface](doc/images/layout_units.png) |

The specification, interface, floorplan, ECO and review table are in `doc/`
(reStructuredText, start at `doc/index.rst`); run records are in `runs/`.
The tools, their versions and which one runs each step are listed in
`tools/README.rst`. Every command line of the synthesis, simulation,
equivalence and place-and-route tools lives in `tools/`.

## Status

**Release 2.3** is commit `3d5c282`, new layouts of both products in both
steppings on release 2.2's RTL, testbench and constraints. Release 2.2's
48-flow block failed the clock-tree edge limit at one tree buffer's input
(0.390 ns at slow against 0.35 ns), because routes after the long-wire
repeaters moved a long tree net that they did not change. The flow now
keeps every clock net's wires through later routes unless the step changes
that net itself, runs the long-wire search again after the routed timing
repair (a slow input's weak driver gets the next size, others a repeater),
and stops at the finish step or in any closure or ECO round that leaves a
clock-tree pin over its limit on the parasitics scaled per corner
(floorplan document, *Clock tree*; ECO document, *A round*;
`runs/clock_edges.rst`).

One `make signoff SIGNOFF_ARGS=--record` on a fresh clone of `8a8e0b0`
with an empty `build/` (run `rel23`) rebuilt both products and gave SIGNOFF
PASS on `signoff/damodar_acr_f64.toml`, `signoff/damodar_acr_f64_115.toml`,
`signoff/damodar_acr_b.toml` and `signoff/damodar_acr_b_115.toml`, with
every own check, view comparison and random-start run passing. The own
clock report's worst pin at slow is 0.295 ns on the 48-flow block and
0.268 ns on the derivative, in both steppings. `signoff/pending` is empty.
The own clock report reads the layout's nominal extraction at all three
corners; the flow's own check at the finish step and after every round
reads the capacitance scaled by 1.12 at slow, as the sign-off command's
extraction is, and passed on all four databases. No ECO script or patch
became unused: the rounds of `eco/` run on the new layouts.
`signoff run --release` passed on all four configurations in the same clone
(run `rel23r`, `runs/release.rst`). Not run in this release: the kit's
extra DRC rules, `make model` and `make tracking` (RTL unchanged since
release 2.2). `3d5c282` records the run's figures; its built files are
those of `8a8e0b0`, and later commits change records and documents only.

**Release 2.2** is commit `230d4fa`, a new layout of both products in both
steppings on mended RTL and flow. Three faults of the RTL and one of the
hand-off constraints are mended, and releases 2.1 and earlier carry all
four:

- A fallback word formed for a holdover that had ended could leave in a
  later holdover of the same flow, and one formed without history could
  leave as 0, which stops the mapper's clock for the flow. A word is now
  sent only in the holdover that it was formed for (specification,
  *Holdover and slot arbiter*).
- A flow in holdover could wait for ever for its fallback word behind lower
  flows that kept entering holdover. Waiting flows are now taken round
  robin, and a flow gets its word within `FLOWS x (FLOWS + 56) + 7` core
  cycles (4,999 at 48 flows, 7,687 at 64).
- A `rst_csr_n` reset could load a request offered during it into the
  register port's holding registers while the core was copying them for an
  older request. The holding registers now load only outside that reset
  (specification, *Register-port reset alone*).
- The delivered `damodar_acr_func.sdc` and `damodar_acr_shift.sdc` of both
  products and both steppings left `scan_en` free. Each now holds `scan_en`
  and `test_mode` as the mode's constraints do, and the views check that
  (integration notes, *Hand-off views*).

Each RTL fault has a testbench phase that fails on release 2.1's RTL and
passes now, and the order of fallback words is checked as well
(`runs/release_2_2.rst`). The new netlist needed two changes to the layout
flow, each made for both products. The holdover's sum register is held
beside the history SRAM's read flops through placement, where the 48-flow
block had missed 115 MHz by 0.377 ns on the add's wires. Every closure and
ECO round puts an antenna diode beside each gate pin within 10% of a
cumulative antenna limit, where the sign-off command had found one SRAM
address net of the derivative at 201.93 against 200. No ECO script or patch
of an earlier release became unused: the closure and ECO rounds of `eco/`
run on the new layouts as they did on the old.

One `make signoff SIGNOFF_ARGS=--record` on a fresh clone of `8793bd2`
with an empty `build/` (run `rel22`) rebuilt both products and gave SIGNOFF
PASS on `signoff/damodar_acr_f64.toml`, `signoff/damodar_acr_f64_115.toml`,
`signoff/damodar_acr_b.toml` and `signoff/damodar_acr_b_115.toml`. The view
comparisons and the random-start runs passed, and so did the scan-shift and
four-state checks on all four databases. Two own checks failed there. The
derivative's floorplan check counted two antenna diodes on spare flop
outputs as loads; `72b9fa0` counts a diode as none, and the check then
passes on both of that run's databases. The 48-flow block's clock report
finds one tree buffer's input at 0.390 ns at slow against the
specification's 0.35 ns, in both steppings, where the first closure round
routed that net again and its driver is already the largest tree buffer.
That miss stood in `signoff/pending`, so release 2.2 is not signed off on
that target; release 2.3 mends it. `230d4fa` records the run's figures. Later commits change
records and documents, and `388a609` adds one testbench phase (below). Not run in this release:
`signoff run --release`, the kit's extra DRC rules, `make model` and
`make tracking`. One mutant of the 48-flow block survived `rel22`'s bench
(109, a clean start that marks a flow as waiting, which changes the order
of fallback words after a re-enable). Commit `388a609` adds a holdover
phase that kills it, and the sign-off command's bench, coverage, netlist
simulation and mutation checks then passed again on both products' first
steppings (mutants 90% of all and 95% of control at 48 flows, 100% and 90%
on the derivative). CI passed on `388a609`, the last commit that changes a
checked file.

**Release 2.1** is commit `5c2ba70`. It explains the power-up failure that
release 2.0 listed as a weakness: the testbench failed under Verilator when
every register started random. The block is not at fault, and its RTL,
netlists and layouts are release 2.0's. The RTL writes each asynchronous
clear as a falling-edge event, and from a two-state random start a reset
synchronizer can come up holding 0, so the reset is low inside the block from
time zero and no edge ever reaches the flops behind it. The kit's flops clear
on the level, as do the sign-off command's netlist runs, which passed from
random starts on all four databases. The fix lies in the random-start
simulation: a harness gives the two internal reset nets one edge at time zero,
and the reset runs from random design states then pass on both products
(`runs/random_start.rst`). They run in CI and in `make signoff`
(`make random-start`), and fail on a copy of the RTL that keeps its read data
through reset. The specification's resets section now states the power-up
behaviour. One `make signoff` on a fresh clone of `5c2ba70` with an empty
`build/` (run `rel21`, 93 minutes) rebuilt both products and gave SIGNOFF
PASS on all four configurations, with every own check, view comparison and
random-start run passing. Its routed DEFs are byte for byte those of release
2.0 (derivative) and release 1.3 (48-flow block), and its figures are those
in the tables below, since no database changed. `signoff run --release`
passed in that clone on all four configurations, the derivative's included
(run `rel21r`, `runs/release.rst`). `signoff/pending` is empty. The kit's
extra DRC rules, which the sign-off command leaves out of a release of this
size, were not run. The records and documents of the finding were committed
after `5c2ba70` and change no built file.

**Release 2.0** is commit `cddf6fa`: the 64-flow derivative
`damodar_acr_f64` in both steppings, beside the 48-flow block of release 1.3,
whose RTL, flow results and layouts it keeps. One `make signoff` on a fresh
clone of that commit, with `build/` empty (run `rel19`), rebuilt both
products, each from synthesis through the layout, the first stepping's
closure rounds, the second stepping's ECO rounds and the hand-off views. It
gave SIGNOFF PASS on `signoff/damodar_acr_f64.toml` and
`signoff/damodar_acr_f64_115.toml`, and every own check passed on both
derivative databases (scan shift through all eight chains, the four-state
reset check, the clock report at every corner and mode, the floorplan, scan
and spare-cell targets, and the slow, typical and fast timing models against
their layouts). The 48-flow layouts came out byte for byte as release 1.3's,
but the disk filled during their sign-off runs; the 48-flow block's
sign-off, own checks and view comparison were then run again in the same
clone on those layouts (run `rel19b`, `runs/release.rst`), and gave SIGNOFF
PASS on `signoff/damodar_acr_b.toml` and `signoff/damodar_acr_b_115.toml`,
with every own check and view comparison passing. `signoff/pending` is
empty. `signoff run --release` was not run on the derivative's
configurations in this release.
Later commits change records, documents and the CI target only. The
power-up weakness that release 2.0 listed is explained under release 2.1 and
is not a fault of either product.

The derivative sets `FLOWS = 64` on revision B's RTL under a wrapper top, so
its memories are full and its flow table and loop-filter pending steps grow
by a third (67,968 cells from synthesis against 55,553). Before its outline
was fixed, the 64-flow netlist went through release 1.3's flow on a trial
outline and met both timing gates set before the outline was fixed:
+0.08 ns at global route, within 5% of the period, and -0.225 ns routed at
8.695 ns with sign-off's parasitics, within what ECO rounds had mended
before (about -0.26 ns). So the RTL was not changed. Its outline, 3,374.88 x 2,109.24 um at 52.95% utilization, comes from
the measured area of the first full pass with spare cells. 159 spare clusters
on a 150 um grid (2.8% of the cell area) have their flops on the scan chains
and the clock tree. The derivative's flow differs from the 48-flow block's in
three ways, each recorded in `runs/derivative.rst`: its routed repair times
wires near the target with sign-off's 12% higher capacitance and then
repairs on sign-off's per-corner parasitics, so that the closure rounds have
little left (55, 1, 1 and 0 cells); the clock branches that the tree builder
ran from spine 2 round the jitter-buffer rows into spine 3 are driven from
the root through buffer chains, which brought the port registers' skew from
0.77 ns to 0.24 ns against sign-off's 0.5 ns; and the second stepping takes
up to four ECO rounds.

**Release 1.3** is commit `b830d0d`, revision B of both steppings with the
same RTL and netlist as releases 1.1 and 1.2, and every target of the
specification met. Both are signed off: one `make signoff` on a fresh clone
of that commit, with `build/` empty (run `rel17`), rebuilt synthesis, the
layout, the closure rounds, the ECO rounds and the hand-off views of both
steppings, gave SIGNOFF PASS on `signoff/damodar_acr_b.toml` (111 MHz) and
on `signoff/damodar_acr_b_115.toml` (115 MHz, ECO rounds of 82 and 5 cells,
each proved equal to the first stepping's netlist), and every own check
passed on both databases: scan shift through all eight chains, the
four-state reset check, the clock report at every corner and mode, the
floorplan and scan targets, and the slow, typical and fast timing models
against their layouts. `signoff run --release` on both configurations is
recorded in `runs/release.rst`. The layout differs from release 1.2's in
two ways. Once the clock tree is built, each scan chain is stitched again
through its own flops one clock leaf at a time, so that most shift paths see
no clock skew and need no hold cells (292 shift paths with hold cells
against 717). Setup repair on the global routes changes only the cells of
failing paths, where it used to resize the whole block for a near miss.
Cell area fell by 15,800 um2 to 52.98% of the core, and `signoff/pending` is empty. Release 2.0 rebuilds
these layouts unchanged.

**Release 1.2** is commit `e644e17`. One `make signoff` on a fresh clone of
it (run `rel15`) gave SIGNOFF PASS on both configurations with every own
check passing, at 53.2% utilization, 14,300 um2 of cells over 53%, which
then stood in `signoff/pending`. **Release 1.1** is commit `81d307d`, the
first release of revision B, signed off the same way at 54.8% (run
`rel13`). Release 1.3 supersedes both (`runs/release.rst`),
and every release stays buildable from its commit.

**Release 1.0** is commit `32b8dfe`. Both steppings are signed off: one
`make signoff` on a fresh clone of that commit, with `build/` empty, rebuilt
both databases and gave SIGNOFF PASS on `signoff/damodar_acr.toml` (111 MHz)
and on `signoff/damodar_acr_115.toml` (115 MHz, one ECO round of 0.13% of the
instances, proved equal to the frozen netlist), and every own check passed on
both databases. The layouts of that run are identical to those of runs
`closure5` (111 MHz) and `eco115_2` and `eco115_3` (115 MHz), which the
table names, and its release runs are in `runs/release.rst` as well. Release
1.0 stays buildable from its commit.

**Open defect of release 1.0: the recovered clock does not follow the
sender.** The 1.0 control law measures the phase error against the first
packet's transit delay, which never moves, so against a sender whose clock
differs from the local reference the integrator runs away and the buffer runs
over or dry. Our reference model of the 1.0 law with the bench's gains
overruns after 256,869 packets at +50 ppm and 565,426 packets at +5 ppm, and
resynchronizes after 214,900 packets at -50 ppm (run record *Tracking of the
control law*, a failed run). The E1 tolerance is 50 ppm, so this affects every
real flow. This defect stays with release 1.0; releases 1.1, 1.2 and 1.3 fix
it.

**Revision B** is the design on `main`: each flow's reference advances with
the recovered frequency (specification, *Control law*). In the reference
model it meets every tracking target over the full length of every case,
60,000,000 packets included (`make tracking`, same run record). The RTL
bench checks every frequency word against the model in all twelve runs,
tracking stretches at 0, +-5 and +-50 ppm and a -50 to +50 ppm step
included, and the pipeline model checks the new fields at distances 1 to
10. Revision B adds one pending step per flow in flip-flops, so it is a new
netlist (55,553 cells against 51,386) built by the same flow on release
1.0's floorplan, outline and pins.

Revision B's larger netlist first missed the second stepping by 0.305 ns
(run `rel11`). At the placement density of release 1.0 (0.45) the placer
spread the flow table over all three channels, so its decision paths crossed
the rows of jitter-buffer banks two or three times, and bank 7's SRAM clock
came late through a branch that went round those rows. Placed at 0.65, the
flow table keeps to spine 2 and the columns, and every SRAM clock comes
ahead of its read flops (`runs/revision_b.rst`, *Placement density*). In
release 1.3 the first stepping's database misses 8.695 ns on 114 endpoints
(by 0.258 ns at most), which two ECO rounds of 82 and 5 cells close, and the
clock tree leaves the core flops within 0.82 ns of each other at slow
(`runs/release.rst`, *Release 1.3*).

Three limits of the evidence are worth knowing. The sign-off check that
compares the netlist with the RTL names two one-bit stage arrays of the loop
filter from their last element, so they are listed as retimed
(`runs/rtl_equivalence.rst`); the equivalence checker proves the synthesized
netlist equal to the RTL. Four mutants survive revision B's bench: two
proved or argued equivalent, one out of reach of any short test, and one
that can only change an empty pipeline slot after a core reset
(`runs/survivors.rst`).
A first stepping that already meets 8.695 ns leaves the ECO rounds nothing to
change, and the sign-off command's frozen check then stops, because the
second stepping's layout is its own start (run `area1`, in
`runs/revision_b.rst`); release 1.3's rounds change 87 cells, release 2.0's
derivative's 33. On the derivative two mutants survive, one equivalent by
argument (its proof did not finish) and one out of reach of any test after a
reset of the specified length (`runs/survivors.rst`).

### Release 2.3, `damodar_acr_f64` (commit `3d5c282`)

| Target | Specification | First stepping, 111 MHz | Second stepping, 115 MHz |
|---|---|---|---|
| Core clock | 111 MHz, then 115 MHz by ECO | 9.009 ns: setup +0.372 ns at slow (+4.657 ns in shift mode), hold +0.103 ns at fast (`rel23`) | 8.695 ns: setup +0.056 ns at slow, hold +0.103 ns at fast (`rel23`) |
| Fallback word | one word per holdover, within `FLOWS x (FLOWS + 56) + 7` cycles | holdover run: stale words, order and the longest wait checked; sign-off's bench 16 of 16 (`rel23`) | same RTL |
| Port-register skew | within 0.5 ns of the mean (sign-off, with macros) | 0.418 ns at slow | 0.418 ns at slow |
| Clock-tree edges | at most 0.35 ns at every pin, corner and mode | worst 0.268 ns at slow (own clock report) | worst 0.268 ns at slow |
| SRAM clock lead | every SRAM clock ahead of its read flops | 0.624 to 1.489 ns at slow | 0.624 to 1.489 ns at slow |
| Event rate, read rate, read latency | 100%, 100%, at most 6 cycles | 100%, 100%, 5 cycles (bench `workload`) | same RTL |
| Outline, utilization | width 1.6 x height; outline fixed at RTL freeze for 53% with the spare cells; each layout within 51% to 55% | 3,374.88 x 2,109.24 um, 53.26% (cells 1.579 mm2) | 53.26% |
| Static IR drop | 3% per rail | 0.102% | 0.105% |
| Power, workload | not a target | 44.4 mW at typical | 45.9 mW at typical |
| ECO changes | at most 3% of instances a round | four closure rounds: 0.15%, 0.03%, 0.01%, 0.00% | four rounds: 0.00% (2 cells), then none |
| Coverage, mutants | sign-off's bars | lines 99.5%, branches 98.9%; mutants 100% of all, 90% of control | same RTL |
| Cells | about 32,000 (estimate) | 68,385 from synthesis, 90,735 placed with the tree, repairs, spares, ties and diodes | same netlist plus the rounds' cells |

### Release 2.3, `damodar_acr` (commit `3d5c282`)

| Target | Specification | First stepping, 111 MHz | Second stepping, 115 MHz |
|---|---|---|---|
| Core clock | 111 MHz, then 115 MHz by ECO | 9.009 ns: setup +0.172 ns at slow (+1.460 ns in shift mode), hold +0.093 ns at fast (`rel23`) | 8.695 ns: setup +0.087 ns at slow, hold +0.093 ns at fast (`rel23`) |
| Fallback word | one word per holdover, within `FLOWS x (FLOWS + 56) + 7` cycles | holdover run: stale words, order and the longest wait checked; sign-off's bench 16 of 16 (`rel23`) | same RTL |
| Clock-tree edges | at most 0.35 ns at every pin, corner and mode | worst 0.295 ns at slow, at `clkbuf_13_7__f_clk_core/A` (own clock report) | worst 0.295 ns at slow |
| SRAM clock lead | every SRAM clock ahead of its read flops | 0.428 to 0.916 ns at slow, 0.080 to 0.488 ns at fast | 0.424 to 0.916 ns at slow, 0.074 to 0.488 ns at fast |
| Event rate, read rate, read latency | 100%, 100%, at most 6 cycles | 100%, 100%, 5 cycles (bench `workload`) | same RTL |
| Utilization over the core | outline fixed at RTL freeze for 53%; each layout within 51% to 55% | 53.03% (cells 1.253 mm2) | 53.03% |
| Static IR drop | 3% per rail | 0.086% | 0.089% |
| Power, workload | not a target | 40.0 mW at typical | 41.3 mW at typical |
| ECO changes | at most 3% of instances a round | four closure rounds: 0.33%, 0.06%, 0.03%, 0.01% | two rounds: 0.02%, 0.02% |
| Coverage, mutants | sign-off's bars | lines 99.5%, branches 98.9%; mutants 90% of all, 95% of control | same RTL |
| Cells | about 32,000 (estimate) | 55,303 from synthesis, 70,390 placed with the tree, repairs, ties and diodes | same netlist plus the rounds' cells |

### Release 2.2, `damodar_acr_f64` (commit `230d4fa`)

| Target | Specification | First stepping, 111 MHz | Second stepping, 115 MHz |
|---|---|---|---|
| Core clock | 111 MHz, then 115 MHz by ECO | 9.009 ns: setup +0.149 ns at slow (+1.912 ns in shift mode), hold +0.101 ns at fast (`rel22`) | 8.695 ns: setup +0.054 ns at slow, hold +0.101 ns at fast (`rel22`) |
| Fallback word | one word per holdover, within `FLOWS x (FLOWS + 56) + 7` cycles | holdover run: stale words, order and the longest wait checked; 12 of 12 runs pass at 64 flows | same RTL |
| Register port across `rst_csr_n` | a request offered during the reset is never taken | csr_reset run: 81 rounds of the reset over a held access | same RTL |
| Hand-off SDCs | case analysis of each mode's constraints | `scan_en` and `test_mode` held in both modes, checked in every build | same |
| Port-register skew | within 0.5 ns of the mean (sign-off, with macros) | 0.408 ns at slow | 0.408 ns at slow |
| Clock-tree edges | at most 0.35 ns at every pin, corner and mode | worst 0.268 ns at slow (own clock report) | worst 0.268 ns at slow |
| SRAM clock lead | every SRAM clock ahead of its read flops | 0.624 to 1.489 ns at slow | 0.624 to 1.489 ns at slow |
| Event rate, read rate, read latency | 100%, 100%, at most 6 cycles | 100%, 100%, 5 cycles (bench `workload`) | same RTL |
| Outline, utilization | width 1.6 x height; outline fixed at RTL freeze for 53% with the spare cells; each layout within 51% to 55% | 3,374.88 x 2,109.24 um, 53.26% (cells 1.580 mm2) | 53.26% |
| Spare cells | clusters on a grid, flops on the chains and the tree | 159 clusters, every row within 190 um of wire of a cluster | identical |
| Static IR drop | 3% per rail | 0.101% | 0.105% |
| Power, workload | not a target | 44.7 mW at typical | 46.2 mW at typical |
| ECO changes | at most 3% of instances a round | four closure rounds: 0.14%, 0.01%, 0.01%, 0.00% | four rounds: 0.00% (4 cells), then none |
| Coverage, mutants | sign-off's bars | lines 99.5%, branches 98.9%; mutants 100% of all, 90% of control | same RTL |
| Cells | about 32,000 (estimate) | 68,385 from synthesis, 90,730 placed with the tree, repairs, spares, ties and diodes | same netlist plus the rounds' cells |

### Release 2.2, `damodar_acr` (commit `230d4fa`)

| Target | Specification | First stepping, 111 MHz | Second stepping, 115 MHz |
|---|---|---|---|
| Core clock | 111 MHz, then 115 MHz by ECO | 9.009 ns: setup +0.122 ns at slow (+0.961 ns in shift mode), hold +0.093 ns at fast (`rel22`) | 8.695 ns: setup +0.031 ns at slow, hold +0.093 ns at fast (`rel22`) |
| Fallback word | one word per holdover, within `FLOWS x (FLOWS + 56) + 7` cycles | holdover run: stale words, order and the longest wait checked; 12 of 12 runs pass | same RTL |
| Register port across `rst_csr_n` | a request offered during the reset is never taken | csr_reset run: 81 rounds of the reset over a held access | same RTL |
| Hand-off SDCs | case analysis of each mode's constraints | `scan_en` and `test_mode` held in both modes, checked in every build | same |
| Clock-tree edges | at most 0.35 ns at every pin, corner and mode | **0.390 ns at slow at one tree buffer's input** (`clkbuf_13_7__f_clk_core/A`, own clock report), in `signoff/pending` | **0.390 ns**, the same pin |
| SRAM clock lead | every SRAM clock ahead of its read flops | 0.437 to 0.896 ns at slow, 0.091 to 0.475 ns at fast | the same |
| Event rate, read rate, read latency | 100%, 100%, at most 6 cycles | 100%, 100%, 5 cycles (bench `workload`) | same RTL |
| Utilization over the core | outline fixed at RTL freeze for 53%; each layout within 51% to 55% | 53.03% (cells 1.253 mm2) | 53.03% |
| Static IR drop | 3% per rail | 0.087% | 0.090% |
| Power, workload | not a target | 39.9 mW at typical | 41.2 mW at typical |
| ECO changes | at most 3% of instances a round | four closure rounds: 0.33%, 0.03%, 0.01%, 0.00% | two rounds: 0.04%, 0.00% |
| Coverage, mutants | sign-off's bars | lines 99.5%, branches 98.9%; mutants 90% of all, 95% of control (bench of `388a609`; 90% and 90% in `rel22`) | same RTL |
| Cells | about 32,000 (estimate) | 55,303 from synthesis, 70,367 placed with the tree, repairs, ties and diodes | same netlist plus the rounds' cells |

### Release 2.0, `damodar_acr_f64` (commit `cddf6fa`)

| Target | Specification | First stepping, 111 MHz | Second stepping, 115 MHz |
|---|---|---|---|
| Core clock | 111 MHz, then 115 MHz by ECO | 9.009 ns: setup +0.216 ns at slow (+1.110 ns in shift mode), hold +0.093 ns at fast (`rel19`) | 8.695 ns: setup +0.096 ns at slow, hold +0.093 ns at fast (`rel19`) |
| Port-register skew | within 0.5 ns of the mean (sign-off, with macros) | 0.241 ns at slow | 0.241 ns at slow |
| Tracking, RTL bench | every frequency word as the model's | 12 of 12 runs pass at 64 flows | same RTL |
| Flows 48 to 63, bank 7 | traffic on rows 384 to 511 of every macro; bank 7 full | workload and holdover runs use all 1,024 new bank rows and 128 ring and history rows; bank 7 filled through flows 7 to 63 (`+test=sequence`) | same RTL |
| Clock-tree edges | at most 0.35 ns at every pin, corner and mode | worst 0.268 ns at slow (own clock report) | worst 0.266 ns at slow |
| SRAM clock lead | every SRAM clock ahead of its read flops | 0.542 to 1.532 ns at slow | 0.541 to 1.533 ns at slow |
| Event rate, read rate, read latency | 100%, 100%, at most 6 cycles | 100%, 100%, 5 cycles (bench `workload`) | same RTL |
| Outline, utilization | width 1.6 x height; outline fixed at RTL freeze for 53% with the spare cells; each layout within 51% to 55% | 3,374.88 x 2,109.24 um, 52.95% (cells 1.558 mm2, 42,985 um2 of them spare) | 52.95% (cells 1.558 mm2) |
| Spare cells | clusters on a grid, flops on the chains and the tree | 159 clusters, 318 flops, 2.8% of the cell area, every row within 190 um of wire of a cluster | identical |
| Static IR drop | 3% per rail | 0.082% | 0.085% |
| Power, workload | not a target | 43.7 mW at typical | 45.2 mW at typical |
| ECO changes | at most 3% of instances a round | four closure rounds: 0.06%, 0.00%, 0.00%, 0.00% | four rounds: 0.03%, 0.00%, 0.00%, 0.00% |
| Coverage, mutants | sign-off's bars | lines 99.5%, branches 98.9%; mutants 100% of all, 90% of control | same RTL |
| Cells | about 32,000 (estimate) | 67,968 from synthesis, 88,941 placed with the tree, repairs, spares, ties and diodes | same netlist plus the rounds' cells |

### Release 1.3, `damodar_acr` (commit `b830d0d`, revision B)

| Target | Specification | First stepping, 111 MHz | Second stepping, 115 MHz |
|---|---|---|---|
| Core clock | 111 MHz, then 115 MHz by ECO | 9.009 ns: setup +0.100 ns at slow (+2.120 ns in shift mode), hold +0.098 ns at fast (`rel17`) | 8.695 ns: setup +0.100 ns at slow, hold +0.098 ns at fast (`rel17`) |
| Tracking, reference model | settles within 1,000,000 packets; fill `TARGET` +- 8; window mean within 1 ppm | all 12 cases pass, worst window -0.462 ppm, fill 26 to 33 (`make tracking`) | same RTL |
| Tracking, RTL bench | every frequency word as the model's | 12 of 12 runs pass | same RTL |
| Clock-tree edges | at most 0.35 ns at every pin, corner and mode | worst 0.296 ns at slow, at a tree buffer's input (own clock report, `rel17`) | worst 0.296 ns at slow |
| SRAM clock lead | every SRAM clock ahead of its read flops (floorplan document) | 0.442 to 0.890 ns at slow, 0.110 to 0.452 ns at fast | 0.451 to 0.891 ns at slow, 0.117 to 0.452 ns at fast |
| Event rate, read rate, read latency | 100%, 100%, at most 6 cycles | 100%, 100%, 5 cycles (bench `workload`) | same RTL |
| Utilization over the core | outline fixed at RTL freeze for 53%; each layout within 51% to 55% | 52.98% (cells 1.250 mm2, `rel17`) | 52.98% |
| Static IR drop | 3% per rail | 0.100% (`rel17`) | 0.104% (`rel17`) |
| Power, workload | not a target | 38.8 mW at typical (`rel17`) | 40.1 mW at typical (`rel17`) |
| ECO changes | at most 3% of instances a round | four closure rounds: 0.13%, 0.08%, 0.02%, 0.00%; round 4 kept | two rounds: 0.12%, 0.01% |
| Coverage, mutants | sign-off's bars | lines 99.5%, branches 98.9%; mutants 90% of all, 95% of control | same RTL |
| Cells | about 32,000 (estimate) | 55,553 from synthesis, 70,339 placed with the tree, repairs, ties and diodes | same netlist plus the rounds' cells |

### Release 1.2 (commit `e644e17`, revision B)

| Target | Specification | First stepping, 111 MHz | Second stepping, 115 MHz |
|---|---|---|---|
| Core clock | 111 MHz, then 115 MHz by ECO | 9.009 ns: setup +0.049 ns at slow (+3.293 ns in shift mode), hold +0.097 ns at fast (`rel15`) | 8.695 ns: setup +0.092 ns at slow, hold +0.095 ns at fast (`rel15`) |
| Tracking, reference model | settles within 1,000,000 packets; fill `TARGET` +- 8; window mean within 1 ppm | all 12 cases pass, worst window -0.462 ppm, fill 26 to 33 (`make tracking`) | same RTL |
| Tracking, RTL bench | every frequency word as the model's | 12 of 12 runs pass | same RTL |
| Clock-tree edges | at most 0.35 ns at every pin, corner and mode | worst 0.346 ns at slow, at a clock repeater's input (own clock report, `rel15`) | worst 0.346 ns at slow |
| SRAM clock lead | every SRAM clock ahead of its read flops (floorplan document) | 0.659 to 0.918 ns at slow, 0.306 to 0.446 ns at fast | 0.658 to 0.918 ns at slow, 0.305 to 0.446 ns at fast |
| Event rate, read rate, read latency | 100%, 100%, at most 6 cycles | 100%, 100%, 5 cycles (bench `workload`) | same RTL |
| Utilization over the core | outline fixed at RTL freeze for 53%; each layout within 51% to 55% | 53.2% (cells 1.266 mm2, `rel15`) | 53.2% |
| Static IR drop | 3% per rail | 0.097% (`rel15`) | 0.101% (`rel15`) |
| Power, workload | not a target | 38.9 mW at typical (`rel15`) | 40.1 mW at typical (`rel15`) |
| ECO changes | at most 3% of instances a round | four closure rounds: 0.11%, 0.02%, 0.00%, 0.00%; round 4 kept | two rounds: 0.02%, 0.01% |
| Coverage, mutants | sign-off's bars | lines 99.5%, branches 98.9%; mutants 90% of all, 95% of control | same RTL |
| Cells | about 32,000 (estimate) | 55,553 from synthesis, 71,611 placed with the tree, repairs, ties and diodes | same netlist plus the rounds' cells |

### Release 1.0 (commit `32b8dfe`)

| Target | Specification | First stepping, 111 MHz | Second stepping, 115 MHz |
|---|---|---|---|
| Core clock | 111 MHz, then 115 MHz by ECO | 9.009 ns: setup +0.167 ns at slow, hold +0.077 ns at fast (`closure5`) | 8.695 ns: setup +0.067 ns at slow, hold +0.084 ns at fast (`eco115_2`) |
| Register-port clock | 40 ns, asynchronous | met, crossings bounded at 8 ns (`closure5`) | met (`eco115_2`) |
| Scan shift | 20 MHz, eight chains | setup +15.48 ns, hold +0.077 ns; all chains shift (`closure5`, own checks) | setup +15.49 ns, hold +0.084 ns (`eco115_2`) |
| Clock-tree edges | at most 0.35 ns at every pin, corner and mode | worst 0.318 ns at slow (own clock report, release run) | worst 0.312 ns at slow (own clock report, release run) |
| Event rate, register port and holdover idle | 100% | 100% (bench `workload`) | same RTL |
| Mapper read rate, no bank conflict | 100% | 100% (bench `workload`) | same RTL |
| Mapper read latency, no bank conflict | at most 6 cycles | 5 cycles (bench `workload`) | same RTL |
| Outline | width 1.6 x height | 3,229.44 x 2,018.52 um | identical |
| Utilization over the core | outline fixed at RTL freeze for 53%; each layout within 51% to 55% | 52.9% (cells 1.249 mm2, `closure5`) | cells 1.250 mm2 |
| Static IR drop | 3% per rail | VDD 0.074%, VSS 0.061% (`closure5`) | VDD 0.077%, VSS 0.063% (`eco115_3`) |
| Power, workload | not a target | 36.9 mW at typical (`closure5`) | 38.1 mW at typical (`eco115_3`) |
| ECO changes | at most 3% of instances a round | | 58 added, 37 resized, 0 moved: 0.13% (round 1) |
| Cells | about 32,000 (estimate) | 51,371 at 48 flows from synthesis | same netlist plus the ECO's cells |
| SRAM macros | 15 | 15, 2,037,288 um2 | identical |

## Building

The project needs the IHP SG13G2 PDK at `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files at `$FLOW_HOME`, the tools named in `tools/README.rst`, the open
tools Verilator, Yosys, OpenROAD and KLayout, rumur for the protocol models,
and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make signoff` | rebuilds both products from a clean checkout, the derivative first, each with both steppings (synthesis, layout to GDS, the first stepping's closure rounds and the second stepping's ECO rounds with their counts and equivalence proofs, the hand-off views of both, and for the 48-flow block release 1.0's floorplan for the frozen check), runs the sign-off command on `signoff/damodar_acr_f64.toml`, `signoff/damodar_acr_f64_115.toml`, `signoff/damodar_acr_b.toml` and `signoff/damodar_acr_b_115.toml`, the own checks on all four databases, compares every corner's timing model with its layout, and runs the random-start runs of each product; `SIGNOFF_PRODUCTS=damodar_acr` (or `damodar_acr_f64`) runs one product |
| `.ci/run` | the test command of CI: `make ci` |
| `make ci` | the derivative's function checks with mutants and coverage, its flow through placement with its checks, equivalence of the placed netlist, the early constraint checks, the floorplan, scan and spare-cell check and that check failing on a layout with a cluster taken out; the 48-flow block's lock, design and bench checks; the random-start runs of both products and their failing copy; both ends of the FLOWS range |
| `PRODUCT=damodar_acr_f64` | selects the derivative for any target below (default `damodar_acr`); its build folder is `build/f64` |
| `make synth`, `make equiv` | synthesis and its equivalence proof against the RTL |
| `make floorplan` ... `make gds`, `make close-111` | the layout stages, the GDS and the closure rounds of the first stepping |
| `make eco`, `make eco-check` | the ECO rounds of the second stepping, each round's instance count and equivalence proof |
| `make views`, `make views-115` | the hand-off views of each stepping (GDS, LEF, Liberty per corner, netlists, SPEF, SDC), listed in `doc/integration.rst` |
| `make own-checks` | scan shift through every chain, the four-state reset check, the clock report at every corner and mode, floorplan and scan targets |
| `make random-start` | the reset runs of the testbench with every register and SRAM word of the design drawn from seeds 1 to 4 (`runs/random_start.rst`) |
| `make random-start-cut` | the same runs on a copy of the RTL without the clear of `csr_rdata`, which must all fail |
| `make spare-detour` | the delay of a fix through a spare cell by distance, from which the spare grid is derived (derivative) |
| `make picture` | the layout picture of the product's first stepping in `doc/images` |
| `make model` | the two Murphi models (outside CI) |
| `make tracking` | the long-run tracking cases of the control law in the reference model (outside CI; `TRACKING_LAW=1.0` runs release 1.0's law) |

`build/` is a link to a cache folder; every result is rebuilt from the
committed files, and a stage is redone when the content of its inputs changes.
