# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set port_clock_buffer BUFx4f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_R
set balance_tolerance 6.0
set clock_max_skew 40

# timing repair, in ps, over every mode at both corners
set modes {func shift capture}
set setup_margin 10
set hold_margin 15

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

# ECO on the routed database, in ps on extracted wires
set eco_hold_margin 8
set eco_setup_margin 0
