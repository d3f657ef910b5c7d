======================================
SAR supervisor: design specification
======================================

1 Design
========

The supervisor ``sarm`` is the time-averaged SAR and 10 g local-SAR block of
the parallel-transmit safety chip. It accepts one vector of eight
forward-wave channels per microsecond, forms the 64 real terms of the channel
outer product for each vector and keeps exact sums of every term over the
last interval, 10 s and 6 min in eight history banks. Once per interval it
evaluates 128 VOPs against those sums and sends the worst margin of each form
to the interlock as trip flags and a margin stream.

What is seen at the ports and registers is specified in the interface
specification (SAR supervisor: ports and registers), which this document does
not repeat. This document gives the implementation behind it.

The block is one flat level in IHP SG13G2. It contains ten
RM_IHPSG13_1P_1024x64_c2_bm_bist single-port SRAMs, eight for the history and
two for the coefficients. Its main figures are given in the following table.

====================  =========================================================
Item                  Value
====================  =========================================================
Core clock ``clk``    114 MHz (8.771 ns) at the slow corner (1.08 V, 125 °C),
                      5% OCV
Fabric clock          50 MHz (20 ns) on ``hclk``, asynchronous to ``clk``
Shift clock           20 MHz on both clock ports
Lanes (``LANES``)     4, chosen by the first synthesis (section 1.1)
Interval              20 vectors (2,280 cycles)
Pass                  2,048 cycles (8,192/``LANES``)
Trip latency          at most 2,084 cycles (8,192/``LANES`` + 36)
SRAMs                 ten 1024 × 64, 2.639 mm² in all
Cells                 99,544 with 20,735 registers, before scan and repair
                      (run 14)
Outline               L-shaped, inside the 7 mm² of the die plan (section 8)
====================  =========================================================

Each measured figure in this document names the run that gave it, either a
run of the run table (Run table) or the workload run of the testbench
(section 9.2). A figure counted from the RTL is marked as such.

1.1 Sizing
----------

A pass evaluates 128 VOPs of 64 coefficients each against three operands.
Each lane handles one coefficient per cycle for all three operands, so a pass
takes 8,192/``LANES`` cycles. This holds only where ``LANES`` divides 128.
With one operand set broadcast to all lanes a pass takes
64·⌈128/LANES⌉ cycles, which is 1,408 at 6 lanes against 1,365. The block
is therefore built for 4 and 8 lanes. Between them the last round would have
to be split over all lanes, with an operand select for each lane and the
margin unit adding the parts of a split VOP. That extension is not built.

The first synthesis (run 1) gave the sizes in the following table, counted
before scan insertion, clock tree and repair. The areas include the ten SRAMs
(2.639 mm²).

=========  =======  =========  ==========  ====================
LANES      Cells    Registers  Area (mm²)  Standard cells (mm²)
=========  =======  =========  ==========  ====================
8          136,480  23,470     4.885       2.25
4          103,512  21,559     4.496       1.86
=========  =======  =========  ==========  ====================

The block was planned at about 105,000 cells with about 1.9 mm² of standard
cells. Four lanes come nearest on both counts, so ``LANES`` is 4. The layouts
of runs 2 to 13 were built at eight lanes, and they reached the 62%
utilization target inside the 7 mm² of the die plan only after the synthesis
settings were changed (run 7). Eight lanes stay selectable.
``make synth-lanes8`` synthesizes them beside the main build, and they are
not laid out.

Synthesis at four lanes with the settings of run 7 (registers that equal
others merged, high effort) gives 99,544 cells and 20,735 registers in
4.426 mm², of which 1.787 mm² are standard cells and 2.639 mm² the SRAMs,
before scan insertion, clock tree and repair (run 14). Eight lanes gave
131,566 cells with the same settings (run 7).

The goals of this specification are stated for four lanes. Frames come at
most 2,048 cycles (8,192/``LANES``) apart with vectors back to back, and the
trip latency is at most 2,084 cycles (8,192/``LANES`` + 36).

The interval is the smallest divisor of the 250 ms block (250,000 vectors)
that holds a pass and its latency overhead. At 4 lanes, 2,084 cycles need
18.3 vectors of 114 cycles, and the next divisor is 20 vectors (2,280
cycles). At 8 lanes, 1,060 cycles need 9.3 vectors, so the interval is 10.
The production lengths are given in the following table. They are the reset
values of the length registers.

===============================  =================  =========  =================
Length                           4 lanes (default)  8 lanes    Set by
===============================  =================  =========  =================
N_I, vectors per interval        20                 10         pass and overhead
N_B, intervals per block         12,500             25,000     250 ms block
N_6, blocks per 6 s period       24                 24         6 s
R10, entries of the 10 s ring    40                 40         10 s window
R6, entries of the 6 min ring    60                 60         6 min window
===============================  =================  =========  =================

1.2 Structure
-------------

The block is divided into three subsystems under the top ``sarm``, which also
holds the core reset synchronizer. They are listed in the following table.

=============  ================  ==============================================
Instance       Module            Contents
=============  ================  ==============================================
``u_history``  ``sarm_history``  outer-product unit, history sequencer, eight
                                 bank engines with their SRAMs, operand
                                 conversion
``u_compute``  ``sarm_compute``  pass sequencer, operand store, coefficient
                                 store, lanes, margin unit
``u_control``  ``sarm_control``  AHB-Lite subordinate, handshake, registers
=============  ================  ==============================================

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers (``sarm_sram``, ``sarm_clock_gate``, ``sarm_sync``,
``sarm_reset_sync``). Register stages on long wires use ``sarm_pipe``.

2 Number formats
================

Every value in the data path is exact, so the RTL matches the reference model
bit for bit. The width of each value and the bound that sets it are given in
the following table.

=========================  ==============  ==================================
Value                      Width (bits)    Bound
=========================  ==============  ==================================
I or Q sample              12 signed       −2^11 to 2^11 − 1
Term                       25 signed       magnitude at most 2^23
History value              57 signed       below 2^55 at the length bounds
Check bits                 7               (64,57) SEC-DED
Operand                    24 signed       saturated
Coefficient                16 signed       −2^15 to 2^15 − 1
Product                    40 signed       magnitude at most 2^38
V10, V6, Vi                48 signed       magnitude at most 2^44
K                          15 unsigned     2^15 − 1
Limit                      48 signed       −2^47 to 2^47 − 1
Predictive value           64 signed       magnitude at most 2^59
Margin                     64 signed       below 2^63, see section 2.5
Margin on the stream       32 signed       saturated
=========================  ==============  ==================================

2.1 Terms
---------

A channel power I² + Q² reaches 2^23 when both parts are −2,048. That is one
more than the largest 24-bit signed value, so terms take 25 bits. The real
part of a pair product has the same bound, and the imaginary part reaches at
most 2^23 − 2^11.

2.2 History values
------------------

The magnitude of each history value is given in the following table, at the
production lengths and at the bounds of the programmable lengths
(interface specification, section 4.3). A term contributes at most 2^23 for
each vector.

=========================  ===============  ============  ===============
Value                      Vectors summed   Production    At the bounds
=========================  ===============  ============  ===============
Interval accumulator       20               below 2^28    at most 2^28
Block accumulator          250,000          below 2^41    below 2^44
6 s accumulator            6,000,000        below 2^46    below 2^49
10 s ring entry            one block        below 2^41    below 2^44
6 min ring entry           one 6 s period   below 2^46    below 2^49
10 s running sum           10,000,000       below 2^47    below 2^50
6 min running sum          360,000,000      below 2^52    below 2^55
=========================  ===============  ============  ===============

Each SRAM word holds one value and its check bits. A single-error-correcting
Hamming code with r check bits covers up to 2^r − r − 1 data bits, and one
more parity bit adds double-error detection. With r = 6 that is 57 data bits,
so (64,57) is the largest SEC-DED code that fits a 64-bit word, and every
history value is 57 bits signed.

The programmable lengths are bounded so that the largest value, the 6 min
sum, stays within this width. At the bounds it sums
60 · 32 · 65,535 · 32 = 4,026,470,400 vectors, which is below 2^32, so the
sum stays below 2^55. That leaves a factor of two inside the 57-bit range
(±2^56). The three-input add needs it, because old + new can exceed the
stored result by one 6 s sum before the expiring entry is subtracted.

2.3 Operands
------------

Each sum is shifted right by the shift of its form, rounded half up and
saturated to 24 bits signed (interface specification, section 3.4). Each
shift has 6 bits, which covers every shift of a 57-bit value. The 24-bit
operand keeps the lane multiply at 16 × 24, which fits two pipeline stages,
and keeps the 64-term sum inside 48 bits.

2.4 Products and accumulations
------------------------------

A product of a coefficient and an operand reaches 2^15 · 2^23 = 2^38, which
needs 40 bits signed. A sum of 64 products stays within 2^44, which needs 46
bits. The 48-bit accumulators therefore hold V10, V6 and Vi exactly with two
bits to spare, and nothing in the lanes rounds or saturates.

2.5 Predictive value and margins
--------------------------------

The predictive value P = V10 + K·Vi and the margins m = L − V are computed in
64 bits. K has 15 bits because that is the widest unsigned factor for which
no margin can overflow 64 bits, whatever the 48-bit accumulators and limits
hold. The largest magnitude is then
2^47 + 2^47 + (2^15 − 1)·2^47 = 2^62 + 2^47, below 2^63. A 16-bit factor would
allow 2^63 + 2^47. Within the real accumulation bound of 2^44 every margin
stays below 2^60. The stream carries each worst margin saturated to 32 bits
(interface specification, section 3.6).

3 History
=========

3.1 Outer-product unit
----------------------

The sample register sits at the inner corner of the notch, next to the sample
pins. The unit has sixteen 12 × 12 multipliers and makes eight terms per
cycle, one for each bank, over eight cycles. In cycle k it makes term k of
every bank, where term t = 8b + k belongs to bank b. The term order is fixed
by the interface specification, section 3.2, and the coefficients follow it.
The terms reach the banks through three register stages, because the
farthest bank is about 2.6 mm away.

3.2 Sequencer and bank engines
------------------------------

One central sequencer issues micro-ops, at most one every two cycles. Each
micro-op names the operation, the word address and the term k, and is
broadcast through register stages to all eight bank engines, which execute it
in lockstep at the same address. Each engine has its own SRAM and datapath and
is placed at its SRAM's pin edge, so no bank select and no cross-die wire lies
inside the update loop.

The word map of one bank is given in the following table. The address of a
word of term k is its base plus the offset shown.

=======================  ==============  ========  =========
Word                     Address         Offset    Words
=======================  ==============  ========  =========
Interval accumulator     0               k         8
Block accumulator        8               k         8
6 s accumulator          16              k         8
10 s running sum S10     24              k         8
6 min running sum S6     32              k         8
10 s partial sum P10     40              k         8
6 min partial sum P6     48              k         8
Unused                   56 to 63                  8
10 s ring                64              40k + e   320
6 min ring               384             60k + e   480
Unused                   864 to 1,023              160
=======================  ==============  ========  =========

Entry e counts from 0 to R10 − 1 or R6 − 1. The map uses 856 of the 1,024
words, 107 for each term. Every word carries the value in bits [56:0] and
the check bits in [63:57] (interface specification, section 4.4). The
initialization sweep writes all 1,024 words, so no read ever meets an
unwritten word.

3.3 Read-modify-write pipeline
------------------------------

Each engine runs a read-modify-write pipeline on the single port of its SRAM.
The stages are listed in the following table, where cycle t is the cycle in
which the engine presents the request to its SRAM wrapper.

=====  ======  ===============================================================
Stage  Cycle   Work
=====  ======  ===============================================================
R      t + 1   request held at the SRAM pins and sampled at the end of the
               cycle
D      t + 2   read data registered at the SRAM pins, with no logic in front
E      t + 3   SEC-DED decode and single-bit correction, registered
A      t + 4   forward select, three-input exact add (old + new − expiring),
               result register
W      t + 5   encode and write request, written at the end of t + 6
=====  ======  ===============================================================

With one micro-op every two cycles, the read of a micro-op can miss the
writes of the two micro-ops before it, and no older write. The E stage
therefore compares the read address with those of the two previous writes,
whose values are held in the result register and one older copy, and the A
stage takes the newer match in place of the corrected read data. Back-to-back
operations on one running sum are then exact.

The loop from the result register through the forward select and the adder
back to the result register is timed and closed as a single-cycle path, with
no multicycle or false-path exception, even though micro-ops come at most
every two cycles.

3.4 Work per event
------------------

The port cycles that each event takes in one bank are given in the following
table. All eight banks run the same work in the same cycles.

====================  ====================================================  ======
Event                 Work for each of the 8 terms                          Cycles
====================  ====================================================  ======
Vector                interval accumulator += term                          16
Interval close        interval sum into the block accumulator, interval     16
                      accumulator cleared
Operand capture       10 s and 6 min sums, or their partial sums, read      16
                      for the pass
Block close           expiring entry read, new entry written, 10 s sum      48
                      written, 6 s accumulator += block sum, block
                      accumulator cleared
6 s close             the same for the 6 min ring and sum                   32
Partial sums          P10 before a closing boundary, P6 as well before a    32
                      6 s close                                             or 64
====================  ====================================================  ======

At the nominal rate of one vector every 114 cycles, the worst interval (the
last of a 6 s period) takes 20 · 16 + 16 + 16 + 64 + 48 + 32 = 496 port
cycles of 2,280, or 22%. The sequencer issues one micro-op every two cycles,
so with vectors back to back an interval closes about every 384 cycles
(19 vectors of 16 cycles and 80 for the last one), later where a close or
partial sums fall due. The pass, and not the SRAM port, therefore limits
the rate. When work queues, ``smp_ready`` falls and the
order of operations is kept, so results do not depend on timing.

3.5 Boundaries and partial sums
-------------------------------

A closing block must reach the pass of its own boundary without adding reads
there. During the block's last interval, once the previous close is done, the
engine forms the partial sum P10 = S10 − E + B' and stores it, where E is the
expiring ring entry and B' the block accumulator before the last interval. At
the boundary the new running sum is P10 + I, with I the interval sum from the
last vector's add. At a 6 s close the engine forms
P6 = S6 − E6 + A6 + B' in the same way, where A6 is the 6 s accumulator. The
stored running sums still change only by the new entry less the expiring one.

A boundary is evaluated when ``enable`` is 1 at the acceptance of its last
vector. The history then pulses ``bnd_valid`` at most 7 cycles after that
acceptance. In the RTL the pulse comes 2 cycles after the acceptance when a
micro-op can issue in the acceptance cycle, as at the nominal rate, and 3
cycles after it otherwise, as with vectors back to back. A boundary that is
not evaluated updates the history in the same way but gives no pulse and no
operands.

3.6 Operand conversion
----------------------

Each engine converts its own terms with the shifts captured at the boundary.
For each term it takes the new 10 s and 6 min sums and the interval sum, in 4
port cycles, and writes the three operands into the operand store. Term k of
bank b is read by the pass at position 8k + b, so it must be in the store by
cycle T + ``PASS_START_DELAY`` + 8k + b − 1, where T is the ``bnd_valid``
cycle and ``PASS_START_DELAY`` is 16. Each engine writes term 0 first. A term
takes 4 port cycles against 8 pass positions, so the conversion stays ahead
of the pass once the first term is written.

3.7 Errors and the initialization sweep
---------------------------------------

A read that finds a single-bit error uses the corrected value, writes the
word back corrected and counts it once. A read-only micro-op becomes a
write-back for this. An uncorrectable word is written back with valid check
bits like any other, so it is counted once and the wrong value would look
good to every later read. Releases 1.0 to 1.2.1 write back a read-only
micro-op's word only after a correction, so there an uncorrectable word that
is only read is counted again at every read until its next write.
The fault flag is therefore latched on any uncorrectable history word, shows
at once on trip flag 3, and is cleared only by the end of an initialization
sweep, never by a pass or a register write.

A sweep writes zero with valid check bits to all 1,024 words of every bank.
SRAM contents are random at power-up, so no error is counted during a sweep.
The sweep issues one write every two cycles, so by the RTL it takes 2,048
cycles from the release of the synchronized core reset, and a vector can be
accepted in the next cycle. The programmed lengths are loaded at the end of
the sweep. The sweep length has not been measured in simulation.

4 Evaluation
============

4.1 Operand store and broadcast
-------------------------------

The operand store holds two copies of 64 slots, each slot with three 24-bit
operands, in 9,216 flops grouped behind clock gates. Boundary n writes all
three operands of every term into copy n mod 2, and pass n reads only that
copy. Pass n thus uses the sum of interval n and the 10 s and 6 min sums as
they stand after boundary n.

Boundary n may write its copy only after pass n − 2 has released it. The copy
stays busy (``copy_busy``) until 10 cycles after the pass's last operand read,
because the margin unit uses the K, classes and limits captured with that copy
until the last VOP is through. Until then the last vector of interval n is
held with ``smp_ready`` low. The first pass after ``enable`` follows the same
rule, so no pass reads an operand that its own boundary did not write.
Simulation assertions in the store check this for every slot read. They are
not synthesized.

At each position the store selects the slot of term t = 8·(p mod 8) + p/8 and
sends its three operands (72 bits) through a register at the store and a
chain of four stages. Stage s feeds lane s, so lane s runs s cycles behind
lane 0 and the margin unit can take the four results of a round one after
another.

4.2 Coefficient store and pass stream
-------------------------------------

The two coefficient SRAMs hold 8,192 signed 16-bit coefficients, four to a
word, and are fully used. The map from VOP and term to SRAM, word and bits is
given in the interface specification, section 5.4. Round r evaluates VOPs
4r to 4r + 3, and position p of a round reads term t = 8·(p mod 8) + p/8.
The pass reads one word a cycle. Even rounds read SRAM 0 and odd rounds
SRAM 1, at word 64·⌊r/2⌋ + p, and lane l takes bits [16l + 15 : 16l] of the
word. The other SRAM is not read by the pass during that round.

A pass starts no earlier than ``PASS_START_DELAY`` cycles after its
``bnd_valid``, and no earlier than the cycle after the previous pass's last
position, plus one cycle when a posted coefficient write is pending. Passes
that wait for each other therefore chain without a gap.

Each pass reads every coefficient word once. A control-port read is answered
from the pass's own reading of the word, after the posted write buffer has
been checked, or directly in a cycle in which the pass does not read its
SRAM. Because the pass leaves each SRAM free in every other round, a read
waits at most about one round (64 cycles). A write is posted into a
one-entry buffer, which is written to the SRAM between two passes and delays
the next pass by that cycle. Every access therefore ends within one pass, and
a pass with no control traffic is never delayed.

4.3 Lanes
---------

The block has four lanes. Each lane has three 16 × 24 signed multipliers of
two pipeline stages and three 48-bit accumulators, one for each form. The
accumulator loop closes in one cycle with no exception. At the end of each
round the lane hands its three sums to the margin unit and starts the next
round without a gap. The lanes are clock-gated while no pass runs.

4.4 Margin unit
---------------

For each VOP the unit computes the predictive value and the three margins
against the limits of the VOP's class, keeps the worst margin of each form and
its VOP, and takes the lowest VOP on a tie. A form trips when its worst margin
is negative. After the last round the flags and frame word 0 are registered at
most 8,192/``LANES`` + 13 cycles after the pass starts, and the RTL takes
2,058 cycles (8,192/``LANES`` + 10). The last operand read of the pass is
followed by 3 cycles to the lane results, 4 cycles in which the unit takes the
four VOPs of the round, and 4 register stages (the lane values of the VOP, its
margins, the worst margins with the frame start, and the outputs). The five
words of the frame are sent in consecutive cycles, and their layout is given
in the interface specification, section 3.6. Bits [3:0] of word 0 carry the
fault flag and the frame's own three trips ({fault, predictive, 6 min, 10 s}),
also while the trip flags are held at all ones.

The shifts, K, the classes and the limits are captured as one set at each
evaluated boundary and used for every conversion and margin of its pass. The
history captures the shifts, and the compute subsystem captures the rest at
the same boundary, one set for each operand copy. The reference model does
the same, so a register write near a boundary gives one set or the other,
never a mix.

All four trip flags are 1 during a core reset, whenever ``enable`` is 0, and
until word 0 of the frame of the first boundary evaluated after ``enable``
was set is sent.
A pass that started before ``enable`` was cleared still sends its frame but
does not release the flags. Bit 3 follows the latched fault at once.
Vectors are still accepted and summed while ``enable`` is 0, so the history
is current when supervision resumes.

4.5 Pass length and frame spacing
---------------------------------

The pass and frame timing are given in the following table, in cycles of
``clk``.

=============================================  ==========
Figure                                         Cycles
=============================================  ==========
Rounds of 64 positions in a pass               32
Pass                                           2,048
Interval at the nominal rate                   2,280
Frame spacing at the nominal rate              2,280
Frame spacing with vectors back to back        2,048
Lane idle cycles per interval, nominal rate    232
=============================================  ==========

With vectors back to back, the hold rule of section 4.1 limits the stream to
one interval for each pass, and passes chain without a gap (section 4.2).
The workload run measures this spacing as ``vop_cycles``, 2,048 cycles in
run 16 (section 9.2).

5 Control port
==============

The AHB-Lite subordinate runs on ``hclk``. Its address-phase and response
flops are reset by ``hresetn`` directly, because the AHB rules make its
release synchronous to ``hclk``. A transfer in the first cycle after a fabric
reset is therefore answered.

The configuration and status registers live in the core domain. An access
reaches them through a four-phase request and acknowledge handshake with
two-flop synchronizers in each direction, and the request data is held
stable while the request is high. The access inserts wait states until the
core answers. The fabric side raises a new request only after it has seen the
acknowledge fall. The core acts on a request only after it has seen the
request low once since its own reset, so a request left high across a core
reset is never performed.

``hresetn`` is also synchronized into the core domain. A fabric reset, or a
request that falls before it is answered, drops a pending request that the
core has not performed. A coefficient access that waits in the core is
withdrawn by an abort to the coefficient store, which takes a waiting write
into its buffer only while no abort is raised. Releases 1.0 to 1.2.1 abort
only a waiting read and drain a waiting write, which the store then performs
when its buffer frees. A core-ready level (core out of reset and no sweep
running) is synchronized into ``hclk``. While it is low the subordinate
answers ERROR without raising a request, and a request in flight when it
falls ends in ERROR.

``CTRL.coef_valid`` is set by software after a complete coefficient load and
is cleared by a core reset, because that reset can interrupt a coefficient
write or lose a posted one. A write that would set ``enable`` while
``coef_valid`` is 0 is refused, so the block never supervises with
coefficients that may be wrong. The register map and the error cases are
given in the interface specification, sections 4.1 and 4.2.

6 Timing
========

6.1 SRAM read path
------------------

The SRAM read path sets the clock. Its budget is given in the following
table. The SRAM figures come from the kit's Liberty at the slow corner, and
the clock advance from the clock tree of run 15, as the project's clock
report measures it.

==============================================  ============================
Item                                            Value
==============================================  ============================
Period                                          8.771 ns
Setup uncertainty, 3% of the period             0.264 ns
Period after uncertainty                        8.507 ns
A_CLK to A_DOUT, slow corner                    7.27 to 7.58 ns
The same with the 5% derate                     7.63 to 7.96 ns
Left for wire and pin-flop setup                about 0.55 ns
SRAM clock advance                              1.055 to 1.266 ns
Left with the advance                           about 1.6 to 1.8 ns
SRAM input setup                                negative, about 5 ns spare
SRAM input hold                                 up to 0.85 ns
==============================================  ============================

Every SRAM output is registered in flops at its pins with no logic in front,
and each SRAM clock pin is advanced by about 1 ns of useful skew. The advance
takes about 1 ns from the inputs' spare setup time and adds it to their hold
margin, which eases the 0.85 ns hold on those inputs. In the clock tree of
run 15 the SRAM clock pins are reached 1.055 to 1.266 ns ahead of the mean
register latency of 2.632 ns at the slow corner, and 0.434 to 0.522 ns ahead
of 1.107 ns at the fast corner.

6.2 Loops and long wires
------------------------

Two loops must close in one cycle with no exception: the running-sum update
of section 3.3 and the lane accumulators. Every other long path is
feed-forward and is pipelined, with a register stage for about every 1 mm of
wire. These paths are the term transport and the micro-op broadcast to the
banks, the operand path back to the store, the broadcast to the lanes and the
margin results to the south edge. Logic is kept to about 20 gate levels a
cycle, which leaves room for the 0.2 ns that a scan flop adds to every path.

6.3 Trip latency
----------------

The boundary is the cycle in which the interval's last vector is accepted.
The budget is divided between the subsystems as given in the following
table, with the cycles that the RTL takes at the nominal rate. The
allowances add up to exactly the limit, so they carry no spare of their own.

=========================================  ============================  =====
Allowance                                  Limit (cycles)                RTL
=========================================  ============================  =====
Last vector accepted to ``bnd_valid``      7                             2
``bnd_valid`` to pass start                16 (``PASS_START_DELAY``)     16
Pass start to trip flags and frame word 0  8,192/``LANES`` + 13 = 2,061  2,058
Total                                      8,192/``LANES`` + 36 = 2,084  2,076
=========================================  ============================  =====

The pass starts with its first operand read. The first coefficient read is
issued 14 cycles after ``bnd_valid``, two cycles ahead of it, so that both
meet at the lane inputs. The last allowance is counted in section 4.4. The
pass reads positions in bank-interleaved order, bank b's term k at position
8k + b, so it starts before the last terms are stored (section 3.6). The
count leaves 8 cycles spare, so every stage added on this path must be paid
for elsewhere on it. With vectors back to back ``bnd_valid`` comes one cycle
later (section 3.5).

The workload run measures the trip latency at the nominal rate as
``trip_latency_cycles``, 2,076 cycles in run 16, the count of the table
(section 9.2).

7 Clocks, resets and test
=========================

7.1 Clocks
----------

``clk`` has one tree, with the SRAM clock pins on an early branch that gives
the advance of section 6.1. ``hclk`` has a small tree for the subordinate.
There is no generated clock. Clock gates are instantiated through
``sarm_clock_gate`` (sg13g2_slgcp_1) in front of every register group that is
idle most of the time: lane accumulators, operand slot groups, bank engine
datapaths, the outer-product unit, the margin unit and register groups. The
test enable of every gate is driven by ``scan_en``.

7.2 Resets
----------

Each reset asserts asynchronously. ``rst_n`` is released through a two-flop
synchronizer in the ``clk`` domain. ``hresetn`` resets the ``hclk`` flops
directly, because its release is already synchronous to ``hclk``, and reaches
the core domain through a two-flop synchronizer there. ``test_mode`` bypasses
both synchronizers. The flops that drive SRAM enables are cleared
synchronously from the synchronized core reset, and the SRAM address, data
and mask flops have no reset, so a reset reaches the SRAM pins only at a clock
edge. Each reset alone has the effect given in the
following table, with its minimum length and the reason for that length.

.. list-table::
   :header-rows: 1
   :widths: 10 42 14 34

   * - Reset
     - Effect alone
     - Minimum length
     - Reason
   * - ``rst_n``
     - Clears every core register, ``coef_valid`` included, stops sample
       acceptance, sets all trip flags and drops every pass. On release an
       initialization sweep clears the history in 2,048 cycles (section 3.7)
       while the subordinate answers ERROR. The coefficient SRAMs keep their
       contents, which are not trusted until ``coef_valid`` is set again.
     - 4 ``clk`` cycles
     - Two ``clk`` edges inside the pulse clear the SRAM enable flops and let
       each SRAM finish the access already at its pins. The other two cycles
       are margin for an assertion at any point of a cycle and for the
       recovery of the asynchronously reset flops. The handshake needs no
       longer pulse, because core-ready stays low through the sweep, far
       longer than the two ``hclk`` cycles that the fabric side needs to see
       it.
   * - ``hresetn``
     - Clears the subordinate and its side of the handshake. The core keeps
       supervising. A request that the core holds and has not performed is
       dropped, a coefficient write held by the full buffer included (from
       release 2.0 on, section 5), and a write in flight is performed whole
       or not at all.
     - 2 ``hclk`` cycles
     - The pulse spans at least four ``clk`` edges. The core needs three of
       them, two to synchronize the fallen request and one to lower its
       acknowledge, so at the release the old request is finished or dropped
       and a request raised in the first cycle after it is a new one.

The minimum lengths are the ones stated in the interface specification,
section 6. Both clocks must run during both resets. When both resets are
asserted together, each has the effect above, and the subordinate answers
ERROR after the release until the core's sweep has ended.

7.3 Clock-domain crossings
--------------------------

The only crossings between ``clk`` and ``hclk`` are the control handshake
(request and acknowledge through two-flop synchronizers), the request and
response data held stable around them, the core-ready level and the two
resets. Every other signal stays in one domain.

7.4 Test modes
--------------

The block has two timing modes, which are listed in the following table.

=========  ========================  ===========  ===============
Mode       Clocks                    ``scan_en``  ``test_mode``
=========  ========================  ===========  ===============
func       ``clk`` 114 MHz,          0            0
           ``hclk`` 50 MHz
shift      both 20 MHz               1            1
=========  ========================  ===========  ===============

Full scan uses 16 chains whose lengths are within 5% of each other. Chains are
stitched by location after global placement. The 20,735 registers of run 14
give chains of about 1,296 flops, so one load takes about 65 µs at 20 MHz.
A chain has a lockup latch (sg13g2_dllrq_1, reset tied inactive) at each
change of clock along it, and no chain ends at a synchronizer's first stage.
With ``test_mode`` at 1 the reset synchronizers are bypassed, so the reset
ports control the resets during scan. The scan ports stand in the RTL, so the
abstract and the RTL agree. Each scan output passes through an AND gate with
``scan_en``, so it is low in functional mode.

8 Floorplan
===========

8.1 Outline
-----------

The outline is an L. Its bounding box is 3,220 × 2,480 µm (1.30:1), and a
notch of 1,320 × 1,210 µm (20.0% of the box) is cut from its northeast
corner for the coupler receiver. The L covers 6.39 mm², inside the 7 mm² of
the die plan. The core margin is 20.16 µm in x and 22.68 µm in y (whole
sites and whole rows). The notch carries no rows, cells, wires or grid.

The outline was set from the cell area of the four-lane netlist entering
placement, at 62% utilization as section 8.5 defines it, and is fixed at
RTL freeze (section 10). Run 15 entered placement at 61.2%. The outline of
eight lanes (3,340 × 2,604.02 µm with a 1,500 × 1,140 µm notch, runs 3 to
13) is no longer used.

Coordinates below are in µm from the southwest corner of the bounding box.
The notch occupies x ≥ 1,900 and y ≥ 1,270. Rows end about 10 µm short of
it, at the last whole site (x = 1,889.76) and the last whole row
(y = 1,258.74), and the corner of the core there is called the inner
corner.

8.2 Regions and SRAM placement
------------------------------

The ten SRAMs stand tall in the R90 family of orientations, 336.46 µm wide
and 784.48 µm high, with the pin edge facing the logic that they serve. R90
puts the pin edge east and R270 west. Each SRAM has a halo of 10 µm.

Six history SRAMs (banks 0 to 5) stand at y = 22.68 on the south core edge,
from bank 0 at the west edge to bank 5 at the east edge. They face each
other in pairs across three channels of 353.5 µm between halos, and banks
1 and 2, and banks 3 and 4, stand back to back 20 µm apart. The other four
SRAMs stand at y = 1,672.52 against the north core edge, also in facing
pairs: banks 6 and 7 to the west, across a channel of 262 µm, and the two
coefficient SRAMs to the east, across a channel of 202 µm, nearer the
lanes.
Bank 6 stands against the west core edge and coefficient SRAM 1 against the
notch, with their backs outward, so that no channel is bounded by the die
edge or the notch. Each channel holds the logic at the pin edges on both of
its sides: two bank engines, or the coefficient control.

The regions of the plan are given in the following table. Each ends at the
halos of the SRAMs beside it, and the floorplan check reports the placement
density of each (section 8.5).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 38

   * - Region
     - x (µm)
     - y (µm)
     - Contents
   * - ``south_channel_west``
     - 366.62 to 720.26
     - 22.68 to 817.16
     - Engines of banks 0 and 1.
   * - ``south_channel_middle``
     - 1,433.18 to 1,786.82
     - 22.68 to 817.16
     - Engines of banks 2 and 3, and the drivers of the trip and margin
       pins.
   * - ``south_channel_east``
     - 2,499.74 to 2,853.22
     - 22.68 to 817.16
     - Engines of banks 4 and 5.
   * - ``middle_band``
     - 20.16 to 3,199.84
     - 817.16 to 1,260.00
     - Operand store at the centre, lanes to the west of it, the margin
       unit and pass sequencer beside the subordinate and registers at the
       west edge, and the sample register and outer-product unit under the
       notch's south face.
   * - ``arm_below_srams``
     - 20.16 to 1,890.00
     - 1,260.00 to 1,662.52
     - Operand store and lanes where they reach north, the coefficient
       read path below the coefficient SRAMs, and the part of the bank 6
       and 7 engines that the north channel does not hold.
   * - ``north_channel_banks``
     - 366.62 to 628.62
     - 1,662.52 to 2,457.00
     - Engines of banks 6 and 7.
   * - ``north_channel_coef``
     - 1,341.54 to 1,543.54
     - 1,662.52 to 2,457.00
     - Coefficient control at the pin edges of both coefficient SRAMs.

The middle band is 441 µm high and the arm below the north SRAMs 404 µm.
Two soft blockages keep cells out during global placement where the routes
of many pins turn. One is a strip of 60 µm under the south ends of the
coefficient SRAMs and across the mouth of their channel (x 985.08 to 1,890,
y 1,602.52 to 1,662.52). The other is a strip of 120 × 70 µm under the
notch's inner corner (x 1,840 to 1,960, y 1,190 to 1,260), through which
the middle band's routes pass east and west. Both answer the global-route
overflow that the outline of eight lanes showed at the coefficient SRAMs'
pin edges and at the inner corner (runs 10 and 13). The SRAM positions,
regions and pin spans are held in the flow's floorplan settings, and the
floorplan check holds every placement to them.

8.3 Pins
--------

Every port belongs to one group, whose side and span are given in the
following table. A span runs in y on a west face and in x on a south face.
The port list is in the interface specification, section 2.

.. list-table::
   :header-rows: 1
   :widths: 44 20 24 12

   * - Group
     - Side
     - Span (µm)
     - Pins
   * - ``smp_data[191:144]`` (channels 6 and 7)
     - notch west face
     - 1,300 to 1,640
     - 48
   * - ``smp_valid``, ``smp_ready``, ``smp_data[143:0]``
     - notch south face
     - 1,980 to 3,150
     - 146
   * - ``ahb_``
     - west edge
     - 840 to 1,140
     - 90
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``
     - west edge
     - 1,150 to 1,190
     - 5
   * - ``scan_``
     - west edge
     - 1,200 to 1,460
     - 33
   * - ``trip_``, ``mrg_``
     - south edge
     - 1,500 to 1,720
     - 37

The notch's west face is free of SRAMs only between the inner corner and
the halo of coefficient SRAM 1, 392 µm, and every route from it must turn
the inner corner to reach the sample register under the south face. The
west face therefore takes two channels of the sample bus, 7.1 µm apart, and
the 1,320 µm south face the other six with the handshake, 8.0 µm apart.
The groups stop 30 and 80 µm short of the inner corner. With 96 pins on
each face the corner overflowed in global routing (trial T1 of run 15).
The west-edge groups lie between bank 0 and bank 6, beside the subordinate,
and the trip and margin pins lie in the middle south channel. Pins on the
west edge and the notch's west face are on Metal3, and pins on the south
edge and the notch's south face on Metal4.

8.4 Layers and power grid
-------------------------

Signals route on Metal1 to Metal5. The power grid uses Metal5 and TopMetal1,
and its TopMetal1 straps are the block's supply pins. TopMetal2 is left to
the chip.

In the rows, vertical TopMetal1 straps cross the Metal1 rails and reach them
through via stacks, and horizontal Metal5 stripes join the TopMetal1 straps
into a mesh. The rotated SRAMs carry VDD!, VDDARRAY! and VSS! as horizontal
Metal4 stripes (2.81 µm wide at 11.24 µm pitch), parallel to Metal5, so they
are joined by the TopMetal1 straps with stacked vias through Metal5.
VDDARRAY! is joined to VDD. Static IR drop is at most 3% on each rail. The
strap widths and pitches are set in the power-grid settings.

8.5 Utilization and area budget
-------------------------------

Utilization is the standard-cell area of the scan-inserted netlist entering
placement, over the L-shaped core area less the SRAM footprints and their
halos. The target is 62% at the floorplan, and the outline is fixed at RTL
freeze from the measured cell area. The sign-off figures for area and
utilization count the bounding box, so a project script measures these.

The budget is taken from the synthesized netlist of four lanes (run 14),
with the kit's cell areas. Each unnamed logic cell is counted in the unit
of the first register that it feeds. Scan insertion replaces each flop
(sg13g2_dfrbpq_1, 48.99 µm²) by a scan flop (sg13g2_sdfrbpq_1, 63.50 µm²),
which adds 14.51 µm² a flop. The area of each unit after scan insertion is
given in the following table.

=====================================  ======  =========  =========
Unit                                   Cells   Registers  mm²
=====================================  ======  =========  =========
Operand store and broadcast            18,603  9,582      0.709
Bank engines (8)                       28,284  5,641      0.583
Lanes (4)                              25,377  1,254      0.310
Outer-product unit, term transport     12,636  1,146      0.182
Margin unit                            7,503   583        0.102
Pass sequencer                         1,069   952        0.062
Registers, handshake, subordinate      3,478   734        0.071
Coefficient control                    1,436   456        0.038
History sequencer                      1,126   361        0.030
Reset synchronizers, error injection   32      26         0.000
Total                                  99,544  20,735     2.087
=====================================  ======  =========  =========

The budget by region is given in the following table, with the engines of
each bank in the channel at its SRAM's pin edge and every other unit in the
middle band and the arm below the north SRAMs. The placement density of
each region after placement in run 15 is given beside it.

=====================================  ==========  ===========  ======  ========
Region                                 Area (mm²)  Cells (mm²)  Budget  Run 15
=====================================  ==========  ===========  ======  ========
``south_channel_west``                 0.281       0.146        52%     66.1%
``south_channel_middle``               0.281       0.146        52%     66.4%
``south_channel_east``                 0.281       0.146        52%     65.8%
``north_channel_banks``                0.208       0.146        70%     64.8%
``north_channel_coef``                 0.160       0.038        24%     63.1%
``middle_band``, ``arm_below_srams``   2.161       1.466        68%     65.9%, 61.6%
Total                                  3.372       2.087        62%     64.5%
=====================================  ==========  ===========  ======  ========

The placer evens the densities out, so the channels take part of the band's
logic, through their mouths. The placement area that the floorplan check
measures is 3.389 mm², because it counts the L up to the notch's edge,
with the strip of about 10 µm along it that has no rows. Without that strip
it is 3.372 mm², and utilization entering placement is 0.3 points higher.
Run 15 entered placement with 2.075 mm² of cells, 61.2% of 3.389 mm², and
reached 64.5% after placement. The clock tree, hold buffers and repair add
to that after placement.

Every flop of the kit has a reset pin, so a flop without a reset has its
reset pin tied high. Synthesis gives one tie cell for the whole die, which
the placement shares out before the placer's own repair can buffer its net.
The loads are taken in bands of four rows, west to east, and each run of up
to eight loads (the kit's fan-out limit) within 60 µm gets a tie of its own
at its centre. In run 15 the 20,237 loads of the tie-high net took 3,100
ties, and the 1,434 loads of the tie-low net 181, in place of one tie each.
The placement's repair then gives each tied SRAM pin a tie beside it (1,699
in run 15), which keeps those nets inside the SRAMs' halos.

9 Verification
==============

9.1 Reference model
-------------------

A reference model in SystemVerilog, untimed and bit-exact at the interval,
comes before the RTL and serves as the testbench's scoreboard. It follows the
operand rule of section 4.1 and captures the shifts, K, the classes and the
limits as one set at each evaluated boundary, so its results do not depend on
the sample rate.

9.2 Testbench runs
------------------

The self-checking testbench is written from the interface specification,
apart from the RTL. It runs in Verilator, in twelve runs that must take
under 40 s together. The test lengths of intervals, blocks, 6 s periods and
rings are programmable, so short runs reach block closes, 6 s closes and
ring wraps. Every frame is checked against the reference model. The twelve
runs took 29.7 s together in the sign-off command's function check
of run 16, with 957,007 cycles of ``clk``. The runs are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Checks
   * - ``test=workload``
     - Loads all 128 VOPs, streams vectors back to back to measure the pass
       spacing (``vop_cycles``), streams at the nominal rate to measure the
       trip latency (``trip_latency_cycles``) and gives the activity for
       power. Then the last VOP of each lane is made the worst of a frame in
       turn.
   * - ``test=stream`` (seeds 62 and 2)
     - Vectors back to back across block closes, 6 s closes and ring wraps at
       short lengths, one frame per interval, and trips caused by the closing
       interval's own vectors, with their latency measured from that boundary.
   * - ``test=smallest``
     - Every length at 1, with one history word updated back to back, and the
       predictive form at both ends of K with vectors at random gaps.
   * - ``test=convert``
     - Rounding and saturation at the edges of the operand range, at small and
       large shifts.
   * - ``test=coefficients``
     - Coefficient reads and writes during back-to-back passes and with no
       pass running, with the data, the effect of a write on the next pass and
       the wait-state bound.
   * - ``test=protocol``
     - Every register with its reserved bits, coefficient packing and sign
       extension, IDLE and BUSY, size and alignment, unmapped and read-only
       addresses, ERROR followed by a legal transfer, HREADY held low and the
       CTRL rules.
   * - ``test=core_reset``
     - Core resets in mid-traffic from random states and in each cycle of a
       register write and of a coefficient write, with the neighbouring
       coefficients read back, and an interval at production length after a
       reset.
   * - ``test=fabric_reset``
     - Fabric resets in mid-traffic and in each cycle of a register write and
       read, each followed by an access in the first cycle after release, a
       coefficient read dropped by the reset and a coefficient write held by
       the full buffer, while the core keeps supervising.
   * - ``test=both_resets``
     - Both resets together at their minimum lengths, from random states and
       in each cycle of a transfer between the clocks, with a first access as
       ``hresetn`` ends.
   * - ``test=enable``
     - Vectors summed while disabled, the trip flags until the first frame
       after enable, disable during a pass and within one pass, new lengths
       waiting for a sweep, the reinit rules and registers written during a
       pass taking effect at the next boundary as one set.
   * - ``test=ecc``
     - Single errors at every bit of every bank and at the 6 min sums, the
       corrected value written back and counted, errors seen by passes, and a
       double error latching the fault until a sweep clears it.

9.3 Mutants and coverage
------------------------

The sign-off command's mutant check ran from the first landing whose
testbench passed, and each survivor was answered with a better test.
Coverage has been part of CI since the RTL freeze. The testbench must catch
26 of 30 mutants drawn over all modules and 14 of 20 in control logic, and
its runs must cover 90% of the lines and of the branches. At four lanes it
caught 27 of 30 and 18 of 20, and covered 98.6% of the lines and 96.5% of
the branches (run 16).

Five mutants of the draws survive because no legal input sequence makes
them visible at the ports, the same five as at eight lanes (run 12). A
sixth, the register file's initialization-busy flag without reset, is
proved to change no output in some runs and left undecided within the
prover's time in others. Run 16 replaced it as proved (18 of 20 in control
logic), and the release run 17 counted it as a survivor (17 of 20). The
six are listed in the following table, with the reason for each. They are
weaknesses of the design, not of the testbench, and no design change was
made to remove them. One more survived a shorter error-injection run on
the way to four lanes (the decoder's parity term in bank 7), and the run
was given back its injection at every bit of every bank, which catches it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Why it is not seen at the ports
   * - The bridge's seen-low flag stuck at 1, and the request synchronizer's
       first stage without reset
     - Each core reset starts a sweep, during which every access is answered
       ERROR without effect, and the fabric drops its request within three
       ``hclk`` cycles of core ready falling. A request left high across a
       core reset therefore cannot be performed.
   * - The fabric-active term of the bridge's drop condition stuck at 1
     - The fabric reset and the request pass through the same two-flop
       synchronizer, and the request is low for at least three ``hclk``
       cycles after ``hresetn`` is released. Fabric not active therefore
       always comes with the request low, and the term is redundant.
   * - The sequencer's capture select inverted in the update phase
     - The update and partial-sum phases capture on the same micro-ops, and
       an extra capture in the vector phase is overwritten before it is read.
   * - A bank's countdown of the older forwarded write inverted
     - No micro-op program of the sequencer reads a word written two
       micro-ops earlier, so forwarding from the older of the two writes in
       flight (section 3.3) is never used. It is kept because the pipeline
       must stay exact for any program, but it is not exercised.
   * - The register file's initialization-busy flag without reset
     - The flag's next value is 1 in every cycle of a core reset, so it
       holds 1 from the first ``clk`` edge of any reset of the minimum
       length, and everything that reads it is held in reset until then.

9.4 Netlist, scan and four-state runs
-------------------------------------

The testbench also runs on the synthesized and the routed netlists, and the
reset runs start from a random state there. A scan shift simulation flushes a
pattern through every chain of the scan-inserted netlist in shift mode. A
short four-state simulation checks that no control output (``smp_ready``,
``trip_flags``, ``mrg_valid``, ``ahb_hreadyout``, ``ahb_hresp``) is unknown
after reset, with the SRAM contents unknown until the sweep has written them.
The last netlist of the flow is proved equivalent to the RTL with
``scan_en`` held at 0. The proof leaves the registers free rather than
paired one to one, because the lockup latches of the chains have no
counterpart in the RTL. The sign-off command's own RTL check rests the
compare points of the lane accumulators on random cycles rather than a
proof.

9.5 Implementation checks
-------------------------

Sign-off covers setup and hold in both modes at the slow and fast corners
with extracted parasitics and 5% OCV, the port budgets, clock-domain
crossings, slew, capacitance and fanout, placement, routing, antennas, the
power grid and static IR drop, and DRC and LVS without waivers. The
constraints set no slew limit on clock paths, so the clock tree is held to
the Liberty limits that sign-off checks on every pin, and no measurement of
its own is made. A project script holds the placed design to the floorplan
and scan targets: utilization over the L, region densities, keep-outs, pin
sides, SRAM orientation, chains and routing layers. Each of its targets was
seen to fail once on a bad input (runs 7 to 10).

The four-lane design was laid out in run 15, whose logic, timing, layout
and deck checks passed, and signed off whole by ``make signoff`` in run 16,
which ended ``SIGNOFF PASS`` with 29 checks passed. The project's own checks (floorplan and scan
targets, four-state reset, scan flush, the equivalence proof and the loop
report) passed on the same database. Global routing ends 1 track over its
reserve, the one target that stays open (section 8.2).

9.6 Cases of the requirements
-----------------------------

The cases that the requirements name are listed in the following table with
the testbench run (its plusargs) or the project check that covers each one at
``LANES`` = 4, and the result. Bench and gate-level results are those of
the whole sign-off of run 16, and the scan flush and the four-state run
those of the project's checks on the database of run 15. A case that is
not covered, or that no run has passed at four lanes, is marked as a miss.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Covered by
     - Result at four lanes
   * - Sustained workload that measures the stated throughput and gives the
       activity for power
     - ``+test=workload``: all 128 VOPs loaded, 8 intervals of 20 vectors
       back to back (pass spacing), then 4 intervals at one vector every 114
       cycles (trip latency), then the last VOP of each lane made the worst
       of a frame. Every frame is checked against the model. Sign-off takes
       the power activity from this run.
     - Pass. ``vop_cycles`` 2,048 (limit 2,048), ``trip_latency_cycles``
       2,076 (limit 2,084). The whole sign-off of run 16 took its activity for the power
       check, 30.3 mW at the typical corner.
   * - Vectors back to back across a block close and a 6 s close, matching
       the model frame by frame
     - ``+test=stream +seed=62`` (lengths 2, 2, 2, 3, 2 in register order,
       16 intervals) and ``+test=stream +seed=2`` (lengths 1, 3, 1, 1, 1,
       8 intervals): block closes, 6 s closes and wraps of both rings with
       vectors back to back, one frame per interval. The workload's back to
       back stream also crosses four block closes and two 6 s closes.
     - Pass, every frame equal to the model.
   * - Trip caused by the closing block's own vectors, latency from that
       boundary
     - ``+test=stream`` (both seeds), after the back-to-back part: 4
       intervals of 20 vectors at the nominal rate, a trip at a block close
       and one at a 6 s close.
     - Pass, 2,076 cycles for both (limit 2,084).
   * - Core reset alone in mid-traffic
     - ``+test=core_reset +seed=6``: three resets at random times while
       vectors stream and register reads run, each followed by the reset
       values, the CTRL rules and one interval at production length
       (20 vectors) checked against the model.
     - Pass.
   * - Fabric reset alone in mid-traffic
     - ``+test=fabric_reset +seed=7``: three resets while vectors stream and
       register reads and writes run. The core keeps supervising and its
       frames are checked throughout.
     - Pass.
   * - Access in the first cycle after the core reset ends
     - ``+test=core_reset``: after every core reset a write in the first
       ``hclk`` cycle, which must be answered ERROR (the sweep runs), then
       the first OKAY is checked not to come inside the sweep.
       ``+test=protocol``: a read during the first sweep.
     - Pass.
   * - Access in the first cycle after the fabric reset ends
     - ``+test=fabric_reset``: a write and a read back in the first
       ``hclk`` cycle after every fabric reset (mid-traffic, in each cycle
       of a read, after a dropped coefficient read and after a held
       coefficient write).
     - Pass.
   * - Access in the first cycle after both resets end
     - ``+test=both_resets +seed=8``: a read as ``hresetn`` ends, answered
       ERROR while the core is in reset or its sweep, then register checks.
     - Pass.
   * - Each reset at its minimum length, alone
     - Every pulse in ``+test=core_reset`` is 4 ``clk`` cycles and every
       pulse in ``+test=fabric_reset`` is 2 ``hclk`` cycles, the minimums of
       the interface specification, section 6.
     - Pass.
   * - Both resets at their minimum lengths together
     - ``+test=both_resets``: both asserted in one instant, each released
       after its own minimum on its own clock.
     - Pass.
   * - Resets from a random start state
     - RTL runs start from the simulator's random initial values (one seed)
       and apply the resets at random times in random traffic
       (``+test=core_reset``, ``+test=fabric_reset``, ``+test=both_resets``).
       Sign-off's gate-level check repeats every run from three random
       starts and from all ones.
     - RTL: pass. Gate level: pass, every run on the synthesized and the
       final netlists from three random starts and from all ones (run 16).
   * - Core reset in each cycle of a transfer between the clocks
     - ``+test=core_reset``: a reset in each ``clk`` cycle of a register
       write (KFACTOR) and of a coefficient write, until the access has
       ended before the reset, with the neighbouring coefficients of the
       same SRAM word read back.
     - Pass.
   * - Fabric reset in each cycle of a transfer between the clocks
     - ``+test=fabric_reset``: a reset in each ``hclk`` cycle of a register
       write and of a register read, a coefficient read held by a pass and
       dropped, and a coefficient write held by the full buffer.
     - Pass.
   * - Both resets in each cycle of a transfer between the clocks
     - ``+test=both_resets``: both resets in each ``clk`` cycle of a
       register write (SHIFT), each followed by the access as ``hresetn``
       ends.
     - Pass.
   * - Gate-level runs (sign-off's ``gatesim``)
     - Every run on the synthesized and the final netlists, from three
       random starts and from all ones.
     - Pass, 24 of 24 items: every run on both netlists from three
       random starts and from all ones (run 16).
   * - Scan flush through every chain
     - ``tests/scan_flush_tb.sv`` through ``scripts/scan_flush`` on the
       stitched final netlist. The testbench has no lane dependence and is
       unchanged.
     - Pass on the final netlist of run 15: 16 chains, the longest of 1,296
       flops, flushed in 1,424 shift cycles.
   * - Four-state reset run
     - ``make xcheck`` (``tests/xcheck_tb.sv``), both resets at their
       minimum lengths from an unknown state, the sweep, register and
       coefficient accesses, two production intervals (20 vectors each) and
       a frame, then each reset alone.
     - Pass, 175,456 ``clk`` and 76,946 ``hclk`` cycles. Seen to fail once
       on a bad input: the same run on a copy of the RTL whose trip flag
       register has no reset gave 173,145 unknown outputs.

10 RTL freeze
=============

The RTL of four lanes is frozen at commit ``c50d29a``, which made four
lanes the default. The earlier freeze of eight lanes (commit ``d388c57``)
was lifted for that change, whose reason is the sizing rule of section 1.1
and the counts of run 1. The files of the design (``rtl/``, in the order of
``design.json``) have not changed since, and runs 14 onward were built from
them. The freeze fixes the outline from the cell area of the four-lane
netlist entering placement, as given in the following table.

======================================  ========================================
Item                                    Value
======================================  ========================================
RTL                                     commit ``c50d29a``
Bounding box (``die_area_um2``)         3,220 × 2,480 µm, 7,985,600 µm²
Notch                                   1,320 × 1,210 µm, from (1,900, 1,270)
L area                                  6,388,400 µm² (6.39 mm²)
Placement area (L less SRAMs, halos)    3.389 mm²
Cells entering placement                2.075 mm², 61.2% (run 15)
======================================  ========================================

At 62% the cells would fill 3.347 mm², 0.042 mm² less than the placement
area. That lies within the tolerance of two points that the floorplan
settings give, so the outline stays as it is. After the freeze an RTL change needs a reason
from a report, a review or a failing test, and the run that follows it is
recorded with that reason.

11 Releases
===========

Runs 1 to 13 were built at eight lanes. Commit ``c50d29a`` made four lanes
the default, the number that the first synthesis put nearest the planned
size (section 1.1), and the RTL of four lanes is frozen there (section 10).
Run 14 synthesized it, and run 15 laid it out on a new outline, fixed with
the freeze from the cell area entering placement.

The first whole sign-off at four lanes was run 16, ``make signoff`` on a
clean checkout of commit ``69d4be5``. It rebuilt run 15's layout to the
same final DEF and ended ``SIGNOFF PASS`` with 29 checks passed, and the
project's own checks (floorplan and scan targets, four-state reset, scan
flush, equivalence proof and loop report) passed on the same database.
The hand-off views were built from it by ``make handoff``, and their check
passed.

One target of this specification that the sign-off command does not
measure has been missed since run 15 and stays missed in every release.
Global routing ends 1 track over its reserve on one gcell edge before
detailed routing, on Metal5 over bank 1's SRAM, where the supply via
stacks leave three tracks. A wider bank channel, a split of the sample
pins between the notch's faces and a blockage at the notch's inner corner
took it from 5 tracks to 1, and five changes to global routing alone did
not remove it (run 15). It stands in ``signoff/pending`` with its figure
and cause, and the detailed route is clean.

11.1 Release 1.0
----------------

Release 1.0 is the design of commit ``bdef9f1``. The locked limits were
copied again before it, unchanged. Run 17, ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of that commit, rebuilt every
stage to the GDS, ran the project's own checks, and ended ``SIGNOFF PASS``
with 30 checks passed under the release bars, its figures equal to those
recorded in ``runs/signoff.csv``. The hand-off views were built from that
database and sign-off run by ``make handoff``, and their check passed.

One target of this specification that the sign-off command does not
measure is not met in the release: global routing ends 1 track over its
reserve on one edge before detailed routing (run 15, as above). It
stays in ``signoff/pending`` with its cause and the attempts made. The
release's other limits are those given in section 9 and in the integration
notes, section 10.

11.2 Release 1.0.1
------------------

Release 1.0.1 is commit ``1b97fe7``. Its RTL and layout are those of
release 1.0, with the same final DEF. The locked limits, copied again
before it, add the outline of the RTL freeze (section 10) as the goal
``die_area_um2`` of at most 7,985,600 µm². Run 20, ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of that commit, ended
``SIGNOFF PASS`` with 30 checks passed, that goal met exactly, and ``make
handoff`` built and checked the views from the same database. The release
also hands off constraints of each mode and corner that load with the
netlist alone (integration notes, sections 2 and 6), writes the GDS without
time stamps, and was checked once against the kit's extra DRC rules, which
no whole sign-off run applies at this size (run 19: 862 rules, no marker,
69 minutes). The open target of release 1.0 stays open.

11.3 Release 1.1
----------------

Release 1.1 is commit ``c0754a0``: release 1.0's RTL, scripts and layout
with the trip record of section 12 taken in as an ECO on the routed layout.
Run 21, ``make signoff`` on a clean checkout of that commit, signed off
release 1.0.1 (29 checks) and release 1.1 (30 checks, ``frozen`` among
them) in the same run, both ``SIGNOFF PASS``, and ``make handoff`` built
and checked the views of both. Later commits move procedures that the
flow's scripts share and change documents; they rebuild both final DEFs to
the same sums.

11.4 Release 1.2
----------------

Release 1.2 is commit ``9e2dfbc``: release 1.1's RTL, scripts and layout
with the spare cells of section 13 added as an ECO on release 1.1's routed
layout. It changes no function. Run 23, ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of that commit, ran the whole
sign-off of releases 1.0.1, 1.1 and 1.2 one after another and ended
``SIGNOFF PASS`` for each (29, 30 and 30 checks), with the project's own
checks of all three passing, and ``make handoff`` built and checked the
views of all three. Run 22, the first sign-off of a spare layout, had
missed the goal on rerouted nets (section 13.3). Later commits share the
ECO stages' procedures and change documents, and rebuild the three final
DEFs to the same sums. The open target of release 1.0 stays
open, and release 1.2 adds one of its own, the reach of its spare registers
(section 13.4).

11.5 Release 1.2.1
------------------

Release 1.2.1 was first commit ``1548b46``: release 1.2's RTL, scripts and layout
with the configuration lock of section 14 made of release 1.2's spare cells
by a change of Via1 to Via4 and Metal2 to Metal5 alone. Run 25, ``make
signoff SIGNOFF_ARGS=--record`` on a clean checkout of that commit, rebuilt
all four releases to the final DEFs of the working tree (release 1.2.1's
SHA-256 ``d9b539d8…``) and ran the whole sign-off of each, one after
another, and ``make handoff`` built and checked the views of all four.
Releases 1.0.1, 1.1 and 1.2 ended ``SIGNOFF PASS`` as in run 23. Release
1.2.1 ended ``SIGNOFF OPEN`` with 29 checks passed. Its one open item is the ``frozen`` check's
count of every new Via1 as a change of Metal1, a fault of the check that
``signoff/pending`` lists with the mask check that stands in for it
(section 14.5). Later commits share procedures of the ECO stages and
change the CI's order and documents; they rebuild the four final DEFs to
the same sums.

Commit ``1f59ba7`` adds three lock cases to release 1.2.1's bench (section
14.6), and nothing else of any release. Run 26 signed off release 1.2.1
again on a clean checkout of that commit, with the four layouts rebuilt by
``make ci`` to the same sums: ``SIGNOFF OPEN`` with 29 checks passed and
the same open item. Release 1.2.1 is therefore commit ``1f59ba7``, signed
off by run 26, with the layout that run 25 rebuilt and signed off beside
the other three releases.

11.6 Release 2.0
----------------

Release 2.0 is release 1.2.1's function in a new layout made for lower
power, with the three corrections of section 15.4. It is the design that
``make signoff``, ``make handoff`` and CI build and check, and it is not
declared. Run 30 signed off the layout of its RTL before the last two
corrections. Run 31 signed off the layout that ``make release-final``
builds from the corrected RTL, and run 32, ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit ``b7a1fc5``, recorded
its figures and signed it off with ``SIGNOFF OPEN`` and 29 checks passed
(section 15.8). The kit's extra DRC rules found no marker on its layout
(run 32).

Releases 1.0.1 to 1.2.1 keep their RTL, scripts and sign-off
configurations in the tree. Their layouts are still built, since release
2.0's ``[frozen]`` table reads release 1.2.1's final DEF, but their
sign-offs and the project's checks of them run only with ``make
signoff-releases``, and their views with ``make handoff-releases``, outside
``make signoff``, ``make handoff`` and CI. They ran with ``make signoff``
at commit ``1548b46`` (run 25) and, for release 1.2.1, ``1f59ba7`` (run
26).

12 Release 1.1: trip record
===========================

12.1 Function
-------------

Release 1.1 adds the trip record of the interface specification, section
8: TRIP_RECORD at 0x0034 holds a bit for each form that has tripped in any
frame since software last cleared it, and TRIP_FIRST at 0x0038 holds the
number of the boundary whose frame set the record from zero. Software reads
the supervisor only now and then, so a trip of one interval could otherwise
come and go between two reads.

The frame carried only n mod 65,536 of its boundary. In release 1.1 the
boundary number travels with all 32 bits: the history sequencer's capture
register, the pass sequencer's two register sets and the margin unit's frame
register are widened from 16 to 32 bits, on their own gated clocks and load
enables as before, and the frame's word 0 keeps the low 16 bits. The margin
unit passes the cycle of word 0, its three trip bits and the frame's number
to the registers, where the record is set. A clear written by software is
applied before the set of the same cycle, so a set is never lost, and
TRIP_FIRST is loaded when a set finds the record, after that clear, all
zero. TRIP_FIRST reads zero while the record is zero. The fabric side maps
both addresses, and a write to TRIP_FIRST gets ERROR there, like any write
to a read-only register.

12.2 Change as an ECO
---------------------

Release 1.0's RTL, scripts and database stay as they are, so ``make final``
still builds and ``make signoff-releases`` still signs off release 1.0. The change is two
patches in ``eco/``, one for the RTL and one for the reference model, the
testbench and the list of bench runs. ``make eco-tree`` copies the sources
and applies them, and ``make eco-synth`` synthesizes the copy with the
script and settings of release 1.0. That netlist is the reference of the
ECO's equivalence proof.

``make eco-1p1`` takes the patch into release 1.0's routed database in the
following steps.

1. The endpoints of the two synthesis netlists are compared by structure,
   and those whose structure differs by random simulation and then by an
   equivalence check of each cone. Endpoints that differ, and the new
   registers, make the change.
2. Their fan-in cones are copied from the patched netlist into the
   database, with each cone input joined to the existing net of the
   register, port or gate that drives it. Logic that already exists in the
   routed design, found by structure or by simulation and proof, is reused
   instead of copied. Gates left without a load are removed, in rounds
   until none is left.
3. Fill is removed, and the new cells alone are placed and legalized, with
   every other cell locked in place.
4. Each new register joins a leaf of its own clock's tree, next to the
   registers of that clock, and is stitched into the scan chain of its
   nearest flop, which keeps the sixteen chains within 5% of each other.
5. The new logic is repaired, and the changed nets are routed again by
   incremental global routing and detailed routing. Fill goes back into the
   gaps, and the final database, netlist, parasitics and GDS are written
   as for release 1.0.

Every cell the ECO adds is named ``eco_…``, apart from the new registers,
which keep their RTL names. The stage writes the added and removed
instances, the moved and resized ones, the wire on each layer before and
after, the worst paths before and after and the clock arrival of each new
register to ``build/sarm_1p1/eco/reports/``.

12.3 Sign-off
-------------

``signoff/sarm_1p1.toml`` signs off release 1.1 with the same locked limits
and block settings as release 1.0. Its design description leads into the
patched sources, and its ``[frozen]`` table holds the ECO to release 1.0's
routed layout: ports, pin shapes and their order, the outline, the
placement of every cell and the clock tree must be unchanged, except the
cells that the ECO adds and removes, which ``signoff/sarm_1p1_frozen.toml``
lists. ``scripts/eco_frozen`` writes that list from the stage's reports,
and ``make signoff-releases`` fails when it is not the list of the layout
just built. The ECO's own targets stand as goals, set from the stage's edit
report before the sign-off run. ``make signoff-releases`` runs the
configurations of releases 1.0.1 to 1.2.1, release 1.0's first.

12.4 Verification
-----------------

The bench patch adds the trip record to the reference model, where an
access in a cycle is applied before the frame's set in the same cycle, and
replays every read of the two registers against it in every run. Each run
logs every frame's trip bits and boundary number and ends by reading both
registers. The sign-off command allows twelve runs, so the run
``test=trip_record +seed=5`` takes the slot of ``test=protocol``: it runs
the protocol sequence first, with 0x0034 and 0x0038 now mapped and 0x003C
still unmapped, and then the trip record's cases, as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case (interface specification, section 8)
     - How the run covers it
   * - A trip of one frame held until cleared
     - One frame trips, three frames without a trip follow, then a read.
   * - Each bit cleared alone, writes of 0 and of reserved bits
     - All three set, then cleared one at a time with reads between, and
       writes of 0, 0xFFFF_FFF8 and of a bit already 0.
   * - A set meeting a clear of the same bit, and of another bit
     - Timed trials in the cycle of word 0, one cycle before and one after,
       leaving the record with other bits and at zero.
   * - A set in the cycle of a clear that empties the record
     - TRIP_FIRST takes the new boundary.
   * - TRIP_FIRST unchanged by later frames, and zero while the record is
       zero
     - Frames that set more bits after the first trip; reads after power-up,
       clears and a core reset.
   * - A read in the cycle of a set
     - Timed trials at that cycle and the next.
   * - A clear during a sweep
     - A clear right behind the reinit write, then clears between polls
       until the core answers; ERROR, and the record keeps its bits.
   * - A frame of a pass started before a sweep
     - It arrives during the sweep and sets the record with its own
       boundary number.
   * - Core reset and fabric reset
     - Both registers read in the first cycle in which the core answers
       after a core reset and its sweep, and in the first cycle after a
       fabric reset ends.
   * - A write to TRIP_FIRST
     - ERROR, no effect.

The bench sees the block at its ports alone, as sign-off requires, so it
finds the cycle in which the core performs an access from the ports: it
tries every latency of the handshake from 0 to 15 ``clk`` cycles and keeps
those that every timed read agrees with. Exactly one is left (3 cycles),
and the run fails if none or more than one is. With it the bench places a
frame's word 0 in the cycle of an access, and counts each same-cycle case;
each count must be above zero. Each case came twice in run 21.

Two weaknesses stay. TRIP_FIRST's bits [31:16] are seen only as zero,
because a boundary number of 65,536 takes over three million cycles, far
beyond the bench's time budget; a fault that holds those bits at zero
passes the bench, and only the equivalence proof of the netlist to the RTL
and the review of the widened registers cover them. And a design that
applied every frame's set before every access, reads and writes alike,
would look at the ports like a correct one whose handshake is one cycle
slower, which the bench cannot tell apart.

Four changed copies of the register file were seen to fail the run: a clear
that wins over a set, TRIP_FIRST decided from the record before the clear,
and a read that sees the set of its own cycle each ended ``BENCH FAIL``.
TRIP_FIRST of 16 bits passed, as the first weakness above says.

12.5 Results
------------

Run 21 signed off both releases in one ``make signoff`` from a clean
checkout of commit ``c0754a0``: release 1.0.1 with 29 checks passed and
release 1.1 with 30, ``frozen`` among them, each ``SIGNOFF PASS``. The
figures of release 1.1 that differ from release 1.0.1 are given in the
following table. The run's record holds the rest (``runs/``).

=======================================  ===============  ===============
Figure                                   Release 1.0.1    Release 1.1
=======================================  ===============  ===============
Cells synthesized                        99,534           99,661
Registers synthesized                    20,735           20,834
Setup slack, slow corner                 +0.890 ns        +0.996 ns
Hold slack, fast corner                  +0.0815 ns       +0.0815 ns
Clock skew, all registers                0.573 ns         0.771 ns
Clock pin slew, typical corner           68.6 ps          100.0 ps
Wire length                              7.964 m          8.060 m
Power, workload run                      30.30 mW         30.65 mW
Cells added, removed (``frozen``)        --               1,103, 468
Cells resized, moved                     --               0, 0
Nets rerouted                            --               2,860
Scan chains                              1,295 to 1,296   1,295 to 1,325
Control-logic mutants                    18 of 20         17 of 20
=======================================  ===============  ===============

The layout of the ECO is recorded with its reports and picture in
``runs/``. The weaknesses of section 12.4 stay, and those of the ECO are
that new cells were legalized up to 303.6 µm from their first places in
the full middle band, so that 41 clock buffers serve the 99 new registers,
and that those registers are clocked up to 0.50 ns after the mean.

13 Release 1.2: spare cells
===========================

Release 1.2 adds spare cells to the routed layout of release 1.1, so that a
later fix of the logic can be made in the metal and via layers alone. The
spares stand in 186 clusters of 17 spare cells and 7 tie cells each, on
rows that fill cells held in release 1.1. No cell of release 1.1 is moved,
resized or removed, and the function, the scan chains and the clock tree
are those of release 1.1. The main figures are given in the following
table, from the report of the spare stage (section 13.5).

==========================================  ===================================
Item                                        Value
==========================================  ===================================
Clusters                                    186, of which 160 on the sites of
                                            section 13.3 and 26 added for reach
Spare cells                                 3,162 (17 a cluster), of which 372
                                            registers
Tie cells                                   1,302 (7 a cluster)
Spares over release 1.1's standard cells    2.50% of 126,390 (at least 1%)
Area of spares and ties                     61,759 µm², 5.97% of the
                                            1,034,763 µm² that fill held in
                                            release 1.1
Farthest placed cell from a spare register  182.8 µm against 150 µm (open,
                                            section 13.4)
==========================================  ===================================

The standard cells are counted without fill and SRAMs.

13.1 Mix
--------

The mix is derived from the cells that release 1.1's ECO added
(section 12), which are the design's own record of what one change of its
logic takes. Of those 1,103 cells, 39 tie cells, 41 clock buffers and 12
delay cells serve the layout rather than the logic. The other 1,011 fall
into the classes of the following table, beside the cells of one cluster.
Cells are named without the kit's prefix ``sg13g2_``.

==========================  =========  =====  ============================  =====
Class                       ECO of     Share  Cluster                       Share
                            1.1
==========================  =========  =====  ============================  =====
AOI and OAI                 312        31%    a21oi_1, o21ai_1, a22oi_1 ×2  24%
NAND                        181        18%    nand2_1 ×3                    18%
Inverters and data buffers  291        29%    inv_1, inv_4, buf_1, buf_4    24%
Registers                   99         10%    sdfrbpq_1 ×2                  12%
NOR                         58         6%     nor2_1                        6%
AND, OR and AND-OR          70         7%     none                          0%
MUX2, XOR and XNOR          0          0%     mux2_1, xor2_1, xnor2_1       18%
Total                       1,011             17
==========================  =========  =====  ============================  =====

The AOI and OAI gates are the largest class, and a22oi_1 alone makes 188 of
the ECO's cells, so a cluster holds two of them and one each of the
three-input a21oi_1 and o21ai_1. Wider NAND and NOR gates, and the AND, OR
and AND-OR cells, are built from two-input gates and inverters, so the
cluster holds two-input gates only. Inverters and buffers come in drives 1
and 4, so that a fix can drive a long wire or a wide fan-out as well as a
single gate. The ECO used buffers of all three drives.

The ECO used no MUX2, XOR or XNOR, because synthesis built its selects as
a22oi_1. A select or a compare is still the most common small fix, and in
a metal-only change one MUX2 or XOR cell saves the two or three spares, and
the wiring between them, that the same function takes in NAND and AOI
gates.

The two spare registers are sg13g2_sdfrbpq_1, the scan flop with reset that
every register of the design uses, so that a register taken from the
spares can join a scan chain by metal alone (section 13.6). Delay cells and
clock buffers are left out, because a hold fix can chain spare buffers and
a spare register is clocked from a leaf of the existing tree.

The spare cells of a cluster take 74.4 µm of row and its ties 13.44 µm,
332.0 µm² in all.

13.2 Ties and state
-------------------

Every input of a spare is tied through a tie cell of its own cluster, never
straight to a rail, so that the tie is a signal net that a later change can
cut at a via beside the pin. Each tie cell drives at most 8 inputs, the
kit's fan-out limit (section 8.5). The pins of the spares and their ties
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Tie
     - State
   * - Every input of a logic spare
     - sg13g2_tielo
     - low
   * - ``D``, ``SCD`` and ``SCE`` of a spare register
     - sg13g2_tielo
     - low
   * - ``CLK`` of a spare register
     - sg13g2_tielo
     - low, so the register is never clocked and the clock tree stays as
       it is
   * - ``RESET_B`` of a spare register
     - sg13g2_tiehi
     - high, reset inactive
   * - Every output (``Y``, ``X``, ``Q``)
     - none
     - unconnected

A cluster therefore has 41 inputs tied low, on six tielo cells, and its two
``RESET_B`` pins tied high, on one tiehi. A spare register is never reset
or clocked, so it holds an unknown value, which nothing reads while its
output is unconnected.

Sign-off times the block with the spare registers' clock pins tied off. A
partial sign-off run of the first spare layout passed the check of
unconstrained endpoints (``constrained``, 19 of 19 items), and the whole
sign-off of run 22 passed ``constrained``, ``clocks``, ``slack`` and
``frozen`` on it. Spare registers on the nearest clock leaves with room,
the other choice, loaded leaves up to 829 µm away, and the stage read hold
slack of −0.116 ns.

Every name carries the cluster, as given in the following table. The index
of a spare cell is its place in the cluster's list (0 to 16, in the order
of the mix), and that of a tie counts from 0.

============  ======================================  ======================
Object        Name                                    Example
============  ======================================  ======================
Spare cell    ``spare_<cluster>_<cell>_<index>``      ``spare_0_nand2_1_3``
Tie cell      ``spare_<cluster>_tielo_<index>``,      ``spare_0_tielo_5``
              ``spare_<cluster>_tiehi_0``
Tie net       ``spare_<cluster>_lo<index>``,          ``spare_0_lo2``
              ``spare_<cluster>_hi0``
Fill          ``spare_fill_*``, placed after routing
============  ======================================  ======================

Every spare cell, tie cell and tie net carries the ``dont_touch`` mark in
the database, so that no later repair step sizes, buffers or removes it.
The final netlist keeps every spare and tie cell, and so do the hand-off
netlists (integration notes, section 12).

The spare registers are not functional registers. The 16 scan chains are
release 1.1's (1,295 to 1,325 flops), and the floorplan and scan check
counts the 372 spare registers apart from them, with the reason that a
spare joins a chain only through a later metal change.

13.3 Sites and clusters
-----------------------

The clusters stand on the sites of two checkerboards. A checkerboard of
pitch p has a site at every point (x0 + i·p, y0 + j·p) with i + j even, so
every point of the plane lies within p (Manhattan) of a site. The board of
130 µm covers the core. The other 20 µm of the reach of 150 µm are left for
the spread of a cluster around its site. A second board of 92 µm
(130/√2, twice the sites in an area) covers the middle 90% of the cells of
the control port and of the margin unit, where the one functional change so
far landed. Each of its boxes runs from the 5th to the 95th percentile of
the unit's cell places, in x and in y. The boards are given in the
following table, with the boxes of the stage log.

======================  ==========  =============================================
Board                   Pitch (µm)  Sites from (µm) to (µm)
======================  ==========  =============================================
Core                    130         (85.16, 87.68), half a pitch inside the
                                    core's corner, to the core's far edges
``u_control``           92          (26.40, 827.82) to (664.32, 1,145.34)
``u_compute.u_margin``  92          (94.08, 650.16) to (595.68, 1,512.00)
======================  ==========  =============================================

A site that falls in an SRAM, in an SRAM's halo or off the rows moves to
the nearest placed cell within half the pitch, or is dropped. 160 sites
remain.

Each cluster is packed into the free runs of the rows, which are runs of
abutting fill cells, in a window around its site. The window starts 80 µm
wide and 9 rows high. The cells go in widest first, each to the site of a
free run nearest the site of the cluster, and the window grows by half in
each direction until every cell fits, up to a half-width of 400 µm. A pin
of a new cell under a Metal2 track that a wire or via of release 1.1 takes
has no access there, and the router then moves that wire. Such a pin
counts as 40 µm of distance when a logic spare or a tie is placed, so
these cells take a free track where one lies near. The registers are
placed by distance alone, since their places set the reach. The ties come
last: the inputs of each level are grouped by eight, each group grown from
its lowest pin by the nearest others, and each group's tie stands nearest
the group's centre, so the tie nets stay short. Only the fill under the
new cells is removed (7,163 fill cells). The legalizer then runs with
every other cell locked, and must move none of the new cells. It moved
none. Where fill was short the window grew, and the farthest cell of a
cluster stands 288.9 µm from its site.

The first layout of release 1.2 placed every cell by distance alone and
gave each tie the pins in the order of the mix. Its sign-off (run 22)
counted 2,758 rerouted nets against the goal of 1,958, since the router
moved 1,463 neighbouring nets to reach pins under their wires. Short tie
nets alone moved 1,417, and with the cost of blocked pins 367 were moved.

Every placed cell that is then still beyond 150 µm of every spare register,
taken in row order, gets a cluster of its own where one fits with a
register within 150 µm of it, in a square window that grows from a
half-width of 40 µm up to 150 µm. That added 26 clusters, 186 in all.

The count is set by the sites and the reach, not by the lower bound. 1% of
release 1.1's 126,390 standard cells is 1,264 spare cells, or 75 clusters.
The 186 clusters give 3,162 spare cells (2.50%). Spares and ties take
61,759 µm², 5.97% of the 1,034,763 µm² that fill held in release 1.1.

13.4 Reach
----------

Every placed standard cell must lie within 150 µm (Manhattan, centre to
centre) of a spare register. After the reach clusters, 345 cells of release
1.1 still lie beyond it (the spare check's count), the farthest 182.8 µm
from a spare register. This target is missed.

The cells beyond the reach form one patch of about 200 × 85 µm (x from 338
to 535 µm, y from 773 to 856 µm), where the west south channel opens into
the middle band beside bank 0, inside the margin unit's box of section
13.3. Cells cover about three quarters of the patch, and about 150 of the
cells there are release 1.1's ECO cells. The register is 16.8 µm wide and
needs a free run of that length in one row. With a register on every free
site of release 1.1's final DEF that can hold one, the farthest placed cell
would still lie 182.8 µm from a register and 292 cells beyond 150 µm, as
the spare check computes from that DEF. Four placements were tried: a
board of 130 µm with one of 65 µm over the two units ran out of free runs,
a board of 92 µm with clusters added in wide windows left 431 cells beyond
at 183.5 µm, square windows for the added clusters left 350 at 182.8 µm,
and the placement of section 13.3 leaves 345 at 182.8 µm. No cell of
release 1.1 may move or change size (section 13.7), so no placement of
spares can close the miss, and the farthest cell of release 1.2 stands at
that bound. A layout built again from placement, with room kept for the
clusters, could close it.

The miss stands in ``signoff/pending`` as ``spare_reach``, and the spare
check reports it as open.

13.5 Change as an ECO
---------------------

Release 1.1's RTL, scripts and database stay as they are, so ``make`` still
builds releases 1.0.1 and 1.1. ``make eco-1p2`` takes the spares into
release 1.1's routed database in the following steps.

1. Release 1.1's final database and parasitics are read. The slack, the
   wire on each layer, the cells and the area of fill are recorded.
2. The sites are laid out, and moved or dropped (section 13.3).
3. Each cluster is packed into the fill of its window, the fill under it is
   removed, and its ties and tie nets are made. The reach clusters follow.
4. The legalizer runs with every other cell locked, and the stage stops if
   it moves a new cell.
5. Every spare, tie cell and tie net is marked ``dont_touch``.
6. The tie nets are routed by incremental global routing on Metal2 and
   Metal3, the lowest routing layers, since Metal1 holds the cell pins and
   rails. Detailed routing on Metal2 to Metal5 follows, fill closes the
   gaps, and antennas are checked.
7. The layout is extracted and timed. The stage stops on negative slack in
   any mode and corner, on a slew, capacitance or fan-out violation and on
   an antenna violation.
8. The final database, DEF, netlist and parasitics are written as for
   release 1.0, with release 1.1's scan chains, and then the GDS.

The stage writes its figures to ``build/sarm_1p2/eco/reports/eco.txt``, the
spare and tie cells with their clusters and places to ``spares.txt``, and
the lists of added, removed, resized and moved cells beside them. The worst
slack before and after the spares, as the stage measures it with its own
extraction, is given in the following table in ns. Sign-off's figures
differ from these.

============  ============  ============  ============  ============
Scene         Setup before  Setup after   Hold before   Hold after
============  ============  ============  ============  ============
func, slow    +1.124        +1.118        +0.261        +0.265
func, fast    +2.246        +2.246        +0.098        +0.098
shift, slow   +20.627       +20.625       +0.261        +0.265
shift, fast   +22.287       +22.286       +0.098        +0.098
============  ============  ============  ============  ============

The incremental global route left an overflow of 3 among the tie nets and
rerouted them with the nets around the congestion, and the detailed router
moved neighbouring wires as well (367 nets in all, section 13.3). Signal wire therefore changed on Metal2
to Metal5, as given in the following table.

=======  ============  ============  ============
Layer    Start (µm)    End (µm)      Change (µm)
=======  ============  ============  ============
Metal2   1,564,784     1,583,206     +18,423
Metal3   2,335,421     2,360,623     +25,202
Metal4   2,129,180     2,135,136     +5,956
Metal5   2,073,668     2,076,058     +2,390
=======  ============  ============  ============

The layers that release 1.2 changes against release 1.1 are given in the
following table. The spare and tie cells stand where fill stood, so
release 1.2 changes the base layers there, and only a change made after it
can be metal-only.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layers
     - Change in release 1.2
   * - Wells, active, poly, implants, contacts and Metal1 inside the cells
     - the 4,464 spare and tie cells, in place of fill
   * - Via1 to Via4, Metal2 to Metal5
     - the tie nets and the neighbouring wires that the router moved
   * - Metal1 rails, the grid (Metal5 straps and via stacks), TopVia1,
       TopMetal1, TopVia2, TopMetal2, pins
     - unchanged

13.6 Use in a metal-only change
-------------------------------

A later fix takes its cells from the nearest clusters, which the hand-off
table of the spare cells lists with their places, and changes only the
layers that the following table allows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Layers
     - In a metal-only change
   * - Wells, active, poly, implants, contacts, Metal1
     - never changed
   * - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - may change (signal wires and vias)
   * - The grid (Metal5 straps and via stacks), TopVia1, TopMetal1, TopVia2,
       TopMetal2
     - never changed

The pins of the kit's cells are on Metal1, so an input is cut from its tie
at the Via1 on its pin or on the Metal2 wire beside it, and the tie cell
keeps its other loads. The new connections run on Metal2 to Metal5 through
Via1 to Via4. A spare that the fix does not use stays tied.

A spare register joins the design as follows. Its ``D`` input takes the new
logic. It joins a scan chain by its ``SCD`` pin, from the scan output of a
flop of that chain, and by its ``SCE`` pin, from a net of the ``scan_en``
tree that has room under the fan-out limit of 8. The longest chain (1,325
flops) can take 34 more before the chains are more than 5% apart
(1,295 × 1.05 = 1,359), so the new registers of a small fix fit on any
chain. Its ``CLK`` pin joins a leaf net of its clock that drives register
clock pins alone and has fewer than 8 loads, and the slew at its clock pin
must stay within sign-off's 150 ps at the typical corner. Its ``RESET_B``
stays tied high unless the new register needs the reset of its domain.

The chain description and the scan flush must follow the changed chain.
The sign-off configuration of such a fix keeps ``base_layers`` in its
``[frozen]`` table, against release 1.2's final DEF, which holds every
cell, fill included, where it stood.

13.7 Sign-off
-------------

``signoff/sarm_1p2.toml`` signs off release 1.2 with the same locked limits
and block settings as releases 1.0.1 and 1.1. Release 1.2 changes no
function, so its design description and synthesis netlist are release
1.1's. Its ``[frozen]`` table starts from release 1.1's final DEF and keeps
the items of the following table. The cells named ``spare_*`` (the spares,
their ties and the fill placed beside them) are excepted, with the reason
that their outputs are unconnected and every input, the registers' clock
pins included, is tied within its cluster.

============  ===============================================================
Item          Held to release 1.1
============  ===============================================================
ports         the port list
pins          the pin shapes
pin_order     the edge and order of the pins
outline       the die and the core
placement     no cell moved or removed
clock_tree    the cells, places and sinks of the tree
logic         the netlist, apart from sizes, buffers, inverter pairs, cloned
              gates and swaps of like pins
============  ===============================================================

The ECO's own targets stand as goals, derived by the rules of this section
before each sign-off run of release 1.2. They are given in the following
table.

===============  =============  ================================================
Figure           Goal           Derived from
===============  =============  ================================================
cells_added      exactly 4,464  186 clusters of 24 cells (17 spares, 7 ties)
cells_removed    0              no cell of release 1.1 removed
cells_resized    0              no cell of release 1.1 resized
cells_moved      0              no cell of release 1.1 moved
nets_rerouted    at most 1,969  the 1,302 tie nets × 2,860/1,892
===============  =============  ================================================

In release 1.1 sign-off counted 2,860 rerouted nets where the stage had
routed 1,892 again, because the detailed router also moves the wires of
neighbouring nets, and the bound on rerouted nets takes the same ratio.
Release 1.1's goals were set 10% above the stage's own report, which
records the result rather than bounding it. Release 1.2's goals are the
counts of this section, so a layout with a cluster more or fewer fails
them. The rule for the bound is unchanged since run 22, which missed it
with 185 clusters (1,958 against 2,758 rerouted nets). The placement of
section 13.3 then gave 186 clusters and the goals of the table.

Before the sign-off, ``make signoff-releases`` runs the project's own
checks of release 1.2. These are the spare check (``scripts/check_spares``, which
holds the mix, the ties, the tie nets, the unconnected outputs, the absence
of spare pins on scan and clock nets, and the reach), the scan flush on
release 1.1's chains, the proof that the final netlist equals release 1.1's
patched RTL, the floorplan and scan check with the spare registers counted
apart, and the loop report. ``make handoff-releases`` builds release 1.2's views
beside those of the other releases, with the table of the spare cells
(``spares.csv``, one row for each spare and tie cell with its instance,
cell, cluster and place), which the view check holds to the final DEF
(integration notes, section 12).

14 Release 1.2.1: configuration lock
====================================

14.1 Function
-------------

Release 1.2.1 adds the configuration lock of the interface specification,
section 9. Writing 1 to CTRL[3] sets ``lock``, and only a core reset clears
it. While it is set, every write but one to TRIP_RECORD gets ERROR and has
no effect, so ``enable``, ``coef_valid``, the shifts, K, the classes, the
limits, the lengths, the error injection and the coefficients stay as they
were configured. ``lock`` reads back in CTRL[3] and STATUS[6].

The RTL change is confined to the core registers (``sarm_regs``). The lock
is one register on the core clock, reset by the core reset, and set by an
accepted CTRL write with bit 3. The term that refuses a write while the
lock is set (``lock_refusal``) joins the error term of the register answer,
so every register write enable and the answer's ERROR follow it. The
coefficient request takes the same term next to the sweep flag, and leaves
out the range checks, which no coefficient address has, so that the
address decode stays off the answer path. The read multiplexer returns the
lock in CTRL[3] and STATUS[6]. Release 1.2's masks are taken as made, so
the change comes as a metal-only ECO on release 1.2's spare cells, which
changes only Via1 to Via4 and Metal2 to Metal5 (section 13.6).

Releases 1.0.1, 1.1 and 1.2 stay as they are. The RTL, model and bench
changes are patches in ``eco/1p2p1/``, which ``make lock-tree`` applies on
top of release 1.1's to a copy of the sources, and ``make lock-synth``
synthesizes that copy with the script and settings of release 1.0.

14.2 Synthesized difference
---------------------------

``make lock-cones`` compares the endpoints of release 1.2's synthesis
netlist, which is release 1.1's, with those of the patched copy, by the
method of section 12.2. The result is given in the following table.

==========================================  =======
Endpoints                                   Count
==========================================  =======
compared                                    66,866
same structure                              59,501
restructured, proved equal                  6,776
changed                                     589
new registers                               1
==========================================  =======

The 589 changed endpoints are the data inputs of the configuration
registers that a write loads (limits 288, classes 128, shifts, K, lengths,
injection, ``enable`` and ``coef_valid``), of the 32 answer data registers
and the answer error register, of the coefficient store's request
registers, and of the handshake's state. All of them follow from four
signals of the patched RTL: the error term, the coefficient request, and
read data bits 3 and 6. A copy of the changed cones, as release 1.1's ECO
made, would take 1,465 new cells. The plan instead changes those four
signals at their sources in release 1.2's netlist with 15 spare cells.

14.3 Plan
---------

The plan is written out in ``flow/eco_lock_plan.tcl``, in the names of
release 1.2's final database, and ``make eco-1p2p1`` carries it out.
Before the stage was written, release 1.2's netlist was edited as the plan
says and its endpoints were compared with the patched synthesis netlist by
the simulation and proof of ``scripts/eco_cones``, which found every
register input equal (a step of run 24 in the working tree, not a target
of ``make``). After the stage, the final netlist is proved equal to the
patched RTL (section 14.5). The spare cells come from the clusters nearest the control
port's registers and read path, and are given in the following table.

======================  ======================================================
Spare cell              Function
======================  ======================================================
spare_88_sdfrbpq_1_0    ``lock_q``
spare_88_o21ai_1_7      ``lock_next`` = !((!wdata[3] | !(write_ok & sel_ctrl))
                        & !lock_q), the register's D
spare_88_inv_4_14       ``lock_q_n``, to cluster 80 and the register's D
spare_88_inv_1_13       ``lock_busy``, the sweep flag from its inverted register
spare_88_a21oi_1_6      ``lock_request`` = !(lock_busy | lock_q & write_q)
spare_62_nor2_1_5       ``lock_write`` = write_q & !sel_trip_record
spare_62_a21oi_1_6      ``lock_error_n`` = !(error | lock_q & lock_write)
spare_62_inv_1_13       ``lock_error``, the new error term
spare_80_nand2_1_4      ``lock_answer_n`` = !(answer_load & access_valid)
spare_80_nor2_1_5       ``lock_answer`` = answer_load & access_valid & lock_q
spare_80_a21oi_1_6      !``lock_rdata3``, with sel_ctrl and the old bit 3
spare_80_inv_1_13       ``lock_rdata3``, answer data bit 3
spare_80_nand2_1_3      ``lock_status_n`` = !(lock_answer & sel_status)
spare_80_inv_4_14       the old bit 6 inverted
spare_80_nand2_1_2      ``lock_rdata6``, answer data bit 6
======================  ======================================================

The nets of release 1.2 that the plan cuts and joins are given in the
following table. Every other input of these cells comes from an existing
net that gains a load.

=================================  =========================  ===================
Pin                                From                       To
=================================  =========================  ===================
_135913_/A_N, _135937_/A_N,        _057601_ (the error term)  ``lock_error``
rebuffer12573/A
_135923_/C, _110750_/B             _000029_ (inverted sweep   ``lock_request``
                                   flag)
rdata_q[3]/D                       eco_508_y                  ``lock_rdata3``
rdata_q[6]/D                       eco_547_y                  ``lock_rdata6``
g_set[1].limit_q[237]/SCD          _000029_                   ``lock_q``
=================================  =========================  ===================

The gates _135913_ and _135937_ make ``write_ok`` for the register groups,
rebuffer12573 carries the error term to the answer, _110750_ makes the
coefficient request and the answer's ``access_done``, and _135923_ the
write strobe of one register group. The lock register takes the clock
leaf ``clknet_leaf_621_clk``, whose only other sink is the sweep flag's
register in the next row, the core reset net ``net12994`` of that register, the
scan enable net ``net21990`` (5 loads, 6 after), and the sweep flag
register's place on scan chain 9, which grows from 1,299 to 1,300 flops.
Every used spare pin leaves its tie, and each tie keeps its other loads.
No cell is added, removed, moved or resized, fill included, and timing
repair is not needed (section 14.6).

The goals of the sign-off follow from the plan. It changes 43 nets: 15
new ones, 16 existing ones that gain or lose a pin and 12 tie nets. In
release 1.2, sign-off counted 1,669 rerouted nets where the stage had made
1,302, because the detailed router also moves neighbouring wires. The
bound on rerouted nets is 43 × 1,669/1,302, or 56 nets, and the cell counts
are all zero.

14.4 Change as an ECO
---------------------

``make eco-1p2p1`` takes the plan into release 1.2's routed database in the
following steps.

1. Release 1.2's final database and parasitics are read, and the slack,
   the worst paths and the signal wire on each layer are recorded.
2. Incremental global routing is opened with the signal layers limited to
   Metal2 to Metal5.
3. Each spare of the plan has its hold from repair lifted, its pins leave
   their ties and join the plan's nets, and each moved load leaves its net
   for the new one. The stage stops if a name of the plan is missing or a
   moved pin is not on the net that the plan says.
4. The wires of every net that lost a pin are removed. A net that only
   gained pins keeps its wire, and the router adds the branches, which
   moves fewer of its neighbours (run 24).
5. Incremental global routing is closed and the detailed router routes
   what is open, with antennas checked after it.
6. The scan chain that the lock register joins is traced from the register
   to its scan output port, and the chain list grows by one flop there.
7. The layout is extracted and timed. The stage stops on negative slack in
   any scene, an electrical or antenna violation, or any cell added,
   removed, resized or moved. It writes the figures to
   ``build/sarm_1p2p1/eco/reports/eco.txt``.
8. The final database, DEF, netlist, parasitics and GDS are written as for
   release 1.0.

14.5 Sign-off
-------------

``signoff/sarm_1p2p1.toml`` signs off release 1.2.1 with the same locked
limits and block settings as the other releases. Its design description
leads into the patched copy, and its synthesis netlist is that copy's.
Its ``[frozen]`` table starts from release 1.2's final DEF and keeps the
items of the following table. The lock register is excepted by name,
because it joins the clock tree as a new sink.

===========  ===============================================================
Item         Held to release 1.2
===========  ===============================================================
ports        the port list
pins         the pin shapes
pin_order    the edge and order of the pins
outline      the die and the core
base_layers  the same cells in the same places, fill included
clock_tree   the cells, places and sinks of the tree, apart from the lock
             register
layers       no wire, via or fill changes on Metal1, TopVia1, TopMetal1,
             TopVia2 and TopMetal2
===========  ===============================================================

The sign-off command counts the lower enclosure of every new Via1 as a
change on Metal1, because it is a Metal1 shape of the net's wire. A
metal-only change must land a Via1 on each pin that it joins to a net, so
that item fails for any such change, however Metal1 is drawn. The
enclosures lie within the cells' Metal1 pins, so the Metal1 mask does not
change. ``scripts/check_masks`` stands in for that item: it compares every
mask layer of release 1.2.1's GDS but Via1 to Via4 and Metal2 to Metal5
with release 1.2's, and fails on any difference. The item stays in
``signoff/pending`` with that reason.

The goals are those of section 14.3. Before the sign-off, ``make
signoff-releases`` runs the project's own checks of release 1.2.1: the spare check with the
plan (``scripts/check_spares --plan``: the spares in use are those of the
plan, on the plan's nets, every moved load on its new net, and every other
spare tied as in release 1.2), the scan flush on the changed chains, the
proof that the final netlist equals the patched RTL, the mask check, the
floorplan and scan check with the lock register counted on its chain, the
four-state reset run on the patched RTL and the loop report.

14.6 Verification
-----------------

The bench patch (``eco/1p2p1/03_lock_bench.patch``) adds the lock to the
bench's register model, from the reference model's ``sarm_config_lock``:
every read of CTRL and STATUS is compared with the model's lock, the
expected answer of every write comes from the model's refusal, and the
first STATUS read answered after any reset or sweep checks ``locked``. A
refused coefficient write must leave a later frame that it would have
changed as the model gives it without the write. The cases are written from
the interface specification, section 9, and fit into four of the twelve
runs, which keeps the bench's run list. They are given in the following
table, and each prints its own ``CASE`` line.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case (interface specification, section 9)
     - How the runs cover it
   * - A locking write that section 4.2 refuses
     - 0x9 and 0xF: ERROR, and the lock stays 0 (``trip_record``).
   * - The lock set with ``enable`` and ``coef_valid``
     - 0x0B after a posted coefficient write, then a refused KFACTOR write,
       a CTRL read (0xB) and a coefficient read in one sequence. The block
       supervises, and the posted coefficient shows in a later pass.
   * - Every refused register class
     - CTRL with 0, 1, 2, 3, 0xB, 8, 4, 0xF and 0xFFFF_FFFF, SHIFT, KFACTOR,
       the five lengths, ECC_INJECT, CLASS0 to CLASS3, the twelve LIMIT
       words, read-only and unmapped addresses, and COEF: ERROR, read back
       unchanged, no sweep, and the refused coefficients absent from the
       next passes' frames.
   * - Reads and TRIP_RECORD under the lock
     - Reads answered as before, and a clear of TRIP_RECORD answered OKAY,
       once timed in the cycle of a set.
   * - Reinit under the lock
     - Refused with ``enable`` 0, and no sweep starts.
   * - An injection armed before the lock
     - A double error armed, then 0x0B: ``armed`` still reads 1, the
       bank's next write stores the word with both bits inverted, and the
       next read latches ``fault`` and counts it.
   * - A fault under the lock
     - Reinit and ECC_INJECT refused, ``fault`` and ECC_UNCORRECTED kept
       to the end of the interval, then a core reset and its sweep clear
       ``fault``, both counts and ``lock``.
   * - A refused coefficient write and the write buffer
     - Three passes back to back with one coefficient write in the first:
       accepted before the lock, frames 2,049 and 2,048 cycles apart
       (section 5.4 of the interface specification); refused under it,
       2,048 and 2,048, so nothing entered the buffer.
   * - A core reset alone, in mid-traffic
     - Three times in ``core_reset``: ERROR in the first ``hclk`` cycle
       after the reset, ``lock`` read as 0 in the first STATUS read answered
       after the sweep, and a write then accepted.
   * - A core reset during the locking write
     - In every ``clk`` cycle of it, from 0 to 19 cycles in: ERROR ten
       times and OKAY ten times, and ``lock`` 0 after every one.
   * - A sweep with the lock
     - 0xC sets the lock and starts a sweep, which leaves the lock set.
   * - A fabric reset alone
     - At 0 to 3 ``hclk`` cycles into the locking write, not performed three
       times and performed once, with CTRL and STATUS agreeing each time.
       A fabric reset with the lock set leaves it set, and a write in the
       first cycle after the release gets ERROR.
   * - The four-state reset check
     - ``tests/xcheck_tb.sv`` sets the lock before both resets, checks a
       refused write and the lock kept through the fabric reset, and reads
       CTRL and STATUS[6] as a known 0 after the core reset.

Sign-off's mutants drew no line of the lock, so nine changed copies of the
patched RTL were run by hand. Each ended ``BENCH FAIL``: the lock never
set, set by bit 2, refusing TRIP_RECORD clears too, refusing reads, the
coefficient request without the lock, CTRL[3] or STATUS[6] read as 0, the
lock cleared by a sweep, and the lock without a reset. The four-state
check also failed on five of them, the lock without a reset among them.
Eight more changed copies were run against the three cases added last,
each of which failed on at least one: an injection dropped by the locking
write, a refused reinit that clears ``fault``, an ECC_INJECT write taken
under the lock, the error counts kept through a core reset, the lock kept
by a core reset one cycle into the write (which the earlier case, at every
fourth cycle, missed), a refused coefficient write that enters the buffer
or only marks it full, and a buffer write that delays a pass by two
cycles. The lock cases add about 2 s to the bench.

The reset-in-write case covers one phase of ``hclk`` against ``clk``
(seed 6), the injection case one word of one bank, and the buffer case
passes run back to back at an interval of one vector. As in section 12.4,
the first cycle after a sweep is the first poll that the core answers.

The simulator read the two answer counts of the reset-in-write case as 0
after the loop that counted them, so that case prints them inside the loop.
A probe of run 26 confirmed it, and a search of the patched bench for every
variable that a loop with timing updates and that is read after the loop
narrowed the cause. Verilator 5.046 returns the constant last assigned
before the loop when the loop is in a class method, contains timing and
ends by ``break``, and its ``-fno-life`` option removes the fault. Only the
reset-in-write case meets those conditions, and no check reads its counts
after the loop, so no check of the bench passes on a lost value. Probes of
the twelve other places each read the right value. The exits that only a
failure takes, the netlist runs and the scan and four-state benches were
not searched.

A write to ECC_INJECT with ``armed`` 0 clears the ``armed`` bit that
software reads, but the bank that an earlier write armed stays armed, so
its next write to that word still injects. A write that arms another bank
leaves the first armed in the same way, and the first bank's injection
then clears ``armed`` while the second is still pending. This was found
by reading the RTL of every release. The injection case of section 15.4
shows both writes injecting on release 1.2.1, and the interface
specification, section 4.4, now gives the outcome that release 2.0 meets.

14.7 Results
------------

Run 25 rebuilt and signed off release 1.2.1 with the other three releases
from a clean checkout of commit ``1548b46``. Release 1.2.1 ended ``SIGNOFF
OPEN``: 29 checks passed, ``frozen`` among them apart from its Metal1 item
(section 14.5), and the goals met. Its project checks passed: the spare
check with the plan, the scan flush through all sixteen chains, the proof
of the final netlist against the patched RTL, the mask check (18 of 18
kept layers equal to release 1.2's), the floorplan and scan check and the
four-state reset run. Run 26 signed off release 1.2.1 again with the
three lock cases added to the bench (section 11.5), with the same verdict
and figures, but for one control-logic mutant that its prover decided
(section 9.3) and a bench of 31.5 s. The figures of release 1.2.1 that
differ from release 1.2 are given in the following table, from run 25.

=======================================  ===============  ===============
Figure                                   Release 1.2      Release 1.2.1
=======================================  ===============  ===============
Cells synthesized                        99,661           99,917
Setup slack, slow corner                 +0.983 ns        +0.311 ns
Cells added, removed, resized, moved     4,464, 0, 0, 0   0, 0, 0, 0
Nets rerouted                            1,669            50
Scan chain 9                             1,299 flops      1,300 flops
Spare cells in use                       0                15
Power, workload run                      30.66 mW         30.67 mW
Control-logic mutants                    17 of 20         17 of 20 (run 26: 18)
Branch coverage                          96.6%            96.9%
=======================================  ===============  ===============

Hold slack (+0.082 ns), both loop slacks (+1.775 and +1.218 ns), clock skew
and slew, the port budgets, IR drop, DRC and LVS are those of release 1.2.
The worst setup path is release 1.2's, from the address register through
the range checks and the error term to the trip record's first-trip
register, now 0.672 ns slower by the lock's two refusal gates and their
wires. The run's record holds the rest (``runs/``). The kit's extra DRC
rules found no marker on release 1.2's layout (run 24) or on release
1.2.1's (run 26).

15 Release 2.0: low-power layout
================================

Release 2.0 is release 1.2.1's function, trip record and configuration
lock included, in a new layout made for lower power, in the same outline
and with the same pins and pin order. Its RTL is release 1.2.1's patched
RTL with the patches of ``eco/2p0/``, which ``make release-tree`` applies
to a copy of the sources, and its layout runs the stages of release 1.0
in a build folder of its own with the settings of ``flow/config_2p0.mk``
over those of ``flow/config.mk``. Releases 1.0.1 to 1.2.1 stay as they
are. The function changes in three points, the corrections of section
15.4.

15.1 Power of release 1.2.1
---------------------------

The measures of this release come from a breakdown of release 1.2.1's
power in the sign-off workload of run 26 (30.67 mW at 114 MHz),
``scripts/power_breakdown`` on that run's instance table, pin activity and
final netlist (run 27). The power groups and units that it gives are given
in the following table.

=======================  ==========  =======================================
Part                     Power (mW)  Main cause
=======================  ==========  =======================================
Sequential                   17.145  3,014 registers behind no clock gate
                                     take 13.92 mW
Clock                        10.581  908 buffers ahead of every gate take
                                     8.97 mW
Combinational                 2.404  lanes 1.21 mW, repair buffers 0.73 mW
Macro                         0.537  coefficient SRAMs 0.26 mW
Bank engines                 12.493  SRAM port registers and transport
                                     pipes behind no gate
Clock tree                    9.766  sinks that no gate stops
Lanes                         2.855  behind their gates, clocked in 16%
                                     of cycles
=======================  ==========  =======================================

A scan flop whose clock runs in every cycle takes about 4.6 µW in the
workload, nearly all of it in its clock pin, whether or not its value
changes. Behind a gate open in 3% of cycles it takes about 0.2 µW. The
3,014 registers behind no gate hold 81% of the sequential power, and most
of them load a changed value in fewer than 1% of cycles. The buffers ahead
of every gate drive the clock pins of those registers, of the 470 gates
and of the ten SRAMs in every cycle, while the 7,335 buffers behind gates
take 0.77 mW. No SRAM is enabled in a cycle without a read or a write, and
the 2,995 hold buffers take 0.03 mW, so neither calls for a measure.

15.2 Measures
-------------

Each measure is given in the following table with the line of the
breakdown that calls for it and its expected saving, written before the
first layout of the release. A gated register is expected to take 0.07 µW
plus 4.5 µW times the fraction of cycles in which its gate is open.

====  =========================================  ==================================  =========
ID    Breakdown line                             Change                              Saving
====  =========================================  ==================================  =========
P1    bank SRAM port registers: ``dout_q``,      each group behind a gate with its   4.85 mW
      ``din_q``, ``addr_q``, 1,104 registers,    own load enable (read 1.7%, write
      5.04 mW                                    2.6%, any 4.3%)
P2    coefficient SRAM port registers, 188       the same (read 8.2%, write 2.0%,    0.81 mW
      registers, 0.88 mW                         any 10.2%)
P3    bank term, operand and micro-op            each data stage behind a gate       4.17 mW
      transport pipes, 940 registers, 4.30 mW    opened by the valid bit of the
                                                 item that enters it
P4    sequencer's modify pipe, 152 registers,    the same                            0.69 mW
      0.72 mW
P5    operand slot gates, 384 gates clocked      each bank's 48 slot gates behind    0.60 mW
      in every cycle, 0.665 mW                   a gate opened by that bank's
                                                 operand write (0.2%)
P6    clock buffers ahead of every gate,         a tree built for the sinks that     4.00 mW
      908 buffers, 8.97 mW, for 3,484 sinks      P1 to P5 leave ahead of every
                                                 gate, about 800
====  =========================================  ==================================  =========

About 100 new gates, each clocked in every cycle, add about 0.17 mW, so
the measures are expected to save 15.0 mW in all, from 30.67 to about
15.7 mW. P1 to P4 take 10.5 mW from the sequential group, and P5 and P6
4.4 mW from the clock group once the new gates are counted. P1, P2 and P5 keep every register's value in every cycle, since each
group already loaded under the enable that now opens its gate. P3 and P4
let a data stage hold its last value in a cycle in which no valid item
enters it, where release 1.2.1 loaded whatever its input held, and every
reader of such a stage takes it only with its valid bit (section 15.5).
The expected saving of P6 takes about half of the tree's power ahead of
the gates, since the trunk that reaches the gates and the SRAMs across the
die stays.

P5 was taken out after the first layout of the release (run 28). The
equivalence checker could not relate the operand slot registers behind two
gates to release 1.2.1's behind one, and its proof against release 1.2.1
(section 15.5) ended with no answer and 8,654 registers unrelated, as it
did again with the checker reading clock gates as enables. Those
registers hold the same value in every cycle as in release 1.2.1, so they
may not be left out of that proof, and the measure went instead. Without
P5 the expected saving is 14.4 mW, to about 16.3 mW, and the goals of
section 15.3 stay as they were set before the first run.

The breakdown also shows what is left alone. The lanes, the operand store's
stages and the coefficient feed are gated already, and their combinational
power falls in the pass, when the multipliers work. The registers behind no
gate that P1 to P4 leave (about 650, 2.5 mW) each take less than 0.16 mW by
group. The repair and hold buffers take 0.77 mW together.

15.3 Targets
------------

``signoff/sarm_2p0.toml`` includes the locked limits and holds the goals of
the release, set before its first sign-off run. Power in the same workload
at the same period is at most 26.0 mW, 15% below release 1.2.1's 30.67 mW.
Each power group that the measures change has a goal of its release 1.2.1
figure less three quarters of the expected saving, which leaves a quarter
of each saving for the error of the estimate. The goals are given in the
following table.

==========================  ===============  ================  ==========
Figure                      Release 1.2.1    Expected saving   Goal
==========================  ===============  ================  ==========
``power_mw``                30.67            15.0              26.0
``sequential_power_mw``     17.15            10.5              9.26
``clock_power_mw``          10.58            4.4               7.26
==========================  ===============  ================  ==========

A ``[frozen]`` table on release 1.2.1's final DEF keeps the ports, pins,
pin order and outline, so that the chip takes release 2.0 in the same
place, and the hand-off LEF's pins and outline equal release 1.2.1's. Every
target of release 1.0 holds, and the kit's extra DRC rules are run once on
the final layout. Beyond them, the spare cells of section 13 are placed
with the design from the start and every placed cell lies within 150 µm of
a spare register, global routing ends with no overflow, and the slew at
every clock pin of the tree is at most 150 ps at every corner and mode,
measured by the project's own check on the final layout.

15.4 Corrections
----------------

Release 2.0 corrects three behaviours of the earlier releases, each
against the interface specification.

In releases 1.0 to 1.2.1, an ECC_INJECT write that leaves ``armed`` 0, or
arms another bank, does not disarm a bank that an earlier write armed, so
that bank still injects at its next write of the armed word (section 14.6).
The interface specification, section 4.4, injects only while ``armed`` is
1. From release 2.0 on, every accepted ECC_INJECT write replaces the
injection setting of every bank: a bank armed earlier is disarmed, and only
the bank that the write names is armed, when its ``armed`` bit is 1. A
write that the lock refuses changes nothing, as before.
``tests/inject_disarm_tb.sv`` arms bank 2 and then writes ECC_INJECT with
``armed`` 0, and in a second case arms bank 6, and checks that bank 2's
next write of the armed word stores it unchanged, and that bank 6's
injection does take effect. ``make inject-miss`` shows both cases failing
on release 1.2.1's patched RTL, and ``make inject-check`` passes on release
2.0's.

In releases 1.0 to 1.2.1, a read-only micro-op writes its word back only
after a single-bit correction, so a word with two bits in error that is
only read keeps its check bits and is counted in ECC_UNCORRECTED at every
read, until its next write (interface specification, section 4.4). At
production lengths the 10 s sum is read at every boundary of a 250 ms
block and the 6 min sum at every boundary of a 6 s period, so one error
drives the count to 65,535. From release 2.0 on, the uncorrectable read
also writes the word back, with its value as read and valid check bits, so
it is counted once, as section 3.7 gives. The fault flag is latched by the
read as before. ``tests/ecc_write_back_tb.sv`` arms a double error in the
10 s sum of one term at test lengths, lets the next block close write it
and the following boundaries read it, and reads ECC_UNCORRECTED as 1.

In releases 1.0 to 1.2.1, the bridge aborts a waiting coefficient read on a
fabric reset, but drains a waiting write until the store takes it. A write
held for the full buffer is therefore performed after the reset, up to one
pass later, and the access in the first cycle after the release waits for
it, against section 6 of the interface specification. From release 2.0 on,
the bridge raises the abort for both and returns to idle, and the store,
which takes a waiting write into its buffer only while no abort is raised,
drops it. ``tests/fabric_drop_tb.sv`` holds a write behind the full buffer
during back-to-back passes, cuts it with a 2-cycle fabric reset at five
points of its wait, and checks that a SHIFT read in the first ``hclk``
cycle after each release takes at most 7 wait states and that the held
write is not performed. ``make mend-miss`` shows both benches failing on
release 2.0's RTL before the correction, on these checks alone, and ``make
mend-check`` passes on release 2.0's.

15.5 RTL and its proof
----------------------

``eco/2p0/01_power_rtl.patch`` carries P1 to P4. The SRAM wrapper puts its
address, write data and mask, and read data registers behind three gates
enabled by the loads that they already had, so the read data register's D
pin takes the SRAM output with no multiplexer in front. The register stage
module takes a parameter that gives each data stage a gate of its own,
opened by the valid bit of the item that enters it, and the term, operand
and micro-op pipes of the banks and the sequencer's modify pipe use it. The
term pipe gets a valid bit from the outer-product unit, which it lacked.
The banks' micro-op stages were eight equal copies that synthesis merged
into one, so bank 0 alone keeps them and every bank reads them.
``eco/2p0/02_inject_disarm_rtl.patch`` carries the ECC_INJECT correction
of section 15.4. Every accepted ECC_INJECT write sends a replace pulse
down a pipe of its own to each bank, which clears the bank's ``armed``,
and an arm in the same cycle wins. A completion that arrives within seven
cycles of the write comes from the old setting and is dropped, so it cannot
clear the new ``armed`` bit.
``eco/2p0/03_uncorrectable_write_back_rtl.patch`` and
``eco/2p0/04_fabric_reset_drop_rtl.patch`` carry the other two corrections,
in the bank's write enable and in the bridge's request state. Synthesis
gives 96,392 cells, the SRAMs aside, 20,842 registers and 540 clock gates,
against release 1.2.1's 99,917, 20,835 and 472.

``make release-rtl-proof`` proves release 2.0's RTL equal to release
1.2.1's patched RTL in two steps, since the equivalence checker takes no
RTL as its candidate. Release 2.0's synthesis netlist is first proved equal
to its own RTL, and then to release 1.2.1's RTL with the patches of the
two later corrections of section 15.4 on top, and with the registers of the
following table cut to inputs common to both designs, as listed in the
checker's cut file. The two patches apply to release 1.2.1's RTL as they
stand, so the proof shows that release 2.0 differs from release 1.2.1 in
those corrections and the cut registers alone. Both proofs take registers as free, as the final
netlist's proof does, since synthesis merges copies of registers.

==============================================  ======  ==========================================
Registers                                       Bits    Why no output sees a difference
==============================================  ======  ==========================================
``g_bank[0..7].u_term.stage_q[0..1]``           400     a bank adds the term only in the A stage of
                                                        a micro-op with ``add_term``, and the term
                                                        held since the last one is the one it loads
``g_bank[0..7].u_operand.stage_q[0..1]``        464     the operand store writes a slot only with
                                                        ``opw_valid``
``g_bank[*].u_bus.stage_q[0..1]``               76      a bank reads the micro-op fields only under
                                                        ``read_valid`` or ``modify_valid``
``u_seq.u_modify.stage_q[0..3]``                152     the last stage is read only with
                                                        ``modify_valid``
``g_bank[0..7].u_bank.armed_q``,                9       changed by the correction
``u_regs.inject_armed_q``
==============================================  ======  ==========================================

That no output sees the held values of the four pipes rests on reading
their readers and on the locked bench, the four-state reset run and the
scan flush, which pass on release 2.0, not on a proof. The gate enables of
the cut stages are therefore proved by no proof either. A copy with the
term pipe's second stage opened by the first stage's valid bit failed all
twelve runs of the bench, and a copy with the SRAM address gate opened by
reads alone failed the proof. A bank armed before a write still injects in
the three cycles that the write's replace pulse takes to reach it, as an
arm always has, and the seven cycles of the dropped completion follow the
depths of the arm and return pipes, which must change with them.

15.6 Layout
-----------

Release 2.0 keeps release 1.0's outline, SRAM places, pins, power grid and
scan chains, and its stages and scripts, with the settings of
``flow/config_2p0.mk`` over release 1.0's. The spare clusters of section
13 stand on the rows before placement (``flow/spares.tcl``): a board of
130 µm over the core and of 92 µm over the control port and the margin
unit, each site moved off the SRAMs, halos, notch and blockages to the
nearest free rows, and more clusters where a row was left beyond the
reach. They are fixed and kept from the ties' sharing, the repairs, the
chains and the tree, and placement flows round them.

The tree is built from the breakdown of the first layout (run 28). The
gates are placed by their registers, and nearly all of them stand at the
end of a branch ahead of which the tree runs in every cycle, so the tree
ahead of the gates is kept small and strong. It takes buf_4 and larger
cells only, each driving at most a share of its capacitance limit, and
each gate's first buffer stands beside the gate, since the kit's one gate
size drives a long wire slowly. Hold is repaired on the tree so built.
Placement aims at a density of 0.65, and every net is routed again after
the repair on global routes. The trials behind each setting are in run 28.

15.7 Power of stage databases
-----------------------------

The measures are judged at placement and after the clock tree, before
detailed routing, by an estimate of the power of the stage database in
the sign-off workload. ``make workload-vcd`` runs the bench's workload run
on the RTL of a design description twice in Verilator, with the core clock
at the description's period. The first run traces the supervisor's ports
into a VCD, and the second traces every signal into a SAIF. Both runs must
pass with the same summary line. ``make stage-power STAGE=place`` (or
``cts`` or ``route``) then loads the stage database of ``BUILD_DIR``,
estimates its parasitics from the placement, or from the global routes
where the stage is routed, and has the router simulate the traced ports
through the netlist with no delays. The power is reported at the typical
corner, on the engine of sign-off's power check, by group and by unit in
the stage's ``reports/power.txt``.

Each pin takes its activity from one of the two simulations, as the
following table shows.

============  ============================  ==========  ====================================
Pins          Extent                        Activity    Reason
============  ============================  ==========  ====================================
Registers     every pin on the net of a     RTL run     the netlist simulation starts each
              register output, and each                 register without reset at random,
              register's D pin                          where sign-off starts from zeros
SRAMs         every pin on the net of an    RTL run     the router has no function for the
              SRAM output                               SRAM and moves its outputs at random
Others        clock network, clock gates    netlist     these have no names in the RTL
              and the remaining logic       simulation
============  ============================  ==========  ====================================

The router's own power report is not used. It takes a cell's internal
power without a condition as the default case, where sign-off's engine
adds it to the conditional ones, and so puts the clock pin of a scan flop
at about half of sign-off's figure. A register that resets to 1 is kept by
synthesis as the complement of its RTL bit, and takes the complement of
the RTL run's duty where its simulated duty is nearer to that.

A placed design has no clock tree, so at placement the clock group holds
the clock gates alone and the tree's power is missing from the total.
Placements are compared by their other groups, and the tree from the
``cts`` stage on. Logic between registers keeps the netlist simulation's
activity, so the combinational group comes out below sign-off's figure.

15.8 Results
------------

Release 2.0 is not declared. Its whole sign-off on a clean checkout of
commit ``b7a1fc5`` (run 32), the layout that ``make release-final`` builds
from the corrected RTL, ended ``SIGNOFF OPEN`` with 29 checks passed,
``frozen``, ``rtl``, ``record``, ``slack``, DRC and LVS among them, and run
31's figures from the working tree are the same. The
figures of release 2.0 that differ from release 1.2.1 are given in the
following table.

=======================================  ===============  ===============
Figure                                   Release 1.2.1    Release 2.0
=======================================  ===============  ===============
Cells synthesized                        99,917           96,392
Setup slack, slow corner                 +0.311 ns        +0.968 ns
Hold slack, fast corner                  +0.082 ns        +0.077 ns
Running-sum and lane loops               +1.775, +1.218   +1.595, +1.312
                                         ns               ns
Clock skew                               0.773 ns         0.452 ns
Clock pin slew, every pin, slow corner   235.4 ps         135.5 ps
Scan chains                              1,295 to 1,325   1,302 to 1,303
Spare reach, worst placed cell           182.8 µm         142.1 µm
Power, workload run                      30.67 mW         19.62 mW
Sequential power                         17.15 mW         6.79 mW
Clock power                              10.58 mW         9.94 mW
Static IR drop                           0.032%           0.047%
=======================================  ===============  ===============

The power goal and the sequential goal are met. P1 to P4 saved 10.46 mW
against 10.52 mW expected (run 30), and the clock goal of 7.26 mW is
missed by 2.68 mW: P5 went, and the tree that holds every clock pin under
150 ps at the slow corner is deeper and built of larger cells. The layout
of the corrected RTL, with the same settings, has 655 more clock buffers
than run 30's and takes 0.77 mW more in the clock group (run 31). The kit's
862 extra DRC rules found no marker on release 2.0's layout (run 32). The
open items stand in ``signoff/pending``.
