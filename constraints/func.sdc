# Chiton-DMD functional mode

set mode func
source constraints/engine.sdc
