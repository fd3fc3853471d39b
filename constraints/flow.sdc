# Chiton-DMD flow constraints

# The flow times the functional clocks with scan_enable and test_mode left
# free, so that shift and test paths are repaired as well.
set mode flow
source constraints/engine.sdc
