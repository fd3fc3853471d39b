place-6: placement with slew and capacitance margins and scan port buffers
==========================================================================

The frozen RTL (commit cf2cbce) placed again with two flow changes and no
change to the RTL, the synthesis or the floorplan:

- `SLEW_MARGIN = 20` and `CAP_MARGIN = 20` (flow/config.mk), so that the
  flow's slew and capacitance repair at placement and global route aims at
  80% of the limits. In place-5 the worst path began at a carry-save product
  flop of a commit multiplier lane driving 24.7 fF at a 312 ps slew, under
  the 320 ps limit and so left alone, and route-2's extraction read 240 pins
  over the limit.
- Port buffers on the scan ports (flow/scan_stitch.tcl). The flow buffers
  ports before the chains are stitched, when scan_in is unread and scan_out
  tied low, so five scan ports of route-2 met logic with no buffer. The
  stitch now puts a BUFx2 behind each scan_in and a BUFx4 before each
  scan_out, at the port, and removes the tie and the stale port buffer.

The run reused place-5's synthesis and floorplan databases, whose inputs
are unchanged, and ran placement at 4 threads (snapshot of the working tree
at the commit that adds this record).

From `make timing-place`::

   timing: setup WNS -37.6 ps, TNS -4072.1 ps, 291 failing endpoints (slow)
   timing: hold WNS 14.5 ps (fast, before the clock tree)
   timing:   u_commit            124 endpoints, worst    -37.6 ps
   timing:   u_predict           110 endpoints, worst    -34.5 ps
   timing:   u_store              57 endpoints, worst    -24.1 ps
   timing:      -37.6 ps  u_commit.u_datapath.lane[0].u_multiply.product_carry[21]
                          -> u_commit.u_datapath.u_isqrt.radicand_bits_copy[1]
   timing:      -34.5 ps  u_predict.s1_time_j[0] -> u_predict.s2_multiplier[35]
   timing:      -24.1 ps  u_mesh_port.req_op[0] -> u_store.forward_state[110]

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5
     - place-6
   * - Setup WNS at SS, no clock tree
     - -63.2 ps
     - -37.6 ps
   * - Setup TNS, failing endpoints
     - -4.8 ns, 300
     - -4.1 ns, 291
   * - Hold WNS at FF, no clock tree
     - +0.3 ps
     - +14.5 ps
   * - Instances after the placement repair
     - 136,875
     - 136,967
   * - SLVT share as placed
     - 6.4%
     - 6.4%
   * - Scan chains
     - 987 to 988 flops
     - 987 to 988 flops

The slow-corner slack is now above the -56 ps aim (5% of the period). The
placement repair itself changed little (64 buffers and 3 resized cells,
against 38 buffers in place-5); the rest of the gain comes from the timing
driven global placement, whose trial repairs use the same margins, and part
of it may be the variation of any new placement rather than the margins.
The failing endpoints are spread as before over the commit datapath, the
prediction unit and the store's forwarding registers.

`make check-floorplan` passed every item (54.0% at synthesis, 57.2% as
placed, pins, notch, macros, 16 chains of 987 to 988 flops with clean ends
and crossings), `make vt-share` gave 6.4% SLVT, and `make early`
(`signoff run --early` on the placed database) passed lock, placement,
exceptions, constrained and sdc.

This placement has not been taken through the clock tree and routing here;
route-2, the GDS that the sign-off runs judge, comes from place-5's flow.
