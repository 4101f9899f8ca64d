# ==============================================================================
# gyula_scu.sdc
# Flow constraints, functional mode with scan_en free
# ==============================================================================

# Leaving scan_en free times the shift paths at the core period, so the flow
# repairs their hold. Sign-off holds scan_en at 0 or 1 by mode.
set scan_en_free 1
source $::env(SCU_ROOT)/constraints/func.sdc
