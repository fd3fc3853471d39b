# Chiton-DMD memory BIST mode

set mode bist
source constraints/engine.sdc
