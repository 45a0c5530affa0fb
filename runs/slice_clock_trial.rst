======================
Slice clock tree trial
======================

The trial trees ran from the mid-edge clock pin on a two-lane netlist with a
16-group window (about 86,900 cells, 27,867 registers, core 221.2 x
222.5 um). The first took the SRAM clock pins off the net before the tree
and hung each on the nearest register leaf afterwards. Most flip-flops near
the banks sit behind clock gates, so the nearest ungated leaves were 60 to
220 um away, and the SRAMs arrived 50 to 240 ps after the registers. Hold
failed at every SRAM input, and repair added about 13,000 hold buffers. With
the chains stitched at placement, 10,873 of the hold buffers sat on scan
inputs, because neighbouring flip-flops hung on different leaves.

The second trial (build/wdec_slice/trial_cts) kept the SRAM clock pins on the
net as sinks of the tree, and stitched the chains again after the tree with
the flip-flops of each leaf net kept together. Every SRAM clock pin then
arrived within the register spread (SS 242 to 276 ps against a register mean
of 261 ps), and the flow keeps both changes.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Insertion SS min / mean / max ps
     - Spread ps
     - WNS ps
     - TNS ps
     - Hold ps
     - Hold buffers
   * - SRAMs hung on leaves, chains by placement
     - 235 / 273 / 515
     - 280
     - -36.5
     - -7,052
     - -43.6
     - 14,287
   * - SRAMs on the tree, chains by leaf
     - 237 / 258 / 272
     - 34.7
     - -6.9
     - -12.9
     - +5.7
     - 633

The two ends left failing were ``code_valid`` to the enable of the code
input clock gate (-6.9 ps) and the last flop of chain 7 to ``scan_out[7]``
(-6.0 ps). At FF only the mean insertion was read (175 ps in the first
trial, 169.5 ps in the second). Neither trial was routed, and the netlist is
no longer built.
