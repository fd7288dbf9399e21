# Darbuka-NI

Darbuka-NI is the target network interface of one HBM3E channel. It takes cache-line reads and
writes from the source tiles on the NoC's request network (512-bit flits), holds them under
end-to-end credits in a 128-slot request buffer, issues them to the memory controller over a
512-bit AXI4 master port, and returns read data and write acknowledgements on the response network
in request order for each source. It runs at 1.2 GHz in ASAP7 and carries one flit per cycle each
way (76.8 GB/s). The base revision has 18 two-port 128 x 64 register-file macros, and the final
revision a nineteenth for its request lists. Both are laid out on one L-shaped outline whose
northeast notch holds the memory controller's scheduler.

![Routed base revision](doc/figures/routed.png)

The picture is the routed base revision at 14 sources, the design of the clean run signoff-5,
drawn by `flow/pictures.tcl` (`make pictures`): the request bank in the west arm and the reorder
bank in the south arm, beside the notch, with the NoC link on the west edge and the register port
and clocks on the south edge. `doc/figures/congestion.png` is the global-route congestion map of the
same build, and `doc/figures/final_congestion_route4.png` that of the final revision (run
final-route-4), with the link table below the request bank. `doc/figures/final_routed.png` is the routed final revision of run
final-signoff-6, drawn by `flow/pictures.tcl` (PICTURE=routed) on that build.

## Status

The base revision is signed off: run signoff-6, `make signoff-revision REVISION=base RECORD=1` in a
fresh clone with an empty build folder (commit a6d141d, whose base stage inputs equal those of every
later commit), rebuilt it from the RTL to GDS and ended SIGNOFF PASS with every check, both modes
and the corners SS, TT and FF; every own check passed on the same design. The earlier clean run
signoff-5 (commit 2815152, same stage inputs) also passed, and `signoff run --release` on its build
ended SIGNOFF PASS.

The final revision (the shared credit pool, which tapes out) is signed off: run final-signoff-6
ended SIGNOFF PASS with every check, both modes and the corners SS, TT and FF, and every own check
passed on the same design. Its clock tree had
spread 121.6 ps at SS in the clean run final-signoff-1 and given setup -60.3 ps and port skew 66.3
ps. A clock ECO on the routed design (`flow/eco_clock.tcl`, runs final-eco-1 and final-eco-2) now
hangs the tree's branches again from the extracted arrivals, bounded by the setup slack on each
side, and delays early branches; a third ECO round and a slew ECO (`flow/eco_slew.tcl`) follow. The
run was built in the working checkout from the detailed routing of the clean run final-signoff-1
(same stage stamps) at commit 0a58ee6, not from a clean checkout: the clean run final-signoff-4 of
the clock ECO was stopped before sign-off. Its frozen comparison with the base passes, so it keeps
the base's outline, pins and pin order. `signoff run --release` on that build (commit b6143d9)
ended SIGNOFF PASS with 30 checks, as it did for the base's build of run signoff-6 (29 checks, commit
9f34af3), and `make views` and `make ir-offsets` ran on it. Release 1.0 has not been made, because
the final revision's sign-off is not yet from one clean `make signoff`.

| Target | Limit | Base, measured | Base run | Final, measured | Final run |
|---|---|---|---|---|---|
| Request flits per cycle, sustained workload | at least 0.99 | 1.0 | signoff-6 (bench) | 1.0 pool off; at least 0.99 pool on | final-signoff-6 (bench) |
| Response flits per cycle, sustained workload | at least 0.99 | 0.9994 | signoff-6 (bench) | 0.9994 pool off; at least 0.99 pool on | final-signoff-6 (bench) |
| Request and response latency, uncontended | at most 7 cycles | 6 and 6 | signoff-6 (bench) | 6 and 6 pool off; at most 7 pool on | final-signoff-6 (bench) |
| Setup, core clock 833 ps, routed | no negative slack | SS +10.1 ps, TT +145.3 ps, FF +194.5 ps (shift: +5.53 ns) | signoff-6 | SS +11.5 ps, TT +150.2 ps, FF +211.7 ps (shift: +5.47 ns) | final-signoff-6 |
| Hold, both modes, routed | no negative slack | SS +12.3 ps, TT +5.4 ps, FF +1.1 ps | signoff-6 | SS +2.9 ps, TT +3.8 ps, FF +2.1 ps | final-signoff-6 |
| Clock port skew, port registers | at most 41.7 ps from the mean arrival | 23.5 ps at SS | signoff-6 | 33.8 ps at SS, 0 of 2,279 port registers over | final-signoff-6 |
| Slew, capacitance, port buffers | at most 320 ps, Liberty's limits, a buffer at every port | 290 ps, 14.5 fF, every port buffered | signoff-6 | 311.4 ps at SS, 294.9 ps at FF; 11.1 fF; every port buffered | final-signoff-6 |
| Outline, pins and pin order of the base | unchanged | | | unchanged (frozen check, 4 of 4) | final-signoff-6 |
| SLVT share of cells | at most 28% | 5.6% | own checks of signoff-6 (`make targets`) | 7.2% | own checks of final-signoff-6 |
| Utilization of the L | 50% base, about 54% final, at placement | 50.2% placed, 55.4% routed | own checks of signoff-6 | 54.7% placed, 60.2% routed | own checks of final-signoff-6 |
| Placed cells | about 48,000 (synthesized: 47,336 base, 57,622 final) | 55,917 against the plan's 56,000 | signoff-6 | 70,054 against the plan's 69,900 (+0.2%) | final-signoff-6 |
| Hold cells | at most 418 um2 | 2,484 cells, 241.1 um2 (scan links 869, input ports 1,284, register to register 331) | own checks of signoff-6 (`make targets`) | 3,567 cells, 363.2 um2 (scan links 984, input ports 1,943, register to register 640) | own checks of final-signoff-6 |
| Power at SS, sustained workload | none set | 81.1 mW, 56.5 mW of it in the SRAMs | signoff-6 | 87.9 mW, 59.6 mW of it in the SRAMs | final-signoff-6 |
| Static IR drop per rail, each SRAM 3 mW | at most 3% | VDD 2.07%, VSS 2.08%, bump array moved half a pitch both ways (worst of four offsets, run ir-2) | signoff-5 | VDD 2.08%, VSS 2.13%, the same array (worst of four offsets) | final-signoff-6, `make ir-offsets REVISION=final` |
| DRC, LVS, router violations | clean | pass (the deck on sign-off's sample of windows), pass, 0 | signoff-6 | pass, pass, 0 | final-signoff-6 |
| Coverage of RTL lines / branches | at least 90% / 90% | 99.06% / 98.73% | signoff-6 | 99.25% / 99.02% | final-signoff-6 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | signoff-6 | 30 of 30 / 20 of 20 | final-signoff-6 |
| Requests one source holds in the block, others idle | none set | 18 | final bench, pool off | 76 | final bench, pool on |
| Protocol models | no error | all four pass, 14 seeded bugs caught | `make model`, `make model-bugs` | | |

The final revision's bench figures come from the bench of commit bdd7699 (12 runs, the last with
run `pool_cap_refund`), which sign-off runs final-signoff-2 and final-signoff-6 ran. With the pool on, the runs
`pool_workload` and `pool_latency` check the throughput and latency limits rather than print them.
The requests-in-block row is the case that the pool improves: one source can hold 76 requests in
the block instead of 18, while its read throughput stays bound by its 9 reorder entries, which the
pool does not lend.

What is closed for the base: the specification, the interface and both protocol models, the RTL
(frozen, see below) with its bench of 12 runs, the constraints of both modes, and the flow from
synthesis to GDS with a buffer at every input port and scan input, scan chains ordered by clock
leaf, a clock tree with the memories clocked ahead, three repair passes, routing, two ECO rounds
that route only their changed nets with the other wires kept, and fill. The clean run signoff-5
passes every check, and the project's own checks pass on the same design: the scan shift
simulation through all 16 chains of the final netlist, the four-state simulations of the RTL and
of the synthesized netlist, the floorplan check, `make targets` and `make clock-report`. The
hand-off views of both revisions are built by `make views`; `make views-check` fails on their
clock-to-output arcs (see the integration notes).

What is open, in the order of the next work (`signoff/pending` is empty: every sign-off check
passes for both revisions):

- The final revision's sign-off from one clean checkout with the clock ECO and the slew ECO: run
  final-signoff-4 in a fresh clone was stopped in its second ECO round (see
  runs/final-signoff-5.rst), and final-signoff-6 built only the stages from the clock ECO on, in the
  working checkout.
- Release 1.0 of both revisions, and one `make signoff` of both in a single clean clone. The base
  part ran as run signoff-6 in the clone of final-signoff-4; `signoff run --release` ended SIGNOFF
  PASS on the builds of signoff-6 (commit 9f34af3) and final-signoff-6 (commit b6143d9).
- The clock ECO bounds a gate's move by the setup slack of its registers only, not by that of its
  own enable, and the ECO's repair sizes new nets without their wires (a gate clone lost 48 ps in
  run final-signoff-5's second round); both are known weaknesses of the flow.
- The Liberty views' clock-to-output arcs (earliest equal to latest, and shared output nets), a
  limit of the model writer.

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
| Utilization of the L after placement | 49.9% (run of the scan swap, commit 0601010); 50.2% with the input port buffers (run cts-4) |

## Use

You need the installed tools of the chip machine: `signoff` (the project's sign-off command, read
`signoff help`), Yosys, OpenROAD (with its GUI, drawn offscreen for the pictures), Verilator, Icarus
Verilog, `jq` and the ASAP7 platform in `$FLOW_HOME`; KLayout's Python module in `$PYTHON_EXE` for
the GDS; and the Debian package `rumur` for `make model` (`apt-get install rumur`). `make signoff-revision
REVISION=base RECORD=1 CORES=8` rebuilt the base from a fresh clone, signed it off and ran every own
check in 2 h 14 min on 2026-12-21 (run signoff-5), beside runs of the final revision on the same
15 cores; its peak memory was 12.8 GB. The same target for the final revision took 3 h 1 min from a
fresh clone (run final-signoff-1, peak memory 13.9 GB). Run signoff-6 rebuilt the base to the end of
sign-off in 1 h 35 min. `make signoff` runs the two in turn, and has not been timed in one go.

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
| `make route`, `make final` | global routing with repair; detailed routing, two ECO rounds (six passes each, then detailed routing) and fill, into `6_final.odb`, `.def` and `.v`; for the final revision, the clock ECO before the rounds (`flow/eco_clock.tcl`), a third round, the slew ECO after them (`flow/eco_slew.tcl`) and the check of the nets named after ports (`flow/port_net_names.tcl`) |
| `make gds` | the GDS streamed by KLayout from the final DEF; `gds-fault` shows the stream refusing a cell without layout |
| `make signoff` | both revisions from a clean checkout to GDS, each followed by `signoff run` of its configuration (every check, both modes, SS, TT and FF) and the project's own checks; `RECORD=1` records the runs |
| `make own-checks` | the scan shift simulation through every chain of the final netlist, the four-state simulations, the floorplan check, `make targets` (cell shares, placed cells by stage, utilization, hold cells by path; `targets-fault` shows it refusing too many SLVT cells) and `make clock-report` (the tree level by level, insertion delay at the port registers and the memory clock lead, at SS and FF) |
| `make views`, `make views-check` | the hand-off views of a routed and signed-off revision (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC) into `views/` of its build folder, and the comparison of the Liberty port arcs with flat timing at SS and FF; `views-check-fault` shows it refusing the FF view against SS timing |
| `make paths`, `make pictures` | the worst paths of a database at one corner, and the routed and congestion pictures |
| `make power-sources` | the bump feed points of the IR drop check, written into `signoff/darbuka_ni.power.toml` from the final DEF |
| `make ir-offsets` | sign-off's power and ir checks with the bump array at its nominal place and moved by half a pitch in x, y and both |
| `make model`, `make model-bugs` | the four Murphi models, and each seeded bug of `protocol/seeded_bugs.txt` caught, outside CI |
| `make four-state` | the four-state reset simulation of the RTL in Icarus; `four-state-netlist` runs it on the synthesized netlist |

CI (`.ci/run`) calls `make -j 3 ci CORES=6` with an empty home, so that the bench, coverage and
mutants run beside synthesis and placement. In a clean clone of commit b6143d9 it passed in 8.4 minutes (503 s) on 2026-12-22, beside a
sign-off run and an IR run; in a clean clone of commit 287d981 on an otherwise idle
machine it passed in 7.9 minutes (475 s) on 2026-12-21: synthesis, placement (211 s), the scan swap
and `signoff --early` run in a row, with the bench, coverage and mutants (104 s) beside them.
Earlier clean clones took 18.5 minutes (commit 72c3f63, idle machine) and 23.9 minutes (commit
7ed2629, beside a detailed routing).
`build/` is kept out of the repository; make it a link to a folder of your own if you want the results elsewhere.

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
