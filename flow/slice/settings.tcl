# ----------------------------------------------------------------------
# settings.tcl
# Slice flow settings by stage
# ----------------------------------------------------------------------

# Floorplan
set utilization_target  52
set side_pin_layers     {M4 M6}
set south_pin_layer     M5
set supply_pin_layer    M6

# Placement
set s0_region_width    14.0
set place_density       0.60
set slew_margin         28
set setup_margin        20
set slvt_share_limit    25

# Routing
set signal_layers       M2-M6
set clock_layers        M4-M6
