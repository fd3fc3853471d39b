# Before global routing

# No pin swaps in the stage's setup repair. On close-4 it exchanged the
# inputs of 82 commutative gates (34 of them XNOR and XOR gates, many in the
# commit lanes' multiply adders). With those swaps one compare point of the
# rtl check's proof needed some 47,000 conflicts, against the 3,000 that
# the check gives it, and the check failed; with the 82 swaps put back on
# the same database it passed. Threshold swaps, sizing and buffers stay.
set ::env(SKIP_PIN_SWAP) 1
