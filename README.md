# Damodar-ACR

Damodar-ACR is the adaptive clock recovery block of a packet-optical
aggregation chip. It buffers E1 pseudowire flows in eight jitter-buffer SRAM
banks, plays their payload to the SONET mapper, and recovers each flow's clock
from its packet arrivals with a shared, pipelined proportional-integral loop
filter whose per-flow state lives in four two-port SRAMs. It is one flat level,
`damodar_acr`, on IHP SG13G2 with 15 SRAM macros and 48 flows. It ships in two
steppings: the first at 111 MHz from the layout flow, and the second at
115 MHz by timing ECO rounds on a copy of the first stepping's routed
database.

![Layout of the first stepping: SRAM rows and their pin edges, cells by unit, pins by interface](doc/images/layout_units.png)

The specification, interface, floorplan, ECO and review table are in `doc/`
(reStructuredText, start at `doc/index.rst`); run records are in `runs/`.
The tools, their versions and which one runs each step are listed in
`tools/README.rst`. Every command line of the synthesis, simulation,
equivalence and place-and-route tools lives in `tools/`.

## Status

**Release 1.0** is commit `32b8dfe`. Both steppings are signed off: one
`make signoff` on a fresh clone of that commit, with `build/` empty, rebuilt
both databases and gave SIGNOFF PASS on `signoff/damodar_acr.toml` (111 MHz)
and on `signoff/damodar_acr_115.toml` (115 MHz, one ECO round of 0.13% of the
instances, proved equal to the frozen netlist), and every own check passed on
both databases: scan shift through all eight chains, the four-state reset
check, the clock report at every corner and mode, and the floorplan and scan
targets. `signoff run --release` on both configurations is recorded in
`runs/release.rst`. Nothing is open in `signoff/pending`. The layouts of that
run are identical to those of runs `closure5` (111 MHz) and `eco115_2` and
`eco115_3` (115 MHz), which the table names. Later commits change records and
documents only.

**Open defect of release 1.0: the recovered clock does not follow the
sender.** The 1.0 control law measures the phase error against the first
packet's transit delay, which never moves, so against a sender whose clock
differs from the local reference the integrator runs away and the buffer runs
over or dry. Our reference model of the 1.0 law with the bench's gains
overruns after 256,869 packets at +50 ppm and 565,426 packets at +5 ppm, and
resynchronizes after 214,900 packets at -50 ppm (run record *Tracking of the
control law*, a failed run). The E1 tolerance is 50 ppm, so this affects every real flow. This
defect stays with release 1.0.

**Revision B** fixes it, and it is the design on `main`: each flow's
reference advances with the recovered frequency (specification, *Control
law*). In the reference model it meets every tracking target over the full
length of every case, 60,000,000 packets included (`make tracking`, same run
record). The RTL bench checks every frequency word against the model in all
twelve runs, tracking stretches at 0, +-5 and +-50 ppm and a -50 to +50 ppm
step included, and the pipeline model checks the new fields at distances 1 to
10. Revision B adds one pending step per flow in flip-flops, so it is a new
netlist (55,553 cells against 51,386) built by the same flow on release 1.0's
floorplan, outline and pins.

**Revision B is not signed off, and release 1.1 is not named.** One
`make signoff` of commit `a0fd712` on a fresh clone with `build/` empty (run
`rel11`, 55 minutes) rebuilt synthesis, the layout, the closure rounds, the
ECO rounds and the hand-off views of both steppings, ran the sign-off command
on both configurations and the own checks on both databases, and failed. The
first stepping met setup at 9.009 ns (+0.010 ns at slow) and failed only
because its setup row was still pending; the second stepping's frozen check
named a clock-buffer exception that its ECO no longer needed. Commit
`4a2d81d` removes both entries, and the sign-off command on the same two
databases then gave SIGNOFF PASS on `signoff/damodar_acr_b.toml` and
SIGNOFF OPEN on `signoff/damodar_acr_b_115.toml` (`--record`, rows in
`runs/signoff.csv`). What stays open:

- The second stepping misses setup by 0.305 ns at 8.695 ns (641 of 22,893
  endpoints, pending). Its flow-table paths cross the jitter-buffer macro
  rows two or three times, and the ECO rounds, which size and buffer only,
  gain nothing on them.
- The own clock report fails on both databases: bank 7's SRAM clock comes
  0.116 ns after its earliest read flop at slow, where the design has every
  SRAM clock ahead. Its branch crosses the macro rows through the east
  column, 5.8 mm routed, and took three repeaters after routing. Sign-off
  times the bank's paths and passes them; the clock edges meet the 0.35 ns
  limit everywhere (worst 0.300 ns).
- The floorplan check fails on utilization: 55.7% of the core against 53%,
  since revision B's 4,167 more cells sit on the outline that release 1.0
  fixed and revision B must keep.

Scan shift through all eight chains and the four-state reset check pass on
both databases, and the slow, typical and fast timing models of both
steppings match their layouts on all 46 figures. The clock tree now leaves
the flow-table flops within 0.56 ns of each other, where repeaters added
after the tree had spread them over 1.46 ns; that took the first stepping
from -0.102 ns to met. The closure attempts and their figures are in
`runs/revision_b.rst`. Release 1.0 stays the signed-off release, built from
its commit.

Two limits of the evidence are worth knowing. The sign-off check that
compares the netlist with the RTL names two one-bit stage arrays of the loop
filter from their last element, so they are listed as retimed
(`runs/rtl_equivalence.rst`); the equivalence checker proves the synthesized
netlist equal to the RTL. Four mutants survive revision B's bench: two
proved or argued equivalent, one out of reach of any short test, and one
that can only change an empty pipeline slot after a core reset
(`runs/survivors.rst`).

### Revision B (the design on this commit)

| Target | Specification | First stepping, 111 MHz | Second stepping, 115 MHz |
|---|---|---|---|
| Core clock | 111 MHz, then 115 MHz by ECO | 9.009 ns: setup +0.010 ns at slow, hold +0.090 ns at fast (`rel11`) | 8.695 ns: setup **-0.305 ns** at slow (641 endpoints), hold +0.090 ns at fast (`rel11`) |
| Tracking, reference model | settles within 1,000,000 packets; fill `TARGET` +- 8; window mean within 1 ppm | all 12 cases pass, worst window -0.462 ppm, fill 26 to 33 (`make tracking`) | same RTL |
| Tracking, RTL bench | every frequency word as the model's | 12 of 12 runs pass | same RTL |
| Clock-tree edges, SRAM clock lead | at most 0.35 ns; the floorplan document puts every SRAM clock ahead of its read flops | worst 0.300 ns at slow; bank 7 **0.116 ns behind** (own clock report) | the same |
| Event rate, read rate, read latency | 100%, 100%, at most 6 cycles | 100%, 100%, 5 cycles (bench `workload`) | same RTL |
| Utilization over the core | 53% | **55.7%** (cells 1.42 mm2, `rel11`) | 55.7% |
| Static IR drop | 3% per rail | 0.098% (`rel11`) | 0.102% (`rel11`) |
| Power, workload | not a target | 42.1 mW at typical (`rel11`) | 43.4 mW at typical (`rel11`) |
| ECO changes | at most 3% of instances a round | four closure rounds: 1.18%, 0.25%, 0.07%, 0.01%; round 2 kept | two rounds: 0.07%, 0.01% |
| Cells | about 32,000 (estimate) | 55,553 from synthesis | same netlist plus the rounds' cells |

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
| Utilization over the core | 53% | 52.9% (cells 1.249 mm2, `closure5`) | cells 1.250 mm2 |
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
| `make signoff` | rebuilds both steppings from a clean checkout (synthesis, layout to GDS, the first stepping's closure rounds and the second stepping's ECO rounds with their counts and equivalence proofs, the hand-off views of both, release 1.0's floorplan for the frozen check), runs the sign-off command on `signoff/damodar_acr_b.toml` and `signoff/damodar_acr_b_115.toml`, the own checks on both databases, and compares every corner's timing model with its layout |
| `.ci/run` | the test command of CI: `make ci` |
| `make ci` | function checks with mutants and coverage, the flow through placement with its checks, equivalence of the placed netlist, the early constraint checks, both ends of the FLOWS range, the floorplan and scan check |
| `make synth`, `make equiv` | synthesis and its equivalence proof against the RTL |
| `make floorplan` ... `make gds`, `make close-111` | the layout stages, the GDS and the closure rounds of the first stepping |
| `make eco`, `make eco-check` | the ECO rounds of the second stepping, each round's instance count and equivalence proof |
| `make views`, `make views-115` | the hand-off views of each stepping (GDS, LEF, Liberty per corner, netlists, SPEF, SDC), listed in `doc/integration.rst` |
| `make own-checks` | scan shift through every chain, the four-state reset check, the clock report at every corner and mode, floorplan and scan targets |
| `make model` | the two Murphi models (outside CI) |
| `make tracking` | the long-run tracking cases of the control law in the reference model (outside CI; `TRACKING_LAW=1.0` runs release 1.0's law) |

`build/` is a link to a cache folder; every result is rebuilt from the
committed files, and a stage is redone when the content of its inputs changes.
