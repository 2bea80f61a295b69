Draytonite-ASR interface
========================

Draytonite-ASR takes an utterance of cepstral vectors on its feature port,
scores every word model that arrives on its model stream against the whole
utterance, and returns the best four words on its result port. Settings and
status are reached over the register ring. This document gives what is seen
at the ports and in the ring registers. The arithmetic and the internal
pipeline are in the specification (``doc/specification.rst``).

All core ports are sampled on the rising edge of ``core_clk`` and all ring
ports on the rising edge of ``ring_clk``. A valid/ready transfer takes place
in a cycle where both are high. A source must hold its data and valid until
the transfer, and valid must not depend combinationally on ready.

Ports
-----

Clocks, resets and test (south edge)
....................................

=================  =====  =====  ==========================================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================================
``core_clk``       in     1      Core clock, 122.88 MHz in function (147.456 MHz in the
                                 fast grade), 25 MHz in scan shift
``core_rst_n``     in     1      Core reset, active low, asynchronous assertion
``ring_clk``       in     1      Ring clock, 25 MHz, asynchronous to ``core_clk``
``ring_rst_n``     in     1      Ring reset, active low, asynchronous assertion
``test_mode``      in     1      1 in scan modes, 0 in function
``scan_en``        in     1      Scan shift enable, 0 in function
``scan_in``        in     8      Scan chain inputs, one per chain
``scan_out``       out    8      Scan chain outputs, driven low in the RTL
=================  =====  =====  ==========================================================

Feature input (north edge)
..........................

=================  =====  =====  ==========================================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================================
``feat_valid``     in     1      Beat valid
``feat_ready``     out    1      Beat accepted this cycle if ``feat_valid`` is high
``feat_data``      in     64     Four dimensions of one frame
``feat_first``     in     1      First beat of an utterance
``feat_last``      in     1      Last beat of an utterance
=================  =====  =====  ==========================================================

An utterance is T frames (1 to 128) of 8 beats each. Beat k of a frame holds
dimensions 4k to 4k+3, dimension 4k+i in bits 16i+15 to 16i, each a signed
Q8.8 value. ``feat_first`` is high on beat 0 of frame 0 and ``feat_last`` on
beat 7 of frame T-1. ``feat_first`` is read only while the port seeks the
start of an utterance after a core reset.

Model stream (west edge)
........................

=================  =====  =====  ==========================================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================================
``model_tvalid``   in     1      AXI4-Stream TVALID
``model_tready``   out    1      AXI4-Stream TREADY
``model_tdata``    in     32     AXI4-Stream TDATA
``model_tuser``    in     1      First beat of a vocabulary (header of its first word)
``model_tlast``    in     1      Last beat of a word
=================  =====  =====  ==========================================================

Result output (east edge)
.........................

=================  =====  =====  ==========================================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================================
``result_valid``   out    1      Beat valid
``result_ready``   in     1      Beat accepted this cycle if ``result_valid`` is high
``result_data``    out    48     {rank[1:0], word[13:0], score[31:0]}
=================  =====  =====  ==========================================================

Register ring (south edge)
..........................

===================  =====  =====  ========================================================
Port                 Dir    Width  Function
===================  =====  =====  ========================================================
``ring_in_valid``    in     1      Ring beat valid, from the previous node
``ring_in_data``     in     16     Ring beat
``ring_out_valid``   out    1      Ring beat valid, to the next node
``ring_out_data``    out    16     Ring beat
===================  =====  =====  ========================================================

The ring has no back pressure. Every ring port is timed against ``ring_clk``.

Model stream format
-------------------

A vocabulary is a sequence of words, each framed by ``model_tlast`` on its
last beat. A word with N states (1 to 16) is 1 + 34N beats.

================  ===========================================================
Beat              Content
================  ===========================================================
0 (header)        [13:0] word index, [20:16] N, [31] last word of the
                  vocabulary. Bits [15:14] and [30:21] are ignored.
1 + 34j + d       State j, dimension d (0 to 31): {u[15:0], s[15:0]}
1 + 34j + 32      State j: {8'h00, w[23:0]}
1 + 34j + 33      State j: {stay[15:0], advance[15:0]}
================  ===========================================================

u is the negated mean (signed Q8.8), s the inverse variance (unsigned Q8.8),
w the state weight (unsigned Q16.8), stay the cost of staying in state j and
advance the cost of moving from state j to state j+1 (both unsigned Q8.8).
The advance cost of the last state is not used. ``model_tuser`` is high on
the header of the first word of a vocabulary and is ignored on other beats.

Normal operation
----------------

1. After reset, ``feat_ready`` stays low until the core holds a copy of the
   ring settings (``STATUS.SETTINGS``). ``model_tready`` does not wait for
   the settings. Both inputs then discard beats until their start marker
   (``feat_first``, ``model_tuser``).
2. The feature port accepts one utterance. Once ``feat_last`` is taken,
   ``feat_ready`` stays low until the last result beat has been taken. The
   engine latches ``CTRL`` and ``THRESHOLD`` in the cycle after that
   ``feat_last`` is taken.
3. The model stream is accepted whenever one of the two word slots is free,
   independently of the feature port. Words of a vocabulary may arrive before
   the utterance that they are scored against.
4. The engine scores the staged words in stream order, one at a time, until a
   word whose header has the last-word flag.
5. The result port then sends exactly four beats, rank 0 (lowest score)
   first. Rank r holds the word with the r-th lowest score of those whose
   score is at most {``THRESHOLD``, 16'hFFFF}. Equal scores keep stream order.
   A rank with no such word carries word 14'h3FFF and score 32'hFFFFFFFF,
   which no scored word can reach (the largest score of 128 frames is below
   2.2e9).
6. ``BEST`` takes the word of rank 0 when the first result beat is offered. After the
   fourth beat is taken, the engine is idle and ``feat_ready`` rises again two
   cycles later.

A 16-state word over T frames takes at most 96T + 80 core cycles in the
6-lane block and 64T + 80 in the 8-lane derivative, counted while its model
is staged. Below T = 6 in the 6-lane block and T = 8 in the 8-lane parts,
the model stream sets the word rate instead, 545 cycles a 16-state word at
one beat a cycle.

=====================  =====  ==========  ==========  ==================  ===============  ==================
Part                   Lanes  ``ID``      core_clk    Cycles, 16 states   At T = 128       1,000 words at
                                                      (design, bound)     (bound)          T = 128 (bound)
=====================  =====  ==========  ==========  ==================  ===============  ==================
6-lane block           6      16'hD716    8.138 ns    96T + 38, 96T + 80  12,368           100.7 ms
8-lane derivative      8      16'hD718    8.138 ns    64T + 36, 64T + 80  8,272            67.3 ms
147.456 MHz grade      8      16'hD718    6.781 ns    64T + 36, 64T + 80  8,272            56.1 ms
=====================  =====  ==========  ==========  ==================  ===============  ==================

All parts have the same ports, registers and protocols. The 147.456 MHz
grade (``draytonite8_fast``) is the derivative run at a shorter core
period, with the same RTL, ``ID``, port budgets and cycle counts. The metal
fix revision of the 6-lane block reads 16'hD726 (see Registers).

Errors
------

============================================  ========================================================
Case                                          Outcome
============================================  ========================================================
``feat_last`` on a beat other than beat 7     Utterance dropped, ``ERRORS.FEAT`` counts one
A beat of a 129th frame                       Utterance dropped up to its ``feat_last``, one count
Header with N = 0 or N > 16                   Word dropped up to its ``model_tlast``, ``ERRORS.MODEL`` counts one
``model_tlast`` not on beat 34N               Word dropped at that ``model_tlast``, or at the next
                                              ``model_tlast`` if it is late, one count
Dropped word whose header has the last flag   The vocabulary still ends there: the staged words are scored
                                              and the results are sent
============================================  ========================================================

A dropped utterance leaves the engine idle and the feature port open. Both
counts saturate at 255.

Resets
------

Each domain has its own reset. Assertion is asynchronous, and release takes
effect after a two-stage synchronizer in its domain (at the earliest in the
third rising clock edge after the pin rises).

========================  ================================================================
Event                     Outcome
========================  ================================================================
``core_rst_n`` alone      Engine idle, feature buffer empty, both word slots invalid, error
                          counts zero, result beats in flight lost. ``feat_ready``,
                          ``model_tready`` and ``result_valid`` are low from the assertion
                          until after the release. Both inputs then discard beats up to
                          their next start marker, so an utterance or vocabulary that was
                          in flight is lost whole. ``CTRL`` and ``THRESHOLD`` keep their
                          values, and ``BEST`` returns to 16'h3FFF.
``ring_rst_n`` alone      Ring registers return to their defaults and ``ring_out_valid``
                          is low until after the release. A ring packet in flight is lost.
                          The engine finishes its current utterance with the settings it
                          latched. The defaults reach the core within 16 ``ring_clk``
                          cycles of the release and apply from the next utterance.
========================  ================================================================

After either reset, the ring side sends every setting to the core again, so
the core's copy always converges to the ring registers.

Register ring
-------------

Packets
.......

A packet is two beats on consecutive cycles: a header and a data beat.

===========  ===================================================================
Bits         Header content
===========  ===================================================================
[15:14]      Kind: 0 write request, 1 read request, 2 write acknowledge,
             3 read response
[13:8]       Node number. Draytonite-ASR is node 6'h11 (parameter ``RING_NODE``)
[7:0]        Register address
===========  ===================================================================

The node forwards every beat to ``ring_out`` one ``ring_clk`` cycle later.
A request whose node number matches is changed on the way: a write request
writes its data beat and leaves as a write acknowledge with the same data, and
a read request leaves as a read response whose data beat is the register's
value. Acknowledges, responses and packets for other nodes pass unchanged. A
valid beat after an idle cycle or after a complete packet is a header. If
``ring_in_valid`` is low in the cycle after a header, the packet ends there:
an addressed write request writes nothing and leaves as a lone acknowledge
header, and a read response is still completed with its data beat.

Registers
.........

=======  ==============  ======  =========  ================================================
Addr     Name            Access  Default    Content
=======  ==============  ======  =========  ================================================
8'h00    ``ID``          RO      see below  {8'hD7, revision, lane count}, with the
                                            revision of the table below and the
                                            lane count 4'h6 or 4'h8
8'h01    ``CTRL``        RW      16'h0001   [0] GATE: 1 lets the clock gates close when
                                            idle, 0 holds them open (see below).
                                            [15:1] read as written, no effect
8'h02    ``THRESHOLD``   RW      16'hFFFF   Upper half of the highest score that may
                                            enter the best four
8'h03    ``STATUS``      RO      16'h0000   [0] SETTINGS: the core holds the settings.
                                            [1] FEAT_SEEK, [2] MODEL_SEEK: that input
                                            is discarding beats up to its start marker.
                                            [4:3] ENGINE: 0 idle, 1 capturing (from the
                                            first beat of an utterance), 2 scoring (after
                                            its ``feat_last``, also while it waits for
                                            words), 3 sending results. [15:5] zero
8'h04    ``ERRORS``      RO/W    16'h0000   [7:0] FEAT, [15:8] MODEL: dropped utterances
                                            and words. A write of any value clears both
8'h05    ``BEST``        RO      16'h3FFF   [13:0] word of rank 0 of the last utterance
=======  ==============  ======  =========  ================================================

The 8-lane derivative is revision 1, as the 6-lane base. The metal fix
revision changes two things. ``ID`` reads its revision, and
``CTRL.GATE`` = 0 also holds every register-bank gate open.

==================  ========  ============  ==========================================================
Revision            ``ID``    ID revision   ``CTRL.GATE`` = 0 holds open
==================  ========  ============  ==========================================================
Base                16'hD716  4'h1          The engine gate and the lane gates
Production          16'hD716  4'h1          The engine gate and the lane gates
Metal fix           16'hD726  4'h2          The engine gate, the lane gates and the 37 register-bank
                                            gates
8-lane derivative   16'hD718  4'h1          The engine gate and the eight lane gates
147.456 MHz grade   16'hD718  4'h1          The engine gate and the eight lane gates
==================  ========  ============  ==========================================================

The engine and lane gates follow the ``CTRL.GATE`` that the core latched at
the utterance's ``feat_last``. In the metal fix revision the register-bank
gates follow the current value. The 35 bank gates on ``core_clk`` follow the
core's copy of ``CTRL``, which changes within 16 ``ring_clk`` cycles of a
write, and the two on ``ring_clk`` (the held settings and the status copy)
follow ``CTRL`` itself from the cycle after the write. A bank gate held open
changes no register value and no port, so a write of ``CTRL.GATE`` at any
time, also in the middle of a word, leaves the results unchanged. From a
core reset until the core holds the settings (``STATUS.SETTINGS``) the
core's bank gates are held open whatever ``CTRL.GATE`` is. A ring reset
sets ``CTRL.GATE`` to 1, so the two ring bank gates gate again from the
reset, and the core's from the arrival of the default.

A read of any other address returns 0, and a write to it, or to a read-only
register, changes nothing but is acknowledged. ``STATUS``, ``ERRORS`` and
``BEST`` are copies of core state that the core sends continuously. They show
a core change within 16 ``ring_clk`` cycles. While the core is in reset they
keep its state from before the reset, and they show its state again within
16 ``ring_clk`` cycles of the release. After a ring reset they read their
defaults until the first copy arrives. That first copy may hold the core's
state from before the ring reset, and the current state shows within 16
``ring_clk`` cycles of the release.

Ordering where requests meet
----------------------------

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
Ring write to ``CTRL`` or ``THRESHOLD`` while an   The value in effect is the one that the core holds at the
utterance is being captured                        ``feat_last``. A write reaches the core within 16 ``ring_clk``
                                                   cycles, so the order inside that window is free.
Write to ``ERRORS`` in the core cycle where an     The clear comes first and the new error is counted, so the
error is counted                                   count reads 1.
Two ring writes to one register                    The later write wins. The core may or may not see the earlier.
Model word arriving while both slots are full      ``model_tready`` stays low on its header until the engine has
                                                   read the older slot for the last time. No slot is written
                                                   while it is read.
Feature beats while results are held               ``feat_ready`` stays low until the fourth result beat is taken.
Words staged before an utterance                   They wait in their slots and are scored once ``feat_last``
                                                   of an utterance has been taken.
Core reset while a ring write is in flight         The write completes on the ring side and reaches the core
                                                   after the core's release.
=================================================  ==============================================================
