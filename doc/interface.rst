Interface
=========

This chapter gives what is seen at the ports and registers of ``baeza_bpa``,
and the partition ports that the top connects. Arithmetic is specified in
:doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 118 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - chirp header or two samples
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a chirp
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - header beat
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - two magnitudes
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last word of a column
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - write when high
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - 1
     - ``reg_clk``
     - interrupt, active high level
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 10
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - ``clk``
     - scan chain outputs, low while ``scan_en`` is low
   * - ``bist_mode``
     - in
     - 1
     - static
     - memory BIST mode
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - every BIST controller finished
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - a BIST read differed

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
     - 0
   * - ``mbist``
     - 0
     - 0
     - 1

``test_mode`` and ``bist_mode`` change only while ``rst_n`` is asserted.

Chirp input
-----------

A chirp is one AXI4-Stream packet of 257 beats. The first beat is the header,
with ``s_axis_tuser`` high. The next 256 beats carry bins 0 to 511, two per
beat, and the last has ``s_axis_tlast`` high.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - header
     - 23:0
     - antenna position ``a``, 16.8 fixed point
   * - header
     - 47:32
     - chirp tag
   * - sample beat ``n`` (1 to 256)
     - 15:0, 31:16
     - I and Q of bin ``2n - 2``
   * - sample beat ``n``
     - 47:32, 63:48
     - I and Q of bin ``2n - 1``

Other header bits are ignored. A packet is dropped, and ``DROPS`` counts it,
when ``tlast`` comes before beat 257, when beat 257 has no ``tlast``, or when a
sample beat has ``tuser`` high. After a drop, beats are discarded up to and
including the next ``tlast``. A beat with ``tuser`` low where a header is
expected starts such a discard and counts as one drop. A dropped packet changes no pixel and takes no
scroll, and its header does not count for automatic scrolling.

``s_axis_tready`` is low while ``rst_n`` is asserted, until the start-up clear
is done, while ``CTRL.ENABLE`` is low, while both range-profile buffers hold
chirps whose window the rotator has not read in full, and in the cycle after
each sample beat that it takes into a buffer, while that beat's second sample
is written. It is high otherwise.

Magnitude output
----------------

Each retired column leaves as 64 words in row order, two magnitudes a word,
the lower row in bits 15:0, with ``m_axis_tlast`` on the 64th word. Columns
leave in the order in which they retired. ``m_axis_tvalid`` and
``m_axis_tdata`` hold until accepted. ``m_axis_tvalid`` is low while ``rst_n``
is asserted, and words not yet accepted at a reset are lost.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` and holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable until
``reg_ack`` rises. It takes ``reg_rdata`` on a read, drops ``reg_req``, and
waits for ``reg_ack`` to fall before the next request. The block captures
``reg_we``, ``reg_addr`` and ``reg_wdata`` in registers without reset at the
first ``reg_clk`` edge at which it sees ``reg_req`` high while the port is
idle, and holds them until the handshake has returned to idle. The port is
idle when ``reg_ack`` is low and the ``clk`` side has withdrawn the
acknowledge of the previous access. The access is carried out on ``clk`` from
the held registers.

An access raised at least four ``reg_clk`` cycles and four ``clk`` cycles
after either reset is released takes four ``reg_clk`` cycles from request to
acknowledge at the rated clocks. ``reg_ack`` then rises at the fourth
``reg_clk`` edge after ``reg_req`` rises, and falls at the eighth
``reg_clk`` edge after ``reg_req`` rises, or at the first edge after
``reg_req`` falls if that is later. At other clock ratios ``reg_ack`` rises at
most four ``reg_clk`` cycles and four ``clk`` cycles after ``reg_req``.

Registers
---------

Addresses are word addresses. Reads of unused addresses return zero, and
writes to them are ignored. Bits outside the listed fields read as zero and
ignore writes. ``SNAP`` marks the registers copied into the active set by a
``COMMIT`` write.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x4250_4100 + LANES
     - identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - 0 ``ENABLE`` accept chirps, 1 ``AUTO`` automatic scroll
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - 0 ``READY`` start-up clear done, 1 ``SCATTER`` a chirp is in progress,
       2 ``RETIRE`` from the start of the chirp that takes a scroll until the
       retire's last clear, including the wait for 64 free output words,
       3 ``BIST_DONE``, 4 ``BIST_FAIL``
   * - 0x03
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 ``CHIRP_DONE``, 1 ``DROP``, 2 ``RETIRED`` a column has been
       written to the output buffer, 3 ``SCROLL_LOST``
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable for each ``IRQ_STATUS`` bit
   * - 0x05
     - ``SCROLL``
     - RW
     - 0
     - a write requests one scroll; reads give the pending count (3:0)
   * - 0x06
     - ``BASE``
     - RO
     - 0
     - 15:0 ring base ``base``
   * - 0x07
     - ``LEAD``
     - RW
     - 32
     - 15:0 automatic scroll lead in columns
   * - 0x08
     - ``CHIRPS``
     - RO
     - 0
     - 15:0 completed chirps, 31:16 dropped packets (``DROPS``)
   * - 0x09
     - ``LAST_TAG``
     - RO
     - 0
     - 15:0 tag of the last completed chirp
   * - 0x0A
     - ``RETIRES``
     - RO
     - 0
     - 15:0 retired columns, counted when ``RETIRED`` is set
   * - 0x10
     - ``R0``
     - RW, SNAP
     - 64
     - 11:0
   * - 0x11
     - ``Y0``
     - RW, SNAP
     - 0
     - 11:0
   * - 0x12
     - ``PITCH``
     - RW, SNAP
     - 0
     - 1:0 ``log2 P``
   * - 0x13
     - ``DCOL``
     - RW, SNAP
     - 0x100
     - 11:0 column pitch, 4.8 fixed point
   * - 0x14
     - ``WINDOW``
     - RW, SNAP
     - 0x0080_0000
     - 8:0 ``B0``, 25:16 ``NS``
   * - 0x15
     - ``PHI0``
     - RW, SNAP
     - 0
     - 15:0
   * - 0x16
     - ``DPHI``
     - RW, SNAP
     - 0
     - 15:0
   * - 0x17
     - ``COMMIT``
     - WO
     -
     - a write copies the ``SNAP`` registers to the active set, and reads
       return zero

Reads of ``R0`` to ``DPHI`` return the written values, not the active set.
``BASE``, ``CHIRPS``, ``DROPS`` and ``RETIRES`` wrap at 16 bits.
``reg_irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, and follows them by up to three ``reg_clk`` cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``COMMIT`` while a chirp is waiting to start
     - the chirp uses the new set if the write is carried out before the
       chirp's start, else the old one; the order is free
   * - Register write during a chirp
     - no effect on that chirp; the active set changes only by ``COMMIT`` and
       is taken at the start of each chirp
   * - ``SCROLL`` write with 15 scrolls pending
     - the scroll is lost and ``SCROLL_LOST`` is set
   * - ``SCROLL`` write and an automatic scroll in one cycle
     - both are counted, the write first
   * - A scroll requested while a retire is in progress
     - waits in the counter and is taken by a later chirp
   * - ``IRQ_STATUS`` write of one and an event in the same cycle
     - the event wins and the bit stays set
   * - Retire and scatter at one bank in one cycle
     - retire wins; scatter waits
   * - Two scatter requests at one bank in one cycle
     - the older step wins, round-robin among lanes of one step
   * - Output write and read at one macro in one cycle
     - write wins; the read waits behind the skid register
   * - Updates to one pixel in one chirp
     - applied in sample order
   * - Chirps
     - applied in arrival order

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. In ``shift`` mode (``test_mode`` high) the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Seen by the other domain
   * - ``rst_n``
     - the longer of 24 ``clk`` cycles and 5 ``reg_clk`` cycles (203.4 ns at
       the rated clocks)
     - every ``clk`` register, the register file, pending scrolls, the
       chirp and output buffers, then every bank (512 ``clk`` cycles after
       release)
     - ``reg_ack`` does not rise while ``rst_n`` is asserted. A request that
       is still high after the release is carried out then, against the reset
       register values, even if it was carried out just before the reset.
   * - ``reg_rst_n``
     - the longer of 4 ``reg_clk`` cycles and 4 ``clk`` cycles (160 ns at
       the rated clocks)
     - the port's request, acknowledge and read data registers, and its
       interrupt synchronizer. ``reg_irq`` is low while ``reg_rst_n`` is
       asserted, and follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` again from the
       fourth ``reg_clk`` edge after the release.
     - Nothing. An access already seen on ``clk`` completes from the held
       address and data, and its acknowledge is not passed on. A request that
       is still high after the release is carried out then, even if it was
       carried out before the reset.

The minimum ``rst_n`` length covers the round trip of ``reg_ack`` through both
synchronizers, so at the release the request is either still high (the
access is carried out once more, after the reset) or has fallen (the access is
not repeated). The minimum ``reg_rst_n`` length lets the ``clk`` side see
the request fall and drop its acknowledge before the port leaves reset, so an
access raised after the release is carried out and answered with its own
data.

After ``rst_n`` is released the block clears every bank, which takes 512
``clk`` cycles. ``STATUS.READY`` rises at the 520th rising ``clk`` edge after
the release, and ``s_axis_tready`` rises with it if ``CTRL.ENABLE`` is set, so
the first beat can be taken at the 521st. Registers can be accessed during the
clear. A ``SCROLL`` write during the clear is counted and waits for the first
chirp. No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` and ``m_axis_tvalid`` are low, and ``reg_ack`` does not rise. The register port takes ``rst_n`` through a
synchronizer of its own on ``reg_clk`` for this, and only the ``reg_ack``
register samples that synchronizer. An access that meets the assertion of
``rst_n`` is therefore either acknowledged and not carried out again, or not
acknowledged and carried out once more after the release.

Clocks
------

``clk`` and ``reg_clk`` may each run at any frequency up to the rated one, in
any ratio to each other, with the minimum reset lengths given above.
``reg_clk`` may stop at any time outside ``shift`` mode. The register port and
``reg_irq`` then hold, and the rest of the block runs on.

Partition ports
---------------

Every data port is registered on both sides of the boundary. ``rst_n`` is
released synchronously by the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and reset
   * - ``bc_valid``, ``bc_ready``
     - in, out
     - 1
     - group handshake (see Broadcast flow control)
   * - ``bc_first``, ``bc_last``
     - in
     - 1
     - first and last group of a chirp
   * - ``bc_mask``
     - in
     - LANES
     - valid lanes, always lanes 0 to n - 1
   * - ``bc_bin``
     - in
     - 9
     - bin of lane 0
   * - ``bc_sample``
     - in
     - 32 LANES
     - rotated samples, lane ``k`` in bits ``32k+31:32k``, I low
   * - ``bc_position``
     - in
     - 24
     - antenna position ``a``, copied with ``bc_first``
   * - ``cfg_r0``, ``cfg_y0``
     - in
     - 12
     - active geometry, copied with ``bc_first``
   * - ``cfg_pitch``
     - in
     - 2
     - ``log2 P``
   * - ``cfg_dcol``
     - in
     - 12
     - column pitch
   * - ``cfg_partition``
     - in
     - 2
     - partition index ``p``, tied at the top
   * - ``slot_base``
     - in
     - 16
     - ring base, copied with ``bc_first``
   * - ``slot_active``
     - in
     - 16
     - active local slots, copied with ``bc_first``
   * - ``retire_req``
     - in
     - 1
     - one-cycle pulse, retire local slot ``retire_slot``
   * - ``retire_slot``
     - in
     - 4
     -
   * - ``retire_done``
     - out
     - 1
     - one-cycle pulse with the last pixel, once the last clear has been
       granted; any later operation at that bank sees the cleared value
   * - ``chirp_done``
     - out
     - 1
     - one-cycle pulse when every update of a chirp is written
   * - ``ret_valid``, ``ret_ready``
     - out, in
     - 1
     - retired pixel handshake
   * - ``ret_last``
     - out
     - 1
     - row 127
   * - ``ret_data``
     - out
     - 32
     - pixel, I in 15:0, Q in 31:16
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - two scan chains
   * - ``bist_mode``
     - in
     - 1
     - memory BIST mode
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - BIST result

The top raises ``retire_req`` only with room for the whole column reserved in
the output buffer, and holds ``ret_ready`` high from then until the column's
last pixel, so a column is never cut short. A partition sends retired pixels
only while ``ret_ready`` is high.
