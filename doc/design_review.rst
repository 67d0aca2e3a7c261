Design review
=============

The plan was read against the requirements before any design work, by
readers who had no part in it, who worked concrete cases through it and
reported only faults that they could show. A second reading added the cases
S1 to S3. Each fault below changed the plan as its fix says, and no
requirement was eased. The last column names the test or run that covers the
case. Where it names a bench run, the run is listed in the testbench section
of the README with its present status.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The stall followed ``ink_out_ready`` alone. With an empty pipeline after
       reset, a halftoner that waits for valid before it raises ready froze
       intake for ever.
     - The registered stall is set only while the output head holds inks
       that were not taken, so an empty output never stalls.
     - bench runs ``stalls`` (a sink that raises ready only after valid, from
       reset and mid-page)
   * - R2
     - high
     - Software cleared REQ and issued a table write in the next transfer.
       The fabric side still saw the old grant for a few cycles while the
       pixel side had reopened intake, so the write either hung the bus or
       changed a table mid-page.
     - An access is decided in its first data-phase cycle and needs REQ and
       the synchronized grant. The grant drops only with the handshake idle,
       and an ungranted access reaching the pixel side gets an error
       acknowledge.
     - bench run ``ahb_errors`` (REQ cleared with a table access in the next
       transfer, quick REQ toggling)
   * - R3
     - high
     - A synchronizer on ``hresetn`` held the slave in reset two cycles after
       the release, so a write in the first cycle was dropped but answered
       OKAY.
     - ``hresetn`` is used directly, since the system releases it on
       ``hclk``, and its recovery and removal are timed.
     - bench run ``resets`` (write in the first cycle after release, then a
       read-back); recovery and removal in the timing runs
   * - R4
     - high
     - A reset during a table write cleared the held address and data inside
       the capture window, or moved the load-mux select and ``A_WEN``
       between clock edges, and another word was overwritten.
     - Held address, data and mask registers have no reset and are copied
       when the request arrives. The flops that drive the macro enables, the
       load-mux selects and the curve write enables take a synchronous reset.
     - bench run ``resets`` (each reset at random offsets in each phase of a
       table write, then every word read back)
   * - R5
     - medium
     - Ink 100.5 at limit 1023 was scaled by 1023/1024 to 100.40 and rounded
       to 100, where the unscaled ink rounds to 101.
     - The limit scales by (limit + 1)/1024, so 1023 is unity and 0 gives 0.
     - model self-test; bench run ``corners`` (limit 1023 and 0 with half-code
       inks)
   * - R6
     - medium
     - The all-ones input never reached the last node of the grids, so paper
       white took ink from a light-ink node.
     - The grids index with x + x[MSB] and the last cell takes a fraction of
       1.0. Curve nodes are 13 bits and the curve output is clamped to 4095.
     - model self-test; bench run ``corners`` (all-ones and all-zeros pixels,
       identity curves, a zero-ink white node)
   * - R7
     - medium
     - The request arrived in the cycle of a first-in-line pixel. The stop
       used the line state before that transfer, so one pixel used the old
       tables and the rest of the line the new ones.
     - The stop uses the line state including the current transfer.
     - bench run ``reload`` (first-in-line pixel in the cycle the request is
       seen)
   * - R8
     - medium
     - The cell estimate left out tie cells and half the clock buffers and
       used too small a hold time for data and mask, which would have moved
       the node count to 65.
     - The placed count was re-estimated at 30,000 to 32,000 at 33 nodes.
       The first synthesis and placement decide the node count and outline.
     - first synthesis and placement, recorded in runs/
   * - R9
     - low
     - The SRAM read path's slack ignored derate on separate clock branches:
       an ``A_CLK`` 0.4 ns after its capture flops leaves about 0.2 ns.
     - Each macro's ``A_CLK`` arrives no later than its capture flops and at
       most 0.3 ns ahead, checked by the clock script at every corner.
     - clock script after the tree (not yet built)
   * - R10
     - low
     - Capture registers enabled only by a moving pixel returned the previous
       pixel's word on a loader read-back.
     - The capture registers are also enabled by a loader read.
     - bench run ``readback`` (every word of every bank, both halves)
   * - S1
     - high
     - The asynchronous assertion of the pixel reset reached the D inputs of
       the synchronously reset write controls inside their setup window. The
       load-mux select could load 0 while ``A_MEN`` and ``A_WEN`` loaded 1,
       and the macro wrote the loader's data at a pixel address.
     - The write controls, the grant and the access engine take a reset that
       is synchronized on both edges, with no asynchronous clear, and the
       synchronizers have no reset, so nothing that feeds those flops changes
       with the asynchronous assertion except toward idle. Static timing then
       covers every path into them.
     - timing runs (all paths into the write controls are synchronous);
       bench run ``resets``
   * - S2
     - high
     - A pixel reset during a table load cleared the request synchronizer, so
       ``px_in_ready`` rose before the request reappeared and a whole line
       passed through half-loaded tables.
     - The request synchronizer has no reset, and ``px_in_ready`` stays low
       for at least 4 cycles after the reset is released, so a set REQ stops
       intake before any pixel is taken.
     - bench run ``resets`` (pixel reset with REQ set, no pixel taken before
       the grant returns)
   * - S3
     - medium
     - The curves' rule for the all-ones input contradicted the rule that an
       identity curve is exact.
     - Curves index with x itself, so input 4095 lies one code below the last
       node. The all-ones rule holds for the 3D and split grids only.
     - model self-test (an inverting curve maps 4095 to 1)
