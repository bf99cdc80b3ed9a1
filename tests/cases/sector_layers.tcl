# routing layers of a small test block
set ::routing_layers {-signal M2-M6 -clock M4-M6}
