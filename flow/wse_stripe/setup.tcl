# ROUTING
# Metal1 carries the rails and the cells' pins, so signals route on Metal2 to TopMetal1.
set_routing_layers -signal Metal2-TopMetal1

# PLACEMENT
set place_density 0.62

# SUPPLY CHECK
# Each TopMetal1 stripe is a pin that the top feeds, so a stripe counts as fed.
set power_grid_check -fed_at_ports
