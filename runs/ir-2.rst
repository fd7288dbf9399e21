IR drop at each offset of the bump array on the signed-off base, run ir-2
=========================================================================

``make ir-offsets CORES=4`` on the routed base of the clean run signoff-5 (81.1 mW at SS on the
sustained workload), in the same clone at commit 2815152, on 2026-12-21. It runs sign-off's power
and ir checks with the bump array of 45.36 um pitch at its nominal place and moved by half a pitch
in x, in y and in both, as run ir-1 did on the routed base of signoff-2. All four cases pass.

==================  =======  ===============  ===============  ============================================
Array               Bumps    VDD drop         VSS drop         Worst place
==================  =======  ===============  ===============  ============================================
nominal             10 + 10  1.88% (11.9 mV)  1.39% (8.7 mV)   memory clock buffers
half a pitch in x   8 + 8    1.91% (12.0 mV)  1.68% (10.6 mV)  a clock buffer at (119.9, 50.0), a memory
                                                               clock buffer at (74.3, 156.6)
half a pitch in y   7 + 8    1.60% (10.1 mV)  1.49% (9.4 mV)   memory clock buffers
half a pitch both   6 + 6    2.07% (13.0 mV)  2.08% (13.1 mV)  a memory clock buffer at (22.0, 190.4), the
                                                               request bank's strobe macro at (93.0, 175.2)
==================  =======  ===============  ===============  ============================================

The array moved half a pitch both ways stays the worst case on both rails, 0.92 points under the
limit, and the committed feed points of ``signoff/darbuka_ni.power.toml`` are that case's, so
sign-off run signoff-5 read the same 2.07% and 2.08%. The drop depends on where the chip's array
falls, by up to 0.69 points on VSS, so the integration notes state the pitch, the pad and the
extension of the array over the edges as the feed that the block requires.
