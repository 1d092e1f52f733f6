# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
# A port buffer drives registers directly: on scan_clk, the three
# controllers' scan gates and the two capture triggers. A BUFx4f 60 to 80 um
# away from them gave the triggers 64.5 ps of clock slew at TT against the
# limit of 60 (sign-off of the fast grade's first layout, run record
# speed_grade).
set port_clock_buffer BUFx6f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_R
set balance_tolerance 6.0
set clock_max_skew 40

# timing repair, in ps, over every mode at both corners
set modes {func shift capture}
set setup_margin 10

# The 10 ps of hold uncertainty already stands for the tree's variation, so
# the margin before routing only has to keep the ECO small. The ECO repairs
# on extracted wires with a margin of its own.
set hold_margin 5

# Hold is mended with the delay cells, whose pins the placement repairs may
# not use. Their delay per area is three to four times a buffer's.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Percent of each slew limit kept in hand, since sign-off's extraction gave
# the scan enable tree up to 145 ps more slew than the router's.
set slew_margin 20

# routing, signals on the layers above with pin access on M1
set route_bottom_layer M2
set route_top_layer M7
set pin_keepout_layer M5
set pin_keepout_margin 0.08

# finishing
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# bumps of sign-off's drop analysis, in um
set supply_layer M9
set supply_pitch 40.0
set supply_pad 16.0
set supply_step 2.0

# ECO on the routed database, in ps on wires that the open extractor gives
# as sign-off's does. Hold is extracted and repaired again until no end is
# under the margin, in at most eco_hold_passes rounds. On one SPEF the
# router's timer still reads hold up to 7.4 ps above sign-off's on paths
# from input ports, whose driving cell the two time apart, and up to about
# 4.6 ps elsewhere, so the margin is 8 ps.
set eco_hold_margin 8

# The macro inputs' hold margin in both repairs. On the same SPEF the
# router read the macro inputs' hold within -3.6 to +0.8 ps of sign-off's
# (466 endpoints under 15 ps at FF), against +4.8 ps on the registers
# behind input ports and up to +6.8 ps on the first scan inputs (run record
# power_area), so the macro inputs need no more than 2 ps. The margin is
# given through the hold uncertainty at the macros' clock pins, which is
# that of the constraints (10 ps on every clock) less the difference.
set macro_hold_margin 2
set hold_uncertainty 10
set eco_hold_passes 4
set eco_setup_margin 0

# nets of the test ports' cone that get a buffer of their own, in um
set test_net_length 50
set test_net_buffer BUFx6f_ASAP7_75t_SL
