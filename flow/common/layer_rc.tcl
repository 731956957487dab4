# ============================================================================
# layer_rc.tcl
# Wire resistance and capacitance per layer, both levels
# ============================================================================

# Resistance in kilohm per um and capacitance in fF per um at the slow corner.
# M1 to M7 follow the platform's correlation figures. M8 and M9 carry power
# only; their resistance is that of the extraction rules, because the
# platform leaves it at zero and power-grid analysis then stops.

#               layer        resistance             capacitance
set_layer_rc    -layer M1    -resistance 7.04175e-2 -capacitance 1e-10
set_layer_rc    -layer M2    -resistance 4.62311e-2 -capacitance 1.84542e-1
set_layer_rc    -layer M3    -resistance 3.63251e-2 -capacitance 1.53955e-1
set_layer_rc    -layer M4    -resistance 2.03083e-2 -capacitance 1.89434e-1
set_layer_rc    -layer M5    -resistance 1.93005e-2 -capacitance 1.71593e-1
set_layer_rc    -layer M6    -resistance 1.18619e-2 -capacitance 1.76146e-1
set_layer_rc    -layer M7    -resistance 1.25311e-2 -capacitance 1.47030e-1
set_layer_rc    -layer M8    -resistance 8.4e-3
set_layer_rc    -layer M9    -resistance 8.9e-3

#               via          resistance
set_layer_rc    -via V1      -resistance 1.72e-2
set_layer_rc    -via V2      -resistance 1.72e-2
set_layer_rc    -via V3      -resistance 1.72e-2
set_layer_rc    -via V4      -resistance 1.18e-2
set_layer_rc    -via V5      -resistance 1.18e-2
set_layer_rc    -via V6      -resistance 8.2e-3
set_layer_rc    -via V7      -resistance 8.2e-3
set_layer_rc    -via V8      -resistance 6.3e-3

# Signals mostly run on M2 to M4. Clock trees are routed from M4 up, so
# their estimate takes M5 instead of the platform's far higher average.
set_wire_rc -signal -layers {M2 M3 M4}
set_wire_rc -clock  -layer  M5
