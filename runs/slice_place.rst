=======================
Slice placement 1 and 2
=======================

Placement 1 (build/wdec_slice/place, two-lane netlist of 92,428 cells) ended
at -285 ps and -4,704 ns of TNS over 39,335 endpoints. ``test_mode`` was a
free input with the boundary budget, so its tree to the 367 clock-gate test
enables missed by about 230 to 320 ps, and so did ``scan_en`` to its 35,332
scan-enable pins. The repair then judged the clock out of reach and stopped
early, which left the datapath stages at 15 to 23 gates. The list of far-off
RTL paths drawn from this run was wrong on that account.

The fix went into the functional constraints. ``test_mode`` is held at 0 by
case analysis, because it is static in that mode, and ``scan_en``, which stays
free for shift hold repair, has an input delay of 0, because it is held for
many cycles around each shift. Placement 2 ran on the same netlist.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - WNS ps
     - TNS ps
     - Failing ends
     - Hold ps
     - Area um2
     - Utilization
   * - place 1, test controls on the boundary budget
     - -285.3
     - -4,704,131
     - 39,335
     - +1.7
     - 35,124
     - 65.0%
   * - place 2, test controls fixed
     - -8.4
     - -20.4
     - 4
     - +1.8
     - 35,734
     - 66.2%

Worst ends of placement 2, with placement parasitics:

::

   u_tree.g_element[3].u_sum.aligned_significand[20] -> added_total[11]   17 gates   -8.4 ps
   u_tree.g_element[4].u_sum.aligned_distance[0]     -> added_total[14]   20 gates   -2.7 ps
   u_row_math.scale_stage[50] -> u_scale.g_element[4].u_mul.held_product[13]  19 gates  -2.0 ps
   g_queue[7].u_queue.occupied[1] -> u_bank_sched.pick_row[47]            21 gates   -0.8 ps

The four ends lie inside the adder tree, the multiplier and the wavefront
allocator, and were left to the repair of later stages. The shift mode was
not timed in these runs.
