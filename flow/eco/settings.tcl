# routing
# The rerouted nets are routed globally on Metal2 and Metal3 only, so that the ECO changes no mask
# above Via2.
# Metal4 and Metal5 carry the grid's straps and the start's long routes.
set eco_signal_layers Metal2-Metal3
