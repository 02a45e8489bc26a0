# warp trace encoder, specification limits of release 2.5 at the mission grade
# Release 2.5 is a metal-only change on the routed 2.4 layout. Every limit of the mission grade
# holds, and only metal and via layers may differ from the start database.
include = "signoff/wte.limits.toml"

# base layers, fill included, ports, pins, outline and clock tree are those of 2.4
[frozen]
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# spares only: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# about 100 nets change for some 25 gates and seven registers; the rest is room for the router
[[goal]]
figure = "nets_rerouted"
max = 300
