# ==============================================================================
# place_opt.tcl
# Setup repair at placement, after the stock slew and capacitance repair
# ==============================================================================

# Placement alone leaves many registers at SDFHx1 driving 20 fF or more of
# wire across unit boundaries (clock-to-output about 160 ps, then an inverter
# with 130 ps of slew), which set the placed worst slack (run 06: -60.3 ps).
# Setup repair here, on placement parasitics and ideal clocks, resizes those
# drivers before detailed placement legalizes them; hold waits for the tree.
# Run 06's placed database needed 53 resized cells (45 of them by Vt) to meet
# setup, in 100 s.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
