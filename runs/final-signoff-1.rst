First sign-off of the final revision, run final-signoff-1
=========================================================

``make signoff-revision REVISION=final RECORD=1 CORES=8`` in a fresh clone of commit 4fba468 with an
empty build folder, on 2026-12-21, beside the clean run of the base. The base's placed database,
which the frozen comparison reads, was copied in from the clean run signoff-5 (the base's stages are
unchanged between the two commits). The final revision was built from its RTL patch through every
stage to GDS in one invocation, then signed off. It took 3 h 0 min 54 s (peak memory 13.9 GB) and
ended SIGNOFF FAIL. The own checks stopped at the scan shift simulation, which failed. The figures
that the run wrote into ``runs/signoff.csv`` were not committed.

=====================  ==========  ==========
Mode and corner        Setup       Hold
=====================  ==========  ==========
func, SS               -60.3 ps    +9.6 ps
func, TT               +124.9 ps   +5.5 ps
func, FF               +208.1 ps   +1.9 ps
shift, SS              +5.48 ns    +7.0 ps
shift, TT              +5.62 ns    +5.5 ps
shift, FF              +5.70 ns    +1.9 ps
=====================  ==========  ==========

Setup at SS misses at 52 of 28,031 endpoints, by 1.106 ns in all. Passing: frozen (ports, pins, pin
order and outline equal the base's placed design), hold at every corner, routing (0 violations),
DRC, LVS, IR drop (VDD 2.08%, VSS 2.13% with the array moved half a pitch both ways), power
(87.8 mW at SS, 59.6 mW of it in the 19 SRAMs), bench, coverage (99.25% and 99.02%), mutants (30 of
30, control 19 of 20 with the bench of that commit), gate-level simulation, crossings and the
constraint checks. Sign-off counted 69,863 placed cells.

Failures and their causes
-------------------------

``structure``, ``equiv`` and ``rtl`` failed, and so did the scan shift simulation on chains 5 and 9
(51 and 68 mismatches)::

    fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[5], scan_out[9]
    fail registers: 3 of 13127 registers' next states differ from the synthesised netlist: csr_ack_error, timer_restart, u_credit_counters.g_source[0].due

Repair in the scan stage had buffered the nets from the last flops of those chains, whose outputs
also feed logic, and left a net named ``scan_out[9]`` on the driver side of a buffer
(``wire13625``) while the port sat on a new net, ``scan_out_net_9``. In the database these are two
nets, and LVS found no short, but the written netlist joins them by name into one net with two
drivers. Commit a58281c adds ``flow/port_net_names.tcl``, which renames such nets before the final
netlist and DEF are written. On a copy of this database it renamed the two nets, and
``signoff run --only structure,equiv`` then passed both.

``slack`` failed on setup at SS, on the path from the link transmitter's read pointer through its
queue's read multiplexer to the link output registers at the lower west edge::

    Startpoint: u_link_tx.read_pointer[1]$_SDFFE_PN0P_
    Endpoint: link_out_data[244]$_DFF_P_
      0.4476 ^ u_link_tx.read_pointer[1]$_SDFFE_PN0P_/CLK (SDFHx2_ASAP7_75t_R)
      1.1626   data arrival time
      1.1633 ^ link_out_data[244]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      1.1023   data required time
     -0.0603   slack (VIOLATED)

The launching flop is clocked 117 ps after the capturing one: it hangs on the ungated register
tree, behind four delay buffers at its root, while the link output registers sit behind a clock
gate. The transmitter itself was placed 46 um further east than in the base (centroid at x =
110.3 um against 63.9 um), because the pool's credit counters (889 cells against 228) took the
south-west corner, so its read multiplexer drives about 100 um of wire to the pins. After repair on
the global routes setup stood at +1.0 ps, after detailed routing at -64.7 ps, and each ECO round
repaired to about +5 ps on its own extraction and lost it again in the detailed routing of its
changed nets (-43.6 ps before the second round, -60.3 ps at sign-off). The rounds are not
converging.

``clocks`` failed on port skew: 66.3 ps at SS against 41.7 ps, with 550 of 2,279 port registers
over, the reorder buffer's read data registers clocked at up to 472 ps against a mean of 406 ps (the
base: 24.3 ps, mean 367 ps). ``electrical`` failed on slew at 13 pins at SS (up to 353 ps against
320 ps), 8 at TT and 16 at FF: the x1 inverters that drive ``axi_wdata`` ports from 15 to 21 um
inside the notch's edge, and inputs in the west arm near the link table.

The tree of the final revision is therefore the next work: the port registers balanced around the
mean as in the base, and the delay chain at the root of the register tree taken out, before
another detailed routing. The output inverters of ``axi_wdata`` need buffers at their pins.
