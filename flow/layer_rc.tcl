# ----------------------------------------------------------------------------
# layer_rc.tcl  Wire RC fitted to the slow-corner extraction
# ----------------------------------------------------------------------------

# Metal2 to Metal5 and Via1 to Via4 are a least-squares fit of the routed
# length and via count of every net to the sign-off extraction at
# 1.08 V, 125 C (scripts/rc_correlation.tcl). The capacitance includes the
# slow corner's 12 % scaling. Metal1 carries no routed length to fit, so it
# keeps the platform's values.

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1.00000E-10
set_layer_rc -layer Metal2 -resistance 4.39445E-04 -capacitance 1.40377E-04
set_layer_rc -layer Metal3 -resistance 4.41845E-04 -capacitance 1.99121E-04
set_layer_rc -layer Metal4 -resistance 4.36403E-04 -capacitance 1.83462E-04
set_layer_rc -layer Metal5 -resistance 4.38801E-04 -capacitance 2.14511E-04

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
set_layer_rc -via Via1    -resistance 2.00E-02
set_layer_rc -via Via2    -resistance 2.00E-02
set_layer_rc -via Via3    -resistance 2.00E-02
set_layer_rc -via Via4    -resistance 2.00E-02
set_layer_rc -via TopVia1 -resistance 4.00E-04
set_layer_rc -via TopVia2 -resistance 2.20E-04

# ----------------------------------------------------------------------------
# Placement estimate
# ----------------------------------------------------------------------------
# Per um of Steiner length, so the usual detour and the vias are included.
set_wire_rc -signal -resistance 1.33142E-03 -capacitance 2.06508E-04
set_wire_rc -clock  -resistance 1.89985E-03 -capacitance 1.70461E-04
