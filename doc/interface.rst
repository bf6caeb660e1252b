Kolyma-EFC interface
====================

Kolyma-EFC sits beside a 240 x 180 event sensor. It takes sensor events on an 18-bit bus, collects each time window into a bitmap, drops events that have too few active neighbours of the same polarity, counts the survivors in 4 x 4 pixel cells, pools the counts 2 x 2 and sends one Huffman-coded packet per window to the host on a 16-bit bus with a forwarded clock. The host configures the chip and reads its status over SPI. This document gives what is seen at the pins and in the registers, fully enough to build a testbench from it.

Pins
----

All signal pins pass through pads. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side
     - Clock
     - Function
   * - ``sen_clk``
     - in
     - west
     - 
     - sensor bus clock, up to the frequency of ``clk``, asynchronous to ``clk``
   * - ``sen_valid``
     - in
     - west
     - ``sen_clk``
     - an event is on the bus
   * - ``sen_pol``
     - in
     - west
     - ``sen_clk``
     - event polarity, 1 for on and 0 for off
   * - ``sen_x[7:0]``
     - in
     - west
     - ``sen_clk``
     - column, 0 to 239
   * - ``sen_y[7:0]``
     - in
     - west
     - ``sen_clk``
     - row, 0 to 179
   * - ``out_clk``
     - out
     - east
     - 
     - ``clk`` inverted and forwarded, free running
   * - ``out_valid``
     - out
     - east
     - ``out_clk``
     - ``out_data`` carries a packet half-word
   * - ``out_data[15:0]``
     - out
     - east
     - ``out_clk``
     - packet data, high half of each word first
   * - ``spi_sck``
     - in
     - north
     - 
     - SPI clock, mode 0, up to 25 MHz
   * - ``spi_cs_n``
     - in
     - north
     - ``spi_sck``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - ``spi_sck``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - north
     - ``spi_sck``
     - SPI data out, changes just after the rising edge
   * - ``irq``
     - out
     - north
     - none
     - interrupt, active high level
   * - ``win_sync``
     - in
     - north
     - none
     - window sync, a rising edge closes a window when enabled
   * - ``clk``
     - in
     - south
     - 
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - south
     - none
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - south
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - south
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - south
     - ``clk``
     - scan chain input
   * - ``scan_out``
     - out
     - south
     - ``clk``
     - scan chain output
   * - ``bist_pass``
     - out
     - south
     - ``clk``
     - memory BIST finished without a failure

The chip also has 10 core supply pads (five ``sg13g2_IOPadVdd``, five ``sg13g2_IOPadVss``) and 14 I/O supply pads (seven ``sg13g2_IOPadIOVdd``, seven ``sg13g2_IOPadIOVss``).

Pin timing
~~~~~~~~~~

Input times count from the launching edge at the clock pin, output times from the capturing edge at the clock pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Requirement
   * - sensor bus
     - data valid from 1.0 ns to 4.5 ns after the rising ``sen_clk`` edge, captured at the next rising edge
   * - ``clk``
     - high for 45% to 55% of its period at the pin
   * - output bus
     - ``out_valid`` and ``out_data`` are launched at a rising ``clk`` edge and captured by the host at the rising ``out_clk`` edge half a period later; setup 4.0 ns, hold 1.0 ns
   * - SPI
     - ``spi_cs_n`` and ``spi_mosi`` valid from 0 ns to 18 ns after the rising ``spi_sck`` edge before the sampling edge; ``spi_miso`` sampled by the host at each rising edge with 18 ns of setup and 0 ns of hold
   * - board
     - every pin is driven by a buffer equal to ``sg13g2_buf_4`` and loaded by 5 pF

The frequency of ``sen_clk`` must not exceed that of ``clk``, since the chip takes one event per ``clk`` cycle.

``out_clk`` is ``clk`` inverted, so the timing of the output bus depends on the high time of ``clk``. The data change while ``out_clk`` is high, before its falling edge, and the host captures them at each rising edge. The table gives the bus at the pins against the rising ``out_clk`` edge, from the sign-off timing of release 1.2 (run r9) at 50% duty with 5% on-chip variation. A high time of 45% to 55% moves the rising edge by up to 0.5 ns, which shortens the window on one side by as much (the earlier edge shortens the time before it).

.. list-table:: Output bus against the rising ``out_clk`` edge
   :header-rows: 1

   * - Corner
     - Stable before the edge (ns)
     - Stable after the edge (ns)
     - Earliest change after the edge (ns)
     - Latest change after the edge (ns)
   * - slow
     - 6.61
     - 1.99
     - 1.99
     - 3.39
   * - typical
     - 6.06
     - 2.90
     - 2.90
     - 3.94
   * - fast
     - 5.70
     - 3.48
     - 3.48
     - 4.30

Release 1.1 forwarded ``clk`` in phase, so its bus data changed just after a rising ``out_clk`` edge and were captured at the next one.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``scan_shift``
     - 1
     - 1
     - scan shift at 25 MHz on ``clk``
   * - ``mbist``
     - 1
     - 0
     - memory BIST at 100 MHz, started by the release of ``rst_n``

With ``test_mode`` high, ``clk`` replaces ``sen_clk`` and ``spi_sck`` inside the chip, the sensor and SPI logic take their reset from the ``rst_n`` synchronizer of ``clk``, and the clock gates are enabled by ``scan_en``. No reset synchronizer is bypassed, so the release of ``rst_n`` reaches every register in one ``clk`` cycle in ``mbist`` too. With ``scan_en`` also high, every reset comes from that synchronizer, so shifting never toggles a reset. ``test_mode`` must only change while ``rst_n`` is low. ``scan_out`` is low in ``func``.

Resets
------

Three resets exist. ``rst_n`` resets the whole chip. Two register bits in ``CTRL`` reset one part alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What keeps running or keeps its state
     - Minimum length
   * - ``rst_n`` low
     - everything, both bitmap sets become dirty
     - nothing
     - 20 cycles of ``clk`` and 20 cycles of ``sen_clk``, with both clocks running
   * - ``CTRL.SEN_RST`` = 1
     - the sensor interface; the event FIFO is emptied
     - registers, bitmap, windows and packets; ``DROPPED_EVENTS`` keeps its value
     - 20 cycles of ``clk`` and of ``sen_clk``
   * - ``CTRL.DP_RST`` = 1
     - the core datapath (event FIFO, writer, scanner, window timer, filter, counters, coder, packetizer, output FIFO, output port); the event FIFO is emptied and both sets become dirty
     - registers, interrupt state, the Huffman table in use, memory BIST
     - 20 cycles of ``clk`` and of ``sen_clk``

The register bits hold their reset until the host writes 0. Two SPI writes are at least 24 ``spi_sck`` periods apart, so the minimum length of a register reset is always met.

After ``rst_n`` rises:

- The first SPI frame may begin (``spi_cs_n`` falls) 100 ns after ``rst_n`` rises, and the first rising ``spi_sck`` edge may come 20 ns after ``spi_cs_n`` falls.
- Events presented in the first 4 ``sen_clk`` cycles are ignored and not counted. Later events are dropped and counted in ``DROPPED_EVENTS`` until the bitmap is ready.
- Both sets are cleared (720 cycles), then ``STATUS.READY`` is set, ``IRQ_STATUS.READY`` is set, and window 0 begins.
- With ``test_mode`` high and ``scan_en`` low the memory BIST starts first, and the sets are cleared after it.

``CTRL.SEN_RST`` stops the sensor interface within 4 ``sen_clk`` cycles of the write. Until the stop, events are taken as usual, so one that finds the event FIFO emptying or the bitmap not ready (as under Sensor bus) is dropped and counted. From the stop until the bit is cleared, events are ignored and not counted. The event FIFO is emptied, so events that were accepted but not yet written into the bitmap are lost without a count. The core datapath goes on, so the current window continues with the events that it has. After the bit is cleared, events in the first 4 ``sen_clk`` cycles are ignored, later ones are dropped and counted until the FIFO has been released, and events are accepted again at most 12 cycles of the slower clock after the write.

``CTRL.DP_RST`` stops the datapath within 4 ``clk`` cycles of the write. A packet that is being written into the output FIFO is lost, and one that is being sent is cut off: ``out_valid`` falls at once and the rest of the packet is never sent. The event FIFO is emptied, both sets become dirty and the clear pass starts (720 cycles). The datapath starts again once the clear pass has ended and the bit is 0, in either order. From at most 12 cycles of the slower clock after the datapath stops until at most 12 such cycles after it starts again, the sensor interface drops and counts every event. Events accepted before the drops begin are lost without a count when the FIFO is emptied. The window number starts again at 0 and the Huffman table in use is kept. Setting the bit again during a clear pass starts the pass again.

``rst_n`` together with either register bit acts as ``rst_n``, which also clears the bits. Both sets become dirty when ``DP_RST`` changes from 0 to 1. Writing 1 again while it is set does not start a new clear pass.

Sensor bus
----------

An event is taken at each rising ``sen_clk`` edge at which ``sen_valid`` is 1. An event with ``sen_x`` above 239 or ``sen_y`` above 179 is ignored and not counted. An event is dropped, and counted in ``DROPPED_EVENTS``, when it finds the 16-entry event FIFO full or the bitmap not ready (during a clear pass, a memory BIST, a datapath reset, or a FIFO emptying after a reset). Because ``sen_clk`` is not faster than ``clk``, the FIFO never fills in normal operation, and no event is dropped at one event per ``sen_clk`` cycle.

Several events at one pixel in one window set the pixel once.

Windows
-------

The bitmap has two sets. The writer sets the bits of the active set, while the scanner reads and clears the idle set. A window ends with a close, at which the sets swap. The close comes from the window timer, or from ``win_sync``.

- With ``CTRL.SYNC_EN`` = 0, the timer requests a close ``WINDOW_CYCLES`` cycles after the last swap (or after the datapath started), and ``win_sync`` is ignored.
- With ``CTRL.SYNC_EN`` = 1, a rising edge of ``win_sync`` requests a close, and so does the timer. The timer restarts at every swap, so it acts as a time-out. A timer request and a ``win_sync`` edge in one cycle, or while a close is waiting, make one close. ``win_sync`` is synchronized to ``clk`` and must stay high and low for at least 3 ``clk`` cycles each. Its edge reaches the window logic 3 to 4 cycles later.

The window is exactly ``WINDOW_CYCLES`` cycles from swap to swap when closes come from the timer. Writing a ``WINDOW_CYCLES`` below the time already spent in the current window closes it at once. A ``win_sync`` that is already high when the datapath starts, or when ``SYNC_EN`` is set, gives no edge. A close is served at once if the idle set is clear. Otherwise it waits until the scan of the idle set has ended, and the window lasts longer. ``DEFERRED_CLOSES`` counts a close, and ``IRQ_STATUS.DEFERRED`` is set, when it starts to wait. Further close requests while a close waits are merged into it and not counted.

An event belongs to the window whose set is active when the writer decodes it. From the ``sen_clk`` edge that takes an event to its decode takes two ``sen_clk`` periods and 2 to 7 ``clk`` cycles when the FIFO is nearly empty. An event taken 14 ``clk`` cycles plus two ``sen_clk`` periods or more (16 cycles with both clocks at 100 MHz) before the swap that a close makes is in the closing window, and one taken 16 or more cycles after the swap is in the next window. A close that is served at once swaps in the cycle that its request reaches the window logic, and one that waits swaps when the scan ends. Events in between may fall into either window.

After a swap the scanner waits 4 cycles for the writer's last writes to the old set, reads it 64 pixels a cycle and clears each word behind the read. The set is clear again within 760 cycles of the swap (``MAX_SCAN_CYCLES``), so windows of 10 us (1000 cycles) never wait.

Processing
----------

The packet of a window is computed from the window's bitmap as follows. ``B(x, y, p)`` is 1 if an event of polarity ``p`` at pixel ``(x, y)`` belongs to the window. Pixels outside 0 <= x <= 239 and 0 <= y <= 179 read as 0.

1. Filter. A set pixel survives if at least ``FILTER_MIN`` of its eight neighbours ``B(x+dx, y+dy, p)`` of the same polarity are set. ``FILTER_MIN`` is taken when the data of the window's first read enter the line buffer, 7 cycles after the swap and 2 cycles after that read. A write that takes effect up to 6 cycles after the swap applies to the window being scanned, and a later write applies to the next window.
2. Count. Cell ``(cx, cy)``, for 0 <= cx <= 59 and 0 <= cy <= 44, counts the surviving pixels of both polarities with 4cx <= x <= 4cx+3 and 4cy <= y <= 4cy+3. A count is 0 to 32.
3. Pool. Symbol ``(px, py)``, for 0 <= px <= 29 and 0 <= py <= 22, is the largest count of the cells ``(2px, 2py)``, ``(2px+1, 2py)``, ``(2px, 2py+1)`` and ``(2px+1, 2py+1)``. Row ``py`` = 22 covers cell row 44 alone. A window gives 690 symbols of 0 to 32.
4. Code. The symbols are coded in raster order (``py`` outer, ``px`` inner) with the canonical Huffman code of the table in use.

Canonical code
~~~~~~~~~~~~~~

A table gives each symbol ``s`` (0 to 32) a length ``L[s]`` of 1 to 15 bits. The codes are assigned in order of length, and within one length in order of symbol. With ``count[n]`` the number of symbols of length ``n``, ``next[1]`` = 0 and ``next[n]`` = 2 (``next[n-1]`` + ``count[n-1]``), symbol ``s`` gets the ``L[s]``-bit code ``next[L[s]]``, after which ``next[L[s]]`` is incremented. A table is valid when every length is 1 to 15 and the sum of 2^(15 - ``L[s]``) is at most 2^15.

After ``rst_n`` the table in use gives every symbol the length 6, so symbol ``s`` is coded as the 6-bit number ``s``.

Table load
~~~~~~~~~~

The host writes the lengths to ``HUF_LEN0`` to ``HUF_LEN32`` and then writes 1 to ``HUF_COMMIT``. A commit is checked, and an accepted table built, within 32 ``clk`` cycles of its 24th edge, so the next frame reads ``TABLE_PENDING`` or ``COMMIT_REJECTED``.

- A commit with an invalid table is rejected. ``IRQ_STATUS.COMMIT_REJECTED`` is set and the table in use is kept.
- An accepted commit sets ``STATUS.TABLE_PENDING``. The codes are built from the lengths, and the coder takes the new table at the first symbol of the next packet that begins after the build. ``TABLE_PENDING`` then falls, ``STATUS.TABLE_ID`` toggles and ``IRQ_STATUS.TABLE_TAKEN`` is set. A packet is always coded with one table, which its header names.
- While ``TABLE_PENDING`` is 1, a write to a ``HUF_LEN`` register is refused (the register keeps its value) and sets ``IRQ_STATUS.LENGTH_REJECTED``, and a further commit is rejected and sets ``IRQ_STATUS.COMMIT_REJECTED``. The table that was committed is therefore exactly the table that is taken.
- The ``HUF_LEN`` registers and the table in use are reset by ``rst_n`` alone. A datapath reset keeps both, and a pending table stays pending.

Packets
-------

Every window gives one packet: a header word followed by the payload words. The payload holds the codes of the 690 symbols, packed from bit 31 of the first payload word down, each code with its most significant bit first. The unused low bits of the last word are 0.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - sync pattern, 0xE5
   * - 23:12
     - window number, counting from 0 after ``rst_n`` or a datapath reset, modulo 4096
   * - 11
     - ``TABLE_ID`` of the table that coded this packet
   * - 10
     - 1 if one or more packets were dropped since the last packet that was sent
   * - 9
     - 0
   * - 8:0
     - payload length in words, 22 to 324

The packets go into a 512-word output FIFO. A packet becomes visible to the output port only when it is complete. If a packet does not fit in the space left, it is dropped whole: none of its words is sent, ``DROPPED_PACKETS`` counts it, ``IRQ_STATUS.PACKET_DROPPED`` is set, and the next packet sent has header bit 10 set. The window numbers of the packets that are sent show which were dropped.

Output bus
~~~~~~~~~~

Each FIFO word is sent as two bus words, bits 31:16 first, with ``out_valid`` high. The 2 (1 + N) bus words of a packet are sent in consecutive cycles. ``out_valid`` is low between packets and while nothing is ready. ``out_data`` is 0 when ``out_valid`` is low. The bus carries 2 bytes a cycle, about twice the largest packet a window at 10 us.

SPI
---

SPI mode 0 (clock idle low, data sampled on the rising edge), most significant bit first. A frame starts with ``spi_cs_n`` falling. Rising edges are counted from 1 in each frame.

.. list-table::
   :header-rows: 1

   * - Frame
     - Edges 1 to 8
     - Edges 9 to 16
     - Edges 17 to 32
   * - write
     - ``0``, address[6:0] on MOSI
     - data[15:8] on MOSI
     - data[7:0] on MOSI at edges 17 to 24
   * - read
     - ``1``, address[6:0] on MOSI
     - turnaround, MOSI ignored
     - data[15:0] on MISO

A write frame has 24 rising edges and a read frame 24 or more. In a read, data bit 15 is launched just after edge 16 and sampled by the host at edge 17, and each later bit is launched just after the edge that samples the bit before it, so every bit is valid for a whole ``spi_sck`` period. ``spi_miso`` is 0 outside the data bits and while ``spi_cs_n`` is high. Edges beyond the 24th of a write or the 32nd of a read are ignored.

A write takes effect within 8 ``clk`` cycles after its 24th edge, so a read in the next frame returns the new value. A write frame that ends before its 24th edge is ignored. A read is made when its 8th edge is taken, so a read frame that ends early still makes the read, which has no side effect. ``spi_cs_n`` must be high for at least 40 ns between frames. ``clk`` must run during SPI access.

Registers
---------

Registers are 16 bits wide. Bits not listed read 0 and ignore writes. Addresses not listed read 0 and ignore writes. A read whose register access has not ended by edge 16 returns 0, which can only happen with ``clk`` stopped or far below its specified frequency.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xEFC1
     - chip identity
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - bit 0 ``SEN_RST``, bit 1 ``DP_RST``, bit 2 ``SYNC_EN``, bit 3 ``BIST_START`` (reads 0)
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0000
     - bit 0 ``READY``, bit 1 ``BIST_BUSY``, bit 2 ``BIST_DONE``, bit 3 ``BIST_PASS``, bit 4 ``TABLE_PENDING``, bit 5 ``TABLE_ID``, bit 6 ``RUNNING``
   * - 0x03
     - ``WINDOW_CYCLES``
     - RW
     - 1000
     - window length in ``clk`` cycles, 16 to 65535
   * - 0x04
     - ``FILTER_MIN``
     - RW
     - 1
     - bits 3:0, neighbours needed, 1 to 8
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - one enable for each bit of ``IRQ_STATUS``
   * - 0x06
     - ``IRQ_STATUS``
     - RW1C
     - 0x0000
     - bit 0 ``READY``, bit 1 ``EVENT_DROPPED``, bit 2 ``DEFERRED``, bit 3 ``PACKET_DROPPED``, bit 4 ``BIST_DONE``, bit 5 ``COMMIT_REJECTED``, bit 6 ``LENGTH_REJECTED``, bit 7 ``TABLE_TAKEN``
   * - 0x07
     - ``HUF_COMMIT``
     - WO
     - 
     - writing bit 0 as 1 commits the lengths; reads 0
   * - 0x08
     - ``DROPPED_EVENTS``
     - RO
     - 0
     - events dropped, saturating at 0xFFFF, reset by ``rst_n`` alone
   * - 0x09
     - ``DEFERRED_CLOSES``
     - RO, a write clears it
     - 0
     - closes that had to wait, saturating
   * - 0x0A
     - ``DROPPED_PACKETS``
     - RO, a write clears it
     - 0
     - packets dropped, saturating
   * - 0x0B
     - ``WINDOW_NUMBER``
     - RO
     - 0
     - bits 11:0, number of the window now being collected, 0 while the core datapath is in reset
   * - 0x0C
     - ``BIST_FAIL``
     - RO
     - 0
     - bits 8:0, one for each macro that failed: bits 3:0 set 0 macros 0 to 3, bits 7:4 set 1, bit 8 the output FIFO
   * - 0x0D
     - ``MAX_SCAN_CYCLES``
     - RO, a write clears it
     - 0
     - longest time from a swap to the idle set being clear, in ``clk`` cycles
   * - 0x20 to 0x40
     - ``HUF_LEN0`` to ``HUF_LEN32``
     - RW
     - 6
     - bits 3:0, code length of symbol 0 to 32

Writes to ``WINDOW_CYCLES`` below 16 store 16. Writes to ``FILTER_MIN`` store 1 for 0 and 8 for values above 8. ``STATUS.RUNNING`` is 1 while the core datapath is out of reset. ``STATUS.READY`` is 1 once the clear pass has ended, whatever the value of ``DP_RST``, and ``IRQ_STATUS.READY`` is set at every rise of it (after ``rst_n``, after a datapath reset and after a BIST run).

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its enable. A dropped event is counted in ``DROPPED_EVENTS`` within 3 ``sen_clk`` cycles and 5 ``clk`` cycles of the edge that took it, and ``IRQ_STATUS.EVENT_DROPPED`` is set when ``DROPPED_EVENTS`` increases.

Where a register write and an update by the chip meet in one cycle:

- a write of 1 to an ``IRQ_STATUS`` bit and a new event of that bit in the same cycle leave the bit set;
- a write to a counter and an increment in the same cycle leave the counter at 1;
- ``HUF_LEN`` writes and commits while a table is pending are refused as described under Table load.

Memory BIST
-----------

The memory BIST runs a March C- test on all nine macros at 100 MHz through their functional ports, over every address of each macro: ascending writes of 0, then ascending (read 0, write 1), ascending (read 1, write 0), descending (read 0, write 1), descending (read 1, write 0), and ascending reads of 0. Data words are all zeros or all ones. A run takes 6,160 ``clk`` cycles, and ``bist_pass`` rises at most 6,200 cycles after ``rst_n`` in ``mbist``. A run stops a clear pass that is in progress, takes the macros only once the datapath is held in reset, and marks both sets dirty at its start, so ``STATUS.READY`` stays 0 until the run and the clear pass after it have ended.

- In ``mbist`` the run starts when ``rst_n`` rises with ``test_mode`` high and ``scan_en`` low.
- In ``func`` the host starts a run by writing ``CTRL`` with ``BIST_START`` = 1 and ``DP_RST`` = 1. A ``BIST_START`` with ``DP_RST`` = 0, or while a run is busy, is ignored. The datapath stays in reset during the run even if ``DP_RST`` is cleared.

At the end ``STATUS.BIST_DONE`` is set, ``STATUS.BIST_PASS`` and ``bist_pass`` show whether all nine macros passed, ``BIST_FAIL`` shows which failed, and ``IRQ_STATUS.BIST_DONE`` is set. Both sets are then dirty and cleared, the output FIFO is empty, and the datapath starts when the clear pass has ended and ``DP_RST`` is 0. ``bist_pass`` is 0 until a run has passed and until the next run starts. ``STATUS.BIST_DONE`` and ``STATUS.BIST_PASS`` are cleared when a run starts.
