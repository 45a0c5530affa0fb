====================
Top clock tree trial
====================

The top was synthesized with ``wdec_slice`` as a black box (26,473 cells,
11,699 flip-flops, 4,828 um2) and taken through floorplan, placement and a
trial clock tree in build/wdec. The slices were represented by an abstract
made from the clock stage of an earlier two-lane slice (222.696 x 223.56 um),
so the die was 523.422 x 484.110 um. Placement with that abstract ended at
-51 ps with the slice paths timed.

The trial tree put the slice clock pins at 305 to 311 ps at SS. The slice
model's own clock path was 221 ps at its shortest and 508 to 562 ps at its
longest, so the insertion to the farthest slice register came to 868 to
874 ps, against the limit of 650 ps. The long paths of the model were those of
the SRAM clock pins hung on distant leaves, which the slice has since
dropped. The tree balanced the top's registers to the model's longest path,
so they spread from 291 to 732 ps, and the port registers lay far from the
mean.

::

   clock trial 1, SS, placement parasitics
   slice clock pins 305 to 311 ps, slice model 221 / 508 to 562 ps
   insertion 868 to 874 ps against 650 ps: missed
   top registers 291 to 732 ps, WNS -128.5 ps, TNS -96.0 ns, hold +0.8 ps

Three things followed. A global route trial on this clock stage was
routable, with the most crowded gcell at 112% at (222, 246) um, at the pin
edge of the north-west slice, and M7 carrying 19% of the 0.55 m of wire. The
early sign-off run with the same abstract at SS, TT and FF passed all five of
its checks, with 19 of 19 constrained groups including the slice paths. In
that run an input delay on ``rst_n`` from the reference register gave a
false -82 ps, so ``rst_n``, which is synchronized inside the block, now has a
maximum delay of one period and no input delay.

A second trial (the same abstract, a die of 523.422 x 484.920 um) went on to
routing. Its clock stage again missed the insertion limit, and its route
ended with no router marker and no wiring fault but with setup still
negative.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Insertion ps
     - WNS ps
     - TNS ps
     - Hold ps
     - Router markers
   * - trial 1, clock
     - 868 to 874
     - -128.5
     - about -96,000
     - +0.8
     - not routed
   * - trial 2, clock
     - 879 to 883
     - -144.2
     - -17,208.9
     - +4.9
     - not routed
   * - trial 2, route
     - (as at clock)
     - -67.8
     - -8,104.7
     - +2.2
     - 0

Sign-off timing on the routed trial 2, with the slices timed from their
Liberty views and not flat, read:

::

   setup/func/SS: -94.7 ps, scan_in[10] to u_slice_nw/scan_in[2], 417 of 24,375 endpoints
   min_period/func/SS: -36.5 ps at u_slice_ne/clk
   hold/func/TT: -87.0 ps, u_slice_sw/tile_full[1] to u_drain.full_flag[1]
   electrical: 21 ports meet logic with no buffer between

None of the top's figures is a measurement of the design as it stands. They
rest on an abstract of an earlier slice whose clock model carried the SRAM
clock paths that the slice no longer has. The routed one-lane slice's
abstract gives a clock path of 179 to 258 ps at SS (slice route 8), but the
top has not yet been run with it, so the insertion of the block is not
measured. The top's flow also has no synthesis of its own yet, because the
synthesis script does not keep the slice a black box, and flat timing across
both levels has not been run.
