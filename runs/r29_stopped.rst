Run 29: release attempt of commit 47aa4a5, stopped
==================================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 47aa4a5,
with all 96 SRAM observation flops masked at the at-speed capture pulse. It
was stopped by hand once the layout was built and the stuck-at patterns were
being generated, when run 30 was about to show that masking only the 30 flops
that miss clk_pg's period lifts transition coverage by more than three
points. Nothing after the layout was judged, and no figure of this run is a
release figure.

What it showed before it was stopped:

* The layout built from the RTL on this machine by the whole flow carries
  release 1.8's sums for the final DEF, GDS and netlist
  (``flow/release18.md5``: 8a8e2bc1..., 20010032..., a2f87ac5...).
* ``make ci`` on a clean clone of the same commit, beside it: 27 passed, 0
  failed, 280 s.

The release of 1.9 is run 31.
