# Chiton-DMD scan shift mode

# Both clocks come from one tester source at 10 ns and are timed together,
# so the chains' crossings through the lockup latches are checked both ways.
set mode shift
source constraints/engine.sdc
