# Damodar-ACR

Damodar-ACR is the adaptive clock recovery block of a packet-optical
aggregation chip. It buffers E1 pseudowire flows in eight jitter-buffer SRAM
banks, plays their payload to the SONET mapper, and recovers each flow's clock
from its packet arrivals with a shared, pipelined proportional-integral loop
filter whose per-flow state lives in four two-port SRAMs. It is one flat level,
`damodar_acr`, on IHP SG13G2 with 15 SRAM macros, built at 111 MHz for the
first stepping. The 115 MHz second stepping is reached by timing ECO on the
routed 111 MHz database and is not built yet.

![Routed layout: five rows of SRAMs facing three west-to-east spines](doc/images/layout.png)

The specification, interface, floorplan and review table are in `doc/`
(reStructuredText, start at `doc/index.rst`). The tools and their versions are
listed in `tools/README.rst`; every command line of the synthesis, simulation,
equivalence and place-and-route tools lives in `tools/`.

## Status

The design is **not signed off**. The sign-off command gives SIGNOFF PASS on
the 111 MHz database (run `release2`, 30 checks passed, on the layout rebuilt
from the committed scripts at RTL freeze; figures recorded in
`runs/signoff.csv` by run `release1`, see `runs/first_signoff.rst`). The
project's own checks still fail on two items (an unknown `scan_out` in
functional mode and clock-tree slew at typical), and the 115 MHz ECO has not
been started. These stand in `signoff/pending` with their figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, first stepping | 9.009 ns (111 MHz) | setup +0.364 ns at slow, hold +0.083 ns at fast, both modes | sign-off runs `release1` and `release2` |
| Core clock, second stepping | 8.695 ns (115 MHz) by ECO | not run | |
| Register-port clock | 40 ns, asynchronous | met (crossings bounded at 8 ns) | `release1` |
| Scan shift | 20 MHz, eight chains | setup +15.2 ns, hold +0.083 ns; chains of 1,221 and 1,222 flops shift cleanly | `release1`, `make own-checks` |
| Event rate, register port and holdover idle | 100% | 100% | bench `workload` |
| Mapper read rate, no bank conflict | 100% | 100% | bench `workload` |
| Mapper read latency, no bank conflict | at most 6 cycles | 5 cycles | bench `workload` |
| Outline | width 1.6 x height | 3,229.44 x 2,018.52 um (1.600) | `make floorplan-check` |
| Utilization over the core | 53% | 52.9% | `make floorplan-check` |
| Static IR drop | 3% per rail | VDD 0.08%, VSS 0.09% | `release1` |
| Power, workload | not a target | 38.0 mW | `release1` |
| Cells | about 32,000 (estimate) | 51,371 at 48 flows (48,738 without buffers and ties) | `runs/trial_synthesis.rst` |
| SRAM macros | 15 | 15, 2,037,288 um2 | `release1` |

## Building

The project needs the IHP SG13G2 PDK at `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files at `$FLOW_HOME`, the tools named in `tools/README.rst`, the open
tools Verilator, Yosys, OpenROAD and KLayout, rumur for the protocol models,
and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of CI: `make ci` |
| `make ci` | function checks with mutants and coverage, the flow through placement with its checks, equivalence of the placed netlist, the early constraint checks, both ends of the FLOWS range, the floorplan and scan check |
| `make synth`, `make equiv` | synthesis and its equivalence proof against the RTL |
| `make floorplan` ... `make gds`, `make views` | the layout stages, the GDS and the hand-off views |
| `make own-checks` | scan shift through every chain, the four-state reset check, clock figures, floorplan targets |
| `make model` | the two Murphi models (outside CI) |
| `signoff run signoff/damodar_acr.toml` | the sign-off of the 111 MHz database |

`build/` is a link to a cache folder; every result is rebuilt from the
committed files, and a stage is redone when the content of its inputs changes.
