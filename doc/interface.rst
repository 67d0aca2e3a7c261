Mangerite-CME interface
=======================

Mangerite-CME takes one 12-bit RGB pixel per cycle of ``px_clk`` and returns six
8-bit ink levels for the halftoner. Its curves and tables are written and read
back over an AHB-Lite slave port on ``hclk``. This page gives everything that
can be seen at the ports, so that you can verify the block from it. The
arithmetic of each pixel is given in the plan (Arithmetic).

Ports
-----

=================== ===== ===== ============ ================================================
Port                Dir   Width Clock        Use
=================== ===== ===== ============ ================================================
``px_clk``          in    1                  pixel clock, 140 MHz (grade 140) or 160 MHz (grade 160)
``px_rst_n``        in    1     async        pixel-side reset, active low
``px_in_valid``     in    1     px_clk       pixel offered
``px_in_ready``     out   1     px_clk       pixel accepted (from a register)
``px_in_data``      in    36    px_clk       {B, G, R}, R in bits 11:0
``px_in_mark``      in    2     px_clk       bit 0 first pixel of a line, bit 1 last pixel
``ink_out_valid``   out   1     px_clk       inks offered (from a register)
``ink_out_ready``   in    1     px_clk       inks taken by the halftoner
``ink_out_data``    out   48    px_clk       {light M, light C, K, Y, M, C}, C in bits 7:0
``ink_out_mark``    out   2     px_clk       the pixel's ``px_in_mark``, unchanged
``hclk``            in    1                  fabric clock, 100 MHz
``hresetn``         in    1     hclk         fabric reset, active low, released on hclk
``hsel``            in    1     hclk         AHB-Lite slave select
``haddr``           in    16    hclk         byte address in the 64 KB window
``htrans``          in    2     hclk         IDLE, BUSY, NONSEQ, SEQ
``hwrite``          in    1     hclk         write transfer
``hsize``           in    3     hclk         transfer size, only word (2) is legal
``hwdata``          in    32    hclk         write data
``hready``          in    1     hclk         previous transfer ended on the bus
``hreadyout``       out   1     hclk         this slave ends its data phase
``hresp``           out   1     hclk         OKAY (0) or ERROR (1)
``hrdata``          out   32    hclk         read data
``scan_en``         in    1                  scan shift enable
``scan_mode``       in    1                  test mode, bypasses the reset synchronizer
``scan_in``         in    8                  scan chain inputs
``scan_out``        out   8                  scan chain outputs, low until insertion
=================== ===== ===== ============ ================================================

In functional operation ``scan_en`` and ``scan_mode`` are held low.

Pin places
~~~~~~~~~~

Every pin lies on an edge of the L outline, 0.2 um wide and 1 um deep, on
the layer's track grid. Positions are pin centres in um from the die origin
along the edge. The pin-order file of each revision
(``flow/mangerite/mangerite_reva.pins``, ``flow/mangerite/mangerite_revb.pins``)
gives every bit.

==================================== ============ ======= ================================
Ports                                Edge         Layer   Positions (um)
==================================== ============ ======= ================================
``hclk``, AHB inputs (``hresetn``    south        Metal2  x 98.88 to 481.92
to ``hwdata``)
``px_rst_n``, ``px_in_*``            west         Metal3  y 296.94 to 565.74
``hrdata``, ``hreadyout``, ``hresp`` south        Metal2  x 488.64 to 710.40
``scan_en``, ``scan_mode``,          south        Metal2  x 733.44 to 847.68
``scan_in``, ``scan_out``
``px_clk``                           south        Metal2  x 884.16
==================================== ============ ======= ================================

The two revisions differ only in the 52 ink-out pins:

=============================== ===================================== =====================================
Ink-out pins                    Revision A                            Revision B
=============================== ===================================== =====================================
edge                            east-facing inner edge of the notch   north-facing inner edge of the notch
layer                           Metal3                                Metal4
order                           south to north                        east to west
``ink_out_data[0]``             y 574.98                              x 1,275.84
``ink_out_data[47]``            y 713.16                              x 1,117.92
``ink_out_mark[0]``, ``[1]``    y 716.10, 719.04                      x 1,114.56, 1,111.20
``ink_out_valid``               y 721.98                              x 1,107.84
``ink_out_ready``               y 724.92                              x 1,104.48
pitch                           2.94 um                               3.36 um
=============================== ===================================== =====================================

Revision B's pins lie within 200 um east of the inner corner (1,097.76,
548.94). The halftoner turned its input port a quarter turn with its own
floorplan, so revision A's order from south to north becomes revision B's
order from east to west. That order is an assumption until the halftoner's
floorplan is approved, and only the revision B pin-order file states it.

Pin places of the rectangular derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rectangular derivative of release 1.4 (plan, section Rectangular
derivative) has the same ports on a die of 1,717.92 x 1,073.52 um. Every pin lies on an outer edge, 0.2 um wide and 1 um deep, on
the layer's track grid, and neighbouring pins of an edge are 3.36 um apart.
Each edge keeps revision A's order. The ports of each row below are listed in
their order along the edge, and each bus runs from bit 0 in that direction.
Positions are pin centres in um from the die origin. The derivative's
pin-order file (``flow/mangerite/mangerite_rect.pins``, written by
``scripts/rect_pins.py``) is the one place that states the position of each
bit, and the table gives the span of each group in it.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 22 22

   * - Ports
     - Edge
     - Layer
     - Positions (um)
     - Order
   * - ``px_rst_n``, ``px_in_valid``, ``px_in_ready``, ``px_in_mark``,
       ``px_in_data``
     - west
     - Metal3
     - y 150.36 (``px_rst_n``) to 284.76 (``px_in_data[35]``)
     - south to north
   * - ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``,
       ``hready``, ``haddr``, ``hwdata``
     - south
     - Metal2
     - x 40.32 (``hclk``) to 231.84 (``hwdata[31]``)
     - west to east
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - south
     - Metal2
     - x 235.20 (``hrdata[0]``) to 346.08 (``hresp``)
     - west to east
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - x 349.44 (``scan_en``) to 406.56 (``scan_out[7]``)
     - west to east
   * - ``px_clk``
     - south
     - Metal2
     - x 949.92
     -
   * - ``ink_out_data``, ``ink_out_mark``, ``ink_out_valid``,
       ``ink_out_ready``
     - east
     - Metal3
     - y 745.08 (``ink_out_data[0]``) to 916.44 (``ink_out_ready``)
     - south to north

Pixel stream
------------

A transfer happens at a rising edge of ``px_clk`` where both valid and ready
are high, on each side. ``ink_out_valid`` stays high, with data and marks
unchanged, until its transfer. The source may drop ``px_in_valid``, or change
``px_in_data`` and ``px_in_mark``, before a transfer: only transfers count,
for the pixels and for the line state (see Table access). Pixels leave in the
order in which they came in, none is lost or repeated, and each keeps its
marks.

With ``ink_out_ready`` held high, a pixel taken at edge *t* is offered on
``ink_out`` from edge *t* + 16 and taken at edge *t* + 17, so the bench
measures 17 cycles from transfer to transfer. The block then takes and returns
one pixel in every cycle for as long as pixels are offered. The halftoner may
hold ``ink_out_ready`` low at any time, and may wait for ``ink_out_valid``
before it raises ``ink_out_ready``. The block never waits for ready before it
raises valid, so that halftoner never deadlocks it, and an empty output never
stalls the pipeline. ``px_in_ready`` falls in the cycle after the first
one in which offered inks are not taken, so at most one more pixel is taken
while the output is held. It rises again in the cycle after the first cycle
in which the output is not held, unless another cause in Flow control keeps
it low.

Ink levels
~~~~~~~~~~

Each ink of ``ink_out_data`` is the rounded ink of the plan's ink limit, 0 to
255. In REVISION 1 an ink whose rounded level is 1 is sent as 0, and every
other level is sent unchanged. Each of the six inks is judged on its own, so
in a pixel with C at level 1 and M at level 2 only C changes. The marks, the
order, the latency and the handshake are the same in both revisions.

======================== ============= =============
Rounded ink              REVISION 0    REVISION 1
======================== ============= =============
0                        0             0
1                        1             0
2 to 255                 unchanged     unchanged
======================== ============= =============

Flow control
~~~~~~~~~~~~

``px_in_ready`` is low:

* while the pixel side is in reset, and after that until the 4th to 8th
  rising edge of ``px_clk`` after the synchronized release (see Resets);
* while the pipeline is stalled by the held output;
* from the stop for a table access until the grant has been dropped.

Table access
------------

The curves and tables may only be accessed between pages, with the pixel
pipeline stopped and empty. Software does this:

1. Set ``CTRL.REQ``.
2. Wait for ``STAT.GRANT``.
3. Write or read the curve nodes and table words.
4. Clear ``CTRL.REQ``. Pixel intake resumes once ``STAT.GRANT`` is low.

The pixel side keeps a line state, which a transfer with ``px_in_mark[0]``
sets and a transfer with ``px_in_mark[1]`` clears (a pixel with both marks is
a line of one pixel and leaves the state clear). Once the synchronized request
is high, the pixel side stops intake in the first cycle in which the line
state, including that cycle's own transfer, is clear (the stop cycle).
``px_in_ready`` is low from the next cycle. A line that begins in the cycle in
which the request is first seen is therefore finished before the stop, and
every pixel of a line uses the same tables. The pixel side grants access once
every stage and the output are empty, that is once the halftoner has taken the
last pixel.

The grant is dropped once the synchronized request is low and no access is in
progress. ``px_in_ready`` rises one cycle later at the earliest.

With REQ held set, the grant rises at the second rising edge of ``px_clk``
after the later of two edges: the one that ends the stop cycle, and the one at
which the halftoner takes the last pixel. GRANT reads 1 in every STAT read
that ends 3 ``px_clk`` cycles and 4 ``hclk`` cycles or more after that later
edge. After the write that clears REQ, when no access is in progress and the
output is not held, ``px_in_ready`` rises at the 4th or 5th rising edge of
``px_clk`` after the ``hclk`` edge that ends the write (the 3rd or 4th where
the stop is withdrawn before the grant is given), so within 5 ``px_clk``
cycles. Both bounds hold where a synchronizer takes a new value one edge late.

Address map
-----------

Every transfer is a single word: ``hsize`` other than 2, or ``haddr[1:0]``
other than 0, gets an ERROR response, as does every address that the table
below does not list and every write to a read-only register.

=============================== ===== =========== =================================================
Address                         Name  Access      Contents
=============================== ===== =========== =================================================
0x0000                          CTRL  RW          bit 0 REQ, other bits read 0
0x0004                          STAT  RO          bit 0 REQ, bit 1 GRANT, bit 2 BUSY, bit 3 PXRST
0x0008                          INFO  RO          bits 7:0 CURVE_NODES, bits 15:8 REVISION, other bits 0
0x1000 + 0x200 c + 4 n          node  granted     curve c (0 R, 1 G, 2 B), node n < CURVE_NODES, bits 12:0
0x4000 + 0x800 k + 8 w + 4 h    3D    granted     3D bank k (0 to 3), word w (0 to 255), half h
0x8000 + 0x800 k + 8 w + 4 h    split granted     split bank k (0 to 3), word w (0 to 255), half h
=============================== ===== =========== =================================================

Curve nodes and table words are read and written only while granted.

Half 0 of a table word is its bits 31:0 and half 1 its bits 63:32 (3D) or
47:32 (split, in ``hrdata[15:0]``, the upper bits written are ignored and read
0). Bits 63:60 of a 3D word are stored as written and are not used by the
pixel path. A curve node is stored as ``hwdata[12:0]``, and reads return it in
bits 12:0 with the other bits 0. A half write changes only that half.

REVISION is the metal revision of the block, 0 on the base layers and 1 after
the metal change ``eco1``. At 17 curve nodes INFO reads 0x0000_0011 in
revision 0 and 0x0000_0111 in revision 1. Software should read INFO once
after ``hresetn`` and take REVISION from bits 15:8, since it tells whether
level-1 inks are suppressed (see Ink levels).

The rectangular derivative is a new layout that carries ``eco1`` in its
netlist. Software sees the function of revision 1, so its INFO reads
0x0000_0111 after reset, as on the ``eco1`` databases.

REQ reads ``CTRL.REQ``, with no lag. GRANT, BUSY and PXRST are synchronized
copies of the pixel side's state and lag it by up to three ``hclk`` cycles: a
STAT read shows them as the pixel side held them two to three ``hclk`` cycles
before the ``hclk`` edge that ends the read.

======= ==================================================================
Bit     Meaning
======= ==================================================================
REQ     ``CTRL.REQ``
GRANT   the pixel side is stopped and empty and grants table access
BUSY    the pixel side holds at least one pixel
PXRST   set from the assertion of ``px_rst_n`` until the end of the hold-off
        after its release, when ``px_in_ready`` may first rise
======= ==================================================================

Transfer timing
---------------

Register reads and writes (CTRL, STAT, INFO) end in their first data-phase
cycle with OKAY. Every ERROR response is the usual two cycles (``hresp`` high
with ``hreadyout`` low, then both high). ``hrdata`` is valid only in the last
cycle of an OKAY read data phase.

A curve or table access is decided in its first data-phase cycle, with
``CTRL.REQ`` as left by every earlier transfer. It is accepted only if REQ and
the synchronized GRANT are both set and PXRST is clear. Otherwise it gets
ERROR and changes nothing. An accepted access crosses to ``px_clk`` and holds
``hreadyout`` low until the pixel side has done it. It then ends with OKAY, or
with ERROR if the pixel side was not granting when the access reached it. An
access ends within 32 ``hclk`` cycles while both clocks run at their nominal
periods. A write to the data phase of CTRL and a table access in the next
address phase therefore see the new REQ value: clearing REQ with a table
access in the next transfer gives ERROR for that access.

Outcomes where requests meet
----------------------------

=========================================================== =================================================================
Case                                                        Outcome
=========================================================== =================================================================
Table access while pixels use the same bank                 cannot happen: accesses are taken only while granted, and the
                                                            grant needs an empty pipeline
Curve write while the curve is in use                       cannot happen, for the same reason
REQ cleared while an access is in flight                    the access ends normally, the grant is held until it has ended
REQ cleared with an access in the next transfer             that access gets ERROR
REQ set again before GRANT was seen low                     the grant may stay high, and intake then stays closed until REQ is
                                                            cleared and the grant has been dropped
Two AHB accesses                                            done in bus order, one at a time
``hresetn`` during an access                                the access is abandoned, the addressed word keeps its old value
                                                            or takes the new one, and no other word or node changes. The
                                                            word has settled before intake resumes
``px_rst_n`` during an access                               the access ends with ERROR, or with OKAY only where ``px_rst_n``
                                                            came less than four ``hclk`` cycles before the end of the data
                                                            phase; a write that ends with OKAY has changed the word. An
                                                            access refused in its first data-phase cycle changes nothing.
                                                            Only an accepted write that the reset ends with ERROR may leave
                                                            the new value: the word keeps its old value or takes the new one,
                                                            and no other word or node changes
REQ cleared before GRANT was given                          the stop is withdrawn and intake reopens without a grant
=========================================================== =================================================================

Resets
------

``px_rst_n`` is asserted asynchronously and released through a synchronizer on
``px_clk``. ``hresetn`` is asserted asynchronously and released synchronously
to ``hclk``, as AHB requires, and the slave serves a transfer in the first
cycle after it rises. Curve nodes and table words are kept through both
resets, and are undefined after power-up, so you must load every node and
every used word before the first page.

Each reset must be held low for at least 16 cycles of ``px_clk`` and 16 cycles
of ``hclk``, with both clocks running. That covers the reset synchronizer (2
cycles), the pixel pipeline, the status synchronizers (3 ``hclk`` cycles), and
a table access that is being done on the pixel side (at most 8 ``px_clk``
cycles) followed by the return of its handshake to idle.

=========================== ======================================================================
Reset                       Effect
=========================== ======================================================================
``px_rst_n`` alone          Every pixel in the pipeline and the output is dropped, and the line
                            state is cleared. ``px_in_ready`` and ``ink_out_valid`` are low from
                            the assertion until after the release. The grant is dropped, PXRST is
                            set, and a pending or new table access ends with ERROR, except an
                            access already done (see Outcomes where requests meet). The
                            synchronized release is the second rising edge of ``px_clk`` after
                            ``px_rst_n`` rises (with ``scan_mode`` high, the rise itself). With
                            REQ clear, ``px_in_ready`` rises at the 4th to 8th rising edge after
                            it. This hold-off lets the request synchronizer refill, so that a set
                            REQ stops intake before any pixel is taken, and the pixel side then
                            grants again without taking a pixel.
``hresetn`` alone           CTRL is cleared and the AHB state is idle. The pixel side sees REQ low,
                            ends any access in progress, drops the grant, and resumes intake.
                            Pixel traffic is otherwise not disturbed.
both                        both of the above
=========================== ======================================================================

A write in the first cycle after ``hresetn`` rises is served. After
``px_rst_n`` rises, the first cycle with ``px_in_ready`` high accepts a pixel.

Scan
----

``scan_mode`` high bypasses the reset synchronizer, so that the tester drives
the pixel reset directly. ``scan_en`` high enables every clock gate and holds
every SRAM's ``A_MEN`` low. The eight chains are stitched after placement:
chains 0 to 6 are on ``px_clk`` and chain 7 on ``hclk``.
