# Keep every register of the RTL as a flop of its own
#
# Sourced by the flow's synthesis right after it reads the RTL. Registers
# whose outputs nothing reads are removed first; every other register is
# marked keep, so that synthesis neither merges two registers that load
# the same value nor removes one that holds a constant. Each register of
# the RTL then has a flop of its own, under its own name, and the sign-off
# rtl check pairs all of them by name. Without it, synthesis merged 17
# bits of the commit unit's event time into the head entry's time bits
# (and about 200 other flops alike), the check had to pair those by their
# behaviour, and in release-1.1-rc1 it lost that pairing and reported
# 3,340 registers as differing.
yosys proc -norom
yosys opt_clean
foreach type {dff adff aldff dffsr dffe adffe aldffe dffsre sdff sdffe sdffce dlatch adlatch dlatchsr} {
  yosys setattr -set keep 1 "t:\$$type"
}
