# Chiton-DMD scan shift mode

set mode shift
source constraints/engine.sdc
