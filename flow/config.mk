# Darbuka-NI flow settings

# Platform and run
# OpenROAD runs on a fixed number of threads, so that placement repeats exactly.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# Synthesis
N_SOURCES ?= 14

# Cells kept out of synthesis and repair
# Only DFFHQNx1 to x3 have scan twins, and the x1p and xp drives are the platform's congested cells.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Floorplan: the L outline, in um
# The core is sized for 50% of the L after placement, with scan flops, taps and tie cells counted. The sides are
# multiples of 2.16 um, the common step of the rows, the sites and the M4 tracks, so that macros stacked from the
# core edges keep their M4 pins on track.
CORE_SIDE ?= 190.08
NOTCH_SIDE ?= 95.04
CORE_MARGIN ?= 2.16

# Floorplan: macro channels
# A channel row shorter than 14 um gets no tap, so the channels stay at 14 um between the keep-outs. The partial
# blockage over them leaves 60% of their area to cells.
MACRO_KEEPOUT ?= 1.0
MACRO_CHANNEL ?= 14.0
CHANNEL_DENSITY ?= 60

# Floorplan: macros
# The base has the specification's 18 register files. The final revision adds the dispatcher's link table.
MACRO_COUNT_base := 18
MACRO_COUNT_final := 19

# Floorplan: pins
PIN_ORDER ?= flow/pin_order.txt
PIN_END_CLEARANCE ?= 3.0

# Placement
# The starting utilization of the L is the specification's 50% for the base. The final revision's is that figure
# scaled by the synthesized area with the macros, 13,277.3 um2 against the base's 12,223.2, which gives 54%, the
# requirements' figure. The floorplan check takes 3 points either way.
TARGET_UTILIZATION_base := 50
TARGET_UTILIZATION_final := 54
TAP_DISTANCE ?= 25
PLACE_DENSITY ?= 0.60

# Placed cells of the plan, besides taps, fill and decap
# The base's figure is run eco-2's count: 44,549 synthesized cells left after repair, 1,218 tie cells, 1,162 port
# buffers, 4,249 tree cells, 3,278 setup and slew repair buffers and 1,472 hold buffers. The final revision's is the
# count of its first routed database (run final-signoff-1), 69,863, rounded: 53,867 synthesized cells left after
# repair, 1,322 tie cells, 1,151 port buffers, 4,105 tree cells, 6,941 setup and slew repair buffers and 2,113 hold
# buffers on the global routes, with the ECO's buffers on top.
PLANNED_CELLS_base := 56000
PLANNED_CELLS_final := 69900

# Port buffers
# Every input port meets a buffer of its own, which hold repair may swap for a delay cell, shortest first.
PORT_BUFFER ?= BUFx2_ASAP7_75t_R
PORT_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# After the last timing ECO round, an output port whose driver stands this far from its pin, in um, or further gets a
# buffer beside the pin (flow/eco_port_buffers.tcl), so that the Liberty views count the long wire. Once legalized,
# each buffer must stand within the reach, in um, of its pin.
OUTPUT_PIN_DISTANCE ?= 10
OUTPUT_PIN_BUFFER ?= BUFx4_ASAP7_75t_R
OUTPUT_PIN_REACH ?= 20

# Routing layers
MIN_ROUTING_LAYER ?= M2
MIN_CLOCK_ROUTING_LAYER ?= M4
MAX_ROUTING_LAYER ?= M7

# Clock tree
# LVT buffers, so that the flops' clock pins see sharp edges at every corner.
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MEMORY_GATE ?= ICGx5_ASAP7_75t_L
CTS_MEMORY_LEAF ?= BUFx6f_ASAP7_75t_L
# The memories are clocked about 60 ps ahead of their launching flops. Each clock gate moved for that is hung on a
# tree net that passes within 100 um of it, counting 0.4 ps for each um of new branch.
MEMORY_CLOCK_LEAD ?= 60
CTS_GATE_RADIUS ?= 100
CTS_WIRE_DELAY ?= 0.4

# Routing
# The platform reserves a quarter of each layer's tracks. M2 keeps half, because it also carries cell pins and rails.
ROUTE_ADJUST_M2 ?= 0.50
ROUTE_ADJUST ?= 0.25
# Each threshold voltage has its own implant layer, so the rows are filled with decap and filler cells of all three,
# which the filler matches to the cells beside each gap.
FILL_CELLS ?= $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Timing repair margins after the clock tree, in ps
# The hold margin stays small, because the constraints already carry 8 ps of hold uncertainty. With 10 ps, hold
# repair at FF alone added 10,318 buffers, most of them on paths with 0 to 10 ps of slack (run cts-1).
SETUP_MARGIN ?= 10
HOLD_MARGIN ?= 3

# Bumps for the IR drop check
# VDD and VSS bumps alternate on a 45.36 um array, seven M9 strap pairs apart, each over a 16 um pad. The array runs
# on past the block's edges. Moved by half a pitch both ways it gave the largest drop of the four cases of make
# ir-offsets, so sign-off reads that case.
BUMP_PITCH ?= 45.36
BUMP_PAD ?= 16.0
BUMP_SHIFT_X ?= 0.5
BUMP_SHIFT_Y ?= 0.5

# ECO margins on the extracted wires, in ps
# On the wires of signoff-2, the ECO's functional pass at FF read -8.6 ps of hold, as sign-off did, so the flow's
# figure and sign-off's agree. The hold margin covers the nets that each round routes again. In the final revision
# each round's detailed routing took 18.3 ps and 23.9 ps of the setup slack that its repair had left (+5.2 ps and
# +5.4 ps, run final-eco-2), so its setup margin covers that.
ECO_SETUP_MARGIN_base := 5
ECO_SETUP_MARGIN_final := 20
ECO_HOLD_MARGIN ?= 2
# The hold buffers that the ECO rounds' hold passes may use (lib cell patterns).
ECO_HOLD_CELLS ?= HB*

# Hold margin of the closing rounds, in ps, and their hold buffer
# The block's hold is timed again flat at the chip's top, where the sign-off command's notes on closing (section
# "asap7, at 20,000 cells and more") found hold inside a block 4 to 6 ps worse than in the block alone. The closing
# rounds of both revisions therefore repair hold at FF to 6 ps above the 8 ps hold uncertainty, and leave the
# block that margin. repair_timing takes one hold buffer for a whole pass, the one with the most delay per area,
# which is HB4xp67 (0.102 um2) when all are free; a 6 ps margin needs less than one HB1xp67 (0.058 um2) a path. On
# run release-4's final revision, the closing round's first pass at FF with HB4xp67 took 191 buffers (19.5 um2), which
# would have left 421.7 um2 of hold cells against the budget of 418 um2.
# The paths from input ports on clk get the same margin in passes of their own (flow/eco_input_hold.tcl), where a
# register pin's setup at SS keeps ECO_INPUT_SETUP_MARGIN, in ps, with the buffer in. On release-6's final revision
# the pins under the margin had about 300 ps of setup at SS. The margin covers the buffer's own delay and the
# difference between the estimated and the routed wire.
ECO_CLOSE_HOLD_MARGIN ?= 6
ECO_CLOSE_HOLD_CELLS ?= HB1xp67_ASAP7_75t_*
ECO_INPUT_SETUP_MARGIN ?= 50
# ECO_INPUT_HOLD = 0 leaves the input ports' hold passes out of the closing rounds, which then are those of release
# 1.3 (run release-6), whose final revision kept 413.7 um2 of hold cells. With the passes, run release-7's final revision
# kept 418.3 um2.
ECO_INPUT_HOLD ?= 1
# ECO_HOLD_RECOVERY = 1 removes, before the closing rounds, the hold buffers that keep ECO_RECOVERY_MARGIN, in ps, of
# hold slack less their own delay at SS, TT and FF in both modes (flow/eco_hold_recovery.tcl). The margin is the
# closing rounds' 6 ps and 4 ps for the joined nets' new wires, of which run release-8's trial used up to 2.3 ps at FF.
ECO_HOLD_RECOVERY ?= 0
ECO_RECOVERY_MARGIN ?= 10

# Settings that differ by revision
# Each takes the value of the revision being built. A value in the environment doesn't count, since make signoff
# builds both revisions and the make of one exports its values to the sub-makes of the other; a value given on the
# command line still wins.
REVISION_SETTINGS := MACRO_COUNT TARGET_UTILIZATION PLANNED_CELLS ECO_SETUP_MARGIN
$(foreach setting,$(REVISION_SETTINGS),$(if $(filter command line,$(origin $(setting))),,$(eval $(setting) = $$($(setting)_$$(REVISION)))))
