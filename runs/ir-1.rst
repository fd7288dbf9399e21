IR drop with the bump array over the edges, run ir-1
====================================================

Sign-off run signoff-2 read 3.53% of static drop on VSS at the request bank's strobe macro, against
the specification's 3%. Its feed points came from a 45.36 um array of alternating VDD and VSS bumps
from which every pad that overlapped the die's edge had been dropped, so the array stopped about
46 um short of the north edge and no VSS bump stood within 80 um of the request bank's north end.
A chip's bump array does not stop at a block's edge. ``flow/power_sources.py`` now keeps every pad
that reaches into the die and feeds the M9 straps under its part inside, and moves the array by a
share of the pitch. Pads wholly outside the die are left out, because the chip's wire from them to
the edge is not part of the block.

``make ir-offsets`` ran sign-off's power and ir checks on the design of signoff-2 (commit fe78891,
81.3 mW at SS on the sustained workload) with the array at its nominal place and moved by half a
pitch in x, in y and in both, on 2026-12-21, commit eb74407.

==================  =======  ===============  ===============  ============================================
Array               Bumps    VDD drop         VSS drop         Worst place
==================  =======  ===============  ===============  ============================================
signoff-2's array   6 + 6    2.15%            3.53% (22.2 mV)  VSS at the request bank's strobe macro
nominal             10 + 10  1.91% (12.0 mV)  1.64% (10.3 mV)  a memory clock buffer, the csr_clk tree
half a pitch in x   8 + 8    1.91% (12.0 mV)  1.74% (11.0 mV)  the csr_clk tree at (119.9, 82.6)
half a pitch in y   7 + 8    1.73% (10.9 mV)  1.48% (9.3 mV)   request bank, macro at (68.7, 175.2)
half a pitch both   6 + 6    2.06% (13.0 mV)  2.07% (13.1 mV)  request bank, macros at (35.9, 175.6) and
                                                               (93.0, 175.2)
==================  =======  ===============  ===============  ============================================

The array moved by half a pitch both ways gives the largest drop on both rails, 0.93 points under
the limit, so sign-off reads that case (``BUMP_SHIFT_X`` and ``BUMP_SHIFT_Y`` of 0.5). The grid is
left as it is. Its drop is highest at the north end of the request bank, where the macros' M4
supply pins are reached only through the M5 strap pairs of the macro grid, 2.7 um apart. Halving
that pitch would add a pair of 0.12 um straps in every 2.7 um, which blocks 8 of the 56 M5 tracks
(0.048 um pitch) there, about 14% of M5 over the bank, for a drop that already meets the limit.

Not run: an analysis with the chip's own bump map, which the block does not have. The block's
integration notes state the array above as the supply feed that the block requires.
