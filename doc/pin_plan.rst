=====================
Puckrel-WDEC pin plan
=====================

The block has pins on two edges only. Every input port, with the ready and
acknowledge outputs that belong to it, stands on the south edge, where the NoC
and the register host connect. The weight port stands on the north edge, where
the matrix engine abuts. The east and west edges, where other clusters abut,
carry no pins. Both windows are centred on the spine, because the spine
carries the vertical buses on M3, M5 and M7, and a horizontal run outside it
has only M2, M4 and M6. The one exception is ``clk``, which stands at the west
end of the south edge, where the cluster clock spine ends.

The south window is ordered by the slices that each port feeds. The code bits
of groups 0 to 3 (``code_data[127:0]``) go to the west slices and stand west of
the spine's centre line, and the bits of groups 4 to 7 stand east of it. The
scan chains of the west slices (0 to 15) stand at the west end of the window
and those of the east slices (16 to 31) at the east end. The codebook and
register ports, the reset and test pins and the top's own chains (32 to 35)
lie in the middle, beside their input registers in the spine. On the north
edge, groups 0 to 3 of ``weight_data`` (bits 511 to 0) stand west of the three
handshake pins and groups 4 to 7 east of them, so each half of the row leaves
on the side of the slices that decoded it. The pins alternate between M5 and
M7 from one pin to the next.

Every slice pin is on the slice's spine edge, on M4. From south to north the
edge holds scan and reset, codebook writes, codes, the clock at mid-edge,
status and drain control, and the 256-bit row output. One slice layout serves
all four places. The west slices are placed as drawn (R0), and the east slices
are mirrored about the vertical axis (MY). The mirror moves the pins to the
west edge, which faces the spine, and keeps every pin at its height, so the
order from south to north is the same in all four instances, and you can read
one slice pin table for every instance. A turn by 180 degrees (R180) or a
mirror about the horizontal axis (MX) would reverse the order.

The two-lane derivative (``wdec_slice_two_lane`` and ``wdec_two_lane``) keeps
this plan on its larger slice and die, with one change in the slice. Its tile
SRAMs stand in the northeast either side of a gap, with their address ends
facing it, and status and drain control move up the spine edge to that gap,
so the row output stands on both sides of them. The other groups keep their
order, with the clock at mid-edge. The mirror still keeps every pin at its
height, so one slice plan again serves all four places.

The tables below are written from the routed layouts by ``make pin-plan``.
Run it again whenever the top or the slice is laid out anew, and set
``PIN_PLAN_RUN`` to the run's name in the run table, so that the heading
names it. The script reads the top's final DEF, the routed slice's DEF, the
kit's LEFs and the slice abstract. It fails when a pin of the abstract differs
from the routed slice, when a slice pin group is split along the edge, or when
a placed slice does not have its pins on the spine edge in the slice's order.
``make pin-plan-bad`` shows it failing on a top whose south-east slice is
turned by 180 degrees (``tests/cases/pin_plan_slice_turned.def``).

``make pin-plan-two-lane`` writes the derivative's tables under Two-lane
derivative, after the release's, from the final DEF of ``wdec_two_lane`` and
the routed DEF and abstract of ``wdec_slice_two_lane``. Set
``PIN_PLAN_TWO_LANE_RUN`` to name its run. Each of the two targets rewrites
only its own tables. The derivative's checks are the release's, except that
the row output may stand on both sides of status and drain control.
``make pin-plan-two-lane-bad`` shows the script failing on a two-lane top
whose north-east slice is turned by 180 degrees
(``tests/cases/pin_plan_two_lane_slice_turned.def``), and the release's checks
failing on the two-lane slice.

Positions are the centres of the pins in um from the lower-left corner of the
die, or of the slice outline in the slice tables.

.. The sections below are written by scripts/pin_plan.py. Edit the text above this line only.

These tables were written by ``scripts/pin_plan.py`` (``make pin-plan``) from top run 7 and slice
route 13. It read:

* the top, ``build/wdec/eco/eco.def`` of 2026-12-25 09:40 UTC (sha256 b058076c5746), which sign-off
  last read in ``build/signoff/wdec_run7``,
* the slice, ``build/wdec_slice/route/route.def`` of 2026-12-25 09:30 UTC (sha256 155f4e22873a),
  which sign-off last read in ``build/signoff/slice_run15``,
* the LEFs ``/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef``,
  ``/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef``,
  ``/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef``,
  ``/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef``,
  ``/opt/orfs/flow/platforms/asap7/lef/fakeram_256x128.lef``,
  ``/opt/orfs/flow/platforms/asap7/lef/fakeram7_64x256.lef``,
  ``build/wdec_slice/abstract/wdec_slice.lef``.

Top ports
=========

The die is 470.718 x 433.080 um. The spine runs from x = 196.344 to 274.374 um between the slices,
so its centre line is at x = 235.359 um. The table counts the signal ports on each edge.

=====  =====  =======  =======  ========  ======================
Edge   Ports  From um  To um    Width um  Layers
=====  =====  =======  =======  ========  ======================
south  551    2.512    285.328  282.816   M5 and M7, alternating
north  1027   157.356  313.356  156.000   M5 and M7, alternating
west   0
east   0
=====  =====  =======  =======  ========  ======================

Windows
-------

The table gives the span of each interface's pins along its edge. Positions are the centres of the
pins, along the edge (x on the south and north edges).

=========  =====  =====  =======  =======  ====================
Interface  Edge   Ports  From um  To um    Centre from spine um
=========  =====  =====  =======  =======  ====================
clock      south  1      2.512    2.512    -232.847
scan       south  74     185.340  285.328  -0.025
code       south  259    191.196  279.504  -0.009
codebook   south  141    215.056  240.528  -7.567
register   south  75     240.732  254.220  +12.117
reset      south  1      254.416  254.416  +19.057
weight     north  1027   157.356  313.356  -0.003
=========  =====  =====  =======  =======  ====================

Port rows
---------

The rows follow each edge from west to east. A bus row gives the position of its first and last bit
and the step between neighbouring bits. Where two layers alternate, the pins of one layer stand two
steps apart.

==================================  =========  ======  =====  ======================  ====  ========  =======  ==============
Ports                               Interface  Dir     Edge   Layer                   Bits  First um  Last um  Step um
==================================  =========  ======  =====  ======================  ====  ========  =======  ==============
``clk``                             clock      input   south  M7                      1     2.512
``scan_in[0]`` to ``[15]``          scan       input   south  M5 and M7, alternating  16    185.340   188.112  0.140 to 0.212
``scan_out[0]`` to ``[15]``         scan       output  south  M5 and M7, alternating  16    188.268   190.992  0.140 to 0.220
``code_data[0]`` to ``[127]``       code       input   south  M5 and M7, alternating  128   191.196   214.352  0.132 to 0.228
``code_valid``                      code       input   south  M5                      1     214.524
``code_last``                       code       input   south  M7                      1     214.672
``code_ready``                      code       output  south  M5                      1     214.860
``book_data[0]`` to ``[63]``        codebook   input   south  M5 and M7, alternating  64    215.056   226.524  0.132 to 0.228
``book_valid``                      codebook   input   south  M7                      1     226.704
``book_addr[0]`` to ``[10]``        codebook   input   south  M5 and M7, alternating  11    226.908   228.732  0.156 to 0.220
``book_ready``                      codebook   output  south  M7                      1     228.880
``book_data[64]`` to ``[127]``      codebook   input   south  M5 and M7, alternating  64    229.068   240.528  0.132 to 0.228
``reg_req``                         register   input   south  M5                      1     240.732
``reg_write``                       register   input   south  M7                      1     240.912
``reg_addr[0]`` to ``[7]``          register   input   south  M5 and M7, alternating  8     241.116   242.384  0.156 to 0.220
``reg_wdata[0]`` to ``[31]``        register   input   south  M5 and M7, alternating  32    242.556   248.208  0.140 to 0.220
``reg_ack``                         register   output  south  M5                      1     248.364
``reg_rdata[0]`` to ``[31]``        register   output  south  M5 and M7, alternating  32    248.592   254.220  0.132 to 0.228
``rst_n``                           reset      input   south  M7                      1     254.416
``scan_en``                         scan       input   south  M5                      1     254.556
``test_mode``                       scan       input   south  M7                      1     254.736
``scan_in[32]`` to ``[35]``         scan       input   south  M5 and M7, alternating  4     254.940   255.504  0.180 to 0.204
``scan_out[32]`` to ``[35]``        scan       output  south  M5 and M7, alternating  4     255.660   256.208  0.164 to 0.220
``code_data[128]`` to ``[255]``     code       input   south  M5 and M7, alternating  128   256.380   279.504  0.132 to 0.236
``scan_in[16]`` to ``[31]``         scan       input   south  M5 and M7, alternating  16    279.708   282.448  0.148 to 0.220
``scan_out[16]`` to ``[31]``        scan       output  south  M5 and M7, alternating  16    282.636   285.328  0.140 to 0.220
``weight_data[0]`` to ``[511]``     weight     output  north  M5 and M7, alternating  512   157.356   235.024  0.100 to 0.204
``weight_valid``                    weight     output  north  M5                      1     235.212
``weight_last``                     weight     output  north  M7                      1     235.344
``weight_ready``                    weight     input   north  M5                      1     235.500
``weight_data[512]`` to ``[1023]``  weight     output  north  M5 and M7, alternating  512   235.664   313.356  0.100 to 0.204
==================================  =========  ======  =====  ======================  ====  ========  =======  ==============

The pin layers are vertical, with track pitches of M5 0.048 um, M7 0.064 um.
The supply port ``VDD`` has pin shapes on M9 (222), M2 (84), M1 (84), M8 (78) and M6 (6).
The supply port ``VSS`` has pin shapes on M9 (225), M2 (88), M1 (88), M8 (76) and M6 (6).

Slice pins
==========

The slice outline is 196.344 x 197.640 um. All 514 signal pins are on its east edge in R0. The
groups follow each other from south to north.

=====  ================  ====  =====  =========  =======  ==============
Order  Group             Pins  Layer  From y um  To y um  Step um
=====  ================  ====  =====  =========  =======  ==============
1      scan and reset    19    M4     1.740      8.748    0.384 to 0.432
2      codebook writes   141   M4     9.132      63.804   0.384 to 0.432
3      codes             84    M4     64.236     96.636   0.384 to 0.432
4      clock             1     M4     98.844     98.844
5      status and drain  12    M4     101.004    104.892  0.336 to 0.384
6      row output        257   M4     105.228    195.900  0.336 to 0.384
=====  ================  ====  =====  =========  =======  ==============

The rows of each group, from south to north:

=============================  ================  ======  =====  ====  ==========  =========  ==============
Pins                           Group             Dir     Layer  Bits  First y um  Last y um  Step um
=============================  ================  ======  =====  ====  ==========  =========  ==============
``rst_n``                      scan and reset    input   M4     1     1.740
``scan_en``                    scan and reset    input   M4     1     2.124
``test_mode``                  scan and reset    input   M4     1     2.508
``scan_in[0]`` to ``[7]``      scan and reset    input   M4     8     2.892       5.628      0.384 to 0.432
``scan_out[0]`` to ``[7]``     scan and reset    output  M4     8     6.012       8.748      0.384 to 0.432
``book_valid``                 codebook writes   input   M4     1     9.132
``book_addr[0]`` to ``[10]``   codebook writes   input   M4     11    9.564       13.452     0.384 to 0.432
``book_data[0]`` to ``[127]``  codebook writes   input   M4     128   13.836      63.420     0.384 to 0.432
``book_credit``                codebook writes   output  M4     1     63.804
``code_valid``                 codes             input   M4     1     64.236
``code_last``                  codes             input   M4     1     64.620
``code_set``                   codes             input   M4     1     65.004
``code_scale[0]`` to ``[15]``  codes             input   M4     16    65.388      71.244     0.384 to 0.432
``code_index[0]`` to ``[63]``  codes             input   M4     64    71.628      96.252     0.384 to 0.432
``code_credit``                codes             output  M4     1     96.636
``clk``                        clock             input   M4     1     98.844
``tile_full[0]`` to ``[1]``    status and drain  output  M4     2     101.004     101.340    0.336
``stat_conflict``              status and drain  output  M4     1     101.724
``drain_release``              status and drain  input   M4     1     102.060
``drain_read``                 status and drain  input   M4     1     102.396
``drain_buffer``               status and drain  input   M4     1     102.780
``drain_row[0]`` to ``[5]``    status and drain  input   M4     6     103.116     104.892    0.336 to 0.384
``row_valid``                  row output        output  M4     1     105.228
``row_data[0]`` to ``[255]``   row output        output  M4     256   105.612     195.900    0.336 to 0.384
=============================  ================  ======  =====  ====  ==========  =========  ==============

The abstract has 295 pin shapes of ``VDD`` on M6 and 296 pin shapes of ``VSS`` on M6, and it
obstructs M1, M2, M3, M4, M5 and M6 over the whole outline. Every signal pin of the abstract matches
the routed slice in layer and shape.

Both orientations
=================

Each slice instance is placed with its pins on the edge that faces the spine. The mirror about the
vertical axis (MY) moves the pins from the east edge to the west edge and keeps their heights, so
the order from south to north is the same in every instance.

==============  ===========  ================  ==========  =========  ==================  =========  =================  =====  ===================
Instance        Orientation  Origin um         Spine edge  Edge x um  Pins y um           Southmost  Northmost          Order  On the top's tracks
==============  ===========  ================  ==========  =========  ==================  =========  =================  =====  ===================
``u_slice_ne``  MY           274.374, 220.320  west        274.374    222.060 to 416.220  ``rst_n``  ``row_data[255]``  same   514 of 514
``u_slice_nw``  R0           0.000, 220.320    east        196.344    222.060 to 416.220  ``rst_n``  ``row_data[255]``  same   514 of 514
``u_slice_se``  MY           274.374, 10.800   west        274.374    12.540 to 206.700   ``rst_n``  ``row_data[255]``  same   514 of 514
``u_slice_sw``  R0           0.000, 10.800     east        196.344    12.540 to 206.700   ``rst_n``  ``row_data[255]``  same   514 of 514
==============  ===========  ================  ==========  =========  ==================  =========  =================  =====  ===================

In every instance the 514 pins stand on the spine edge in the slice's own order from south to north.

.. The sections below are written by scripts/pin_plan.py --configuration two-lane.

Two-lane derivative
===================

These tables were written by ``scripts/pin_plan.py`` (``make pin-plan-two-lane``) from two-lane
closure layouts at commit fbd88fc (slice GDS b99a6278, top GDS 8fd1129c). It read:

* the top, ``build/wdec_two_lane/eco/eco.def`` of 2026-12-26 03:08 UTC (sha256 1244fb5bdf11), which
  sign-off last read in ``build/signoff/wdec_two_lane``,
* the slice, ``build/wdec_slice_two_lane/route/route.def`` of 2026-12-26 01:23 UTC (sha256
  91f20f0c3977), which sign-off last read in ``build/signoff/tl_slice_drc_seed8``,
* the LEFs ``/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef``,
  ``/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef``,
  ``/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef``,
  ``/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef``,
  ``/opt/orfs/flow/platforms/asap7/lef/fakeram_256x128.lef``,
  ``/opt/orfs/flow/platforms/asap7/lef/fakeram7_64x256.lef``,
  ``build/wdec_slice_two_lane/abstract/wdec_slice.lef``.

Top ports
---------

The die is 536.382 x 497.880 um. The spine runs from x = 229.176 to 307.206 um between the slices,
so its centre line is at x = 268.191 um. The table counts the signal ports on each edge.

=====  =====  =======  =======  ========  ======================
Edge   Ports  From um  To um    Width um  Layers
=====  =====  =======  =======  ========  ======================
south  551    2.512    318.160  315.648   M5 and M7, alternating
north  1027   190.188  346.188  156.000   M5 and M7, alternating
west   0
east   0
=====  =====  =======  =======  ========  ======================

Windows
~~~~~~~

The table gives the span of each interface's pins along its edge. Positions are the centres of the
pins, along the edge (x on the south and north edges).

=========  =====  =====  =======  =======  ====================
Interface  Edge   Ports  From um  To um    Centre from spine um
=========  =====  =====  =======  =======  ====================
clock      south  1      2.512    2.512    -265.679
scan       south  74     218.172  318.160  -0.025
code       south  259    224.028  312.336  -0.009
codebook   south  141    247.888  273.360  -7.567
register   south  75     273.564  287.052  +12.117
reset      south  1      287.248  287.248  +19.057
weight     north  1027   190.188  346.188  -0.003
=========  =====  =====  =======  =======  ====================

Port rows
~~~~~~~~~

The rows follow each edge from west to east. A bus row gives the position of its first and last bit
and the step between neighbouring bits. Where two layers alternate, the pins of one layer stand two
steps apart.

==================================  =========  ======  =====  ======================  ====  ========  =======  ==============
Ports                               Interface  Dir     Edge   Layer                   Bits  First um  Last um  Step um
==================================  =========  ======  =====  ======================  ====  ========  =======  ==============
``clk``                             clock      input   south  M7                      1     2.512
``scan_in[0]`` to ``[15]``          scan       input   south  M5 and M7, alternating  16    218.172   220.944  0.140 to 0.212
``scan_out[0]`` to ``[15]``         scan       output  south  M5 and M7, alternating  16    221.100   223.824  0.140 to 0.220
``code_data[0]`` to ``[127]``       code       input   south  M5 and M7, alternating  128   224.028   247.184  0.132 to 0.228
``code_valid``                      code       input   south  M5                      1     247.356
``code_last``                       code       input   south  M7                      1     247.504
``code_ready``                      code       output  south  M5                      1     247.692
``book_data[0]`` to ``[63]``        codebook   input   south  M5 and M7, alternating  64    247.888   259.356  0.132 to 0.228
``book_valid``                      codebook   input   south  M7                      1     259.536
``book_addr[0]`` to ``[10]``        codebook   input   south  M5 and M7, alternating  11    259.740   261.564  0.156 to 0.220
``book_ready``                      codebook   output  south  M7                      1     261.712
``book_data[64]`` to ``[127]``      codebook   input   south  M5 and M7, alternating  64    261.900   273.360  0.132 to 0.228
``reg_req``                         register   input   south  M5                      1     273.564
``reg_write``                       register   input   south  M7                      1     273.744
``reg_addr[0]`` to ``[7]``          register   input   south  M5 and M7, alternating  8     273.948   275.216  0.156 to 0.220
``reg_wdata[0]`` to ``[31]``        register   input   south  M5 and M7, alternating  32    275.388   281.040  0.140 to 0.220
``reg_ack``                         register   output  south  M5                      1     281.196
``reg_rdata[0]`` to ``[31]``        register   output  south  M5 and M7, alternating  32    281.424   287.052  0.132 to 0.228
``rst_n``                           reset      input   south  M7                      1     287.248
``scan_en``                         scan       input   south  M5                      1     287.388
``test_mode``                       scan       input   south  M7                      1     287.568
``scan_in[32]`` to ``[35]``         scan       input   south  M5 and M7, alternating  4     287.772   288.336  0.180 to 0.204
``scan_out[32]`` to ``[35]``        scan       output  south  M5 and M7, alternating  4     288.492   289.040  0.164 to 0.220
``code_data[128]`` to ``[255]``     code       input   south  M5 and M7, alternating  128   289.212   312.336  0.132 to 0.236
``scan_in[16]`` to ``[31]``         scan       input   south  M5 and M7, alternating  16    312.540   315.280  0.148 to 0.220
``scan_out[16]`` to ``[31]``        scan       output  south  M5 and M7, alternating  16    315.468   318.160  0.140 to 0.220
``weight_data[0]`` to ``[511]``     weight     output  north  M5 and M7, alternating  512   190.188   267.856  0.100 to 0.204
``weight_valid``                    weight     output  north  M5                      1     268.044
``weight_last``                     weight     output  north  M7                      1     268.176
``weight_ready``                    weight     input   north  M5                      1     268.332
``weight_data[512]`` to ``[1023]``  weight     output  north  M5 and M7, alternating  512   268.496   346.188  0.100 to 0.204
==================================  =========  ======  =====  ======================  ====  ========  =======  ==============

The pin layers are vertical, with track pitches of M5 0.048 um, M7 0.064 um.
The supply port ``VDD`` has pin shapes on M9 (255), M8 (90), M2 (84), M1 (84) and M6 (6).
The supply port ``VSS`` has pin shapes on M9 (255), M8 (88), M2 (88), M1 (88) and M6 (6).

Slice pins
----------

The slice outline is 229.176 x 230.040 um. All 514 signal pins are on its east edge in R0. The
groups follow each other from south to north. The status and drain group stands inside the row
output group, with 147 of its 257 pins below and 110 above.

=====  ================  ====  =====  =========  =======  ==============
Order  Group             Pins  Layer  From y um  To y um  Step um
=====  ================  ====  =====  =========  =======  ==============
1      scan and reset    19    M4     1.788      9.996    0.432 to 0.480
2      codebook writes   141   M4     10.428     74.412   0.432 to 0.480
3      codes             84    M4     74.892     112.812  0.432 to 0.480
4      clock             1     M4     115.020    115.020
5      row output        147   M4     117.228    177.756  0.384 to 0.432
6      status and drain  12    M4     178.140    182.700  0.384 to 0.432
7      row output        110   M4     183.132    228.300  0.384 to 0.432
=====  ================  ====  =====  =========  =======  ==============

The rows of each group, from south to north:

==============================  ================  ======  =====  ====  ==========  =========  ==============
Pins                            Group             Dir     Layer  Bits  First y um  Last y um  Step um
==============================  ================  ======  =====  ====  ==========  =========  ==============
``rst_n``                       scan and reset    input   M4     1     1.788
``scan_en``                     scan and reset    input   M4     1     2.220
``test_mode``                   scan and reset    input   M4     1     2.700
``scan_in[0]`` to ``[7]``       scan and reset    input   M4     8     3.132       6.348      0.432 to 0.480
``scan_out[0]`` to ``[7]``      scan and reset    output  M4     8     6.780       9.996      0.432 to 0.480
``book_valid``                  codebook writes   input   M4     1     10.428
``book_addr[0]`` to ``[10]``    codebook writes   input   M4     11    10.908      15.468     0.432 to 0.480
``book_data[0]`` to ``[127]``   codebook writes   input   M4     128   15.948      73.980     0.432 to 0.480
``book_credit``                 codebook writes   output  M4     1     74.412
``code_valid``                  codes             input   M4     1     74.892
``code_last``                   codes             input   M4     1     75.324
``code_set``                    codes             input   M4     1     75.804
``code_scale[0]`` to ``[15]``   codes             input   M4     16    76.236      83.100     0.432 to 0.480
``code_index[0]`` to ``[63]``   codes             input   M4     64    83.532      112.332    0.432 to 0.480
``code_credit``                 codes             output  M4     1     112.812
``clk``                         clock             input   M4     1     115.020
``row_valid``                   row output        output  M4     1     117.228
``row_data[0]`` to ``[145]``    row output        output  M4     146   117.660     177.756    0.384 to 0.432
``tile_full[0]`` to ``[1]``     status and drain  output  M4     2     178.140     178.572    0.432
``stat_conflict``               status and drain  output  M4     1     178.956
``drain_release``               status and drain  input   M4     1     179.388
``drain_read``                  status and drain  input   M4     1     179.820
``drain_buffer``                status and drain  input   M4     1     180.204
``drain_row[0]`` to ``[5]``     status and drain  input   M4     6     180.636     182.700    0.384 to 0.432
``row_data[146]`` to ``[255]``  row output        output  M4     110   183.132     228.300    0.384 to 0.432
==============================  ================  ======  =====  ====  ==========  =========  ==============

The abstract has 344 pin shapes of ``VDD`` on M6 and 344 pin shapes of ``VSS`` on M6, and it
obstructs M1, M2, M3, M4, M5 and M6 over the whole outline. Every signal pin of the abstract matches
the routed slice in layer and shape.

Both orientations
-----------------

Each slice instance is placed with its pins on the edge that faces the spine. The mirror about the
vertical axis (MY) moves the pins from the east edge to the west edge and keeps their heights, so
the order from south to north is the same in every instance.

==============  ===========  ================  ==========  =========  ==================  =========  =================  =====  ===================
Instance        Orientation  Origin um         Spine edge  Edge x um  Pins y um           Southmost  Northmost          Order  On the top's tracks
==============  ===========  ================  ==========  =========  ==================  =========  =================  =====  ===================
``u_slice_ne``  MY           307.206, 252.720  west        307.206    254.508 to 481.020  ``rst_n``  ``row_data[255]``  same   514 of 514
``u_slice_nw``  R0           0.000, 252.720    east        229.176    254.508 to 481.020  ``rst_n``  ``row_data[255]``  same   514 of 514
``u_slice_se``  MY           307.206, 10.800   west        307.206    12.588 to 239.100   ``rst_n``  ``row_data[255]``  same   514 of 514
``u_slice_sw``  R0           0.000, 10.800     east        229.176    12.588 to 239.100   ``rst_n``  ``row_data[255]``  same   514 of 514
==============  ===========  ================  ==========  =========  ==================  =========  =================  =====  ===================

In every instance the 514 pins stand on the spine edge in the slice's own order from south to north.
