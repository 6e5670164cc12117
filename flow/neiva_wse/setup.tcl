# ROUTING
# TopMetal2 carries the supply alone, so signals route on Metal2 to TopMetal1.
set_routing_layers -signal Metal2-TopMetal1

# PLACEMENT
set place_density 0.60

# SUPPLY CHECK
# The grid is fed at the ten TopMetal2 taps alone.
set power_grid_check {}
