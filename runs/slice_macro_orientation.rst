=======================
Slice macro orientation
=======================

On the one-lane netlist the first floorplan had every bank in R0 or MY and
the tile SRAMs in R0. The trial global route (build/wdec_slice/trial_grt)
missed by 41.8 ps. The worst paths were the drain pins to the tile SRAMs
(``drain_row``, ``drain_buffer`` and ``drain_read`` at -39, -19 and -7 ps),
with the address and enable pins at the north end of each tile SRAM, and
``read_buffer`` to ``row_data`` (-42 ps).

The second floorplan (build/trial_r0_root) flips the south bank row (R180
and MX), so both rows have their read data at the middle channel, and flips
the tile SRAMs (MX), so their address and enable pins sit at their south
ends, near the drain pins. The pin edges still face each other across 14 um.

.. list-table:: Before and after (netlists of 24,178 and 24,152 um2)
   :header-rows: 1

   * - Floorplan
     - Place WNS / TNS ps
     - Clock WNS / TNS ps
     - Global route WNS / TNS ps
   * - all R0 and MY, tiles R0
     - +11.7 / 0
     - -26.2 / -30.5
     - -41.8 / -1,469
   * - south row flipped, tiles MX
     - -7.8 / -31.7
     - +2.9 / 0
     - -33.1 / -210

The remaining miss at global route was ``book_data`` through a hold cell
that the port buffering had chosen (-33 ps). The hold cells are now freed
only just before hold repair in the clock stage, so port buffers and setup
repair never choose them. Placement timing was worse in the second floorplan
(-7.8 ps) and was not analysed further. The two
netlists were taken a minute apart, so the comparison carries a small
difference of netlist.
