# Darbuka-NI

Darbuka-NI is the target network interface of one HBM3E channel. It takes cache-line reads and
writes from the source tiles on the NoC's request network (512-bit flits), holds them under
end-to-end credits in a 128-slot request buffer, issues them to the memory controller over a
512-bit AXI4 master port, and returns read data and write acknowledgements on the response network
in request order for each source. It runs at 1.2 GHz in ASAP7 and carries one flit per cycle each
way (76.8 GB/s). The block has 18 two-port 128 x 64 register-file macros and is laid out on an
L-shaped outline whose northeast notch holds the memory controller's scheduler.

![Routed base revision](doc/figures/routed.png)

The picture is the routed base revision at 14 sources after the timing ECO (run eco-1), drawn by
`make pictures`: the request bank in the west arm and the reorder bank in the south arm, beside the
notch, with the NoC link on the west edge and the register port and clocks on the south edge.
`doc/figures/congestion.png` is the global-route congestion map of run route-1.

## Status

The base revision runs from RTL to GDS and through the full sign-off, and is **not signed off**.
The last full sign-off run, signoff-2 on commit fe78891 (RTL of f7e2b83), ended SIGNOFF FAIL with
four checks failing on small margins: hold at TT and FF (38 endpoints, worst -8.6 ps), slew (3
pins), 7 input ports without a buffer, and the VSS drop (3.53% against 3%). Each stands in
`signoff/pending` with its figure and cause. The final revision (shared credit pool) has its
specification and two protocol models, and no RTL yet. The runs are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Request flits per cycle, sustained workload | at least 0.99 | 1.0 | signoff-2 (bench) |
| Response flits per cycle, sustained workload | at least 0.99 | 0.9994 | signoff-2 (bench) |
| Request and response latency, uncontended | at most 7 cycles | 6 and 6 | signoff-2 (bench) |
| Setup, core clock 833 ps, routed | no negative slack | SS +11.6 ps, TT +152.0 ps, FF +209.1 ps (shift: +5.5 ns) | signoff-2 |
| Hold, both modes, routed | no negative slack | SS +3.2 ps, TT -3.2 ps (6 endpoints), FF -8.6 ps (32) | signoff-2 |
| Slew, routed | at most 320 ps | 3 pins over, worst 432 ps | signoff-2 |
| Port registers from the mean clock arrival | within 41.7 ps | 32.7 ps | signoff-2 |
| SLVT share of cells | at most 28% | 5.2% | eco-1 (`make targets`) |
| Utilization of the L | 50% at placement | 49.9% placed, 57.1% final | scan swap, eco-1 (`make targets`) |
| Placed cells | about 48,000 | 60,365, of which 7,139 hold cells | eco-1 (`make targets`) |
| Power at SS, sustained workload | none set | 81.3 mW, about 56.5 mW of it in the SRAMs | signoff-2, power-1 |
| Static IR drop per rail, each SRAM 3 mW | at most 3% | VDD 2.15%, VSS 3.53% | signoff-2 |
| DRC, LVS, router violations | clean | pass (the deck on 80 of the 400 windows of the die), pass, 0 | signoff-2 |
| Coverage of RTL lines / branches | at least 90% / 90% | 98.52% / 98.47% | signoff-2 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 | signoff-2 |
| Memory clocks ahead of their launching flops | about 60 ps | 59.5 to 106.7 ps at SS, 35.8 to 71.9 ps at FF | eco-1 (`make clock-report`) |
| Protocol models | no error | all four pass | `make model`, see doc/protocol_models.rst |

What is closed: the specification, the interface and both protocol models of the base, the RTL
(frozen, see below) with its bench of 12 runs, the constraints of both modes, and the flow from
synthesis to GDS with scan, clock tree, routing, an ECO stage and fill. Setup is met at every
corner, and DRC, LVS, routing, equivalence, gate-level simulation, bench, coverage, mutants,
power, crossings and the floorplan and grid checks pass.

What is open, in the order of the next work:

- A second ECO round on the final wires for the last hold misses at TT and FF, the 3 slew pins
  and the 7 unbuffered input ports. The first round repaired on the wires of route-1 and then
  routed the placement afresh, which moved slack by a few ps.
- The VSS drop of 3.53%, at the request bank, which no bump of the assumed 45.36 um grid reaches
  within 80 um. It needs the chip's bump map.
- 60,365 placed cells against the planned 48,000: the hold cells (7,139, of 728.6 um2 against
  418 um2 set aside) come mostly from input ports and scan links. Ordering the scan chains by
  clock branch would remove most of the scan-link ones.
- The four mutants that survive the bench (runs/bench-mutants.rst): three SLVERR marks of register
  accesses caught by a core reset, where the specification allows an OKAY answer too, and one that
  delays a credit-due flag by a cycle, which the specification does not time.
- The final revision: its RTL, bench, flow and sign-off configuration.

The design is one flat level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL of the base revision is frozen at commit f7e2b83. From there on an RTL change needs a
reason from a report, a review or a failing test, stated in its commit.

| Figure | Value |
|---|---|
| Synthesized cells | 47,336 standard cells and 18 macros |
| Synthesized area | 12,223.2 um2, of which 4,950 um2 are the macros by their Liberty area (5,056 um2 by their outlines) |
| Die, bounding rectangle | 194.40 x 194.40 um |
| Core | an L of 190.08 um with a 95.04 um notch at the northeast corner, 27,098 um2 |
| Utilization of the L after placement | 49.9% (run of the scan swap, commit 0601010) |

## Use

You need the installed tools of the chip machine: `signoff` (the project's sign-off command, read
`signoff help`), Yosys, OpenROAD (with its GUI, drawn offscreen for the pictures), Verilator, Icarus
Verilog, `jq` and the ASAP7 platform in `$FLOW_HOME`; KLayout's Python module in `$PYTHON_EXE` for
the GDS; and the Debian package `rumur` for `make model` (`apt-get install rumur`). The base's stages
from placement to fill took about 3.5 hours on 8 threads on 2026-12-21, of which each of the three
detailed routings took 43 to 45 minutes. A clean `make signoff` in one go has not been timed.

Every target builds the base revision unless `REVISION=final` is given. The final revision is the
base with the patches in `eco/` (RTL, then bench and reference model) applied to a copy of the
sources in `build/final_source/`, built by the same scripts into `build/darbuka_ni_final/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants through `signoff`, the four-state reset simulation, the flow through placement, `signoff --early` on the placed design, and the floorplan and scan check |
| `make bench` | `signoff run` of the revision's configuration with `--only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, power grid and placement, with a buffer at every input port |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's floorplan and scan target check; `make check-floorplan-fault` shows it refusing a turned macro |
| `make scan`, `make cts` | the 16 scan chains stitched by location; the clock tree, the chains stitched again leaf by leaf, and three repair passes |
| `make route`, `make final` | global routing with repair; detailed routing, two ECO rounds (six passes each, then detailed routing) and fill, into `6_final.odb`, `.def` and `.v` |
| `make gds` | the GDS streamed by KLayout from the final DEF; `gds-fault` shows the stream refusing a cell without layout |
| `make signoff` | both revisions from a clean checkout to GDS, each followed by `signoff run` of its configuration (every check, both modes, SS, TT and FF) and the project's own checks; `RECORD=1` records the runs |
| `make own-checks` | the scan shift simulation through every chain of the final netlist, the four-state simulations, the floorplan check, `make targets` (cell shares, placed cells by stage, utilization, hold cells by path; `targets-fault` shows it refusing too many SLVT cells) and `make clock-report` (the tree level by level, insertion delay at the port registers and the memory clock lead, at SS and FF) |
| `make paths`, `make pictures` | the worst paths of a database at one corner, and the routed and congestion pictures |
| `make power-sources` | the bump feed points of the IR drop check, written into `signoff/darbuka_ni.power.toml` from the final DEF |
| `make ir-offsets` | sign-off's power and ir checks with the bump array at its nominal place and moved by half a pitch in x, y and both |
| `make model`, `make model-bugs` | the four Murphi models, and each seeded bug of `protocol/seeded_bugs.txt` caught, outside CI |
| `make four-state` | the four-state reset simulation of the RTL in Icarus; `four-state-netlist` runs it on the synthesized netlist |

CI (`.ci/run`) calls `make -j 3 ci CORES=6` with an empty home, so that the bench runs beside
synthesis and placement. In a clean clone of commit 7ed2629 it passed in 23.9 minutes on
2026-12-21, while a detailed routing on 8 threads ran on the same machine: synthesis about 5
minutes, placement 10, the scan swap 3 and `signoff --early` 3 in a row, with the bench, coverage
and mutants (8 minutes) beside them. The aim is 20 minutes. `build/` is kept out of the repository;
make it a link to a folder of your own if you want the results elsewhere.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file, top `darbuka_ni` |
| `macros/` | the behavioural model of `fakeregfile_128x64` with the pins of its LEF |
| `tb/`, `model/` | the self-checking testbench and its reference model |
| `eco/` | the final revision's patches: the RTL, and the bench with its reference model |
| `protocol/` | the Murphi models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, their settings and the pin order |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the plan, the interface, the protocol models, the design review and the integration notes |
| `tests/` | the scan shift and four-state simulations |
| `runs/` | the table of runs and a record of each run that decided something |
