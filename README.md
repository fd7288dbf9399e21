# Darbuka-NI

Darbuka-NI is the target network interface of one HBM3E channel. It takes cache-line reads and
writes from the source tiles on the NoC's request network (512-bit flits), holds them under
end-to-end credits in a 128-slot request buffer, issues them to the memory controller over a
512-bit AXI4 master port, and returns read data and write acknowledgements on the response network
in request order for each source. It runs at 1.2 GHz in ASAP7 and carries one flit per cycle each
way (76.8 GB/s). The block has 18 two-port 128 x 64 register-file macros and is laid out on an
L-shaped outline whose northeast notch holds the memory controller's scheduler.

![Routed base revision](doc/figures/routed.png)

The picture is the routed base revision at 14 sources after the two ECO rounds of run eco-2, drawn
by `make pictures`: the request bank in the west arm and the reorder bank in the south arm, beside
the notch, with the NoC link on the west edge and the register port and clocks on the south edge.
`doc/figures/congestion.png` is the global-route congestion map of the same database.

## Status

Neither revision is signed off. The base revision runs from RTL to GDS and through the full
sign-off. Its last run, signoff-3 on commit f941f70 (RTL of f7e2b83), ended SIGNOFF FAIL on two
items only: one hold endpoint at -0.9 ps at FF in both modes (the input path `link_in_data[150]` to
`u_link_rx.pin_data[150]`), and two scan inputs (`scan_in[2]`, `scan_in[6]`) that meet a scan flop
without a buffer. Both stand in `signoff/pending` with their cause. Every other check passes,
the IR drop and slew among them, and so do the project's own checks.

The final revision (the shared credit pool, which tapes out) is specified, reviewed twice and
model-checked, and its RTL and bench are patches in `eco/`. Its bench passes all 12 runs with
coverage and mutants, but its first placement (run final-place-1) fills 59.4% of the L against the
specification's 54% and misses setup by 88 ps at the prepared loans, so it has not gone on to the
clock tree, routing or sign-off.

| Target | Limit | Base, measured | Base run | Final, measured | Final run |
|---|---|---|---|---|---|
| Request flits per cycle, sustained workload | at least 0.99 | 1.0 | signoff-3 (bench) | 1.0 pool off; at least 0.99 pool on | final bench |
| Response flits per cycle, sustained workload | at least 0.99 | 0.9994 | signoff-3 (bench) | 0.9994 pool off; at least 0.99 pool on | final bench |
| Request and response latency, uncontended | at most 7 cycles | 6 and 6 | signoff-3 (bench) | 6 and 6 pool off; at most 7 pool on | final bench |
| Setup, core clock 833 ps, routed | no negative slack | SS +12.8 ps, TT +131.9 ps, FF +181.5 ps (shift: +5.55 ns) | signoff-3 | -88.1 ps at SS after placement, ideal clocks | final-place-1 |
| Hold, both modes, routed | no negative slack | SS +12.8 ps, TT +6.2 ps, FF -0.9 ps (1 endpoint) | signoff-3 | not routed | |
| Slew, capacitance, port buffers | at most 320 ps, Liberty's limits, a buffer at every port | slew and capacitance pass; 2 scan inputs without a buffer | signoff-3 | not routed | |
| SLVT share of cells | at most 28% | 5.7% | eco-2 (`make targets`) | not routed | |
| Utilization of the L | 50% base, about 54% final, at placement | 50.2% placed, 55.4% final | cts-4, eco-2 | 59.4% placed | final-place-1 |
| Placed cells | about 48,000 (synthesized: 47,336 base, 63,804 final) | 55,928 against the plan's 56,000 | eco-2 (`make targets`) | 72,961 before the tree, plan 75,000 | final-place-1 |
| Hold cells | at most 418 um2 | 2,511 cells, 243.8 um2 | eco-2 (`make targets`) | not routed | |
| Power at SS, sustained workload | none set | 81.0 mW, 56.5 mW of it in the SRAMs | signoff-3 | not routed | |
| Static IR drop per rail, each SRAM 3 mW | at most 3% | VDD 2.06%, VSS 2.08%, bump array moved half a pitch both ways | signoff-3 | not routed | |
| DRC, LVS, router violations | clean | pass (the deck on 80 of the 400 windows of the die), pass, 0 | signoff-3 | not routed | |
| Coverage of RTL lines / branches | at least 90% / 90% | 99.06% / 98.73% | signoff-3 | 99.24% / 99.02% | final bench |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | signoff-3 | 30 of 30 / 17 of 20 | final bench |
| Requests one source holds in the block, others idle | none set | 18 | final bench, pool off | 76 | final bench, pool on |
| Protocol models | no error | all four pass, 11 seeded bugs caught | `make model`, `make model-bugs` | | |

The final revision's bench figures come from `make bench REVISION=final` on commit 37d0889 (lock,
design, bench, coverage and mutants all pass, 12 runs). With the pool on, the runs `pool_workload`
and `pool_latency` check the throughput and latency limits rather than print them. The last row is
the case that the pool improves: one source can hold 76 requests in the block instead of 18, while
its read throughput stays bound by its 9 reorder entries, which the pool does not lend.

What is closed for the base: the specification, the interface and both protocol models, the RTL
(frozen, see below) with its bench of 12 runs, the constraints of both modes, and the flow from
synthesis to GDS with a buffer at every input port, scan chains ordered by clock leaf, a clock tree
with the memories clocked ahead, three repair passes, routing, two ECO rounds and fill. Setup,
slew, capacitance, IR drop, DRC, LVS, routing, equivalence, gate-level simulation, bench, coverage,
mutants, power, crossings and the clock checks pass, and so do the project's own checks on the
same design: the scan shift simulation through all 16 chains of the final netlist, the four-state
simulations of the RTL and of the synthesized netlist, the floorplan check, `make targets` and
`make clock-report` (port registers within 21.6 ps of the mean arrival at SS, memory clocks 50.2
to 99.1 ps ahead of their launching flops at SS and 32.7 to 71.5 ps at FF).

What is open, in the order of the next work:

- The base's hold miss: the ECO's rounds repair on their own wires and then route the whole design
  again in detail, which moves a few paths by up to 16 ps (run eco-2). Routing only the changed
  nets stopped on a pin without an access point (DRT-1231). An ECO routing that keeps the unchanged
  wires, or a last round with a margin above that movement, is next.
- The base's two scan inputs: scan stitching linked each chain's first flop to the `scan_in` port's
  own net, which had no buffer because the RTL does not read it. The scan stage now gives each
  `scan_in` a buffer at its pin; this is tested on the placed design but has not been through a
  full run, so `make` on the current commit rebuilds from the scan stage.
- The clock tree: 4,249 cells (2,782 buffers, 1,250 balancing loads) in 14 levels, with 318.7 to
  391.5 ps of insertion at SS (mean 361.4 ps, `make clock-report` on signoff-3's wires). It has not
  been changed yet.
- The final revision: 16,468 added cells against the plan's 10,485, and the prepared loan path 88 ps
  short. Its tree, routing, ECO and sign-off, the hand-off views (`make views` does not exist yet),
  and release 1.0 follow once both are closed.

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

CI (`.ci/run`) calls `make -j 3 ci CORES=6` with an empty home, so that the bench, coverage and
mutants run beside synthesis and placement. In a clean clone of commit 72c3f63 on an otherwise idle
machine it passed in 18.5 minutes on 2026-12-21: synthesis, placement, the scan swap and
`signoff --early` run in a row, with the bench, coverage and mutants (6 minutes) beside them. A clean
clone of commit 7ed2629 took 23.9 minutes while a detailed routing ran on the same machine.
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
