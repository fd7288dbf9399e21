# Darbuka-NI

Darbuka-NI is the target network interface of one HBM3E channel. It takes cache-line reads and
writes from the source tiles on the NoC's request network (512-bit flits), holds them under
end-to-end credits in a 128-slot request buffer, issues them to the memory controller over a
512-bit AXI4 master port, and returns read data and write acknowledgements on the response network
in request order for each source. It runs at 1.2 GHz in ASAP7 and carries one flit per cycle each
way (76.8 GB/s). The base revision has 18 two-port 128 x 64 register-file macros, and the final
revision a nineteenth for its request lists. Both are laid out on one L-shaped outline whose
northeast notch holds the memory controller's scheduler.

![Routed final revision](doc/figures/final_routed.png)

The picture is the routed final revision at 14 sources, the design of run release-8 (release 1.4),
drawn by `flow/pictures.tcl` (PICTURE=routed) on that build: the
request bank in the west arm with the link table below it, and the reorder bank in the south arm,
beside the notch, with the NoC link on the west edge and the register port and clocks on the south
edge. `doc/figures/routed.png` is the routed base revision of release 1.4 and 1.3 (run release-6),
and `doc/figures/congestion.png` and `doc/figures/final_congestion.png` are the global-route
congestion maps of the base of run release-6 and of the final revision of run release-8 (`make
pictures`).

## Status

Release 1.4 (commit fea1900; the Darbuka-NI release 1.4 record in `runs/`) is the signed-off
hand-off of both revisions. Its final revision, the one that tapes out, has the reclaim rule of
commit 7b7e2f0 (DR-35 in the design review). With the pool on, an idle borrower that holds no credit
and is owed none is now asked for its loan once while it stays idle, and again only with a credit
returned to it. Release 1.3 asked such a source again and again, which could keep class 1 full and
stop every response. The bench run `aging,pool_cap_busy,pool_cap_refund,pool_idle_borrowers`, the
bench's reference model and both pool models fail release 1.3's rule and pass the mended one.

Run release-8 laid the final revision out (the record of run release-8 in `runs/`). It ended
SIGNOFF PASS in both modes at SS, TT and FF, every own check passed, `signoff run --release` passed
on its build, and `make views-check` passed. The run was stopped in its third timing ECO round and
taken up from its saved databases, with every stage's inputs unchanged. Its closing rounds also
repair hold on the paths from input ports on `clk` (commit 2a2c37e), so every path ends at +6.0 ps
of hold or more at FF, and its hold cells take 392.5 um2 of their 418 um2 budget.

The base's RTL is that of release 1.0, and release 1.4's base is the layout of release 1.3 (commit
4e0e623, run release-6; the Darbuka-NI release 1.3 record). At release 1.4's commit `make signoff`
builds the base with the final revision's flow above. Run release-7 signed a base of that flow off
before the pin order of commit 040e9a1, and no release has one. The base's figures below are
release-6's. The earlier releases are 1.3 (commit 4e0e623, run release-6), 1.2 (f943b07,
release-4), 1.1 (3047b6e, release-3) and 1.0 (93b2287, release-1), each with its record in `runs/`.

Two settings of `flow/config.mk`, both off by default, bear on the hold cells. `ECO_INPUT_HOLD = 0`
leaves the input hold passes out, as in release 1.3. `ECO_HOLD_RECOVERY = 1` removes, before the
closing rounds, the hold buffers whose endpoints keep 10 ps of hold with their delay taken out, at
SS, TT and FF in both modes (`flow/eco_hold_recovery.tcl`). On a copy of run release-8's routed
slew ECO design it removed 55 buffers, and after the closing rounds the layout had 387.0 um2 of hold
cells against run release-8's 392.5 um2. That layout was not signed off.

The table gives the base's figures from run release-6 (release 1.3, commit 4e0e623) and the final
revision's from run release-8 (release 1.4), unless a row names another run.

| Target | Limit | Base, measured | Base run | Final, measured | Final run |
|---|---|---|---|---|---|
| Request flits per cycle, sustained workload | at least 0.99 | 1.0 | release-6 (bench) | 1.0 pool off; at least 0.99 pool on | release-8 (bench) |
| Response flits per cycle, sustained workload | at least 0.99 | 0.9994 | release-6 (bench) | 0.9994 pool off; at least 0.99 pool on | release-8 (bench) |
| Request and response latency, uncontended | at most 7 cycles | 6 and 6 | release-6 (bench) | 6 and 6 pool off; at most 7 pool on | release-8 (bench) |
| Setup, core clock 833 ps, routed | no negative slack | SS +6.4 ps, TT +123.6 ps, FF +181.3 ps (shift: +5.51 ns) | release-6 | SS +20.0 ps, TT +144.8 ps, FF +210.5 ps (shift: +5.41 ns) | release-8 |
| Hold, both modes, routed | no negative slack | SS +9.4 ps, TT +3.8 ps, FF +0.8 ps, each on an input port path; from registers SS +12.3 ps, TT +10.6 ps, FF +6.0 ps | release-6 | SS +11.7 ps, TT +10.2 ps, FF +6.0 ps, input port paths included | release-8 |
| Clock port skew, port registers | at most 41.7 ps from the mean arrival | 31.2 ps at SS, 0 of 2,275 port registers over | release-6 | 32.3 ps at SS, 0 of 2,267 port registers over | release-8 |
| Slew, capacitance, port buffers | at most 320 ps, Liberty's limits, a buffer at every port | 295.6 ps at SS, 297.0 ps at FF; 17.4 fF; every port buffered, each output on a driver of its own, and a buffer beside the pin of 614 outputs | release-6 | 294.3 ps at SS, 282.3 ps at FF; 12.3 fF; every port buffered, each output on a driver of its own, and a buffer beside the pin of 580 outputs | release-8 |
| Outline, pins and pin order of the base | unchanged | | | unchanged (frozen check, 4 of 4) | release-8 |
| SLVT share of cells | at most 28% | 5.5% | own checks of release-6 (`make targets`) | 8.0% | own checks of release-8 |
| Utilization of the L | 50% base, about 54% final, at placement | 50.3% placed, 55.8% routed | own checks of release-6 | 54.4% placed, 60.2% routed | own checks of release-8 |
| Placed cells | about 48,000 (synthesized: 47,336 base, 57,800 final) | 57,087 against the plan's 56,000 (+1.9%) | release-6 | 69,629 against the plan's 69,900 (-0.4%) | release-8 |
| Hold cells | at most 418 um2 | 3,033 cells, 285.3 um2 (scan links 1,093, input ports 1,312, register to register 628) | own checks of release-6 (`make targets`) | 3,997 cells, 392.5 um2 (scan links 1,160, input ports 2,138, register to register 699) | own checks of release-8 |
| Power at SS, sustained workload | none set | 81.5 mW, 56.5 mW of it in the SRAMs | release-6 | 87.6 mW, 59.6 mW of it in the SRAMs | release-8 |
| Static IR drop per rail, each SRAM 3 mW | at most 3% | VDD 2.07%, VSS 2.09%, with the bump array moved half a pitch both ways, the worst of the four offsets that `make ir-offsets` ran on this build | release-6 | VDD 2.07%, VSS 2.10%, with the bump array moved half a pitch both ways; of the four offsets that `make ir-offsets` ran on this build, half a pitch in x alone gave VDD 2.10% | release-8 |
| DRC, LVS, router violations | clean | pass (the deck on sign-off's sample of windows), pass, 0 | release-6 | pass, pass, 0 | release-8 |
| Coverage of RTL lines / branches | at least 90% / 90% | 99.06% / 98.73% | release-6 | 99.25% / 99.02% | release-8 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | release-6 | 30 of 30 / 20 of 20 | release-8 |
| Requests one source holds in the block, others idle | none set | 18 | final bench, pool off (release-6) | 76 | final bench, pool on (release-8) |
| Liberty views against flat timing | none set; `make views-check` allows 5 ps | pass: inputs within 0.05 ps, outputs within 1.8 ps | views of release-6 | pass: inputs within 0.05 ps, outputs within 2.1 ps | views of release-8 |
| Protocol models | no error | all four pass, 18 seeded bugs caught | `make model`, `make model-bugs` (commit of the mended reclaim rule, 2026-12-24) | | |

The final revision's bench has 12 runs, the pool's runs among them. With the pool on, the runs
`pool_workload` and `pool_latency` check the throughput and latency limits rather than print them.
The requests-in-block row is the case that the pool improves: one source can hold 76 requests in
the block instead of 18, while its read throughput stays bound by its 9 reorder entries, which the
pool does not lend.

Since release 1.4 the bench run `registers` of both revisions also queues register reads among
waiting writes (task `reads_among_writes`, issue 32): a read behind two waiting writes, reads in
both places of the read queue with writes ahead of each, and a write and a read taken at the same
edge. It catches a one-line fault of the register port's count of writes ahead of a read that no
other test catches (section "Register port: reads queued among writes" of the mutant record
in `runs/`). The RTL did not change. Release 1.4 was signed off with the bench before it; `make
bench` of both revisions passes with it at lines / branches 99.06% / 98.728% (base) and 99.141% /
98.826% (final), mutants 30 of 30 and 20 of 20 in each.

What is closed for both revisions: the specification, the interface and the protocol models of
both, the RTL (the base's frozen at commit f7e2b83, with its figures in the runs table, section "RTL freeze"; the final revision's as patches in `eco/`) with their
benches of 12 runs, the constraints of both modes, and the flow from synthesis to GDS: a buffer at
every input port and scan input, a buffer of its own for each output port that shared its net,
scan chains ordered by clock leaf, a clock tree with the memories clocked ahead, three repair
passes, routing, ECO rounds that route only their changed nets with the other wires kept, a buffer
beside the pin of each far-driven output, the slew ECO, two closing rounds with a 6 ps hold margin
at FF on the paths from registers and then on the input ports' paths, and fill; for the final
revision also the clock ECO and a third ECO round. Run release-6 signed both revisions off from one
clean checkout (release 1.3), and run release-8 the final revision of release 1.4. The project's own
checks pass on the designs of release 1.4: the scan shift simulation through all 16 chains of the
final netlist, the four-state simulations of the RTL and of the synthesized netlist, the floorplan
check, `make targets` and `make clock-report`. The hand-off views of both revisions are built by
`make views` and pass `make views-check`.

What is open (`signoff/pending` is empty; every open item below is the project's own):

- The base of release 1.4 is release 1.3's, laid out with the flow of commit 6755a51. The base has
  not been signed off with the flow of release 1.4's commit, and no clean `make signoff RECORD=1` of
  that commit has built both revisions. Such a run of commit be996ce, whose flow is the same,
  started on 2026-12-25 and had not finished when release 1.4 was recorded.
- Run release-8, whose final revision is release 1.4's, was stopped in its third timing ECO round
  and taken up from its saved databases, so its layout does not come from one uninterrupted run.
- CI keeps its 20-minute aim only on an otherwise idle machine: 647 s for commit a8d571a with
  nothing beside it, but 1,491 s for commit d48dcf9, 1,577 s for commit af6d4d5, 1,484 s for commit
  fea1900 and 1,401 s for commit 0571af3, each beside layout runs (runs table, section "Clean runs
  and CI").
- The final revision's hold cells take 392.5 um2 of their 418 um2 budget in run release-8, with the
  input hold passes in. They took 413.7 um2 in release 1.3 without those passes and 418.3 um2 in run
  release-7 with them, which failed `make targets`. Runs spread by several um2, so the margin is not
  assured for a later run.
- In release 1.4's base, as in release 1.3, the paths from input ports keep the hold that the timing
  ECO rounds leave: +0.8 ps at FF and +3.8 ps at TT from `scan_in[6]`, on top of the 8 ps hold
  uncertainty of the constraints. The paths from registers end at +6.0 ps at FF, the margin that
  the sign-off command's notes on closing advise for hold inside a block under flat timing at a
  top. The final revision of release 1.4 has that margin on every path.
- On release 1.4's final revision the bump array moved half a pitch in x alone reads 2.10% of VDD
  drop, 0.03 points above the case of half a pitch both ways that sign-off reads; every case passes
  the 3% limit, and the committed feed points were left as they are.
- In the final revision no bench run reaches the arm `loaned[s] ? due_reach` of the credit-due
  flag in `rtl/ni_credit_counters.v`, the cycle of a loan to a source with no ask and no refill.
  Only the random traffic of run `registers,pool_switch` reached it, once, until `reads_among_writes`
  moved that traffic to other cycles; no directed test reaches it.
- The base's setup at SS is +6.4 ps in release 1.3, 3.4 ps less than in release 1.2; its closing
  rounds found no swap to make.
- The resizer's RSZ-0074 stops `repair_timing` when the incremental global route of a short net
  misses a pin; the ECO rounds then repair setup again on placement estimates (commits 1fc30e9 and
  91f5d40). It did not occur in run release-4; in runs release-3, release-6 and release-8 it struck
  the final revision's third round, and the closing rounds made up for it.
- The closing rounds' cell swaps (`flow/eco_sizing.tcl`) weigh setup at SS only: a faster cell also
  shortens the short paths through it, and the last round's swaps come after its hold passes, so a
  swap can take hold slack that nothing repairs before sign-off. In run release-8 the final
  revision's last round kept 7 swaps, and hold at FF ended at +6.0 ps.
- The clock ECO bounds a gate's move by the setup slack of its registers only, not by that of its
  own enable, and the ECO's buffering repair sizes new nets without their wires (a gate clone lost
  48 ps in run final-signoff-5's second round; the second and third rounds of run release-2 lost 28
  to 43 ps between estimate and extraction; in run release-4 the final revision's closing rounds
  started from -18.3 ps at SS after the third round had ended at +20.1 ps on its estimates); both
  are known weaknesses of the flow, which the closing rounds make up for at the end.
- Runs with the same inputs did not repeat exactly. The scan swap's mirroring pass
  (`optimize_mirroring`), which did so in release 1.1's runs, repeated in ten runs on this machine.
  In runs release-6 and release-7 the clock tree stage's `repair_design` connected two nets' pins in
  another order, with the same placement, and the detailed router, which repeats on one database
  at 8 threads, then routed differently (the record of run release-7, "Repeatability"). Commit
  040e9a1 sorts every net's pins before each database is written. Until a clean run of it has been
  compared with another, repeatability is not shown.
- The output pin buffers stand 10 to 14.5 um from their pins, not beside them, because the rows
  along the pins are full; the views check passes with them, and the stage stops if one lands
  further than 20 um away.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Use

You need the installed tools of the chip machine: `signoff` (the project's sign-off command, read
`signoff help`), Yosys, OpenROAD (with its GUI, drawn offscreen for the pictures), Verilator, Icarus
Verilog, `jq` and the ASAP7 platform in `$FLOW_HOME`; KLayout's Python module in `$PYTHON_EXE` for
the GDS; and the Debian package `rumur` for `make model` (`apt-get install rumur`).

`make signoff RECORD=1` lays the final revision out in the background beside the base's layout and
sign-off, and signs the final revision off last. In run release-6 (commit 4e0e623, release 1.3) it
took 3 h 44 min on the machine's 15 cores: the base's layout 2 h 04 min, the final revision's 3 h 07
min, 8.6 cores busy on average and a peak resident memory of 13.6 GiB. The times of earlier clean
runs are in the runs table (`runs/`, section "Clean runs and CI"). The final revision alone, whose
frozen check needs only the base's placed design, is rebuilt and signed off by `make place`, then
`make REVISION=final gds` and `make signoff-revision REVISION=final RECORD=1`.

Every target builds the base revision unless `REVISION=final` is given. The final revision is the
base with the patches in `eco/` (RTL, then bench and reference model) applied to a copy of the
sources in `build/final_source/`, built by the same scripts into `build/darbuka_ni_final/`.

| Command | What it does |
|---|---|
| `make ci` | The landing checks of one revision: lock, design, bench, coverage and mutants through `signoff` with the revision's configuration, the four-state reset simulation of its RTL, the flow through placement, `signoff --early` on the placed design, and the floorplan and scan check. CI runs it for both revisions |
| `make bench` | `signoff run` of the revision's configuration with `--only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, power grid and placement, with a buffer at every input port |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's floorplan and scan target check; `make check-floorplan-fault` shows it refusing a turned macro |
| `make scan`, `make cts` | the 16 scan chains stitched by location; the clock tree, the chains stitched again leaf by leaf, and three repair passes |
| `make route`, `make final` | global routing with repair; detailed routing, two ECO rounds (six passes each, then detailed routing), a buffer beside the pin of each output port whose driver stands 10 um or more away (`flow/eco_port_buffers.tcl`), the slew ECO (`flow/eco_slew.tcl`), two closing rounds (hold at FF with a 6 ps margin on the paths inside the block, the port nets and the input ports' paths kept, then the same margin on the input ports' paths with SS and FF loaded, `flow/eco_input_hold.tcl`, then setup at SS by cell swaps on the extracted wires, `flow/eco_sizing.tcl`), fill and the check of the nets named after ports (`flow/port_net_names.tcl`), into `6_final.odb`, `.def` and `.v`; for the final revision also the clock ECO before the rounds (`flow/eco_clock.tcl`) and a third timing round. Release 1.2 (commit f943b07) had the closing rounds in the final revision only, with a 2 ps margin; release 1.3 (commit 4e0e623) has them without the input ports' passes, which commit 2a2c37e added |
| `make gds` | the GDS streamed by KLayout from the final DEF; `gds-fault` shows the stream refusing a cell without layout |
| `make signoff` | both revisions from a clean checkout to GDS, each followed by `signoff run` of its configuration (every check, both modes, SS, TT and FF) and the project's own checks; `RECORD=1` records the runs |
| `make own-checks` | the scan shift simulation through every chain of the final netlist, the four-state simulations, the floorplan check, `make targets` (cell shares, placed cells by stage, utilization, hold cells by path; `targets-fault` shows it refusing too many SLVT cells) and `make clock-report` (the tree level by level, insertion delay at the port registers and the memory clock lead, at SS and FF) |
| `make views`, `make views-check` | the hand-off views of a routed and signed-off revision (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC) into `views/` of its build folder, and the comparison of the Liberty port arcs with flat timing at SS and FF; `views-check-fault` shows it refusing the FF view against SS timing |
| `make paths`, `make pictures` | the worst paths of a database at one corner, and the routed and congestion pictures |
| `make power-sources` | the bump feed points of the IR drop check, written into `signoff/darbuka_ni.power.toml` from the final DEF |
| `make ir-offsets` | sign-off's power and ir checks with the bump array at its nominal place and moved by half a pitch in x, y and both |
| `make model`, `make model-bugs` | the four Murphi models, and each seeded bug of `protocol/seeded_bugs.txt` caught, outside CI |
| `make four-state` | the four-state reset simulation of the RTL in Icarus; `four-state-netlist` runs it on the synthesized netlist |

CI (`.ci/run`) runs `make -j 3 ci CORES=4` for the base and for the final revision side by side,
with an empty home, and every line of its log begins with the revision's name. For the base it
checks the RTL in `rtl/` with `signoff/darbuka_ni.toml` and places 18 macros at 50%. For the final
revision it applies the patches in `eco/` to a copy of the sources, runs the bench with its pool runs
through `signoff/darbuka_ni_final.toml` and the four-state reset simulation on the patched RTL, and
places 19 macros at 54% with the link table's floorplan step. In each revision the bench, coverage and
mutants run beside synthesis and placement, and the final revision's placement takes longest. In a
clean clone, run with only `PATH` in its environment on 2026-12-24, CI of commit d48dcf9 passed in
24.9 minutes (1,491 s), which is over the 20-minute aim. The base's part took 1,178 s. Beside it ran
another run's layout of the final revision on 8 threads and Murphi model checks on 4. CI of commit
af6d4d5 passed in 1,577 s beside two layout runs, and CI of commits fea1900 and 0571af3 in 1,484 s
and 1,401 s beside one. On an otherwise idle machine CI of commit a8d571a passed in 647 s on
2026-12-26, the base's part in 452 s. The runs table lists these runs and earlier ones.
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
