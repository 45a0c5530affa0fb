=========================
Puckrel-WDEC interface
=========================

The block ``wdec`` has one clock, one reset, three valid/ready ports, a
four-phase register port and the scan ports. Every port is synchronous to the
rising edge of ``clk``. The formats of the words on the code, codebook and
weight ports, the arithmetic and the latency are given in the specification
(sections Data formats, Arithmetic and Pipeline and latency).

Ports
=====

=================  =====  =====  =====  ============================================
Port               Dir    Width  Edge   Function
=================  =====  =====  =====  ============================================
``clk``            in     1      south  the only clock, 709 ps, within 5 um of the
                                        west end
``rst_n``          in     1      south  reset, active low, synchronized inside
``code_valid``     in     1      south  a code port word is offered
``code_last``      in     1      south  the word is the last code word of a tile
``code_data``      in     256    south  header, scale word or code word
``code_ready``     out    1      south  the block takes a word offered at this edge
``book_valid``     in     1      south  a codebook write is offered
``book_addr``      in     11     south  codebook (``[10:8]``) and entry (``[7:0]``)
``book_data``      in     128    south  eight BF16 values
``book_ready``     out    1      south  the block takes a write offered at this edge
``reg_req``        in     1      south  register request
``reg_write``      in     1      south  1 for a write, 0 for a read
``reg_addr``       in     8      south  byte address of a 32-bit register
``reg_wdata``      in     32     south  write data
``reg_ack``        out    1      south  register acknowledge
``reg_rdata``      out    32     south  read data, valid while ``reg_ack`` is high
``weight_valid``   out    1      north  a row is offered
``weight_last``    out    1      north  the row is the last row of a tile
``weight_data``    out    1,024  north  64 BF16 weights
``weight_ready``   in     1      north  the matrix engine takes the row
``scan_en``        in     1      south  scan shift enable
``test_mode``      in     1      south  test mode, opens every clock gate
``scan_in``        in     36     south  scan chain inputs
``scan_out``       out    36     south  scan chain outputs
=================  =====  =====  =====  ============================================

In the functional mode ``scan_en`` and ``test_mode`` must be 0.

Handshakes
==========

Valid/ready ports
-----------------

A transfer on the code, codebook or weight port completes at a rising edge of
``clk`` at which valid and ready are both high. The block takes a word only at
such an edge, so a source may change or withdraw its word before it is taken.
The block's ready outputs (``code_ready`` and ``book_ready``) are flip-flop
outputs that never depend on valid in the same cycle, and they may fall
without a transfer. Outside reset, an idle block holds ``code_ready`` and
``book_ready`` high.

Once ``weight_valid`` is high, ``weight_data`` and ``weight_last`` stay
unchanged and ``weight_valid`` stays high until the row is taken. Only a reset
ends an offered row early. Every row is sent exactly once, in order.

Once the first row of a tile is offered, the tile's rows follow on consecutive
cycles while ``weight_ready`` is high. Inside a tile, ``weight_valid`` is
never low in a cycle in which ``weight_ready`` is high. To keep this rule, the
block offers a tile's first row only at an edge at which
``weight_ready`` is high and enough rows are buffered to cover the tile SRAM
reads that a low ``weight_ready`` cost in the four cycles before, or else when
the whole tile is buffered. A first row can therefore follow the previous
tile's last row, or the rise of ``weight_ready``, a few cycles later than the
data would allow.

The matrix engine must drive ``weight_ready`` from its own buffer space only
and never from ``weight_valid``. The drain of the tile SRAMs runs only while
``weight_ready`` is high, so a matrix engine that waits for ``weight_valid``
before it raises ``weight_ready`` can wait forever. When ``weight_ready`` is
low at an edge, no further tile SRAM read is issued from the second edge after
it until ``weight_ready`` is high again, and the output FIFO holds the rows
that were already read.

Register port
-------------

The register port uses a four-phase handshake.

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them unchanged while ``reg_req`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again once it
   sees ``reg_ack`` low.

The block performs each access once, at the edge after which ``reg_ack`` is
high (the second edge at which ``reg_req`` is sampled high). ``reg_ack``
falls after the second edge at which ``reg_req`` is sampled low.
A read returns the value that the register holds in the cycle before
``reg_ack`` rises.

Register map
============

Registers are 32 bits wide at word-aligned byte addresses. A write to a
read-only register has no effect. An access to an address that is not listed
reads 0, writes nothing and sets the address error bit.

=======  ================  ======  ==============================================
Address  Register          Access  Contents
=======  ================  ======  ==============================================
0x00     identification    RO      0x5744 in bits 31:16, version 0x01 in bits
                                   15:8, ``LANES`` in bits 7:0 (0x57440101)
0x04     status            RO      bit 0 is 1 once the logic has left reset
0x08     in flight         RO      see below
0x0C     error             RW1C    sticky error bits, see below
0x10     tiles             RWC     tiles whose last row was taken on the weight
                                   port
0x14     groups            RWC     groups taken on the weight port, eight for
                                   each row
0x18     stall cycles      RWC     cycles with ``weight_valid`` high and
                                   ``weight_ready`` low
0x1C     conflict cycles   RWC     for each cycle, the number of slices that
                                   count in it (see below)
=======  ================  ======  ==============================================

Bits that the map does not list read 0.

A slice counts in a cycle when one of its banks holds a request in its queue
and is granted no read in that cycle (a bank that performs a codebook write
reads nothing). A request granted in its first cycle in the queue does not
count, so a stream without bank conflicts or codebook writes counts 0.

The four counters are cleared by reset and by any write to them, whatever
the data written, and wrap at 2\ :sup:`32`. A read of a counter includes
every port event up to two edges before the edge at which ``reg_ack`` rises.

=====  ==============================================================
Bits   In-flight field
=====  ==============================================================
7:0    tiles of set 0 in flight, from the acceptance of the header
       until every slice has filled the tile's buffer
15:8   tiles of set 1 in flight
23:16  codebook writes to set 0 accepted and not yet performed in
       every slice
31:24  codebook writes to set 1 accepted and not yet performed in
       every slice
=====  ==============================================================

A tile of set *s* and a write to set *s* taken before the tile's header can
be counted at once, while the tile waits in the spine for the write.

=====  ==============================================================
Bit    Error field
=====  ==============================================================
0      framing: a reserved header bit at 1, or ``code_last`` on a
       header or a scale word
1      overlong: a 64th code word without ``code_last``
2      address: a register access to an address that is not listed
=====  ==============================================================

An error is detected at the edge after the one that takes its word, and an
address error at the edge after which ``reg_ack`` is high. Writing 1 to an
error bit clears it. An error detected at the edge of that write sets the bit
again.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or
resource.

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
A codebook write and lookups of the same set       The write takes effect after every lookup of
                                                   the tiles of its set accepted before it, and
                                                   before every lookup of the tiles of its set
                                                   accepted after it.
A header and a write of the same set accepted      The header is first. The tile uses the old
at the same edge                                   contents, and the write waits until the tile
                                                   is no longer in flight.
A header of set *s* while writes to set *s* are    The block takes the header and holds the
pending                                            tile in the spine until those writes are
                                                   performed in every slice. The words behind
                                                   the header fill the spine's code queue, so
                                                   ``code_ready`` is low from the tile's fourth
                                                   scale word at the latest until then.
A write to set *s* while tiles of set *s* are in   The write waits in the spine, and
flight                                             ``book_ready`` can fall behind it, because
                                                   writes are performed in order.
Writes to the other set during decoding            They proceed in the background and do not
                                                   change any row.
Two writes to one entry                            The later write wins.
A lookup of an entry that was never written, or    The weights of that row are undefined. The
not written since the last reset                   row is still sent once, in order, with its
                                                   correct ``weight_last``. The bench does not
                                                   check its data.
Lookups that meet on one bank                      The order in which they are served is free.
                                                   The results do not depend on it.
``code_ready`` low                                 The source keeps its word. No word is lost
                                                   or repeated.
``book_ready`` low                                 The source keeps its write. No write is lost
                                                   or repeated.
``weight_ready`` low                               The row stays offered. Every row is sent
                                                   exactly once and in order, whatever the
                                                   pattern of ``weight_ready``. The number of
                                                   tiles that the block takes while
                                                   ``weight_ready`` stays low is free. It
                                                   takes a few and then holds ``code_ready``
                                                   low.
``reg_ack`` not yet high                           The host keeps ``reg_req`` high. The port
                                                   has no other back-pressure.
A register read of a counter that is counting      The value in the cycle before ``reg_ack``
                                                   rises.
=================================================  ==============================================

A code source must complete a tile without waiting on the codebook port. A
write to the tile's set waits for the tile, so a source that made the tile's
last word wait for such a write would never finish.

Reset in mid-transfer
=====================

The edges named here are those of the reset timeline in the specification
(section Reset). Edge *a* is the first edge at which ``rst_n`` is sampled low
and edge *b* the first edge at which it is sampled high again.

========  =====================================================================
Port      Outcome
========  =====================================================================
code      Words taken at edge *a* + 2 or earlier may be lost. A tile that was
          partly taken is discarded, and the first word taken after the reset
          is a header.
codebook  Writes taken before the reset may have been performed in some slices
          and not in others. Every codebook entry is undefined until it is
          written again.
weight    ``weight_valid`` is low after edge *a* + 2, even if the row was not
          taken. Rows of an unfinished tile are not sent after the reset, so
          the matrix engine must drop a partial tile.
register  ``reg_ack`` is low after edge *a* + 2. A write in progress may or may
          not have taken effect, and read data is lost. A request that is still
          high after the reset is served as a new request, with ``reg_ack``
          high after edge *b* + 5.
========  =====================================================================

No transfer completes from edge *a* + 3 until edge *b* + 5. An idle block
raises ``code_ready`` and ``book_ready`` at edge *b* + 4, so a word offered in
that cycle is taken at edge *b* + 5.
