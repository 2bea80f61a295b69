Draytonite-ASR specification
============================

Draytonite-ASR is the word recognition engine of a low-power voice-control
chip. It buffers an utterance of up to 128 cepstral vectors, scores every word
of a vocabulary of left-right continuous-HMM models against the whole
utterance, and reports the best four words. It is one flat block in IHP
SG13G2, clocked at 122.88 MHz (8.138 ns, 2,560 times the chip's 48 kHz audio
rate), with eight SRAM macros. Its 6-lane build had 31,735 logic cells in
release 1.0 (run 001) and has 32,082 since release 1.1 (run 017). The scoring
method follows "A Low-Power LSI Design of Japanese Word Recognition System",
sections 3 and 4, equations (1) to (4), written as costs (negated log
probabilities), so a lower score is better.

The ports, the ring registers and every outcome seen at them are in
``doc/interface.rst``. This document gives the arithmetic, the units and their
pipeline, the memories, clocking, resets, floorplan and timing.

Scoring
-------

For each word, frame t (1 to T) and state j (0 to N-1):

- b_j(t) = w_j + sum over the 32 dimensions p of s_jp (o_tp + u_jp)^2
  (equation (1) of the reference document).
- delta_1(0) = b_0(1), and delta_1(j) = MAX for j > 0. Frame 1 is a load with
  no transition cost: the word starts in state 0 (equation (2), with the
  initial cost zero for state 0 and MAX for the others).
- delta_t(j) = min(delta_t-1(j) + stay_j, delta_t-1(j-1) + advance_j-1) + b_j(t)
  for t > 1, where state 0 has only the first term (equation (3)).
- The word's score is the minimum of delta_T(j) over its N states
  (equation (4)).

MAX is 32'hFFFFFFFF.

Fixed-point formats
...................

=========  =====  =========  ============================================
Value      Bits   Format     Meaning
=========  =====  =========  ============================================
o          16     Q8.8 s     Cepstral coefficient
u          16     Q8.8 s     Negated mean
s          16     Q8.8 u     Inverse variance
w          24     Q16.8 u    State weight
stay       16     Q8.8 u     Cost of staying in a state
advance    16     Q8.8 u     Cost of moving to the next state
b          24     Q16.8 u    Output cost of one state and frame
delta      32     Q24.8 u    Path cost
score      32     Q24.8 u    Word score
=========  =====  =========  ============================================

Each step is exact except where the table below truncates or saturates.
Truncation drops low bits (rounds toward zero) and saturation clamps to the
largest value of the result's width.

=================  ==========================================================  ===============
Step               Operation                                                   Result
=================  ==========================================================  ===============
Difference         d = o + u (17-bit signed, exact)                            Q9.8 s
Square             q = min((d * d) >> 8, 2^24 - 1)                             24-bit Q16.8 u
Scale              e = min((s * q) >> 8, 2^24 - 1)                             24-bit Q16.8 u
Accumulate         a = min(a + e, 2^24 - 1), starting from a = w_j             24-bit Q16.8 u
Path step          x = min(delta + cost, 2^32 - 1) for either transition       32-bit Q24.8 u
State cost         delta = min(min(x_stay, x_advance) + b, 2^32 - 1)           32-bit Q24.8 u
=================  ==========================================================  ===============

The square saturates only at d = -256.0. With 128 frames the largest
reachable score is 128 x (2^24 - 1 + 2^16 - 1) = 2,155,864,832, so a
reachable state never saturates and the word score is always below MAX.

The reference model (``model/draytonite_model.sv``) computes the same
integers, bit for bit.

Operation
---------

An utterance of T frames arrives on the feature port and is written to the
feature buffer. When its ``feat_last`` is taken the engine latches the ring
settings (``CTRL.GATE`` and ``THRESHOLD``), closes the feature port and starts
scoring. The model stream runs on its own: the model loader writes each word
into the free one of two word slots in the lanes' model memories, so one word
is scored while the next arrives. The engine takes the staged words in stream
order. For each word it preloads the per-state words, then runs T frames of
passes, and the Viterbi unit gives the word's score to the sorter. After the
word whose header carries the last-word flag, the result port sends the four
ranks, and the engine returns to idle.

Units
-----

========================  ====================================================================
Module                    Content
========================  ====================================================================
``draytonite``            Top: port registers, reset synchronizers, clock mux, unit instances
``feature_buffer``        Feature port framing and errors, write side of the two feature
                          memories, read addressing, dimension select and the broadcast
                          register
``feature_memory``        One RM_IHPSG13_1P_512x64_c2_bm_bist with its read register
``model_loader``          Model stream framing, header check, errors, slot descriptors, and
                          the write pipeline into port B of each model memory
``model_memory``          One RM_IHPSG13_2P_256x32_c2_bm_bist with its port A read register
``gaussian_lane``         One lane: difference, square, scale, saturating accumulate, the
                          lane's state weights and its clock gate enable
``viterbi``               Transition costs, b buffer and path costs of 16 states,
                          add-compare-select, word minimum
``word_sorter``           Best four (score, word), threshold
``engine_control``        Word sequencing, frame, pass and dimension counters, read issue,
                          slot release, engine and lane clock gate enables
``result_port``           Four result beats through an output register
``register_ring``         Ring node, ring registers and the two handshake crossings
``skid_buffer``           One-entry input register of the feature and model ports
``clock_gate``            Wrapper of the scan-enabled clock gate cell sg13g2_slgcp_1
``clock_mux``             Wrapper of the ring clock mux (core_clk in test mode)
``bit_synchronizer``      Two-flop synchronizer
``reset_synchronizer``    Reset synchronizer with its scan bypass
========================  ====================================================================

Lanes and passes
................

The lane count L is the top parameter ``LANES`` (8 or 6). Lane l serves the
states l + kL for pass k = 0 to P-1, with P = ceil(16 / L) passes per frame
(2 for 8 lanes, 3 for 6). A pass takes 32 cycles, one dimension a cycle, so a
frame takes 32P cycles. State l + kL is live in a word of N states if
l + kL < N. A lane with no live state in a pass is idle for that pass.

Every cycle of a pass the feature buffer broadcasts one dimension o_tp to all
lanes, and each lane reads the matching {u, s} entry from its own model
memory. Both arrive at the lane's input registers in the same cycle.

Lane pipeline
.............

=======  ==================================================================
Stage    Content
=======  ==================================================================
S0       Input registers: o from the broadcast register, {u, s} from the
         model memory's read register
S1       d = o + u
S2, S3   Square: three 8 x 8 products of the bytes of the magnitude of d
         (which saturates at d = -256.0), then their sum, truncation and clamp
S4, S5   Scale: three 16 x 8 products of s with the bytes of q, then their
         sum, truncation and clamp
S6       Accumulate: a = sat(first ? w : a) + e, and b = a after the 32nd
         dimension
=======  ==================================================================

A valid bit, the first-dimension and last-dimension flags and the pass number
travel beside the data. The accumulate stage is a one-cycle loop (24-bit
saturating add and the select that loads w at the first dimension of a pass),
and the broadcast from the broadcast register to the input registers of all
lanes is one cycle. Both are fixed by the architecture and are met without
multicycle paths.

Per-word preload
................

A pass has no spare cycle, so the per-state words are read before the first
pass of a word. Each lane reads its states' {8'h00, w} and {stay, advance}
entries (2P reads). It keeps w in its own weight registers and passes the
transition costs to the Viterbi unit's registers, which are free because the
previous word's last frame is done by then. The preload and the pipeline
drain are the overhead of a word. Words are scored strictly one after
another, and every pass runs even when no lane is live in it, so a word of N
states takes 2P + 32PT + 16 + N cycles when the next word is already staged.
A 16-state word takes 96T + 38 cycles with 6 lanes (12,326 at T = 128) and
64T + 36 with 8, inside the bounds of 96T + 80 and 64T + 80.

Viterbi unit
............

The Viterbi unit holds stay and advance for 16 states, a buffer of 16 b
values and 16 path costs. The engine control takes the b values of all lanes
11 cycles after a pass's last dimension is issued. When the last pass of frame t has written its b values, the unit
updates the N path costs one state a cycle, from state N-1 down to state 0,
so that delta_t-1(j-1) is still the old value when state j reads it. A fetch
stage is followed by the two-stage add-compare-select and a minimum stage.
The output cost is added to both candidates before the compare, which gives
the same result as adding it after, because the saturated sum is monotonic. The update of frame t ends before frame
t+1's first pass writes its b values, so one b buffer suffices. At frame 1 the
unit loads delta(0) = b_0 and MAX for the other states. At frame T it keeps
the running minimum over the N states, which is the word's score.

Sorter and results
..................

The sorter holds four (score, word) entries, cleared to (32'hFFFFFFFF,
14'h3FFF) at the start of an utterance. A score enters if it is at most
{THRESHOLD, 16'hFFFF} and strictly below an entry's score, so that equal
scores keep stream order. One word is inserted in one cycle. After the last
word the result port sends the four entries, rank 0 first, through its output
register, and ``BEST`` takes the word of rank 0.

Memories
--------

==================================  =====  =============================================  ==============================
Macro                               Count  Use                                            Ports
==================================  =====  =============================================  ==============================
RM_IHPSG13_1P_512x64_c2_bm_bist     2      Feature buffer, frames 0 to 63 in bank 0,      A: write from the feature port,
                                           64 to 127 in bank 1, 8 words a frame           read for scoring
RM_IHPSG13_2P_256x32_c2_bm_bist     L      One per lane, two word slots of 128 entries    A: lane read, B: loader write
==================================  =====  =============================================  ==============================

Every macro's read data is registered at the macro, in its wrapper. The BIST
inputs are tied inactive, A_DLY and B_DLY are tied to 1 as the macro's
datasheet requires, and the bit masks are tied to all ones. The feature
memories are never written and read in the same cycle, because the feature
port is closed while an utterance is scored. A model memory's port B writes
only the free slot, and port A reads only the slot being scored.

Feature memory map
..................

Beat k (0 to 7) of frame t (0 to 127) is written to bank t[6] at address
{t[5:0], k[2:0]}. Dimension p of frame t is bits 16 p[1:0] + 15 to
16 p[1:0] of the word at bank t[6], address {t[5:0], p[4:2]}.

Model memory map
................

Slot s (0 or 1) of a lane starts at address 128s. For the lane's state in
pass k (k = 0 to P-1):

=====================  ==================================
Address in the slot    Entry
=====================  ==================================
32k + d                {u[15:0], s[15:0]} of dimension d
32P + 2k               {8'h00, w[23:0]}
32P + 2k + 1           {stay[15:0], advance[15:0]}
=====================  ==================================

With 8 lanes a slot uses 68 entries, with 6 lanes 102. The loader sends beat
1 + 34j + i of the stream (state j) to lane j mod L, pass k = j div L.

Model loader and word slots
...........................

The loader takes the stream through its input register. Every word between
the pin and the engine holds a claim on a slot, and a header is taken only
while fewer than two claims are held. A claim ends when a dropped word
without the last flag ends, or when the engine releases the slot, so
``model_tready`` is low on a header exactly while two words hold or wait for
slots. The word's entries are written to the free slot as
they arrive, through a pipeline register at the mouth of each lane pair's
channel. At a ``model_tlast`` on beat 34N (the word's last entry) the slot
becomes full, with its descriptor (word index, N, last flag). A word that breaks the rules in
``doc/interface.rst`` leaves the slot free and counts an error. If its header
had the last flag, the slot is marked full as an end marker with no word, so
the vocabulary still ends in stream order. A staged word is ready in the
cycle its last entry is written. The engine frees a slot in the cycle after
it issues the word's last read, or at once for an end marker, and the loader
cannot write it for at least four more cycles.

After a core reset the loader discards beats up to a beat with
``model_tuser`` high, which it takes as a header. The feature buffer likewise
discards beats up to one with ``feat_first`` high. A source is not assumed to
restart with the reset, so a vocabulary or utterance in flight is lost whole
rather than scored in part.

Errors
......

An utterance whose ``feat_last`` is not on beat 7, or which reaches a 129th
frame, is dropped up to its ``feat_last``. A word whose N is 0 or above 16, or
whose ``model_tlast`` is not on beat 34N, is dropped up to its
``model_tlast``. A header that carries ``model_tlast`` is always dropped,
and beats after beat 34N are not written. A model error counts at the
word's ``model_tlast``, whatever the fault, and a feature error at the
offending beat. Each drop adds one to an 8-bit saturating count
(``ERRORS.FEAT``, ``ERRORS.MODEL``). ``feat_first`` and ``model_tuser`` are
ignored outside the seek after a core reset.

Clocks, resets and modes
------------------------

==========  ===========  ===========================  ===================================
Clock       Port         Period                       Domain
==========  ===========  ===========================  ===================================
core_clk    core_clk     8.138 ns (func), 40 ns       Everything but the ring node
                         (shift)
ring_clk    ring_clk     40 ns                        Ring node, ring registers and the
                                                      ring side of both crossings
==========  ===========  ===========================  ===================================

Each domain has its own active-low reset (``core_rst_n``, ``ring_rst_n``),
asserted asynchronously and released through a reset synchronizer clocked by
its domain. Registers that hold control state have a reset: valid bits,
counters, state, slot descriptors, error counts, ring registers, handshake
flags, port registers' valid bits. Data registers (the memories' read
registers, lane and Viterbi data, port data registers) have none.

Settings cross from the ring to the core, and status from the core to the
ring, through a four-phase request and acknowledge handshake with the data
held stable from its load until the acknowledge has fallen again (a qualified
crossing). Request and acknowledge each pass a ``bit_synchronizer``. Both
directions run continuously: as soon as one transfer ends the next one starts
with fresh data, so each copy converges within two transfers (under 16
``ring_clk`` cycles), whatever either reset did. The core sets
``STATUS.SETTINGS`` at its first settings transfer after its reset, and
``feat_ready`` stays low until then. A write of ``ERRORS`` sets a clear flag
on the ring side that travels with the settings and is removed when that
transfer is acknowledged. A ring reset drops a clear that has not been loaded
into a transfer yet.

A reset of the sending side drops its request at once, while the receiving
side may have sampled it just before and capture the held data up to three of
its own cycles later. The held data has no reset, and after its reset the
sending side waits before its first load (``SOURCE_SETTLE_CYCLES`` of
``handshake_crossing``) for at least four cycles of the receiving side: two
ring cycles for the settings, whose receiver is the faster clock in ``func``,
and 32 core cycles for the status (217 ns at 6.781 ns against 160 ns). A reset
of the sending side therefore never changes data that the other side may be
capturing.

A reset of the receiving side clears its acknowledge, which the sending side
may already have seen, so that it drops its request and loads the next word
once the acknowledge reads low. Were the old request taken again at once, the
sending side would take that second acknowledge for its next word, which was
never captured. After its reset the receiving side therefore neither captures
nor acknowledges for ``DESTINATION_SETTLE_CYCLES``, which span three cycles of
each side (144 ns): 32 core cycles for the settings (217 ns at 6.781 ns) and
four ring cycles for the status (160 ns). A request that is still high after that wait is captured, so a core
reset cuts no settings transfer short.

The modes are ``func`` (the main mode) and ``shift`` (scan shift at 25 MHz on
the ``core_clk`` pin, with ``test_mode`` = 1 and ``scan_en`` = 1). When
``test_mode`` is 1, the clock mux gives the ring domain ``core_clk`` and the
reset synchronizers pass their reset pin straight through, so every chain
shifts from one clock pin and every reset comes from a pin. There are eight
chains, balanced within one flop and ordered by placement. A chain that passes
from the ring branch to the core tree gets a lockup latch. Every chain ends
on a flop with a reset, so that ``scan_out`` is known after reset, and never
on a synchronizer's first stage. In the RTL ``scan_out`` is tied low and
``scan_in`` is unused until the chains are stitched.

Clock gating
............

Clock gates (``clock_gate``, the scan-enabled sg13g2_slgcp_1, test input
``scan_en``) stop the scoring engine while it is idle and each lane while it
has no live state. The ring node runs on a free clock.

A lane's enable comes from a valid bit carried down its pipeline beside the
data. The gate opens one cycle before the first read of a live pass (or of
the preload) and stays open until that pass's b value is stored, so it never
freezes dimensions still in flight at a pass or word boundary. The engine gate
covers the feature read request and select pipeline, the broadcast
register, the Viterbi unit and the sorter. It is open in the cycle that
clears the sorter and from the first preload cycle until the sorter has
taken the word's score. The feature memories run on the free clock, because
the port writes them while the engine is idle. Each model memory's read port
and read register run on its lane's gated clock. ``CTRL.GATE`` = 0 holds the
engine gate and the lane gates open.

Register banks that hold their value in most cycles have a gate of their
own, one for each group of registers that loads together. Valid, full and
busy bits, state and error counts stay on their unit's clock, so every cycle
that clears or counts still has its edge. A bank holds data, descriptors,
and counters and flags that change only under the bank's condition. A bank
gate's enable is the bank's existing load
condition, or the OR of its groups' conditions, computed in the same cycle
as before, so the gated clock has an edge in every cycle in which any
register of the bank loads. The registers keep their load condition in the
RTL, so a bank gate only removes edges in which nothing loads. Its test
input is ``scan_en``, so that shift clocks every flop. A register with a
reset keeps it, so a core reset acts with the bank's clock stopped. The gate
of a bank with a reset is also open while the reset is asserted, so that its
registers still see clock edges in reset. The engine and lane gates are
closed in reset, so a two-state simulation must give each reset net a falling
edge, for example by holding each reset pin high for three clock edges before
its first assertion. In the base and production
revisions ``CTRL.GATE`` does not act on bank gates. The metal fix revision
holds them open too (see below). No bank gate stands inside a lane, whose clock is already gated
by pass.

======================  ======  ======  ==========================================  ==============================
Bank                    Clock   Flops   Registers                                   Enable
======================  ======  ======  ==========================================  ==============================
Viterbi state s (16)    engine  88      stay, advance, b and delta of state s       transition, b or path write
                                                                                    of state s
Viterbi fetch           engine  125     both path costs, stay, advance, b, state    update running (``busy``)
                                        and last-state flag of the fetch stage
Viterbi add             engine  93      both candidates, b, state and last-state    fetch stage valid
                                        flag of the add stage
Viterbi minimum         engine  64      latest path cost and the word's minimum     add or minimum stage valid,
                                                                                    or a frame end
Sorter entries          engine  184     score and word of the four ranks            clear or insert
Feature port data       core    76      beat data, frame, beat, write and last      beat taken at the pin
                                        flags of the input register
Feature read (2)        core    64      read register of one feature memory         read data due from it
Model port data         core    35      beat data and its header, discard and       beat taken at the pin
                                        last flags
Loader framing          core    41      word, N, last flag, error flags, entry      header or body beat at the
                                        and lane counters of the word in flight     input register
Loader write            core    40      address and data of the write pipeline      body beat written
Loader pair mouth (3)   core    40      address and data at a lane pair's mouth     write to either lane of it
Loader slot descriptor  core    42      word, N, last and end flags of both slots   word or end marker staged
Control settings        core    24      frame count, latched ``CTRL.GATE`` and      cycle after ``feat_last`` is
                                        ``THRESHOLD``                               taken (engine leaves idle)
Control word            core    21      word, N, last flag and slot                 word taken from a slot
Result data             core    62      output register data and ``BEST``'s word    result beat loaded, or results
                                                                                    start
Settings copy           core    18      core copy of the settings transfer          transfer captured
Status hold             core    35      held status of a transfer                   transfer loaded
Settings hold           ring    18      held settings of a transfer                 transfer loaded
Status copy             ring    35      ring copy of the status transfer            transfer captured
======================  ======  ======  ==========================================  ==============================

The loader's claims, slot full bits, head and tail, the ports' valid and
ready bits, the control's phase, frame, pass and dimension counters, and the
valid bits of the Viterbi fetch, add and minimum stages with ``busy`` all
run on their unit's clock.

Pipeline registers that had no load condition (the Viterbi add and minimum
stages) load only with their stage's valid bit. Every value that a later
stage uses is loaded in the cycle that its valid bit marks, so the block's
outputs do not change.

A bank gate's enable is timed as a clock gating check, setup and hold, at
every corner. It must settle before the rising edge at the gate, which comes
earlier than at its registers by the gate's own subtree. The enables come
from registers through a 4-bit decode and a few gates, except three that
include an input port: the feature and model port data (``feat_valid``,
``model_tvalid``) and the result data (``result_ready``). Their input delays
of 3.3, 4.1 and 3.7 ns leave 3.4, 2.6 and 3.0 ns at slow after the setup
uncertainty, a 0.8 ns subtree and the gate's own setup. An enable from a
register on the free clock into a gate behind the engine gate (the Viterbi
state gates) has the engine gate's delay as hold margin.

Clock tree
..........

The tree is built for power once timing holds. Every gate and every bank
gate starts a subtree of its own, so a bank's leaf buffers switch only in
cycles in which the bank loads. Each gate is placed at the centre of its
registers, and the subtree below it takes at most eight sinks a leaf, as
Liberty's fanout limit requires. The targets are:

- clock transition at most 0.3 ns at slow (limit 0.5 ns, release 1.0 had 117 ps),
- skew within the hold margin: hold met at fast and slow with the uncertainty
  of each revision, and the fewest hold buffers,
- the smallest buffers that meet the transition target, above the leaves as
  well as at them, and no delay buffers added only to match a free branch to
  a gated one where hold and setup are met without them.

Power budget
............

The workload (bench run ``test=workload``, typical corner, activity of every
pin of the final netlist, func mode) is the figure that counts, and the
limit is 47.5 mW in both revisions. The budget is derived bank by bank from
release 1.0's per-instance power (sign-off's power check on its routed base)
and the share of cycles in which each bank loads in the workload. A holding
flop costs about 4.3 uW, nearly all at its clock pin, and a gated one keeps
that share of it plus its data switching.

=========================  ======  ==========  ======  ======
Banks                      Flops   Load share  1.0     Budget
=========================  ======  ==========  ======  ======
Viterbi state (16)         1,408   2%          6.1 mW  0.3 mW
Viterbi fetch, add and     282     18%         1.2 mW  0.3 mW
minimum
Sorter                     184     0%          0.8 mW  0.0 mW
Port data, feature read    239     2 to 13%    1.0 mW  0.2 mW
Loader, control, result    456     0 to 5%     1.9 mW  0.2 mW
data, crossings
=========================  ======  ==========  ======  ======

The gated banks thus save about 10.0 mW of flop power. The leaves behind the
bank gates, about 320 of 775, switch only in their banks' load cycles, which
saves about 1.9 mW of the tree, and a tree with fewer levels above the
leaves saves more. The enable logic and the gates add about 0.3 mW.

=====================  ===========  ===========
Class                  Release 1.0  Budget
=====================  ===========  ===========
Flops                  29.2 mW      19.2 mW
Macros                 14.0 mW      14.0 mW
Clock tree             8.8 mW       6.4 mW
Other logic            7.3 mW       7.6 mW
Total                  59.3 mW      47.2 mW
=====================  ===========  ===========

The budget by banks leaves 0.3 mW to the limit, too little for the
production ECO's cells, so the tree has to give about 1 mW more than its
gated leaves. The lanes (35.3 mW with their macros, 60% of the
total) keep one gate each, because each lane clock already stops outside
its live passes, and the macros' power is set by the reads of the algorithm.

Floorplan
---------

The outline is a 3:2 rectangle (wider than tall). The starting utilization is
(standard-cell area after synthesis and scan-flop substitution, plus the
macros) over (core area less the keep-out), 50%. ``scripts/outline.py``
computes the outline from the synthesized netlist. For the 6-lane design
that is 2,188.32 x 1,459.08 um with a keep-out of 364.77 um (run record
``runs/001-first-synthesis.rst``).

Macros block Metal1 to Metal4 and keep all their pins on one edge, so signals
cross them only east to west on Metal5, and north-to-south routes exist only
in the columns that no macro row spans. The floorplan follows the data flow:

- The process monitor and ESD clamp of the chip take a square at the
  northeast corner, a quarter of the outline height on a side. It has a
  placement blockage and routing blockages on Metal1 to Metal4, and no pin
  lies on the north or east edge along it.
- The two feature memories sit along the north edge, pins facing south, with
  a gap of 70 um between them for the feature pins (68 pins at two tracks'
  pitch). The gap lies over a central spine 170 um wide.
- Below them a band holds the read registers, the dimension select, the
  broadcast register and the engine control. The broadcast leaves the band
  down the spine.
- The model memories of lanes 0 to 3 form two facing pairs (one R0 with pins
  down above one MX with pins up) in one tier below the band, pair 0 west of
  the spine and pair 1 east of it. Each channel holds the two lanes of its
  macros.
- The model memories of lanes 4 and 5 stand along the south edge, pins up,
  west and east of the spine. Lanes 4 and 5 fill the region between them and
  the pairs above.
- The loader stands in a west column beside the model stream pins. The
  Viterbi unit, the sorter and the result port stand in the east column
  below the keep-out, beside the result pins, and the ring node at the south
  end of that column, beside the ring pins.
- Clock and test pins sit on the south edge at the foot of the spine, so the
  clock trunk runs up the spine.

A 6-lane lane is about 60,000 um2 after scan-flop substitution (its cells
attributed by connection in the 6-lane netlist), so the two lanes of a pair
are about 120,000 um2. At 60% of the clear channel, 703 um wide, that is
285 um clear, or 325 um between facing macros with 20 um halos. The vertical
stack of a core 1,436 um high is the top margin (15 um), the feature
memories (191.3 um), 15 um, the band (60 um), 15 um, the pair (137.0 +
325 + 137.0 um), the lower lane region (389 um), the south macros
(137.0 um) and a south margin of 15 um. The lower region gives each of lanes
4 and 5 about 245,000 um2, so they start at about 25%. The columns are the
west column (120 um), a macro (703 um), the spine (170 um), a macro (703 um)
and the east column (the rest, about 470 um).

Two macros never abut: DRC sees the Metal2 inside the two-port macro within
0.03 um of its edge, so every macro keeps its 20 um halo to the next.

Signals route on Metal1 to Metal5. TopMetal2 belongs to the chip.

Rows at the keep-out
....................

No shape of the block may lie in the square below Metal5, wells and implants
included, and the chip must be free to draw its monitor and clamp up to the
square's edge. A standard cell's layers reach past its outline, and any cell
can end a row, so the rows end short of the square by a clearance taken from
the kit's cells. ``scripts/cell_reach.py`` measures every layer of the kit's
84 standard cells against their outline boundaries, in the cells' own
orientation (negative figures stay inside):

========  ======  ======  ======  ======  ==============================
Layer     West    East    Top     Bottom  Widest (um)
========  ======  ======  ======  ======  ==============================
NWell     0.30    0.30    0.39    -1.60   sg13g2_slgcp_1, sg13g2_dlhq_1,
                                          sg13g2_a21o_1
pSD       0.30    0.30    -0.18   0.18    sg13g2_ebufn_2, sg13g2_a21o_1
Activ     0       0       0.15    0.15
Metal1    0       0.005   0.22    0.22    the rails
========  ======  ======  ======  ======  ==============================

A row may hold a cell mirrored, so either side can face the square, and
rows alternate N and FS, so the top of a row below the square is the top or
the bottom of its cells. The widest reach toward the square is therefore
0.30 um from a row's end and 0.39 um from a row's top, both NWell. The
chip's wells in the square may be on another net than the block's, and the
kit keeps 1.8 um between wells of two nets (NW.b1, against 0.62 um for one
net, NW.b). The clearance is the larger reach plus that space, 0.39 + 1.8 =
2.19 um, rounded up to 2.2 um (``keepout_clearance`` in ``flow/plan.tcl``).
``flow/rows.tcl`` cuts every row that comes within the clearance of the
square back to the square's west edge less the clearance, on the 0.48 um
site grid:

- West of the square the rows end 2.43 um short in the base (at x 1,821.12
  um) and 2.49 um short in the 8-lane outline (at x 1,990.56 um), where they
  ended 0.03 and 0.09 um short before. That takes five sites from each of
  the base's 94 rows beside the square and each of the 8-lane outline's
  103, 853 and 934 um2.
- Rows are 3.78 um high, on a grid that puts the top of the last full row
  below the square 1.89 um under it in both outlines. That row now comes
  within the clearance, so it too ends at the cut, and the square has no row
  under it within 5.67 um. This takes 1,350 um2 from the base (357.12 um of
  row) and 1,479 um2 from the 8-lane outline (391.20 um).
- The block's NWell then stands at least 2.13 um (base) and 2.19 um (8-lane)
  from the square's west edge, and more than 5 um from its south edge.

In all, the base loses about 2,200 um2 of rows and the 8-lane outline about
2,410 um2, under 0.1% of either core. Nothing else is planned to move. The
kit's cells carry their own well ties, so there are no tap or end-cap cells
at the row ends (the rows script stands in the flow's tap step and only
cuts rows). Spare clusters, port buffers, fill and every other cell stand
in rows, so they follow the cut. The strip's spare clusters stand more than
20 um (base) and 100 um (8-lane outline) west of the square, clear of the
cut, and in the 8-lane outline the Viterbi logic that stood up to the
square's west edge (x 1,983 to 1,993 um) moves about 2.5 um west. The
Metal1 rails of the power grid follow the rows, so their ends move with
them. The pins, the pin order, the outline, the macros and their
orientation, the Metal5 and TopMetal1 straps, the clock tree plan and the
keep-out's own blockages stay as released.

The base, the production ECO and the metal fix on it, the derivative and the
grade are rebuilt. The production ECO's counts of cells added and moved and
its hold-buffer share are measured again on the new base. The compact part
keeps its rows, which end 1.0 um short of its square. That keeps NW.b but
not NW.b1 (its NWell stands 0.955 um from the square in release 1.9), and
``doc/integration.rst`` says what that leaves the chip.

The router keeps its Metal1 to Metal4 wires outside the routing blockages
over the square, at least their minimum space (0.21 um on Metal2 to Metal4,
Mn.b) from its edge, so chip metal drawn to the edge keeps that space.

``make keepout-all`` runs ``scripts/check_keepout_gds.py`` on the GDS of all
six parts, as a step of ``make signoff``. It fails any shape in the square
but the supply straps, reports the nearest shape of each layer west of the
square, south of it and at its southwest corner, and in the five rebuilt
parts fails an NWell nearer the square than 1.8 um. The floorplan check
holds every part's rows to its clearance. Both checks have fault cases: a
row three sites longer than the cut, and an NWell box 0.9 um west of the
square.

RTL freeze
..........

The RTL is frozen at commit ``8af6df9`` with 6 lanes. Later RTL changes need
a reason from a report, a review or a failing test. At the freeze,
``scripts/outline.py`` gives the figures below. Release 1.1 keeps this die,
keep-out, pin order, macro placement and power grid, so that the chip's
floorplan takes it unchanged: the outline is given to ``scripts/outline.py``
(``OUTLINE_DIE`` in the Makefile), which then only reports the utilization.
Its bank gates raise the synthesized standard-cell area to 539,629 um2
(621,648 um2 after scan-flop substitution) and the starting utilization to
50.17%.

=======================================  ==========================
Figure                                   Value
=======================================  ==========================
Standard-cell area after synthesis       534,407 um2
Standard-cell area after scan-flop       616,338 um2
substitution
Macro area (eight macros)                877,805 um2
Die                                      2,188.32 x 1,459.08 um
Die area                                 3,192,934 um2
Core inset                               10.08 um (x), 11.34 um (y)
Keep-out side                            364.77 um
Starting utilization                     49.99%
=======================================  ==========================

Power grid
----------

Metal1 rails follow the rows, Metal5 straps run east to west and TopMetal1
straps north to south. The block's supply pins are its TopMetal1 straps. Each
SRAM gets Metal5 straps across it that reach its Metal4 supply pins (VDD!,
VDDARRAY!, VSS!). The static drop limit is 2.5% of the supply on each rail,
with the SRAMs at their characterized power. This is the block's share. The
chip feeds the grid where its TopMetal2 straps cross the block's TopMetal1
straps, at the pitch given in ``doc/integration.rst``.

Timing
------

The slow corner (slow_1p08V_125C, maximum RC) sets setup, and hold is checked
at the fast corner (fast_1p32V_m40C, minimum RC) and at slow. Setup
uncertainty is 0.25 ns and hold uncertainty 40 ps, with 5% OCV on cells and
nets. Data nets have a 1.2 ns transition limit and clock nets 0.5 ns.

=====================  ===================  ==================================
Interface              Clock                Input and output delay (func)
=====================  ===================  ==================================
``feat_*``             core_clk             3.3 ns
``model_*``            core_clk             4.1 ns
``result_*``           core_clk             3.7 ns
``ring_in_*``,         ring_clk             18 ns
``ring_out_*``
``scan_in``,           core_clk             A quarter of the period: 2.034 ns
``scan_out``                                in func, 10 ns in shift
=====================  ===================  ==================================

In shift every other port also takes 10 ns on core_clk, which clocks the
ring domain then, and ``ring_clk`` is held low. ``test_mode`` and ``scan_en``
take a quarter of the period from the clock pin rather than from the mean
arrival, because either can reach the register that sets the mean arrival.

Every port has a minimum delay of 0, and is driven by an sg13g2_buf_4 and
loaded with 10 fF. Every handshake port is registered at the pin (skid
buffers on the inputs), so each budget leaves most of the period inside the
block. Delays count from the mean clock arrival at the registers.

The binding paths are the SRAM reads (the two-port macro's slow-corner access
time is about 5.3 ns and the 512x64's about 6.5 ns), held by placing each read
register at the data pins and clocking each macro from the registers' tree,
and the one-cycle broadcast, held by the spine and a buffer tree for each
broadcast bit. A feature memory's read register sits behind its bank gate,
so an SRAM clock pin may also join a leaf that drives a clock gate, and the
feature memory's pin joins the leaf of its read register's gate, on the same
free branch. The macro is then clocked about one gate delay before its read
register, which adds that delay to the read path's slack. A model memory's
write clock can land on such a leaf too, early against its loader registers,
which only eases hold on its inputs.

Crossings between ``ring_clk`` and ``core_clk`` carry a ``set_max_delay`` of
one core period with the hold check removed. Nothing else is an exception
without a written reason.

Production stepping
-------------------

Engineering samples ship from the base revision. The production stepping
adopts tighter hold and slew guidance for extended-temperature parts: a hold
uncertainty of 60 ps (base 40 ps) and a transition limit of 0.7 ns on data
nets (base 1.2 ns, clock nets 0.5 ns in both). It is an ECO on the routed
base database, because logic, macros, pins, power grid and clock tree are
frozen. Only added buffers and resized cells are allowed, at most 4% of the
standard-cell instances added or moved, setup at slow must stay met, and hold
buffers must stay under 8% of the standard-cell area.

``eco/production.sdc`` reads the base constraints unchanged and tightens the
two figures. ``eco/production.tcl`` repairs slew and hold in up to three
rounds on the extracted base, moving only new and resized cells, and
reroutes the touched nets. ``signoff/draytonite_eco.toml`` signs it off with
the same limits, a ``[frozen]`` table against the base and its own hold
uncertainty.

Spare cells and the metal fix stepping
--------------------------------------

A late functional change must be possible after the masks are made, so
release 1.2 places spare cells in both revisions and delivers one such
change as a third revision, the metal fix stepping. It is made on the
routed production database and changes only Metal1 to Metal5 and their
vias.

==========  ===================================  ====================  ==============
Revision    Made from                            Function              ``ID``
==========  ===================================  ====================  ==============
Base        The RTL, by the layout flow          Release 1.1           16'hD716
Production  The routed base, by the production   Release 1.1           16'hD716
            ECO (added buffers, resized cells)
Metal fix   The routed production database, by   ``CTRL.GATE`` = 0     16'hD726
            the metal ECO (rewired spare and     also holds the bank
            tie cells)                           gates open
==========  ===================================  ====================  ==============

The change is review finding P-7. With ``CTRL.GATE`` = 0 every clock gate is
held open, the 37 register-bank gates included, so that bring-up has one
switch that takes every gating enable out of play. The register interface
gives the outcome in each revision (``doc/interface.rst``).

Spare cells
...........

Spare cells stand in clusters of 15 cells. The mix covers a repeater, an
inversion, the two-input functions, a select and one register, which is
what a late fix of a control term most often needs:

==================  ==================  =====  =========  ===========================
Kind                Cell                Count  Area um2   Use
==================  ==================  =====  =========  ===========================
Inverter            sg13g2_inv_2        1      7.26       Inversion, small repeater
Small buffer        sg13g2_buf_2        1      9.07       Repeater up to 450 um
Large buffer        sg13g2_buf_8        2      47.18      Repeater up to 800 um, tree
NAND2               sg13g2_nand2_1      1      7.26       AND, OR of inverted inputs
NOR2                sg13g2_nor2_1       1      7.26       OR, AND of inverted inputs
And-or              sg13g2_a21o_1       1      12.70      (A1 & A2) | B1
Or-and-invert       sg13g2_o21ai_1      1      9.07       ~((A1 | A2) & B1)
MUX2                sg13g2_mux2_1       1      18.14      Select, OR with a tie input
Scan flop           sg13g2_sdfrbpq_1    1      63.50      Register with reset
Tie low (holding)   sg13g2_tielo        3      21.78      Hold the 22 spare inputs
Tie high, tie low   sg13g2_tiehi,       2      14.52      Free constants for a fix
                    sg13g2_tielo
Cluster                                 15     217.74
==================  ==================  =====  =========  ===========================

Every spare input is tied to one of the cluster's three holding tie cells,
at most eight inputs each, as the library's fanout limit of 8 requires.
The outputs are open. The flop's D, scan input, scan enable and clock are
tied low and so is its reset, so it holds 0 in every mode and its output
is known in a four-state simulation from the first cycle. The spare flops
stay out of the scan chains. A chain through them would take them into the
shift path with a tied input, and a fix that used one would have to
restitch a chain and change the scan patterns. A fix that uses a spare flop
connects its clock to the nearest leaf net of the tree that has fewer than
eight sinks, which the frozen check of its revision then lists as an
exception with its reason, and the flop stays unscanned. The cells are named
``spare_<region>_<cluster>_<kind><n>`` (for example
``spare_east_3_buf_large1``), so that the ECO and the checks find them by
name and place.

The reach of a repeater sets the spacing. At slow with maximum RC (2.32
ohm/um and 0.194 fF/um on a signal route) and the production limit of 0.7
ns on data nets, kept to 0.45 ns as the flow keeps 35% of the slew limit
in hand, an sg13g2_buf_8 (about 0.35 kohm of drive) reaches about 800 um
of wire and an sg13g2_buf_2 (about 1.4 kohm) about 450 um. Each such stage
adds about 0.35 ns at slow, and about 0.55 ns with a long wire. Clusters
are therefore no more than 500 um apart along each region, so that every
cell lies within about 300 um (x plus y) of a cluster, and a chain of spare
buffers crosses the die in hops below their reach.

The count in each region follows the logic placed there: one cluster per
20,000 um2 of standard-cell area, and at least one per 500 um of the
region's length. The east column gets one more cluster in its strip
between the east feature memory and the keep-out, which no other cluster
reaches. The areas are those of release 1.1's routed base (run 019),
counted by cell centre:

=========  ====================================  =========  ========  ========
Region     Extent (um)                           Cells um2  Clusters  Logic
=========  ====================================  =========  ========  ========
West       West column, x 10 to 100              12,267     3         Model port
Spine      x 843 to 973, full height             51,645     3         Broadcast
East       x 1,716 to 2,178, below the keep-out  157,628    8 + 1     Viterbi,
                                                                      sorter,
                                                                      results,
                                                                      ring
Lower W    y 198 to 533 west of the spine        76,637     4         Lane 4,
                                                                      loader
Lower E    y 198 to 533 east of the spine        130,827    7         Lane 5,
                                                                      Viterbi
Pair W     Channel y 709 to 994, west            118,023    6         Lanes 0, 1
Pair E     Channel y 709 to 994, east            112,232    6         Lanes 2, 3
Band W     y 1,171 to 1,221, west                8,308      2         Feature
                                                                      read 0
Band E     y 1,171 to 1,221, east                16,286     2         Feature
                                                                      read 1
Total                                            683,853    42
=========  ====================================  =========  ========  ========

The 42 clusters hold 630 cells and 9,145 um2, about 1.5% of the
standard-cell instances and 1.3% of their area. In a region the clusters
stand at equal steps along its length on its centre line (the east column
in two lines), and each is moved to the nearest rows that hold its 15
cells in two abutted runs free of macros, halos, the keep-out and other
fixed cells.

``flow/spare_cells.tcl`` places them after global placement and scan
stitching, so that neither the stitch nor the placer sees them, with
placement status FIXED and ``set_dont_touch`` on each cell and on each tie
net. Detailed placement then moves the logic off them, and no later step
(timing and slew repair, the clock tree, hold repair, the production ECO)
may resize, move or buffer them. The outline, pins, pin order, macro
placement and power grid stay those of release 1.1.

Revision cells
..............

The revision field of ``ID`` comes from four tie cells in their own module
(``revision_code``), one cell a bit, whose nets reach the read
multiplexer of the register ring. Synthesis keeps them with
``set_dont_touch``, so the read logic decodes each revision bit as a
signal rather than a constant. The layout flow's tie repair, which puts a
new tie cell beside every load, would replace them, so the floorplan step
marks them ``dont_touch`` first. A stepping changes the revision by
reconnecting these nets on metal: revision 1 is tie high on bit 0 and tie
low on bits 1 to 3, and revision 2 swaps the drivers of bits 0 and 1. The
metal fix patch of the RTL makes the same swap of connections, so its cells
keep their names and kinds. A value with more high bits lets one tie cell
drive several of the nets. This is the only base RTL change of release 1.2.

The metal fix ECO
.................

The bank gates take the term through their test input. Each
sg13g2_slgcp_1 passes the clock while GATE or SCE is high, and every bank
gate's SCE is ``scan_en`` today, so the fix gives the bank gates
``scan_en | hold_open`` instead and leaves every enable as it is. Each term
comes from a register of the gates' own clock:

- The 35 bank gates on ``core_clk`` take ``hold_open`` from the core's copy
  of ``CTRL.GATE`` (the settings crossing's destination register, which
  holds the inverted setting, so it reads 1 for ``GATE`` = 0), or'ed with
  the inverse of ``STATUS.SETTINGS``. The copy reads ``GATE`` = 1 from a
  core reset until the first settings transfer, up to 16 ``ring_clk``
  cycles after the release, while the model port already takes beats, so
  the gates are held open until the core holds the settings.
- The two on ``ring_clk`` (the settings crossing's hold gate and the
  status crossing's capture gate) take it from the ring's ``CTRL.GATE``
  register.

The engine and lane gates are not changed; they already follow the
``CTRL.GATE`` latched at ``feat_last``.

The OR is one spare MUX2 for each term, with the free tie-high of its
cluster on one input: for the core, X = open ? 1 : ``scan_en`` with open =
NAND2(INV(copy), settings), and for the ring, X = ``GATE`` ? ``scan_en`` :
1. The cells are taken from the cluster nearest the source register, and
the MUX2's ``scan_en`` input joins the nearest net of the ``scan_en``
buffer tree that has a free fanout. The 37 SCE pins leave the ``scan_en``
tree.

The core term reaches its 35 gates through a tree of spare buffers with at
most eight loads a driver. The gates lie in four groups in release 1.1's
layout: the east column (results, sorter, Viterbi minimum, control
settings, both crossing gates on ``core_clk``, six gates), the Viterbi
block (16 state gates, fetch and add, 18), the loader and the control word
(eight, in the lower west region), and the feature port and read gates
(three, near the band). ``eco/metal.tcl`` builds the tree by query on the
routed layout:

- gates are grouped by place, at most eight a group and no gate farther
  than 600 um from its group's centre, and each group gets the free large
  spare buffer nearest its centre as its leaf driver,
- while more than eight leaf drivers are left, they are grouped again in
  the same way without the radius,
- the rest hang on a root, a large buffer of the MUX2's own cluster, so
  that the MUX2 (sg13g2_mux2_1, about 2.8 kohm, 0.45 ns at about 300 um)
  drives one short net,
- a link longer than 700 um is cut into hops, each ending on the free
  large buffer within 700 um of its driver that lies nearest the load.

No gate hangs on the root or on the MUX2. On the layout of run 020 this
gives seven leaves and a star from the root with six repeaters, 14 large
buffers and up to five stages from the MUX2 to the farthest gate, the
feature port's gate about 1,970 um from the root.

Timing at slow: the source register is clocked at up to 2.365 ns and its
term reaches the farthest gate after about 0.45 ns clock-to-output, 0.47
ns in the MUX2 and five stages of about 0.55 ns with their wire, near
6.0 ns. The gate's clock arrives at about 1.5 ns, since a gate sits above
its leaves, so the clock gating setup check keeps about 3 ns of slack with
the 5% derate. Hold at fast, with 60 ps of uncertainty: the earliest
launch is 0.82 ns (0.74 ns derated), then 0.14 ns clock-to-output, 0.09
ns in the MUX2 and 0.05 ns in the root and a leaf each, against a gate
clock of at most 0.99 ns. The worst bound is about 0 ns before the wire is
counted, and about +0.15 ns with the source at its mean arrival and the
gate 0.1 ns ahead of its leaves. No cell is added for hold. A gate that
missed would get a free small spare buffer in front of it as delay. The
ring term drives its two gates from the MUX2 alone, both within 100 um.

In scan shift ``scan_en`` is 1, so the MUX2 outputs are 1 whatever the
term. In capture and in the functional mode ``scan_en`` is 0 and the term
alone decides, as the constraints' case analysis assumes. In capture the
term comes from scan-loaded registers, so the capture patterns of the
production revision do not apply to the metal fix and are generated again
for it.

Rewired long nets can break the antenna rules. A diode is a cell, which a
metal change may not add, so the ECO routes with the router's own antenna
repair off and mends each violation with metal bridges to a higher layer
(``repair_antennas -jumper_only``), then routes again.

The revision change swaps the drivers of the two revision nets: the tie
high of bit 0 drives bit 1 and the tie low of bit 1 drives bit 0.

On the layout of run 020 the fix takes 20 spare cells: two MUX2, an
inverter, a NAND2, two free tie-high cells and 14 large buffers.

Every step is a script on the routed production database,
``eco/metal.tcl``: it unsets ``dont_touch`` on the cells and nets that it
rewires, moves pins between nets, takes the wires off every net whose pins
changed, routes them again incrementally, repairs antennas with bridges
and writes the database, DEF and netlist. It adds, moves and removes no
cell, fill included. Timing is then checked as for the other revisions.

Masks
.....

A metal-only change may alter these GDS layers of the block: Metal1,
Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, with their pin
and text datatypes. Every other layer must be identical to the production
GDS: the wells, Activ, GatPoly, the implants, Cont and every other layer
below Metal1, TopVia1 and TopMetal1 (the supply straps), and the macros.
The block carries no metal fill, which the chip adds, so no fill datatype
is involved. ``scripts/gds_layers.py`` lists the layers that differ between
two GDS files, and fails if any layer outside the list above differs. The
power grid also lies on Metal1 and Metal5, so the project's own check of
the DEF files holds its special nets and the macros' places equal too.

Sign-off of the metal fix
.........................

``signoff/draytonite_metal.toml`` includes the locked limits with the
production figures (60 ps hold uncertainty, 0.7 ns on data nets). Its
``[frozen]`` table starts from the production database and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``. Its synthesized netlist and RTL are those of the patched
sources: ``eco/metal_rtl.patch`` and ``eco/metal_bench.patch``, which make
applies to a copy. The bench patch changes only the expected revision and
adds one run (``test=gate_writes``, which writes ``CTRL.GATE`` while words
score), and the checks of
``tb/metal_checks.sv`` are bound into the gates as the bank checks are. The project's own checks of this revision are equivalence of
its routed netlist to the patched RTL, the four-state reset and scan
shift checks, the spare cells used and left by kind and region, the nets
changed, and the GDS layers that differ from the production GDS.

8-lane derivative
-----------------

The released block has six lanes and takes 96T + 80 cycles a word, 100.7 ms
for a thousand words at T = 128. A chip that needs the full rate takes the
8-lane derivative (``draytonite8``): the base RTL with ``LANES`` =
8, ten SRAM macros, its own outline and floorplan. A 16-state word then takes
at most 64T + 80 cycles, 8,272 at T = 128, and a thousand words take 67.3 ms.
The derivative is a new tape-out after the foundry's revised hold and slew
guidance, so it is built to the production figures (60 ps hold uncertainty,
0.7 ns on data nets) from its first layout, with ``eco/production.sdc`` as
its constraints, and has no separate production stepping. The 6-lane block
keeps its three revisions unchanged.

RTL
...

The derivative is revision 1 and reads ``ID`` = 16'hD718 (lanes field 8).
A 16-state word takes 64T + 36 cycles by the formula of the per-word preload
when the next word is staged (8,228 at T = 128, 100 at T = 1). Below T = 8
the model stream (545 beats for 16 states at a beat a cycle) sets the word
rate instead, as below T = 6 in the 6-lane block.
Its RTL is the base RTL, with the status path mend of release 1.9 as in the
6-lane block. Synthesis passes ``LANES`` = 8, and ``derivative/rtl.patch``
sets the same default in a copy of the RTL, which sign-off and the bench
read. No other RTL change is made. A change for the derivative alone needs
a reason from a report and must leave the 6-lane netlists unchanged.

The metal fix's change (``CTRL.GATE`` = 0 also holds the bank gates open) is
not in the derivative. Its spare cells leave room to add it later by the same
metal-only method as in the 6-lane block, with 38 bank gates instead of 37
(one more loader pair mouth).

Outline
.......

``scripts/outline.py`` sized the derivative from its own synthesis at 50%
starting utilization, so the die is not that of the 6-lane block. The die
area goal of the derivative is this outline, and later releases keep it
(``OUTLINE_DIE`` in the Makefile), so that the chip's floorplan takes them
unchanged. The figures below are those of the first layout.

=======================================  ==========================
Figure                                   Value
=======================================  ==========================
Logic cells after synthesis              38,003
Registers                                6,349
Standard-cell area after synthesis       625,902 um2
Standard-cell area after scan-flop       718,335 um2
substitution
Macro area (ten macros)                  1,070,338 um2
Die                                      2,391.84 x 1,595.16 um
Die area                                 3,815,368 um2
Core inset                               10.08 um (x), 11.34 um (y)
Keep-out side                            398.79 um
Starting utilization                     49.98%
=======================================  ==========================

Floorplan
.........

The floorplan follows the data flow of the 6-lane block and
``flow/plan.tcl`` derives every place from the outline and the macro sizes
(model memory 702.83 x 136.97 um, feature memory 784.48 x 191.34 um):

- The two feature memories sit along the north edge, pins facing south,
  with the 70 um gap over the spine (x 872.32 to 942.72 um). The 68 feature
  pins take 64.32 um of it on Metal4 at two tracks' pitch (x 875.52 to
  939.84 um), about 1,050 um west of the keep-out.
- The band below them holds the read registers, the dimension select, the
  broadcast register and the engine control.
- The eight model memories form four facing pairs in two tiers, pairs 0 and
  2 west of the spine and pairs 1 and 3 east of it. Pair p holds the macros
  of lanes 2p (R0, pins down) and 2p+1 (MX, pins up), and its channel holds
  those two lanes, each against its macro's pins. The broadcast leaves the
  band down the spine and enters each channel at its spine end.
- The model stream pins lie on the west edge between the two tiers (y 664
  to 693 um). Unlike the 6-lane block, the loader does not stand in the west
  column. It writes eight lanes in four channels, so the placer puts it at
  the spine end of the lower tier (x 590 to 1,590 um, y 410 to 510 um, run
  023), between the four channel mouths, and its port register is reached
  from the pins along the 20 um between the tiers. The 36 stream nets take
  that gap, and the write buses of the four mouths stay short. The model
  port keeps its 4.1 ns budget, because the path from the pins to the port
  register is a wire and a few repeaters (about 600 um).
- The Viterbi unit, the sorter and the result port stand in the east column
  below the keep-out, beside the result pins, and the ring node at its south
  end, beside the ring pins.

Measured from the die's west edge, the columns are the west column (x 0 to
120 um), a model memory (to 822.83 um), the spine (170 um, 169.81 um once
the east macros are put on the track grid at x 992.64 um), a model memory
(to 1,695.47 um) and the east column (686.29 um to the core's east edge at
2,381.76 um). The keep-out covers x 1,993.05 to 2,391.84 um and y
1,196.37 to 1,595.16 um.

The vertical stack of the 1,572.48 um core:

================================  ===========  ===========================
Item                              Height um    y (um)
================================  ===========  ===========================
Top margin                        15           1,568.82 to 1,583.82
Feature memories                  191.34       1,377.48 to 1,568.82
Margin, band, margin              15, 60, 15   1,287.48 to 1,377.48
Upper tier: lane 0 and 2 macros   136.97       1,150.51 to 1,287.48
Upper channel                     325          825.51 to 1,150.51
Lane 1 and 3 macros               136.97       688.54 to 825.51
Gap between the tiers (a halo)    20           668.54 to 688.54
Lower tier: lane 4 and 6 macros   136.97       531.57 to 668.54
Lower channel                     325          206.57 to 531.57
Lane 5 and 7 macros               136.97       69.60 to 206.57
South margin                      58.26        11.34 to 69.60
================================  ===========  ===========================

Above a planned south margin of 30 um the two tiers could share 2 x 339.1
um of channel. We keep the 6-lane channel of 325 um, because the lanes are
the same and a wider channel only lengthens the paths from the macro pins
to the channel's middle, so the south margin grows to 58.26 um. The two
lanes that the derivative adds raise the standard-cell area after scan-flop
substitution from 621,648 to 718,335 um2, about 48,000 um2 a lane, so a pair
needs about 97,000 um2 of the 200,307 um2 that a channel leaves clear of the
20 um halos (702.83 x 285 um), 48% before the tree and repair. The routed
layout of run 023 holds 108,989, 113,952, 90,310 and 107,605 um2 of cells
in the channels of pairs 0 to 3 (54%, 57%, 45% and 54%), with the loader
and the Viterbi unit's overflow in the lower tier's mouths.

The farthest broadcast path runs from the band (y about 1,330 um) down the
spine to the lower channel (y about 370 um) and along it to the far end of
lanes 6 and 7, about 1,800 um of route. The broadcast register drives each
bit through a buffer tree to eight lane input registers, with repeaters
every 200 to 500 um, as in the 6-lane block. It must be met in one cycle at
slow, with 5% OCV and 0.25 ns of setup uncertainty. The review estimated
five sg13g2_buf_8 stages and about 1.6 ns derated. In the routed layout of
run 023 the worst such path, to lane 7, has five repeater stages and
arrives 1.83 ns after the launch, with 5.56 ns of slack. An extra register stage is no fix, because the architecture
fixes the broadcast to one cycle.

Pins
....

The pins keep the 6-lane groups and edges, each group centred on its
target and in bit order:

=============================  ======  =======  ===========================
Group                          Edge    Pins     Span (um)
=============================  ======  =======  ===========================
``feat_*``                     north   68       x 875.52 to 939.84, Metal4
``model_*``                    west    36       y 664.02 to 693.42, Metal3
``result_*``                   east    50       y 583.38 to 624.54, Metal3
``ring_in_*``, ``ring_out_*``  south   34       x 2,022.72 to 2,054.40, Metal4
Clocks, resets, test, scan     south   22       x 897.60 to 917.76, Metal4
=============================  ======  =======  ===========================

Power grid
..........

The grid is that of the 6-lane block: Metal1 rails, Metal5 straps east to
west, TopMetal1 straps north to south as the block's supply pins, and Metal5
straps across each of the ten SRAMs to their Metal4 supply pins. The feed
points are where the chip's TopMetal2 straps cross the block's TopMetal1
straps, 100 um apart along each strap: 514 points on 33 VDD straps and 465
on 31 VSS straps (``signoff/draytonite8.power.toml``, generated from the
floorplan DEF). The static drop limit stays 2.5% on each rail with the SRAMs
at their characterized power.

Clock tree and gates
....................

In the functional mode ``core_clk`` reaches 6,225 registers, 18 macro clock
pins (the feature memories' A_CLK, the model memories' A_CLK and B_CLK),
eight lane gates, the engine gate and 36 of the 38 bank gates. ``ring_clk``
clocks the ring's 124 registers and the other two bank gates (settings hold
and status copy), which see ``core_clk`` only in scan through the clock
mux. The targets are those of the
6-lane tree. Each model memory's read clock (A_CLK) joins its lane's gated
tree and its write clock (B_CLK) takes the free ``core_clk``, as in the
6-lane block.

Scan
....

Eight chains of 793 or 794 flops take the 6,349 flops, with a lockup latch
where a chain passes between the ring branch and the core tree (two, both
in chain 0). Each chain
ends on a flop of the core tree that has a reset and is not a synchronizer's
first stage, because ``scan_out`` is timed on ``core_clk``. Where a chain's
last flop is not such a flop, the nearest one that is moves to its end, from
its own chain or from one a flop longer, so that the balance holds. Where
neither has one, the last flop changes places with the nearest such flop of
any other chain, which keeps every length and the order of clock branches,
provided that the last flop is a core flop and no first stage. Otherwise the
stitch stops with an error. This was added in release 1.8, after one
placement of the grade found no flop to end chain 4 with, and it has run in
one scratch build of that placement only.

Spare cells
...........

The clusters are those of the 6-lane block, counted by the same rule (one per
20,000 um2 of cells placed in the region and at least one per 500 um of its
length) on the derivative's routed layout (run 023), counted by cell centre
with ``scripts/region_areas.py``. The strip beside the keep-out is a region
of its own:

==========  =====================================  =========  ========
Region      Extent                                 Cells um2  Clusters
==========  =====================================  =========  ========
West        West column                            1,595      4
Spine       x 843 to 973 um, full height           56,123     4
East        East column below the keep-out         259,350    14
East strip  Between the east feature memory and    28,452     2
            the keep-out
Pair 0      Upper west channel                     108,989    6
Pair 1      Upper east channel                     113,952    6
Pair 2      Lower west channel                     90,310     5
Pair 3      Lower east channel                     107,605    6
Band W      Under the west feature memory          8,800      2
Band E      Under the east feature memory          11,496     2
Total                                                         51
==========  =====================================  =========  ========

The west column and the spine are 1,572 um long, so the length rule gives
them four clusters each. The east column took 14 clusters from the 260,397
um2 of the first layout of run 023, and holds 259,350 um2 once they are
placed, so it keeps one cluster more than the rule asks. The 51 clusters
hold 765 cells and 11,104 um2.

Power and energy
................

The lanes do the same work for a word whatever their number (16 states, 32
dimensions and T frames), and so do the model reads. With eight lanes the
work takes two passes a frame instead of three, so the lanes' and macros'
energy per word stays about that of the 6-lane block, and the part that
runs with time (the free clock tree, the Viterbi unit and control, leakage)
shrinks with the word's cycles, by 8,272 / 12,368. The 6-lane block draws
45.79 mW (run 022) at 12,328 bench cycles a word, 4,594 nJ. The lanes with
their macros took 35.3 mW in release 1.0 and no bank gate stands inside a
lane, so they are about 3,540 nJ of it and the rest about 1,050 nJ. We
therefore expect the derivative at about 4,250 nJ a word, or 63 mW. The limit is
on energy: ``word_energy_nj`` = ``power_mw`` x ``bench_word_cycles`` /
122.88 at most 4,780 nJ, the 6-lane power goal of 47.5 mW at 12,368
cycles. At 8,272 cycles that allows 71.0 mW.

Hold and slew
.............

Hold is met at fast and at slow with 60 ps of uncertainty by the flow's own
repair, which works on both corners with a hold margin of 0.1 ns, so the
derivative's hold buffers are placed with the rest of the logic, not by an
ECO. The hold-buffer share must stay under 8% of the standard-cell area, as
in the production stepping. The binding hold ends are the SRAM input pins,
whose Liberty hold times are long: about 0.34 ns at fast and 0.85 ns at
slow on A_ADDR, and 0.36 and 0.98 ns on B_DIN. From a register clocked with
the macro they need one or two delay cells (sg13g2_dlygate4sd3_1, about
0.27 ns at fast and 0.58 ns at slow), where an early B_CLK does not give the
time back. About 600 SRAM input pins toggle (10 A-side and 42 B-side pins
on each model memory, 76 on each feature memory), which is 10,000 to
21,000 um2 of delay cells, 1.3% to 2.7% of the standard-cell area. The read
registers behind the SRAM outputs are not binding, because the SRAM's
clock-to-data time at fast (1.9 ns or more) exceeds the lead of its clock
pin. The broadcast's shortest path (about 0.27 ns derated) holds against up
to 0.24 ns of lane clock lag behind the engine clock.

The 147.456 MHz grade
---------------------

The grade ``draytonite8_fast`` is the 8-lane derivative run with
``core_clk`` at 6.781 ns (147.456 MHz, 3,072 times the 48 kHz audio rate).
A 16-state word still takes 8,230 cycles at T = 128, so a thousand words take
55.8 ms instead of 67.0 ms. It is a drop-in part. The outline, keep-out,
pins, macros, power grid and feed points are those of ``draytonite8``, so
the chip's floorplan does not change. Placement, the clock tree, repair and
routing are its own.

RTL and synthesis
.................

The grade uses the derivative's RTL, synthesized netlist and outline file
unchanged. No path class needs an RTL change (see below), so the word cycle
count and ``ID`` (16'hD718) stay those of the derivative. Only the
constraints and one setting of the clock tree differ:

- ``constraints/draytonite8_fast.sdc`` is ``constraints/draytonite.sdc``
  with a core period of 6.781 ns and the production figures (60 ps hold
  uncertainty, 0.7 ns on data nets). Scan ports take a quarter of the
  period in func (1.695 ns), and shift runs at 40 ns as before. The
  crossings keep a ``set_max_delay`` of one core period, now 6.781 ns.
  From release 1.7 the layout view has no hold check from ``test_mode``
  (section "Early read clock branch", gate checks). Both sign-off modes
  hold the pin by case analysis, 0 in func and 1 in shift, which is the
  proof that no path from it needs hold.
- The port budgets stay 3.3 ns (``feat_*``), 4.1 ns (``model_*``), 3.7 ns
  (``result_*``) and 18 ns (ring). The chip's wires to these ports are
  those of the derivative, and the model stream's DMA is still across the
  die, so its delays do not shrink with the period. The grade's limits
  state the same three budgets. Until release 1.5 they asked for budgets
  scaled with the period (2.75, 3.42 and 3.08 ns), which these also met.
- ``SRAM_CLOCK_LEAD`` = 2 moves each model memory's read clock two buffer
  levels up the tree (next sections). It is 0 for the released parts, whose
  layouts stay as they are.
- From release 1.7, ``FEATURE_CLOCK_LEAD`` = ``root`` and
  ``READ_CLOCK_BRANCH`` = ``sg13g2_buf_16 1000`` give each feature memory's
  read clock a buffered branch of its own from the tree's root net, and
  ``PLACE_MOUTH_BLOCKAGES`` keeps two boxes at the east mouth of the lanes
  2 and 3 channel clear in global placement (sections "Early read clock
  branch" and "Global route of the grade"). Releases 1.4 to 1.6 tapped the
  feature memories two levels up, as the model memories, with no branch.

The flow variant is ``lanes8_fast``, built by the same scripts. Should a
later change need a new synthesis at 6.781 ns, the grade keeps the
derivative's outline file and does not size a new one, so that the die and
every place derived from it stay fixed.

Path classes
............

The table gives the worst slack of each class at slow in the derivative's
sign-off run (run 023, 8.138 ns) and its estimate at 6.781 ns. Every path
inside ``core_clk`` loses 1.357 ns, and so do the port paths, because their
budgets do not change.

=================================  ===========  ===========  ==============================
Class (worst end)                  8.138 ns     6.781 ns     Plan
=================================  ===========  ===========  ==============================
Feature read, A_DOUT to the        +1.226       -0.131       Early read clock
read register
Model read, A_DOUT to the lane's   +1.412       +0.055       Early read clock
read register
Lane square to scale (S3 to S4)    +1.239       -0.118       Repair
Lane scale (S4 to S5)              +1.691       +0.334       Repair
Accumulate loop (S5, accumulator)  +1.421       +0.064       Repair
Viterbi fetch to compare           +1.314       -0.043       Repair
Viterbi add                        +1.550       +0.193       Repair
Sorter insert                      +1.926       +0.569       None
Broadcast to lane 7                +5.556       +4.199       None
Feature port, input                +1.405       +0.048       Repair
Model port, input                  +1.425       +0.068       Repair
Model port, ``model_tready``       +2.432       +1.075       None
Result port                        +1.976       +0.619       None
Clock gating checks (bank gates)   +1.696       +0.339       Repair
Clock gating checks (lane gates)   +4.531       +3.174       None
Reset recovery                     +1.568       +0.211       Repair
Crossings, ``set_max_delay``       +6.490       +5.133       None
SRAM inputs (feature A_MEN)        +4.507       +3.150       Pays for the early clock
Scan shift, 40 ns                  +18.42       +18.42       None
=================================  ===========  ===========  ==============================

The estimates assume the derivative's placement and repair. Repair worked
little at 8.138 ns, where every class had a nanosecond or more, so the logic
classes near zero are expected to close by sizing. The lane's S3 to S4 path
is a chain of 16 carry cells (``a21o_1``) after the partial products, with
6.3 ns of logic at slow. If sizing cannot take 0.3 ns out of it, a
synthesis of the derivative's RTL at 6.781 ns is the next step, with its
own equivalence proof. The feature and model port paths run from the pins
to the port registers and the enables of their data registers. They lose
the whole 1.357 ns and are left to repair.

Feature read
............

The feature memory's clock-to-data time at slow is 6.31 to 6.73 ns over
the kit's Liberty table (6.478 ns at the derivative's 0.1 ns clock slew
and 10 fF), 6.81 ns with the 5% late derate as the derivative's worst
path reads it. With the read register's setup (0.31 ns for
``sg13g2_sdfrbpq_1``), the enable mux in front of it (0.29 ns) and 0.25 ns
of uncertainty, the read needs 7.66 ns from the macro's clock edge. In the
derivative the macro is clocked from the leaf of its read gate, 0.64 ns
ahead of the read register (1.160 against 1.796 ns at slow). The path
shares the clock tree down to that leaf, which returns 0.11 ns of
reconvergence pessimism, so the read has 6.781 + 0.64 + 0.11 - 7.66 =
-0.13 ns at 6.781 ns.

We fix it by a scheduled early clock, not by a two-cycle read. The feature
memory is read in one cycle of four (a 64-bit word holds four dimensions),
and its address is already held between reads, but the read register loads
in the cycle after the request and the dimension select counts from that
load. Sampling one cycle later would move the broadcast by a cycle and need
an RTL parameter and a proof, where the tree can give the time at no cost
in cycles.

The clock script (``flow/after_clock_tree.tcl``) joined each feature memory's
A_CLK two buffer levels above the leaf of its read gate in releases 1.4 to
1.6; release 1.7 replaces that by the branch of the next section but one,
and the figures of this section are release 1.4's plan. In the
derivative's tree those levels take 0.26 and 0.18 ns at slow, so the macro
is clocked about 1.07 ns ahead of its read register. The reconvergence
credit falls with the shorter common path, and the late derate on the
added 0.44 ns of the register's clock path takes about 0.02 ns, so the
read gains about 0.3 ns, to about +0.15 ns. The costs are:

- The macro's inputs (address, enables, write data) are captured that much
  earlier. Their worst setup slack at 6.781 ns falls from about +3.15 to
  +2.72 ns (A_MEN from ``read_request``).
- Hold at the macro's inputs gains the lead at fast, about 0.5 ns. These
  ends bound hold in the derivative (D8-1), so the early clock only helps
  them.
- Hold at the read register: the macro launches that much earlier at fast,
  against a clock-to-data time of 2.32 ns or more at fast (2.20 ns derated
  early). The read register's hold margin stays above 1.5 ns.
- Scan shift: the read registers take their scan inputs in shift, and the
  macro's outputs are timed at 40 ns, so the lead costs nothing there. The
  macros are not in the chains.

The model memories' read clocks (A_CLK) move up two levels in the same way,
from the leaf that clocks most of the lane's read register, which stays
inside the lane's gated tree. The two-port macro's clock-to-data time is
5.15 to 5.57 ns at slow, so the model read needs less lead. The write
clocks (B_CLK) stay on the free tree as in the derivative, because the
loader's paths into port B have 4 ns or more.

Clock tree
..........

The tree is built as in the derivative, with the same leaves of eight sinks
at most and the gates at the centre of their registers. A lead is the
arrival at a read register bit's clock pin less the arrival at its macro's
A_CLK, taken for every bit, so each read register has a smallest and a
largest lead. The targets:

===============================================  ==========================
Item                                             Target
===============================================  ==========================
Insertion delay to the registers, slow           about 1.9 ns
Spread of the registers' arrivals, slow          0.35 ns at most
Feature read leads, slow                         1.0 to 1.8 ns
Model read leads, slow                           0.25 to 0.9 ns
A_CLK slew of the read clocks, slow              0.35 ns at most
Every read lead, fast                            above 0
Clock slew at the pins, typical                  under 150 ps (sign-off)
===============================================  ==========================

A feature lead of 1.0 ns was planned to leave the read about +0.1 ns after
the derate on the added clock path (with the branch it leaves about 0, see
below), and one of 1.8 ns still leaves the macro's inputs
about +2.0 ns. A model lead of 0.25 ns gives the model read about +0.3 ns
on the derivative's paths, and one of 0.9 ns leaves its inputs (+5.2 ns in
the derivative) more than 3 ns. At 0.35 ns of clock slew the feature
memory's clock-to-data time is 6.529 ns at 10 fF, 0.083 ns over a sharp
edge (6.446 ns). ``make fast-checks`` checks these targets on
the routed layout with the hand-off's extraction, one corner a session (the
clock schedule step), and sign-off's timing checks the reads themselves.

The clock gates take no target of their own. Each gate's subtree is built
below it, so a gate's clock pin arrives earlier than its registers by the
depth of that subtree. In run 025 the lane and engine gates' clock pins
arrive at 0.95 to 1.39 ns at slow and the bank gates' at 0.57 to 1.42 ns,
against 1.80 to 2.09 ns at the registers. Their enables come from
registers, and the model port's data gate's also from ``model_tvalid``. The
worst gating check keeps +0.456 ns at slow (``u_results.u_data_gate``) and
+0.406 ns of hold at fast (``u_loader.u_port.u_data_gate``).

Early read clock branch
.......................

Releases 1.4 to 1.6 joined each feature memory's A_CLK to the net two
levels above its read gate's leaf, ``clknet_2_0__f_core_clk``. A
``sg13g2_buf_16`` at (1,584, 894) um, at the east mouth of the lanes 2 and
3 channel, drives that net to nine loads across the die, and the two
macros' clock pins, at x 474 and 1,329 um on their south edge (y 1,377 um),
were its farthest. On sign-off's slow extraction their edges took 0.449
and 0.438 ns, the slowest in the tree and 0.05 ns from the 0.5 ns limit on
clock nets, against this chapter's 0.35 ns (run 031). The two long wires
also loaded the net for its other sinks, among them the subtree of the read
registers.

From release 1.7 each feature memory's read clock is a branch of its own:

- Tap: the tree's root net, ``clknet_0_core_clk``. Its driver is the first
  buffer behind the ``core_clk`` port, at the south edge by the clock pin,
  and drives the edge at about 0.22 ns at slow. ``FEATURE_CLOCK_LEAD`` =
  ``root``. The model memories keep two levels above their read register's
  leaf (``SRAM_CLOCK_LEAD`` = 2), and their B_CLK pins stay on the free
  tree.
- Branch: a ``sg13g2_buf_16`` beside the root buffer, whose own net is then
  a stub; repeaters of the same cell along an L from the tap to the pin,
  first north and then across; and a last ``sg13g2_buf_16`` at the macro's
  clock pin, which drives a wire of about 25 um. ``READ_CLOCK_BRANCH`` gives
  the cell and the longest distance between two buffers of the branch,
  1,000 um in x plus y. From the root buffer the pins lie 1,656 um (bank 0)
  and 1,928 um (bank 1) away, so each branch has two such spans and three
  buffers. The router takes longer paths than the L: in the first layout of
  run 032 the four spans routed 903 to 1,157 um, with 12 to 20 vias each.
- The hook changes nothing else of the tree, and the branch's buffers join
  no clock gate. The read gates keep their leaves. The tree follows the
  placement, though, and with the soft blockages of the next section the
  tree builder made another tree than release 1.4's, with a
  ``sg13g2_buf_8`` at the root and one more level on some branches.

Three other shapes were tried on the routed layout first (run 032), with
the hand-off's slow extraction, which is sign-off's:

======================================  ======================  ======================
Branch                                  Feature leads, slow     Why not
                                        (bank 0, bank 1), ns
======================================  ======================  ======================
Two levels up, ``sg13g2_buf_8`` every   0.48 to 0.50,           each stage with 400
600 um at most (four and three          0.65 to 0.73            to 600 um of wire
buffers)                                                        takes 0.19 to 0.25 ns
Three levels up, ``sg13g2_buf_8``       0.76 to 0.79,           as above
every 600 um at most                    0.95 to 1.03
Three levels up, two ``sg13g2_buf_16``  1.12 to 1.16,           the third level
(one span)                              1.06 to 1.13            moved to (1,619, 399)
                                                                um once placement
                                                                changed, and bank 0
                                                                fell to 0.97 to 0.98
Root, ``sg13g2_buf_16``, 1,000 um at    1.31 to 1.34,           chosen
most (three buffers)                    1.23 to 1.32
======================================  ======================  ======================

A buffer at the pin alone was not tried: the long wire would stay on the
tap's net, and the slow edge would move to that buffer's input, still 0.05
ns from the limit. A tap by level depends on where the tree builder puts its
levels, which moves with placement. The root is where the tree starts in
every build, so the lead is the registers' insertion delay less the
branch's own delay, about 0.8 ns at slow.

Figures of the grade's layout (run 032, hand-off extraction):

===================================  ======================  ======================  ===========
Item                                 Releases 1.4 to 1.6     Release 1.7             Target
                                     (run 031 views)         (run 032 views)
===================================  ======================  ======================  ===========
A_CLK arrival, slow (bank 0, 1)      0.925, 0.920 ns         0.817, 0.852 ns         -
A_CLK slew, slow                     0.449, 0.438 ns         0.037, 0.038 ns         0.35 ns
Read register clocks, slow           2.162 to 2.202 ns       2.170 to 2.262 ns       -
Feature leads, slow (bank 0)         1.236 to 1.263 ns       1.421 to 1.445 ns       1.0 to 1.8
Feature leads, slow (bank 1)         1.212 to 1.282 ns       1.318 to 1.333 ns       1.0 to 1.8
Feature leads, fast                  0.50 to 0.53 ns         0.547 to 0.609 ns       above 0
                                     (run 025)
Feature read setup, slow (bank 0)    +0.274 ns               +0.343 ns               above 0
Feature read setup, slow (bank 1)    +0.223 ns               +0.376 ns               above 0
Read register hold, fast             +1.805 ns (run 025)     +1.665, +1.720 ns       above 0
===================================  ======================  ======================  ===========

What the branch does, with bank 1's read at slow taken term by term on the
first layout of run 032 (G7-2):

- The sharp edge at A_CLK shortens the macro's clock-to-data time by 0.111
  ns over the kit's Liberty table (6.552 to 6.441 ns at 6 fF, 0.449 to 0.036
  ns of clock slew), 0.120 ns with the late derate. This is most of the
  gain.
- The larger lead gains less than its size. The launch path now shares only
  the root buffer with the registers' clock path, so the 5% derates apply
  to both paths nearly whole, and the reconvergence credit falls from 0.073
  to 0.021 ns. The timed lead, early register clock less late A_CLK, grew by
  0.043 ns.
- The read of bank 1 went from +0.223 to +0.376 ns on the views, and bank 0
  from +0.274 to +0.343 ns. Sign-off reads +0.347 ns for the worst feature
  read (bank 0) of run 032, against +0.223 ns in release 1.4.
- The macro's inputs (address, enables, write data) are captured earlier,
  and the sharp edge raises the macro's setup times by 0.375 ns (A_MEN,
  A_ADDR, A_WEN and A_REN alike, from the Liberty table, whose first index
  is the clock's transition). With release 1.6's three hold delay cells on
  ``read_request``'s path the worst input would keep about +0.41 ns. In run
  032 hold repair put none there, and the inputs keep +1.407 ns (bank 0)
  and +1.871 ns (bank 1) on the views.
- Hold at the macro's inputs at fast gains from the earlier A_CLK and from
  the macro's hold times, which the sharp edge cuts by 0.37 ns: A_DIN keeps
  +0.308 and +0.229 ns on the views, against +0.242 and +0.185 ns before.
- Hold at the read register: the macro launches 0.05 to 0.08 ns earlier
  against its register at fast than before, against a clock-to-data time of
  2.20 ns or more derated early. The register keeps +1.665 and +1.720 ns.
- Gate checks: the read gates keep their leaves and their enables. The
  first layout of run 032 read its worst end at a gating check,
  ``u_control.u_settings_gate`` at +0.073 ns in sign-off (G7-5). Hold repair
  had padded the reset tree behind the reset bypass with delay cells for
  removal checks from ``test_mode``, which only the layout view times,
  since both sign-off modes hold the pin by case analysis. The grade's
  constraints now drop hold checks from ``test_mode`` in the layout view,
  and the worst gating check keeps +0.464 ns on the views.
- Clock power: six ``sg13g2_buf_16`` switch every cycle, and the branches
  carry about 4,000 um of wire where the two bare wires had about 2,300 um.
  At 1.2 V and 147.456 MHz, that wire costs about 0.1 mW more, and the
  buffers' internal power a few tenths of a milliwatt. Sign-off reads 8.99
  mW of clock power against 8.62 mW in run 025, 0.5% of the grade's 79.5
  mW.
- The slew at slow is read on the hand-off's slow extraction, whose
  capacitance is 1.12 times the kit's reference rules as in sign-off. The
  branch's slowest edge is 0.153 ns, at its first buffers' inputs on the
  root net.

``make fast-checks`` checks the leads and the A_CLK slew on the routed
layout (the clock schedule step), and sign-off's timing checks the reads,
the macro's inputs and every clock net's slew. The schedule's window does
not by itself hold the read (G7-3). The schedule takes a lead as late
register arrival less late A_CLK arrival, where the timer captures on the
early one, and on bank 1 the two differ by 0.188 ns. A layout at the
window's lower edge, a lead of 1.0 ns with a 0.35 ns edge, would leave the
read at about -0.02 to +0.01 ns. The window stays as planned, and the read
rests on sign-off's timing.

Global route of the grade
.........................

In releases 1.4 to 1.6 the grade's global route ended with five to seven
edges one track over the adjusted capacity, all with free tracks, and
detailed routing was clean (run 025). The congestion reports of run 025's
global route, after every fifth extra iteration and after each reroute of
the repairs, put every over-capacity edge in one spot: x 1,692 to 1,764
um, y 806 to 835 um, the northeast corner of lane 3's macro (its top edge
lies at y 825.51 um and its halo ends at x 1,715.47 um), where the east
mouth of the lanes 2 and 3 channel opens into the east column. The nets
listed on those edges show the cause:

- The Viterbi unit's state registers (``u_viterbi.g_state``) and their
  input multiplexers, ``sg13g2_a22oi_1`` cells that select among the
  lanes' accumulators, stand in the channel's east mouth, x 1,400 to
  1,760 um and y 850 to 925 um. 641 of the unit's 1,703 registers lie west
  of x 1,600 um.
- The accumulators of the lower tier's lanes (4 to 7) reach them up the
  east edge of the lane 6 and lane 3 macros, through repair inverters at
  x 1,712 to 1,741 um, and turn into the mouth at that corner. Below the
  channel this edge is the only passage between the tiers east of the
  spine.
- The subtrees of the 16 state gates start there too: each gate stands at
  the centre of its registers, which is the mouth for every state, and its
  first ``sg13g2_buf_8`` drives a net across 500 to 900 um.
- An edge beside the macro carries 17 tracks after the adjustments (15
  tracks each of Metal2 at 0.35 and Metal4 at 0.85). The halo keeps cells
  but not wires out, and the cells placed at the corner take part of the
  tracks for their own pins.

Release 1.7 kept global placement out of two boxes at that corner, as soft
blockages made in ``flow/blockages.tcl`` after the rows are cut, so that the
multiplexers, the gates and their buffers move away from it and the nets
through it spread: the east column beside lane 3's halo, 40 um either side
of the macro's top edge, and the channel's mouth above that halo. Release
1.8 keeps them and adds the same pair at the lower tier's channel.

Legalization and repair may still put cells there. The boxes are found from
the macro that they guard, so that they follow it if the floorplan moves it.
``PLACE_MOUTH_BLOCKAGES`` in ``derivative/fast.mk`` gives the lanes, the
corner box's width and height and the mouth box's width and height
(``{3 6} {120 80} {115 60}``). ``flow/blockages.tcl`` takes each lane's
model macro from the plan and its pin edge, which faces the channel: the top
edge of lane 3's macro (MX) and the bottom edge of lane 6's (R0). The corner
box stands east of the macro's halo, centred on the pin edge, and the mouth
box beside the halo on the channel's side, ending at the halo's east edge.
The script stops on a lane whose macro is not in the east column or stands
in another orientation than R0 or MX:

==========  =================================  =================================
Lane        Corner box (um)                    Mouth box (um)
==========  =================================  =================================
3 (MX)      x 1,715.47 to 1,835.47,            x 1,600.47 to 1,715.47,
            y 785.51 to 865.51                 y 845.51 to 905.51
6 (R0)      x 1,715.47 to 1,835.47,            x 1,600.47 to 1,715.47,
            y 491.57 to 571.57                 y 451.57 to 511.57
==========  =================================  =================================

Lane 3's boxes lie within 0.51 um of those of release 1.7, which were typed
in as coordinates. Release 1.8 adds lane 6's, at the east mouth of the lower
tier's lanes 6 and 7 channel, for the reason given below.

New rows (release 1.8)
......................

The rows' cut moved every cell of the grade a little, and each build of the
grade gave a different clock tree and a different spot over capacity. Run
034 took each trial from the floorplan to routing, read its global route
log and ran the grade's clock schedule on the hand-off's extraction at
slow. The router reports an edge over the adjusted capacity after a route
with ``GRT-9010``. An incremental route after the last repairs that stores
no new markers says only that (``GRT-1279``), so for a layout without a
second route the table gives the last ``GRT-9010`` count, after the timing
repair, and the end state is not stated by the router. A second whole route
ends with its own congestion report, whose total is the count at the end:

=================  ===========  ===========  ====================  ======  ===============
Boxes              Tree         Second       Edges over, last      Spread  Feature leads,
                                route        report                        slow (ns)
=================  ===========  ===========  ====================  ======  ===============
None               as built     no           3 at lane 3's corner  0.427   1.41, 1.38
                                             after the repairs
Lane 3             as built     no           1 in the channel      0.366   1.62, 1.51
                                             after the repairs
Lane 3             as built     yes          0 at the end          0.379   1.62, 1.50
Lane 3             skew bound   yes          1 at the end          0.324   1.42, 1.40
                   0.25 ns
Lane 3             estimates    yes          not kept              0.345   0.93, 1.06
                   from the
                   extraction
                   rules
Lanes 3 and 6      skew bound   yes          1 at the end          0.343   1.23, 1.18
                   0.25 ns
Lanes 3 and 6      as built     yes          0 at the end          0.266   1.22, 1.15
=================  ===========  ===========  ====================  ======  ===============

The spread is checked against the chapter's limit of 0.35 ns. With lane
3's boxes alone the corner was clear, and one edge, one track over, stayed
in the lanes 2 and 3 channel at x 1,152 to 1,231 um, y 914 to 929 um after
the repairs, among lane 3's read data and the Viterbi unit's state inputs.
The first global route of that placement had ended with no edge over. The
grade therefore routes every net once more when the repairs are done
(``GLOBAL_ROUTE_AGAIN`` = 1 in ``derivative/fast.mk``, in
``flow/after_global_route.tcl``), so that the count at the end is the
router's own. No timing repair follows that route. On the chosen layout the
flow's estimate of setup fell from +0.10 to +0.08 ns across it, and the
hand-off views read -0.002 ns at slow on one recovery check
(``u_core_reset.second_stage`` to ``u_control.event_last_frame``), where
sign-off's timing decides (run 034).

That layout missed the spread by 29 ps. Its tree had 11 levels, where
release 1.7's had 10, and the feature read registers arrived last, at
2.495 ns, behind a branch that crosses from the east column to the feature
memories with a 1,290 um wire and then two ``sg13g2_buf_1`` in a row, 7 um
apart, which add 0.27 ns. A bound on the tree's skew met the spread, and
its second route ended with one edge over at x 1,706 to 1,714 um, y 526 to
533 um, in lane 6's halo at the east mouth of the lower tier's channel,
where the lower tier's accumulators leave it as those of the upper tier
leave lane 3's. Its first route and its reroutes had that edge near the
spine end of lane 3's channel instead. Estimates from the extraction rules
met the spread and put bank 0's lead below the window. Boxes at both east
mouths, found from lanes 3 and 6 in the same way, with the tree as built,
met every target of this table: no edge over the adjusted capacity at the
end, after 12 extra iterations of the second route, a spread of 0.266 ns and
both feature leads in the window, with a tree of 10 levels as in release
1.7. The skew bound, which needs an option of the layout tool's own, is not
used. Each setting was built once, and the counts differ by one edge or
none, so the table shows what each build gave and not what a setting
gives. Lane 6's boxes do not cover the spot where the skew-bound trial left
its edge, which lay in lane 6's halo.

Trials at global route (run 032), each placement built once:

==========================================  ==========================  ==========================
Placement                                   Read clock                  Edges over the adjusted
                                                                        capacity at the end
==========================================  ==========================  ==========================
As in releases 1.4 to 1.6 (run 025)         two levels up, no branch    5 to 7 over the reroutes
As in releases 1.4 to 1.6                   three levels up, branch     6
Viterbi unit held in the east column        three levels up, branch     global route failed, 4% of
(an inclusive region)                                                   the die over what detailed
                                                                        routing can fill
State registers alone held in a region      three levels up, branch     the scan stitch found no
                                                                        end flop for chain 3
Corner box 80 x 80 um                       three levels up, branch     2
Corner box 160 x 160 um                     three levels up, branch     1
Strip 80 x 205 um and mouth 155 x 80 um     three levels up, branch     1
Corner 120 x 80 um and mouth 115 x 60 um    three levels up, branch     0
As in releases 1.4 to 1.6                   root, branch                6, at the corner
Corner 120 x 80 um and mouth 115 x 60 um    root, branch                0, chosen
==========================================  ==========================  ==========================

The two rows with the root branch show that the branch alone, which takes
the old tap net's long wires away from the corner, leaves the six edges
there, and that the boxes clear them. Each placement was built once, and
one or two edges lie within the 5 to 7 that the reroutes of run 025 left,
so the single-box trials decide little on their own. The chosen layout
still had five edges over after the fifth extra iteration of its first
global route, one at the corner, and none at the end or after any reroute
of the repairs. Moving the multiplexers and gates costs the Viterbi unit
little: its worst path (``add_cost`` to ``latest``) keeps +0.547 ns on the
views of run 032, where sign-off read +0.662 ns for the unit in run 025.

Lane 3's boxes hold about 16,350 um2 of rows and lane 6's about 16,350
um2 more (32,709 um2 in all) in a core of 3.7 mm2, and soft blockages take
no area from legalization, so the grade's utilization does not change. The grade's floorplan, pins and
macros stay the derivative's; a placement blockage is not among what
``scripts/same_floorplan.py`` compares.

Hold
....

Hold is met at fast and at slow with 60 ps of uncertainty by the flow's own
repair with a margin of 0.1 ns, as in the derivative. The binding hold ends
stay the model memories' B_DIN pins (+0.061 ns at fast in run 023), whose
clock does not move. The early read clocks ease the A-side inputs. Repair
at the shorter period sizes more cells on the long paths, which does not
shorten the short ones, so we expect the hold-buffer share to stay near the
derivative's 0.94%, under the 8% limit.

Energy and supply
.................

The energy of a cycle does not depend on the period, and leakage is 0.012
mW at typical in the derivative. The power at 147.456 MHz is therefore the
derivative's 65.66 mW times 1.2, about 78.8 mW (dynamic 78.8 mW, leakage
0.012 mW), and the energy a word stays about 4,398 nJ. Repair at the
shorter period adds cells on the critical paths, which we allow 5% for, so
we expect about 82.7 mW and 4,620 nJ. The goal is ``word_energy_nj`` =
``power_mw`` x ``bench_word_cycles`` / 147.456 at most 4,780 nJ, which
allows 85.6 mW at 8,230 cycles. Sign-off measures the power on the
workload run at the grade's period.

The grid and feed points do not change, so the static drop grows with the
current. The derivative's worst rail drops 0.081%. At 1.26 times its
current the grade's is about 0.10%, against the limit of 2.5% per rail,
which sign-off's ir check measures.

What stays fixed
................

The outline (2,391.84 x 1,595.16 um), the keep-out, every pin (name,
layer, shape, position and order), the ten macros (position and
orientation), the rows and tracks, and the power grid with its SRAM straps
are those of ``draytonite8``, because the same scripts derive them from the
same synthesis and outline. ``scripts/same_floorplan.py`` compares the
grade's routed DEF with the derivative's and fails on any difference in
these. Faulted copies of the derivative's DEF (a pin moved by a track, a
macro moved or flipped, a strap removed, a larger die) must each fail it.
The feed points of ``signoff/draytonite8.power.toml`` are then those of the
grade too, and the grade's sign-off configuration includes that file.

Bench and checks of the grade
.............................

The grade runs the derivative's patched bench, with ``+period_ns`` = 6.781
from its ``design.json`` (``make fast-source``). The bench counts in cycles,
so ``word_cycles`` stays 8,230. A lane gate held open cannot be seen by the
main bench in the grade either. The lane's registers that load on every
edge are reloaded before they are read, and the rest hold their values, so
no port differs in any cycle (run 025). The gated clock bench, an extra bench
of ``signoff/draytonite8_fast.toml``, catches it in ``test=gating``.

``make fast-checks`` runs the grade's own checks: the floorplan check on the
legalized placement, the comparison with the derivative's floorplan, the
equivalence of the placed and routed netlists with the RTL, the four-state
reset and scan shift on the routed netlist, the hold-buffer share, the spare
cells, the clock schedule at slow and fast, and the comparison of its
hand-off LEF with the derivative's, which may differ only in the antenna
figures of its pins and in its Metal5 obstructions. ``make fast-faults`` shows that each comparison and
the clock schedule fail on a faulted input.

The compact outline
-------------------

The chip's floorplan asks for the 6-lane block in a smaller outline. At 50%
starting utilization the base leaves its standard cells at about 35% of the
rows outside the macros (621,648 um2 in 1,799,729 um2 of rows). The compact
part ``draytonite_compact`` is the released base's synthesized netlist,
unchanged, in an outline sized for 65%. It keeps the base's function,
macros, pins and pin order. Like the 8-lane derivative it is built to the
production figures (60 ps hold uncertainty, 0.7 ns on data nets,
``eco/production.sdc``) from its first layout and has no stepping of its
own. Its flow variant is ``compact`` (``compact/compact.mk``), and
``flow/plan_compact.tcl`` derives every place from the outline and the
macro sizes.

Outline
.......

``scripts/outline.py`` sizes the outline at 65% with ``--at-least``. The
utilization is then a floor, so the core height is rounded down to whole
rows (3.78 um) and the core width, 1.5 times the die height less the
margins, down to whole sites (0.48 um). Rounded up, as for the base, the
outline would be 1,926.24 x 1,285.2 um at 64.93%. The script's figures:

=======================================  ==========================
Figure                                   Value
=======================================  ==========================
Standard-cell area after synthesis       540,284 um2
Standard-cell area after scan-flop       622,171 um2
substitution
Macro area (eight macros)                877,805 um2
Die                                      1,921.92 x 1,281.42 um
Die area                                 2,462,787 um2
Core                                     x 10.08 to 1,911.84 um,
                                         y 11.34 to 1,270.08 um
                                         (333 rows)
Keep-out side                            320.355 um, from x 1,601.565
                                         and y 961.065 um
Core less the keep-out                   2,297,942 um2
Starting utilization                     65.27%
=======================================  ==========================

The die area goal of the part is 2,480,000 um2 at most.

Floorplan
.........

The base's arrangement does not fit. The two feature memories and their
70 um gap need 1,639 um of the north edge, and the core keeps 1,591 um of
it west of the keep-out. The base's vertical stack needs 1,436 um of core
height against 1,258.74 um. We keep the base's data flow and turn the stack
over, because the south edge is the only one that the keep-out leaves
whole:

- The two feature memories stand along the south edge, pins facing north
  (MX), with a gap of 70.40 um between them (x 809.92 to 880.32 um) that
  holds the clock, reset, test and scan pins.
- The band above them holds the read registers, the dimension select, the
  broadcast register and the engine control, 60 um between 15 um margins as
  in the base.
- Lanes 0 to 3 stand in one tier of two facing pairs above the band, pair 0
  west of the spine and pair 1 east of it, as in the base. Lane 2p is R0
  above lane 2p+1 (MX).
- The macros of lanes 4 and 5 stand along the north edge, R0 with pins
  facing south, and their lanes fill the regions between them and the
  pairs.
- The Viterbi unit, the sorter, the result port and the ring node stand in
  the east column below the keep-out, beside the result pins and the ring
  pins.

The east model column ends one halo (20 um) short of the keep-out, so that
the macro of lane 5 fits below the north edge beside the square. On the
track grid it takes x 878.40 to 1,581.23 um. The west column starts one
15 um margin inside the core, at x 25.44 um, and ends at 728.27 um. The
margin and the keep-out thus fix both columns, and the spine is what lies
between them, 150.13 um (170 um in the base). The east column is 330.61 um
wide. In run 030 it holds about 180,000 um2 of cells: the Viterbi unit, the
sorter, the result port and the ring node, and also 260 registers of
lanes 2 and 3 (198 and 62), which the placer spread out of the east pair's
channel, with lane 2's broadcast input registers at its west edge.

The channels follow from the lanes' areas at the density that the new core
allows. Its rows outside the macros, their halos and the keep-out hold
1,127,276 um2, so the 622,171 um2 of standard cells start at 55.2% of them.
A lane of about 60,000 um2 then needs about 108,700 um2 of rows. Two lanes
in a channel 702.83 um wide need 309 um clear, 349 um between the facing
macros. A north region needs 155 um clear, 195 um between the pair and the
north macro. The height leaves 536.49 um for both, 8 um less than the 544
um asked, so we take a channel of 340 um and give the north regions
196.49 um. The lanes then start at 56.9% of a channel's rows and 54.6% of a
region's.

================================  ===========  ===========================
Item                              Height um    y (um)
================================  ===========  ===========================
South margin                      15           11.34 to 26.34
Feature memories (MX)             191.34       26.34 to 217.68
Margin, band, margin              15, 60, 15   217.68 to 307.68
Lane 1 and 3 macros (MX)          136.97       307.68 to 444.65
Channel                           340          444.65 to 784.65
Lane 0 and 2 macros (R0)          136.97       784.65 to 921.62
North regions (lanes 4 and 5)     196.49       921.62 to 1,118.11
Lane 4 and 5 macros (R0)          136.97       1,118.11 to 1,255.08
North margin                      15           1,255.08 to 1,270.08
================================  ===========  ===========================

The macro placer covers the band with soft blockages where the feature and
model macros beside it line up at x 25.44 um, which would keep the read
registers out of it. The tapcell step of the compact flow removes them.

Broadcast reach
...............

The broadcast stays a one-cycle path. Its register sits in the band, and
with it at the spine the farthest lane registers sit at the far ends of
the north regions, about 840 um up the spine and 780 um along a region, or
about 1,600 um of route (1,800 um in the derivative). Nothing holds the
register at the spine, though. In the routed layout of run 030 the
broadcast registers stand at x 420 to 510 um in the west band, 300 to 380
um west of the spine, and the farthest lane input register (lane 2, bit
15, in the east column) lies 1,746 um (x plus y) from its broadcast
register. The worst broadcast path in sign-off, bit 0 to lane 3, has eight
repeater stages and arrives 3.22 ns after its launch clock with +4.145 ns
of slack at slow.

Pins
....

Every group keeps its base edge and bit order. The north edge keeps
1,601.565 um west of the square and the east edge 961.065 um south of it.
On the north edge the feature group sits in the spine's gap between the
macros of lanes 4 and 5, the only north edge that signals can leave across,
because Metal4 is blocked over the macros. The model group faces the west
pair's channel, the result group the middle of the east column below the
square, and the ring group the south edge east of the east feature memory.
No pin lies along the square.

=============================  ======  =======  =============================
Group                          Edge    Pins     Span (um)
=============================  ======  =======  =============================
``feat_*``                     north   68       x 771.36 to 835.68, Metal4
``model_*``                    west    36       y 599.76 to 629.16, Metal3
``result_*``                   east    50       y 465.78 to 506.94, Metal3
``ring_in_*``, ``ring_out_*``  south   34       x 1,782.72 to 1,814.40, Metal4
Clocks, resets, test, scan     south   22       x 835.20 to 855.36, Metal4
=============================  ======  =======  =============================

The feature data now cross the die from the north pins to the memories at
the south edge. The placer puts the feature port's skid registers in the
band, at least 986 um from their pins, because that is where their loads
are, so the crossing lies inside the 3.3 ns port budget and not in a
register-to-register cycle. In run 030 sign-off reads +1.465 ns at slow from
``feat_valid`` into the port, +1.869 ns from ``feat_data`` and +3.361 ns on
the ``feat_ready`` output, about 1,250 um from its register. The budget is
met, but a chip that needs more of it than the requirements give has no
margin from register placement. Nothing in the flow holds these registers
at the pins.

Rows and the keep-out
.....................

No shape of the block lies in the square on any layer, wells and implants
included, other than its Metal5, TopVia1 and TopMetal1 supply shapes. Rows
end 1 um short of the square, on its west side and below its south edge,
so that the row ends' wells and implants, which reach up to 0.39 um past the
cells, stay outside. The base's and the 8-lane outline's rows end 2.2 um
short from release 1.8, which also keeps the space between wells of two nets
(section "Rows at the keep-out"). A routing blockage on Metal5 joins those on Metal1
to Metal4, so no signal wire enters the square. The grid generator then
leaves the Metal5 straps out of it too, and only the TopMetal1 straps cross
it. ``make compact-checks`` checks the rows and wires on the database
(floorplan check) and every layer of the GDS (``scripts/check_keepout_gds.py``).

Power grid
..........

The grid is that of the 6-lane block: Metal1 rails, Metal5 straps east to
west every 20 rows, TopMetal1 straps north to south as the supply pins,
and Metal5 straps over each SRAM to its Metal4 pins. The chip's TopMetal2
straps cross the TopMetal1 straps every 100 um, which gives 325 feed
points on 25 VDD straps and 300 on 25 VSS straps (a 26th VSS shape is a
16 um stub at x 845.24 um, in the feature memories' gap, with no feed point)
(``signoff/draytonite_compact.power.toml``), against 408 and 392 in the
base.

The logic and its current are the base's, and the distance between feed
points does not change, so each rail's drop grows with the current a feed
point carries. The base drew 45.79 mW, 94 uA a VDD point and 97 uA a VSS
point, and its worst rail dropped 0.069%. At the same power the compact
part carries 117 uA a VDD point and 127 uA a VSS point, so we expect about
0.087% on VDD and 0.090% on VSS, against the limit of 2.5% per rail. Run
030 reads 0.083% on VDD and 0.089% on VSS.

Clock tree
..........

The tree is built with the base's settings: leaves of eight sinks at most,
no buffer distance, and repair after the tree in the flow's hook. The
clock pins sit in the feature memories' gap at the foot of the spine, as in
the base, but at the south edge, and the trunk runs north up the spine.
Each model memory's read clock joins its lane's gated tree, so it arrives
with its read registers, and each feature memory's clock joins the leaf of
its read register's gate, about one gate delay early.

``make compact-checks`` checks the tree on the hand-off's extraction, one
corner a session (``scripts/clock_schedule.tcl``):

===============================================  ==========================
Item                                             Target
===============================================  ==========================
Spread of the core registers' arrivals, slow     0.35 ns at most
Feature read leads, slow                         0.3 to 1.2 ns
Model read leads, slow                           -0.15 to 0.15 ns
A_CLK slew of the read clocks, slow              0.35 ns at most
===============================================  ==========================

The leads only rule out a macro clocked far off its registers, and the
base's tree has no lead to keep at fast.

Spare cells
...........

The clusters follow the base's rule, one per 20,000 um2 of cells placed in
the region and at least one per 500 um of its length, counted by cell
centre with ``scripts/region_areas.py`` on the first routed layout of run
030. The west macros stand within a halo of the core's edge and lane 5's
macro within a halo of the keep-out, so the compact part has no west
column and no strip beside the square. On the final layout of run 030 the
east column holds 178,668 um2 with its spares, which would ask for 9
clusters, so it keeps one cluster more than the rule asks. Every other
region keeps its count.

==========  =====================================  =========  ========
Region      Extent                                 Cells um2  Clusters
==========  =====================================  =========  ========
Spine       x 748 to 858 um, full height           45,329     3
East        East column below the keep-out         184,577    10
Band W      West of the spine                      21,657     2
Band E      East of the spine                      23,607     2
Pair W      Channel of lanes 0 and 1               146,885    8
Pair E      Channel of lanes 2 and 3               142,508    8
North W     Region of lane 4                       71,696     4
North E     Region of lane 5                       69,687     4
Total                                                         41
==========  =====================================  =========  ========

Hold and slew
.............

Hold is met at fast and slow with 60 ps of uncertainty by the flow's own
repair. On the first layout, with the base's margin of 0.1 ns, sign-off
read +0.008 ns at fast on lane 1's model memory address pins, because it
takes 12% less wire capacitance at fast than the flow's nominal
extraction. The compact flow
repairs hold with a margin of 0.15 ns. The hold-buffer share must stay
under 8% of the standard-cell area.

Checks of the compact part
..........................

``make compact-checks`` runs the part's own checks: the floorplan check on
the legalized placement (measured starting utilization 65% to 70%, the
keep-out, pin edges and order, macro orientation, scan chains and routing
layers), the equivalence of the placed and routed netlists with the RTL,
the four-state reset and scan shift through the eight chains on the routed
netlist, the hold-buffer share, the spare cells, the clock tree and the
GDS keep-out check. ``make compact-faults`` shows that the floorplan check,
the GDS check and the clock bounds each fail on a faulted input. The
kit's extra DRC rules run once on the GDS (``signoff/draytonite_compact_extra.toml``).

Verification
------------

The self-checking testbench (``tb/``) checks the result beats, ``BEST``,
``ERRORS`` and ``STATUS`` against the reference model, over these runs:

=====================  ==================================================================
Run                    Content
=====================  ==================================================================
``test=workload``      T = 128, 16-state words, both streams at full rate. Prints
                       ``FIGURE word_cycles N``, the mean cycles per word from the last
                       feature beat to the first result beat
``test=random``        Random T, N and vocabularies, random back pressure on every port
``test=core_reset``    Core reset alone in mid-word and mid-frame with the sources carrying
                       on, and an access in the first cycle after the release
``test=ring_reset``    Ring reset alone during a transfer and after a setting change
``test=errors``        Early and late ``model_tlast``, illegal N, ``feat_last`` off a frame
                       boundary, a 129th frame, a dropped last word
``test=short``         T = 1 and T = 2
``test=gating``        Words with N = 16, 12, 9, 4, 1 and 16 again in three rounds: T = 4,
                       where the engine waits for each word, T = 9, and T = 9 with
                       ``CTRL.GATE`` at 0
``test=ring``          Ring register accesses and packets for other nodes
``test=test_mode``     Test mode with ``scan_en`` low: reset bypass, the ring on core_clk
=====================  ==================================================================

Gated clocks
............

A monitor (``tb/gating_monitor.sv``) bound into every sg13g2_slgcp_1 cell
(``tb/gating_bind.sv``) records each edge of every lane clock (six, eight in
the derivative) and the
engine clock, and the testbench checks them against the schedule of reads.
The bind reaches inside the design, which the main bench must not do, so it
is loaded only by a second build of the same bench that runs every run with
``+gated_clocks`` on the RTL (``make bench-gated``, and an extra bench of
both sign-off configurations, which counts for the mutant and coverage
checks but not at a release). Given ``+gated_clocks``, a run without the
monitors fails. The first
read A of each word is taken from lane 0, which is live in every word. The
preload then reads at A to A + 2P - 1, two entries for each pass, and pass k
of frame t reads from A + 2P + 32(Pt + k). With ``CTRL.GATE`` latched at 1:

- A lane's clock has an edge in every cycle from one cycle before the first
  read of each live pass until 8 cycles after its last read (the read
  register, then S0 to S6), and from one cycle before each live preload pair
  until one cycle after its second read. It has no edge later than 11 cycles
  after such a last read, nor earlier than one cycle before the next live
  read.
- The engine clock has an edge in every cycle from A until 11 + N cycles
  after the word's last read, and none earlier than A - 3 or later than
  16 + N cycles after that read. One more edge may fall between
  ``feat_last`` and the first word, to clear the sorter.
- No gated clock has an edge from the cycle in which the first result beat is
  offered until the next ``feat_last`` is taken.

With ``CTRL.GATE`` latched at 0 the engine clock and every lane clock have
an edge in every cycle of the same stretches. Bank gates are not part of
these checks. A word cannot start earlier than 2P + 32PT + 16 + N
cycles after the one before it, so a word that waits for its model is found
by the first lane 0 edge after that. The edge that takes ``feat_last`` and
the one that latches ``CTRL`` are not checked, and nor is the time from a
core reset to the next ``feat_last``, because the latched ``CTRL.GATE`` has
no stated reset value.

The checks act on the RTL only. The main bench, which sign-off also runs on
the netlists, has no monitor, and each of its runs prints that the checks
are off. At gate level a gate that closes too early still shows as wrong
scores, but a gate held open shows nowhere.

The bank gates have checks of their own in a third build of the bench
(``tb/bank_gating_checks.sv``, bound by ``tb/bank_gating_bind.sv``, run by
``make bench-banks`` and as an extra bench of both sign-off
configurations). Each bank's registers are compared in every cycle with a
shadow copy that is clocked by the unit's free clock and loaded under the
condition in the bank table, and every bank clock must have an edge in every
cycle with ``scan_en`` high. A bank gate that closes in a cycle in which one
of its registers loads shows there at once, also where the bench's outputs
would hide it, for example after a source gap that only the random runs
make.

Bench of the 8-lane derivative
..............................

The locked bench states six lanes and stays as it is. The derivative's
bench is ``derivative/bench.patch``, which make applies to a copy with the
RTL patch (``make derivative-source``). It sets the lane count to 8, which
also sets two passes, the bound of 64T + 80 for ``test=workload``, the read
schedule of the gated clock checks and the ``ID`` lanes field. The gate
monitors record nine gated clocks, and a run fails if their count is not
the lanes plus the engine or a lane gate lies beyond them. The bank table
holds four pair mouths and a loader framing bank of 40 flops (the pass
counter is one bit). It removes no run and no check, and adds these cases:

- ``test=gating`` scores words of N = 16, 12, 9, 8, 7, 4, 1, 15 and 16.
  N = 8 fills the first pass alone, N = 9 leaves lanes 1 to 7 idle in the
  second pass, N = 15 lane 7 alone, and N = 7 gives lane 7 no state.
- ``test=lanes`` scores four vocabularies of four words that take N = 1 to
  16 once each, at T = 3, 9, 17 and 2, with stream gaps and result back
  pressure in the later rounds, so that every word's score reaches the four
  ranks.
- ``test=core_reset`` starts its sweep of reset offsets at 76 cycles after
  ``feat_last``, since the first update comes about 30 cycles earlier with
  eight lanes, and still holds every offset of the 6-lane sweep.

``make bench-derivative``, ``bench-derivative-gated`` and
``bench-derivative-banks`` run the three builds on the RTL, and
``signoff/draytonite8.toml`` runs the second and third as extra benches. Two
faulted copies, which the 6-lane bench passes, must fail their runs
(``make bench-derivative-faults``): a pass that steps its first state by
six, which only the gated clock checks see, and a loader that wraps its
lane counter after lane 5, which ``test=lanes`` sees in the scores.
