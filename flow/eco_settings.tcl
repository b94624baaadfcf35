# Settings of the metal fix

# TopMetal1 and TopMetal2 keep their shapes, and with them the power grid's
# straps, so rerouted nets stay on Metal2 to Metal5.
set eco_signal_layers Metal2-Metal5
set eco_held_layers {TopMetal1 TopMetal2}
set eco_clock_layers Metal4-Metal5
set eco_top_layer Metal5
set eco_pin_room 0.0
set eco_wire_detour 50.0
# Liberty bounds a pin to eight loads, also in the clock and reset trees
set eco_leaf_fanout 8
