# Before global routing

# No pin swaps in the stage's setup repair. On close-4 it swapped the inputs
# of 82 commutative gates, most of them XNOR and XOR gates of the commit
# lanes' multiply adders; with those swaps one compare point of the rtl
# check's proof needed some 47,000 conflicts, against the 3,000 that the
# check gives it, and the check failed. With the 82 swaps put back on the
# same database it passed. Threshold swaps, sizing and buffers stay.
set ::env(SKIP_PIN_SWAP) 1
