Kolyma-EFC design plan
======================

Kolyma-EFC is an event-vision filter and compressor in IHP SG13G2. It runs at 100 MHz from one core clock, holds about 31,000 standard cells and nine two-port SRAM macros, and is built flat as one level, ``kolyma_efc``, with its 74-pad ring. Its pins, registers and packets are specified in the interface document (``interface.rst``). This document is the rest of the specification: the units and their pipeline, the memories, clocks and resets, the floorplan and power grid, and the derivation of the main sizes and margins.

Data path
---------

Events enter on the west edge and packets leave on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - sensor interface
     - ``efc_sensor_if``
     - registers the sensor bus on ``sen_clk``, discards coordinates outside the array, writes events into the event FIFO and counts those that it must drop
   * - event FIFO
     - ``efc_event_fifo``
     - 16 x 18 bits from ``sen_clk`` to ``clk``, Gray pointers through two-stage synchronizers, emptied by a handshake when either side is reset
   * - bitmap writer
     - ``efc_bitmap_writer``
     - pops one event a cycle and decodes it to set, macro, address and bit
   * - bitmap banks
     - ``efc_bitmap_bank``
     - one per set: four 1024 x 32 macros, their port multiplexers, read-data registers and the compare, merge and forwarding stage of the read-modify-write
   * - clear controller
     - ``efc_clear_ctrl``
     - clears all eight macros after a reset or a BIST run and raises bitmap ready
   * - window timer
     - ``efc_window_timer``
     - requests a close every ``WINDOW_CYCLES`` cycles or on a ``win_sync`` edge
   * - scanner
     - ``efc_scanner``
     - swaps the sets, waits for the writer's last writes, reads the idle set ``SCAN_WORDS`` words a cycle and clears each word behind the read
   * - line buffer
     - ``efc_line_buffer``
     - holds the two previous rows as segment shift registers
   * - coincidence filter
     - ``efc_coincidence_filter``
     - keeps a set pixel with at least ``FILTER_MIN`` set neighbours of its polarity
   * - cell counter
     - ``efc_cell_counter``
     - counts survivors of both polarities in each 4 x 4 cell
   * - max pool
     - ``efc_max_pool``
     - largest count over 2 x 2 cells, 690 symbols a window
   * - Huffman table
     - ``efc_huffman_table``
     - checks a committed length table, builds its canonical codes and hands it to the coder at a packet boundary
   * - Huffman coder and packetizer
     - ``efc_huffman_coder``, ``efc_packetizer``
     - codes the symbols, packs 32-bit words and writes header and payload into the output FIFO
   * - output FIFO
     - ``efc_out_fifo``
     - one 512 x 32 two-port macro used as a synchronous FIFO
   * - output port
     - ``efc_output_port``
     - sends each word as two 16-bit bus words and forwards ``clk`` as ``out_clk``
   * - SPI slave and registers
     - ``efc_spi_slave``, ``efc_regs``
     - SPI mode 0 frames, the register file in ``clk`` and the interrupt
   * - memory BIST
     - ``efc_bist``
     - March C- of all nine macros through their functional ports
   * - clocks and resets
     - ``efc_reset_ctrl``
     - clock multiplexers for test, reset synchronizers and the reset of each domain

Kit cells that need care sit behind wrappers: the SRAMs (``efc_sram_1024x32``, ``efc_sram_512x32``), clock gates (``efc_clock_gate``), clock multiplexers (``efc_clock_mux``) and synchronizers (``efc_sync``, ``efc_reset_sync``).

Bitmap memory
-------------

A row is padded to 256 pixels, which is 16 words of 16 pixels. Bits 15:0 of a word hold the on-polarity bits of its 16 pixels and bits 31:16 the off bits. Word ``w = 16 y + x[7:4]`` lives in macro ``x[5:4]`` of its set at address ``4 y + x[7:6]``, so one address read in all four macros of a set gives 64 consecutive pixels of one row. A window uses addresses 0 to 719. Columns 240 to 255 are never written.

Port A of each macro only reads and port B only writes. The macro resolves no collision between its ports: a read on one port at the edge of a write to the same address on the other returns undefined data.

Read-modify-write
~~~~~~~~~~~~~~~~~

The writer accepts one event every cycle, including the cycles around a swap. An event decoded in cycle ``t`` goes through these steps.

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Step
   * - cycle t
     - decode register drives port A of the event's macro
   * - edge t+1
     - port A reads the word
   * - edge t+2
     - the word is registered beside the macro
   * - cycle t+2
     - compare and merge: the newest matching earlier word, else the read word, OR the event's bit
   * - edge t+3
     - the merged word is registered at port B
   * - edge t+4
     - port B writes the word

An event decoded at ``t + k`` reads its word at edge ``t + k + 1``, which is before the write of the event at ``t`` for ``k`` = 1 and 2, and at the same edge for ``k`` = 3. Those three earlier events are therefore taken from the write-data register and two history registers behind it, matched by macro and address. Each of them already holds every earlier event to its word, so the newest match is enough. From ``k`` = 4 on the write has landed before the read.

Set ownership
~~~~~~~~~~~~~

Each set is dirty, being cleared, active (the writer's), draining (swapped out, its last writes in flight), being scanned, or clear. Both sets become dirty at ``rst_n``, at a datapath reset and at the end of a BIST run, because the macros power up with arbitrary contents and a reset or a march leaves arbitrary contents. The clear controller then writes zero to addresses 0 to 719 of all eight macros on port B, which takes 720 cycles. It runs on the ``rst_n`` reset alone, so that a datapath reset bit that is held does not stop it. The datapath is held in reset until the pass has ended and the bit is 0. Set 0 then starts active and set 1 clear.

At a close the sets swap if the idle set is clear. The scanner waits 4 cycles, because the last event decoded for the old set writes at edge ``t + 4``. It then reads address ``a`` of the four macros on port A and clears address ``a`` on port B two cycles later, once its data are registered. The set is handed back only when every word is clear.

The ownership model (``model/ownership.m``) and the pipeline model (``model/rmw.m``) settled these rules, which the RTL follows. The models, their limits and their counterexamples are described in ``models.rst``.

- An event decoded in the swap cycle belongs to the new set. The old set's last write lands 3 edges after the swap and its first scan read is at the 5th, and a drain of 3 is the least that passes, so the drain of 4 leaves one cycle of margin.
- Both history stages are needed. Without the second, an event 3 cycles behind another to the same word reads at the edge of that write and keeps an undefined word.
- Each bank compares only its own events, so a match by macro and address is enough. A compare shared by both sets must also match the set, or an event just after a swap takes a word of the old window.
- A BIST start stops a clear pass in progress, takes the macros one cycle after the write that starts it, when the datapath is already held, and marks both sets dirty, so bitmap ready stays low during the run.
- A rise of ``DP_RST`` marks both sets dirty, and its level does not. A datapath reset drops a pending close.
- The longest wait of a close is one that arrives in the cycle after a swap, which is served when the scan ends, 727 cycles after that swap.

Scan timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at 4 words
     - Cycles at 2 words
   * - drain after the swap
     - 4
     - 4
   * - reads
     - 720
     - 1440
   * - clear of the last word
     - 2
     - 2
   * - swap to set clear
     - 726
     - 1446

A set is clear within 760 cycles of the swap at 4 words, so 10 us windows never wait. At 2 words the shortest window without deferral is 1447 cycles, which is the 15 us floor.

Stream pipeline
~~~~~~~~~~~~~~~

The 128-bit read bus is registered at the macros and again at the line buffer. From a scan read to the filter output takes at most 7 cycles. The line buffer holds rows ``y - 1`` and ``y - 2`` while row ``y`` arrives, so the filter output of row ``y - 1`` follows one row behind the read, and a zero row is pushed in after the last read so that row 179 is filtered. ``FILTER_MIN`` is taken when the data of the first read of a window enter the line buffer, 2 cycles after that read.

The pool gives a row of 30 symbols for every 8 pixel rows, which is 32 reads apart. The coder takes one symbol a cycle, so it finishes a row of symbols in 30 cycles and never holds up the scan.

Output bandwidth
~~~~~~~~~~~~~~~~

The longest code is 15 bits, so the largest payload is 690 x 15 = 10,350 bits, which is 324 words, and a packet is at most 325 words. The output port sends one word every two cycles, so it empties the largest packet in 650 cycles. Packets come at most once per 726 cycles (the scan time), so the 512-word output FIFO holds at most the packet being sent and the one being written. The dropping of a packet that does not fit is kept as a guard, and it is never reached at the chip's own rates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``scan_shift``
     - ``mbist``
   * - ``clk``
     - pad ``clk``
     - 10 ns
     - 40 ns
     - 10 ns
   * - ``sen_clk``
     - pad ``sen_clk``
     - 10 ns, asynchronous
     - replaced by ``clk``
     - replaced by ``clk``
   * - ``spi_sck``
     - pad ``spi_sck``
     - 40 ns, asynchronous
     - replaced by ``clk``
     - replaced by ``clk``
   * - ``out_clk``
     - generated on port ``out_clk`` from ``clk``
     - 10 ns
     - follows ``clk``
     - 10 ns

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Source
     - Resets
   * - ``sys_rst_n``
     - ``clk``
     - ``rst_n``
     - register file, interrupt, BIST, clear controller, bank port multiplexers, Huffman tables
   * - ``dp_rst_n``
     - ``clk``
     - ``rst_n``, ``CTRL.DP_RST``, BIST busy, bitmap not ready
     - the core datapath
   * - ``sen_por_rst_n``
     - ``sen_clk``
     - ``rst_n``
     - sensor interface, event FIFO write side, drop counter
   * - ``spi_rst_n``
     - ``spi_sck``
     - ``rst_n`` or ``spi_cs_n`` high
     - SPI shift register and bit counter
   * - ``spi_por_rst_n``
     - ``spi_sck``
     - ``rst_n``
     - SPI request, address and write-data registers

Every reset is asserted asynchronously and released through a synchronizer in its own clock, except the two SPI resets, which are released while ``spi_sck`` is idle and are timed as recovery and removal. No register of one clock drives an asynchronous clear of another clock's registers. ``CTRL.SEN_RST`` passes an ``efc_sync`` on ``sen_clk`` and clears the sensor interface's registers synchronously (``sen_stop``), so a ``sen_clk`` register that reads them, such as the drop counter, never sees them change within its setup window; it takes effect at the third ``sen_clk`` edge after the write, and after the bit falls the fifth edge takes the first event. With ``test_mode`` high the sensor and SPI resets are taken from the ``clk`` synchronizer, whose two flip-flops stay out of the scan chain, so the release of ``rst_n`` reaches every register in the same cycle in ``mbist``.

A reset of one side of the event FIFO never clears a pointer that the other side is reading. The FIFO pointers are cleared asynchronously only by ``rst_n``, which resets both sides at once. For a reset of one domain alone, the flush request (a ``clk`` register, ``CTRL.SEN_RST`` or the datapath hold) first stops the read side, then the write side sees it through a synchronizer, stops writing, clears its pointers and acknowledges, and the read side clears its own pointers once it sees the acknowledge. Both sides start again in the reverse order when the request falls. The 20-cycle minimum reset length covers the two synchronizers each way.

Forwarded clock
~~~~~~~~~~~~~~~

``out_clk`` is ``clk`` inverted by an ``sg13g2_inv_8`` behind the wrapper ``efc_clock_invert`` (instance ``u_core.u_out_clock``) and passed through an output pad of the same kind as the bus pads (``sg13g2_IOPadOut16mA``). It rises half a period after the bus registers launch, so the host captures near the middle of the bit. The 17 bus registers (``out_data`` and ``out_valid``) and the inverter hang on one subtree of the ``clk`` tree, built after clock tree synthesis:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Placed
     - Drives
   * - root
     - ``bus_clock_root`` (``sg13g2_buf_16``)
     - in the middle of the east side
     - the two halves
   * - half
     - ``bus_clock_south``, ``bus_clock_north`` (``sg13g2_buf_16``)
     - at the middle of their leaves
     - the leaves of their half
   * - leaf
     - ``bus_clock_south_N``, ``bus_clock_north_N`` (``sg13g2_buf_8``)
     - at the middle of their registers
     - up to four bus registers
   * - ``out_clk`` leaf
     - ``bus_clock_out_clk`` (``sg13g2_buf_8``)
     - beside the ``out_clk`` pad, below the nearer half
     - the inverter
   * - branch
     - ``u_core.u_out_clock.u_cell`` (``sg13g2_inv_8``), then ``bus_clock_delayN`` (``sg13g2_dlygate4sd*``)
     - beside the ``out_clk`` pad
     - the ``out_clk`` pad

The root is tapped from the register tree at the depth where the bus registers come out at the mean arrival of ``clk``, so they stay inside the 0.5 ns band of the port registers. Data and forwarded clock share their clock path down to the half buffer, so the shared part scales equally between corners and earns clock reconvergence credit. Each bus register sits beside its pad and drives it through an ``sg13g2_buf_8`` of the same strength as the ``out_clk`` leaf, and its scan successor takes ``Q`` through an ``sg13g2_buf_1`` of its own, which keeps the long scan wire off the bus path.

The delay that centres the host's window sits on the clock side, between the inverter and the ``out_clk`` pad. The clock stage builds the branch of ``FLOW_OUT_CLOCK_BRANCH`` (three ``sg13g2_dlygate4sd3_1``, as release 1.2.1's ECO sized it), and the ECO stage sizes it again on the routed and extracted layout, timing the bus in one session for each corner (``flow/bus_branch.tcl``). The delay added at the fast corner (x) grows by the ratio of the branch's slow and fast delays at the slow corner, setup gains it with the early derate and hold loses it with the late one, so the worst setup at the slow corner and the worst hold at the fast corner meet at x = (hold - setup) / (0.95 ratio + 1.05). The clock path above the root carries the rising edge to the data and the falling edge to ``out_clk``, and the ``clk`` input pad passes the falling edge about 0.66 ns later at the slow corner, so the branch comes out at about 2.05 ns at the slow corner and hold at the slow corner binds too. The capture edge is the falling edge of ``clk`` at its pin, so the bus depends on the duty cycle of ``clk``, which the interface bounds to 45% to 55% high (Timing constraints, Forwarded clock at mid-bit).

Release 1.1 forwarded ``clk`` itself and delayed each bus bit through a chain of six or seven ``sg13g2_dlygate4sd3_1``, which left about 0.9 ns for setup and hold together. Release 1.2 made the change as the ECO ``bus_phase`` on release 1.1's routed database, and release 1.3 builds it from the source. The bench ``tb/bus_phase_tb.sv`` sweeps the high time of ``clk`` over 45% to 55% and checks that ``out_data`` and ``out_valid`` keep their value across every rising ``out_clk`` edge, and the project's testbench holds the bus to the same window in each of its runs. Both fail with an ``out_clk`` that is not inverted (``make bus-bench-bad``). In the Liberty views the arcs of ``out_clk`` from ``clk`` are negative unate, and ``make check-views`` compares them with STA at each corner.

SPI crossing
~~~~~~~~~~~~

The SPI side toggles a request with the address, the write data and the direction held in registers that ``spi_cs_n`` does not reset. The ``clk`` side takes the toggle through a synchronizer, makes the access, captures the read data in a holding register and toggles an acknowledge, which the SPI side takes through a synchronizer before it loads the read data at edge 16. The address of a read is complete at edge 8, and the first data bit is launched at edge 16, 320 ns later. The request takes at most 3 ``clk`` cycles to cross, 1 to access and the acknowledge 2 ``spi_sck`` edges to return, so it is ready by edge 11.

``spi_miso`` is launched at the rising edge before the one at which the host samples it, so it has 40 - 18 - 0.3 = 21.7 ns from the ``spi_sck`` pin through the pad, the clock tree, the flip-flop and the output pad.

Modes and test
~~~~~~~~~~~~~~

``func`` has ``test_mode`` and ``scan_en`` at 0, ``scan_shift`` both at 1, and ``mbist`` ``test_mode`` at 1 and ``scan_en`` at 0. Full scan has one chain from ``scan_in`` to ``scan_out``, stitched in placement order and shifted at 25 MHz. Clock gates take ``test_mode & scan_en`` as their test enable. The macros' own BIST inputs are tied inactive and their delay inputs are tied to 1.

Huffman table
-------------

A commit is checked and built in the pending copy, then taken by the coder at the first symbol of a packet. From an accepted commit until the coder has taken the table, length writes and further commits are refused, so the table that is taken is exactly the one that was checked. The table in use is reset to lengths of 6 by ``rst_n`` alone, which is a valid code because 33 x 2^9 = 16,896 is at most 2^15, and a datapath reset keeps it.

Floorplan
---------

Utilization is the area of standard cells and macros over the core area less the keep-out. The eight bitmap macros are 685.49 x 385.37 um each and the output FIFO macro 685.49 x 219.77 um, which is 2.264 mm2 of macros. With about 0.62 mm2 of cells at 52%, the core less the 0.1225 mm2 keep-out is 5.546 mm2. The pad ring adds about 0.37 mm on each side (140 um of bond pad and seal-ring offset, 180 um of pad and 50 um of margin). A die of 1.7:1 (height over width) then gives a core width ``W`` from 1.7 W^2 + 0.518 W = 5.669, so the core is about 1.68 x 3.37 mm and the die about 2.42 x 4.11 mm. The outline is fixed from the measured cell area at RTL freeze.

The data flow west to east along a band at mid-height, with one bitmap set above it and one below.

.. list-table::
   :header-rows: 1

   * - Band (south to north)
     - Contents
   * - south
     - the 350 um keep-out at the south-west core corner; clock, reset and test logic by the south pads
   * - strip 1
     - two set-0 macros, mirrored so that their pins face up, above the keep-out
   * - channel A
     - set-0 bank logic
   * - strip 2
     - two set-0 macros, pins facing down
   * - datapath band
     - sensor interface, event FIFO, writer and scanner at the west end by the sensor pads; line buffer, filter, counter, pool, coder and packetizer; the output FIFO macro and the output port at the east end by the output pads
   * - strip 3
     - two set-1 macros, pins facing up
   * - channel B
     - set-1 bank logic
   * - strip 4
     - two set-1 macros, pins facing down
   * - north
     - SPI, registers, window timer, interrupt and BIST by the north pads

The two macros of a strip are about 100 um apart, and the gap carries the writer's buses and the read bus between the channels and the datapath band. Macros are placed R0 or MX only. The keep-out holds no cell and no shape below TopMetal1.

Pads
~~~~

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Core supply
     - I/O supply
     - Total
   * - west
     - 19
     - 
     - 2 pairs
     - 23
   * - east
     - 18
     - 
     - 3 pairs
     - 24
   * - north
     - 6
     - 3 pairs
     - 1 pair
     - 14
   * - south
     - 7
     - 2 pairs, east of the keep-out
     - 1 pair
     - 13

Power grid
----------

Standard-cell rails are on Metal1. TopMetal1 straps run north to south and carry the current from the short edges, TopMetal2 straps run east to west, and both join a core ring fed by the ten core supply pads. Over the macro strips Metal5 straps cross the macros' Metal4 supply pins, and TopMetal1 joins them to the top grid. Metal5 is also the only signal layer over the strips, so its straps there take at most a quarter of its tracks.

Peak power is the workload at 100 Mevent/s with 10 us windows. Each event costs one port-A read and one port-B write, and a scan reads and clears four words a cycle for 726 of every 1000 cycles, so the bitmap makes about 2 + 8 x 0.726 = 7.8 port accesses a cycle. At about 60 pJ an access (typical corner) that is 47 mW, and with the output FIFO and about 40 mW of logic the estimate is about 0.1 W. Static drop is linear in current, so the limit of 2% at 1.25 times peak power is 1.6% at peak, for each rail. The south-west macros are farthest from any pad and set the strap pitch.

Power recovery
--------------

Release 1.2.1 drew 49.46 mW at the workload and the slow corner (run r10). Its clock tree took 16.97 mW, of which 15.24 mW was the tree builder's ``sg13g2_buf_16`` buffers, the flops 12.10 mW, the macros 12.61 mW and the pads 6.22 mW (run record Power). Release 1.3 is a new layout from synthesis on the same outline, pads, bands, macro placement and grid, with the changes below.

The clock tree has a floor. The kit's Liberty gives every cell a fanout limit of 8, so the 4,869 registers need at least 609 leaf drivers and about 700 buffers in all. Their 4,789 scan flop clock pins of 2.75 fF switch 13.2 pF, which is 13.2 pF x (1.08 V)^2 x 100 MHz = 1.5 mW at the slow corner, so most of the tree's power is buffers and wire. The tree builder takes the strongest buffer of its list for the root and the leaves, and the platform's list made every stage an ``sg13g2_buf_16``. With the list ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` it takes ``sg13g2_buf_8``, which halves each buffer's internal power. On release 1.2.1's RTL and placement the tree stage's estimate (``make power-estimate`` with r10's activity) gave:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Clock (mW)
     - Total (mW)
     - Hold cells after the tree stage
   * - c0
     - ``sg13g2_buf_16`` throughout
     - 16.74
     - 49.07
     - 421
   * - c1
     - ``sg13g2_buf_8`` throughout
     - 10.84
     - 43.11
     - 412
   * - c2
     - ``sg13g2_buf_8`` root, ``sg13g2_buf_4`` tree, ``sg13g2_buf_2`` leaves
     - 7.28
     - 39.29
     - 674

The smaller leaves of c2 spread the arrivals of neighbouring leaves, and hold repair then needed 60% more cells, so the leaves stay ``sg13g2_buf_8``. They hold every clock pin far below sign-off's 150 ps at the typical corner, and the far-load buffers (``sg13g2_buf_8`` beside loads over 250 um from their leaf) stay for that limit, except beside loads that are tree buffers. A clock gate hangs on a leaf of the register tree, so the registers of a large gated branch come late: in run c3 the 1,374 registers below the line buffer's gate came 1.2 ns after the mean, which alone put the mean 0.3 ns later. A gate of 100 registers or more whose registers come late is tapped again nearer the root, within 400 um, so that they meet the mean.

The RTL has 52 clock gates, 45 of them new (RTL freeze record, Release 1.3). Each covers a register group of 8 bits or more that loads in fewer than half of the workload's cycles, and takes ``test_mode & scan_en`` as its test enable, so shifting reaches every flop. A gate over flops with an asynchronous reset is also open while that reset is asserted, because a simulator applies such a reset only at a reset or clock edge, and a gate held closed from time zero would leave those flops random in gate simulation from a random start. At the workload 2,050 flops are clocked on average, against 3,477 in release 1.2.1 (run record Power activity).

The scanner writes zero behind a word only where the word held a set bit. With about 1,000 events in a window most words are zero, and the bitmap macros' writes fall by 21,718 in the workload, at about 46 pJ each at the slow corner. The clear pass after ``rst_n``, after the core datapath reset and after BIST still writes every word, since the contents are unknown then.

The scan chain is stitched in groups by clock gate, or by the pad or multiplexer ahead of a flop, so that it crosses between gated branches only at the ends of the groups. Stitched by location alone, it crossed at every few flops, and each crossing needed hold cells (426 of release 1.2.1's 778 at the tree stage were on scan paths).

Hold is repaired with each mode's case analysis in turn (``func``, ``scan_shift``, ``mbist``) at the tree stage, at global route, in the ECO's first round and in its hold round, not with ``test_mode`` and ``scan_en`` free. The hold round loads the fast corner alone, as sign-off does, because with both corners loaded a clock's latency mixes them. The sensor inputs still need six or seven delay cells each, because sign-off judges hold at every corner. In the test modes the sensor registers take ``clk`` through their multiplexer, about 4.7 ns after the ``clk`` pin at the slow corner and 2.0 ns at the fast one (trial e2 at global route), and the tester's minimum input delay is 1.0 ns, so the slow corner is about 3.3 ns short without them and the fast corner about 0.9 ns. The -3.1 ns that release 1.2.1's tree stage read there was this slow corner miss, not a mix of the two corners.

In the test modes the sensor and SPI registers take ``clk`` through their clock multiplexers, below which the tree builder builds ``sen_clk`` and ``spi_sck`` trees eight buffers deep, and the pins are timed to the tester on ``clk``. Each multiplexer's ``clk`` input is tapped from the register tree, and delayed by buffers where the nearest tap is early, so that the mean of the port registers below it comes out at the mean arrival of ``clk``. In run r12 the SPI multiplexer was tapped for the register that drives ``spi_miso`` alone, which took the other SPI registers 1.15 ns before the mean, and the sensor multiplexer kept the tree builder's tap, about 1 ns after it; the clocks check of sign-off failed on that band in ``mbist``. The ``spi_miso`` register sits beside its pad behind a far-load buffer, about 0.6 ns after the other SPI registers, and with the shared tap at their mean it missed its output budget in ``mbist`` by 0.497 ns (trial e1). It therefore takes its clock through a multiplexer of its own beside it, a copy of the SPI multiplexer whose ``spi_sck`` input is its old clock net. The ``bist_pass`` register likewise takes its clock through a copy of the BIST clock gate beside it. Both outputs have 2.0 ns of tester budget from the ``clk`` pin and a 4.12 ns path from the register's clock pin to the pin at the slow corner, so the register's late clock arrival must be 3.58 ns or less, and the band holds its midway arrival within 0.5 ns of the mean. With the mean at 3.9 ns (run r15b) the two bounds left no room. The tree stage leaves both copies early, and the ECO sets their delay on the routes to the middle of the window (Physical design flow, Pin-timed outputs). In ``func`` the sensor's input registers sit beside their pads along the west side, and the tree builder's far-load buffers reached them spread over 0.8 ns (``input_y[1]`` 0.508 ns after the mean of ``sen_clk`` in r12, ``input_y[6]`` 0.552 ns after it in r13). They hang on a subtree of their own, built as the output bus's is, whose root is tapped below the ``sen_clk`` multiplexer where their mean meets the mean of ``sen_clk``; the same group then meets the mean of ``clk`` in the test modes through the multiplexer's tap (Physical design flow, Pin-timed outputs).
