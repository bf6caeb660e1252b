Bitmap protocol models
======================

The event bitmap has two sets, each of four two-port 1024x32 SRAMs. Port A
reads and port B writes. The writer sets one bit per event in the active set by
a read-modify-write, the scanner reads and clears the idle set after a window
closes, and the clear controller and the memory BIST use all eight macros
while the datapath is held. Two Murphi models check this protocol ahead of the
RTL of the bitmap banks and the scanner. The ownership model follows the state
of each set through resets, BIST, the clear pass and the window swaps. The
read-modify-write model follows the writer's pipeline and its forwarding word
by word. Both are cycle models. One rule firing is one clock edge, and every
agent moves at every edge.

The set state CLEAR is spelled ``CLEARED`` in the models because ``clear`` is
a Murphi keyword.

Running the models
------------------

``make -C model`` generates a verifier for each configuration with Rumur,
compiles it with gcc (``-O2 -mcx16``) and runs it with a limit of 300 s. The
generated model, C source, verifier and log of each configuration are placed
in ``build/model``, with a one-line result per configuration in
``summary.txt``. A configuration is one of the two models with at most one
constant changed. A passing configuration must report no error. An
expected-fail configuration must stop on its named property and print a
trace. A pass, another failure, a crash, a missing tool or a time-out fails
the target. Passing configurations run on four threads. Expected failures run
on one thread without symmetry reduction, so that their traces repeat and name
every set and bit plainly.

Ownership model
---------------

The model holds the state of both sets, bitmap ready, ``CTRL.DP_RST``, the
BIST, the clear controller, and the datapath agents that send messages (the
writer pipeline, the drain timer, the scanner and the window close). At every
edge the environment chooses either ``rst_n``, in ``func`` or in ``mbist``, or
one host write to ``CTRL`` together with a close request and an event. The
host write sets ``DP_RST``, clears it, or sets ``BIST_START`` and ``DP_RST``
together. Closes and events are offered only while the datapath runs. Each
agent computes its message from the state before the edge. The ownership state
then handles the messages in a fixed order with a reset last, so a reset
overrides every other message at the same edge. A message that finds its set
in a state that does not expect it stops the model with an error.

The lengths are cut down as follows. The order of the messages does not
depend on them, except for the drain and the writer depth, which keep their
chip values.

===================  =====  ==========
Constant             Model  Chip
===================  =====  ==========
``CLEAR_ADDRESSES``  2      720
``SCAN_ADDRESSES``   2      720
``FLUSH_CYCLES``     1      row flush
``BIST_CYCLES``      2      10,400
``DRAIN_CYCLES``     4      4
``WRITER_STAGES``    4      4
===================  =====  ==========

The model checks that

* the writer reads and writes only a set that is ACTIVE or DRAINING,
* the scanner reads and clears only a SCANNING set, and the clear controller
  writes only CLEARING sets,
* BIST runs with no clear pass, no scan, no writer stage and the datapath
  held,
* exactly one set is ACTIVE while the datapath runs,
* bitmap ready is set exactly when no set is DIRTY or CLEARING,
* every message arrives in a state that expects it,
* a deferred close is served within ``CLOSE_WAIT`` edges, and
* from every state the datapath can run again (a Rumur liveness property).

It leaves out the data, the event FIFO, the packet output, the
``DEFERRED_CLOSES`` counter, the window timer's count, the ``win_sync``
synchronizer and the SPI crossing of the host writes.

Read-modify-write model
-----------------------

The model has one macro per set with two addresses of two bits, both sets with
the swap and the drain timer, and a scanner that clears each address two edges
after its read. The writer has a decode register, the macro output, the
read-data register, the write-data register and two history stages. At every
edge the environment chooses an event (address and bit) or none, a swap when
the idle set is CLEAR, and the word returned by a read that meets a write to
the same address at the same edge, which can be any of the four values. The
sets and the bits are scalarsets. A reference copy of the bitmap holds every
bit decoded into a set since the scanner last cleared that word.

The model checks that

* every write keeps each bit already in the word, so writes land in order,
* every write sets only bits of decoded events,
* every word the scanner reads equals the reference, and the scanner never
  reads a word at the edge of a write to it,
* a CLEAR set holds zeros, and the bitmap equals the reference whenever the
  writer is empty,
* the writer uses only ACTIVE or DRAINING sets, the scanner only a SCANNING
  set, and the two never share a port,
* exactly one set is ACTIVE, and
* the idle set is CLEAR ``DRAIN_CYCLES + ADDRESSES + 2`` edges after a swap.

Resets, BIST and the clear pass are left to the ownership model. The other
three macros of a set are left out because the decode sends each event to one
macro and the macros share nothing.

Design rules
------------

The models are written to the following rules. Rules 9, 10 and 11 were not in
the protocol that the models started from, and the model fails without each
of them.

1. Every writer stage carries a valid bit, and the stages advance at every
   edge, with or without an event. While the event decoded at cycle t
   merges, the write-data register holds the event decoded at t-1, history
   stage 1 the one at t-2 and history stage 2 the one at t-3.
2. A match needs the same set, macro and address. The newest match wins, in
   the order write-data register, history stage 1, history stage 2.
3. The read-data register is loaded at every read, a colliding one included,
   and its value is not used when a match is found. An unknown value from the
   macro must therefore never reach the merged word.
4. The writer never stalls.
5. The scanner clears an address two edges after its read, so a read and a
   clear of one address never meet at an edge. Scan done comes no earlier
   than the edge of the last clear.
6. Drain done comes 4 edges after the swap edge, and the scanner issues its
   first read at the edge after drain done. A drain of 3 edges is the least
   that passes, so the margin is one cycle.
7. A rise of ``DP_RST`` marks both sets DIRTY, and its level does not. A
   clear pass can end while the bit is still set, and the datapath starts at
   the first edge at which bitmap ready is set and the bit is 0. The datapath
   is in reset from the edge at which the sets become DIRTY at the latest, so
   no writer or scanner access lands on a DIRTY or CLEARING set. A word
   already in the write-data register is written at that edge.
8. A rise of ``DP_RST`` stops a running clear pass. The pass starts again from
   address 0 at the next edge because both sets are DIRTY. A pass that ends at
   the edge of a rise leaves both sets DIRTY.
9. A run takes the macros one edge after the write of ``BIST_START``, once
   ``DP_RST`` holds the datapath.
10. BIST start stops a running clear pass, and no clear pass starts at the
    edge at which BIST starts.
11. BIST busy holds the datapath, and BIST start marks both sets DIRTY, so
    bitmap ready is low for the whole run.
12. A run ends on its own or at ``rst_n``, whatever ``DP_RST`` does. A
    ``BIST_START`` while a run is busy is ignored. In ``mbist`` the run starts
    at the release of ``rst_n`` and the clear pass follows it.
13. A close is accepted on the state before the edge, so a close in the cycle
    in which the idle set becomes CLEAR is served at the next edge. The
    datapath reset drops a pending close, and no close is taken while the
    datapath is held.
14. The longest wait is that of a close in the cycle after a swap. It is
    served ``DRAIN_CYCLES`` + S edges after it arrives, where S runs from
    drain done to scan done. This is 9 edges in the model and 726 cycles plus
    the row flush in the chip.

Findings
--------

BIST can start while a clear pass runs. A clear pass starts when both sets are
DIRTY and BIST is idle, and nothing stopped a pass when BIST started. The
start sequence of the interface document (Memory BIST) runs into this, since a
``CTRL`` write with ``BIST_START`` and ``DP_RST`` right after ``rst_n`` lands
in the 720 cycles of the first pass. Rule 10 closes the gap
(``ownership_bist_clear``).

The interface document (Memory BIST) starts a run with ``BIST_START`` and
``DP_RST`` in one write, which can come while windows run. A run that takes
the macros at the edge of that write starts while a set is DRAINING or
SCANNING. In the model no two agents then meet at one edge, but any latency
between ``DP_RST`` and the stop of the datapath becomes an overlap. Rule 9
closes the gap (``ownership_bist_start``).

Without rule 11, a run that starts after a clear pass has ended leaves the sets
ACTIVE and CLEAR, and a host that clears ``DP_RST`` during the run releases
the datapath onto macros that BIST owns (``ownership_bist_hold``). The
interface document (Memory BIST) and the design plan (Clocks and resets)
already hold the datapath during a run, and the model shows that this hold is
needed.

The design plan (Read-modify-write) matches earlier events by macro and
address. This is enough only with a separate compare in each bank, as the plan
places it. A compare shared by both sets must also match the set, or an event
decoded just after a swap takes the word of the old set
(``rmw_match_set``).

Both history stages are needed. With one, an event decoded three cycles after
an earlier event to the same word reads the word at the edge at which the
earlier event writes it, finds no match and merges the undefined read data
(``rmw_history1``). The drain of 4 cycles is one cycle longer than needed.
With a drain of 2 the last write of a window lands on a set that is already
SCANNING, at the edge of the scanner's first read (``rmw_drain2``).

The scan timing of the design plan hands the set back 2 cycles after the last
read, 726 cycles after the swap, while the protocol hands it back after the
row flush. The models pass either way, but the longest close wait of rule 14
and ``MAX_SCAN_CYCLES`` depend on which is built.

The rest of the protocol passes as stated.

Results
-------

The state counts and run times are those of the verifiers built by
``make -C model`` with Rumur 2025.02.02 and gcc 12.4. The whole target,
with generation and compilation, takes 2 min 28 s.

=========================  ===================================  ========  =========  ========
Configuration              Changed constant                     Result    States     Time (s)
=========================  ===================================  ========  =========  ========
``ownership``                                                   passes    1,775      0.04
``ownership_bist_clear``   ``BIST_STOPS_CLEAR_PASS`` false      fails     10         0.01
``ownership_bist_hold``    ``BIST_HOLDS_DATAPATH`` false        fails     26         0.01
``ownership_bist_start``   ``BIST_WAITS_FOR_HOLD`` false        fails     14         0.01
``ownership_close_wait``   ``CLOSE_WAIT`` one less              fails     895        0.03
``rmw``                                                         passes    2,759,962  59.0
``rmw_drain3``             ``DRAIN_CYCLES`` 3                   passes    1,294,571  27.4
``rmw_history1``           ``HISTORY_STAGES`` 1                 fails     1,615,025  33.5
``rmw_match_set``          ``MATCH_SET`` false                  fails     84,716     0.65
``rmw_drain2``             ``DRAIN_CYCLES`` 2                   fails     7,675      0.06
=========================  ===================================  ========  =========  ========

Every configuration that fails is expected to, and fails on the property named
with its trace below.

Counterexamples
---------------

Each trace below is the one printed by the verifier, with edge 0 the state
just after ``rst_n`` in ``func``. Words are written as bit 1, bit 0. Each
trace becomes a testbench case, described after its table.

BIST during a clear pass
~~~~~~~~~~~~~~~~~~~~~~~~

``ownership_bist_clear`` fails on "BIST shares the macros with nobody".

====  ==============================  ==========================================
Edge  Input                           State after the edge
====  ==============================  ==========================================
0                                     both sets DIRTY, ``DP_RST`` 0
1     ``BIST_START`` and ``DP_RST``   ``DP_RST`` rises, run requested
2                                     the run and a clear pass both start
====  ==============================  ==========================================

Testbench case: write ``CTRL`` with ``BIST_START`` and ``DP_RST`` at 1 in the
first cycles of the clear pass after ``rst_n``, and in a second run in
mid-pass. No clear write may occur during the run, both sets must be DIRTY at
its end, and a full 720-cycle clear pass must follow before ``STATUS.READY``
is set.

BIST after the clear pass
~~~~~~~~~~~~~~~~~~~~~~~~~

``ownership_bist_hold`` fails on "BIST shares the macros with nobody".

====  ==============================  ==========================================
Edge  Input                           State after the edge
====  ==============================  ==========================================
0                                     both sets DIRTY
1     ``DP_RST`` set                  ``DP_RST`` 1
2                                     clear pass starts, both sets CLEARING
3     ``BIST_START`` and ``DP_RST``   run requested, clear pass at its last
                                      address
4     ``DP_RST`` cleared              clear done, set 0 ACTIVE, set 1 CLEAR,
                                      ready, the run starts, and the datapath
                                      runs with it
====  ==============================  ==========================================

Testbench case: set ``DP_RST``, start a run just before the clear pass ends
and clear ``DP_RST`` during the run while events arrive. ``STATUS.READY`` and
``STATUS.RUNNING`` must stay 0 until the run has ended and the following clear
pass is done, and every event before that must be dropped and counted.

BIST from a running datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ownership_bist_start`` fails on "BIST start while a window is in flight".

====  ==============================  ==========================================
Edge  Input                           State after the edge
====  ==============================  ==========================================
1-3                                   clear pass, ready at edge 3, the datapath
                                      runs
4     ``BIST_START`` and ``DP_RST``,  swap, set 0 DRAINING, and the run starts
      close                           at the same edge
====  ==============================  ==========================================

Testbench case: while windows run, write ``CTRL`` with ``BIST_START`` and
``DP_RST`` at 1 in the cycle of a swap, and again in mid-scan. The SRAM model
must flag any cycle in which BIST and the writer or the scanner access the same
macro. None may occur, and the run must pass.

Longest deferred close
~~~~~~~~~~~~~~~~~~~~~~

``ownership_close_wait`` fails on "close deferred too long" because its bound
is one edge short of the worst case.

=====  ==========================  =============================================
Edge   Input                       State after the edge
=====  ==========================  =============================================
1-3                                clear pass, ready at edge 3, the datapath
                                   runs
4      close                       swap, set 0 DRAINING, set 1 ACTIVE
5      close                       set 0 not CLEAR, close deferred
8                                  drain done, set 0 SCANNING
13                                 scan done, set 0 CLEAR, the close has waited
                                   8 edges
14                                 swap (the passing model)
=====  ==========================  =============================================

Testbench case: send two window closes (``win_sync`` edges) one cycle apart
at the window logic. The second must be deferred, counted once in
``DEFERRED_CLOSES``, and served at the edge after the first window's scan
done. No close may be lost.

One history stage
~~~~~~~~~~~~~~~~~

``rmw_history1`` fails on "write sets a bit that no event set".

====  ==========================  ==============================================
Edge  Input                       Writer after the edge
====  ==========================  ==============================================
1     event A, address 0, bit 0   A decoded
2                                 A reads address 0 (00)
3                                 A read data registered
4     event B, address 0, bit 0   A merged (01) in write data, B decoded
5     read returns 10             A writes 01, B reads address 0 at the same
                                  edge
6                                 A leaves history stage 1, B read data 10
                                  registered
7                                 B finds no match and merges 10 with its bit
                                  (11)
8                                 B writes 11, bit 1 set with no event
====  ==========================  ==============================================

With two stages, A is in history stage 2 at edge 6 and B merges 01. When A and
B set different bits and the read returns 00, B writes only its own bit over
A's, which the model reports as a dropped bit.

Testbench case: send two events to the same address of one macro, decoded
three cycles apart, once with the same bit and once with different bits, and
repeat at spacings of 1, 2 and 4 cycles. The SRAM model must return unknown
data on a read at the edge of a write to the same address. The scanned word
must hold exactly the bits of the events, and the write data must never be
unknown.

Match without the set
~~~~~~~~~~~~~~~~~~~~~

``rmw_match_set`` fails on "write sets a bit that no event set".

====  ==========================  ==============================================
Edge  Input                       Writer after the edge
====  ==========================  ==============================================
1     event A, address 0, bit 0   A decoded into set 0
2     swap, event B, address 0,   set 0 DRAINING, set 1 ACTIVE, B decoded into
      bit 1                       set 1, A reads
3                                 A read data registered, B reads set 1 (00)
4                                 A merged (01) in write data, B read data
                                  registered
5                                 A writes set 0, B matches A on the address
                                  alone and merges 11
6                                 B writes 11 into set 1, bit 0 set with no
                                  event of that window
====  ==========================  ==============================================

Testbench case: send an event in the last cycle before a swap and one to the
same macro and address in each of the three cycles after it. Each window's
packet must show only its own events, and set 1 must not hold set 0's bits.

Short drain
~~~~~~~~~~~

``rmw_drain2`` fails on "writer writes a set it does not own".

====  ==========================  ==============================================
Edge  Input                       State after the edge
====  ==========================  ==============================================
1     event A, address 0, bit 0   A decoded into set 0
2     swap                        set 0 DRAINING, set 1 ACTIVE, A reads
3                                 A read data registered
4                                 drain done, set 0 SCANNING, A merged in write
                                  data
5                                 A writes set 0 address 0 while the scanner
                                  reads it
====  ==========================  ==============================================

Testbench case: send an event in the last cycle before a window close, to the
address that the scanner reads first. Its bit must appear in that window's
packet, drain done must come 4 cycles after the swap, and the set must be all
zero when it becomes CLEAR.
