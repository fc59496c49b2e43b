# Layer RC for global-route estimates, after the platform's setRC.tcl. On signoff-12's routed block
# the extraction per um of guide came out higher than the platform's values on M3, M4, M6 and M7 for
# nets of 50 um or more (study rc-1): the detailed routes carry about 2.6 times the V4 and V5 cuts of
# the global routes, and that resistance lands on the layers around them. M2 and M5 read at or
# under the platform's values and keep them, as does every via.
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.658E-01
set_layer_rc -layer M4 -resistance 2.149E-02 -capacitance 2.105E-01
set_layer_rc -layer M6 -resistance 1.555E-02 -capacitance 2.029E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.707E-01
