# ==============================================================================
# rc.tcl
# Layer RC calibrated against routed extraction
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Signal layers
# ------------------------------------------------------------------------------
# The platform's capacitances understate long nets against run 08's
# extraction, so they are scaled per layer. scripts/rc_fit.tcl reads each
# sampled net's global-route length by layer and scripts/rc_fit.py fits
# non-negative scales on 4,847 signal nets of 1 fF and more (every 10th net),
# with 1.0 fF rms residual (20% of a net) and the total on nets above 2 fF
# within 0.4%. On run 08's routed database the estimate then gives -75.9 ps
# worst setup slack, against -68.1 ps extracted (-34.0 ps with the platform's
# values).
#
# Resistances stay at the platform's values. Fitted to the extracted network
# sums, they rise 5 to 42% by layer, but the estimate then read -82.5 ps,
# most likely because those sums also hold the vias and pin access, which the
# estimate counts apart.
#
# Every line sets both values, because set_layer_rc sets an omitted one to 0.
# The last column is the scale on the platform's capacitance.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.49913E-01 ;# 0.812
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.88885E-01 ;# 1.227
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.07672E-01 ;# 1.096
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 2.13329E-01 ;# 1.243
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.56266E-01 ;# 0.887
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.32737E-01 ;# 1.583

# Nets under 1 fF still read about 0.1 fF high (extracted 0.70 of the
# estimate), since the estimate adds an M2 wire from each M1 pin to the centre
# of its routing cell. That stub also pulls the M2 scale below 1. A layer
# scale cannot remove it, and a non-negative constant per net fitted to zero.
