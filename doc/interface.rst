=====================================
SAR supervisor: ports and registers
=====================================

1 Overview
==========

The supervisor ``sarm`` takes one vector of eight forward-wave channels per
microsecond, keeps exact sums of the 64 outer-product terms over the last
interval, 10 s and 6 min, and evaluates 128 VOPs against those sums once per
interval. It reports the worst margin of each form on a frame stream and
drives four trip flags toward the interlock. This document gives what is seen
at the ports and registers, complete enough to verify the block from. The
parameter ``LANES`` sets the number of VOP lanes. The block is built with 4,
and the figures below are given for 4. A build with 8 lanes is synthesized
but not laid out, and section 4.3 gives the reset values that it changes.

2 Ports
=======

The ports are listed in the following table. Every input is sampled, and
every output launched, on the rising edge of its clock.

======================  =====  =====  ==========================================
Port                    Dir    Clock  Function
======================  =====  =====  ==========================================
``clk``                 in     --     core clock, 114 MHz
``rst_n``               in     --     core reset, active low, asynchronous assert
``hclk``                in     --     fabric clock, 50 MHz, asynchronous to clk
``hresetn``             in     --     fabric reset, active low, released on hclk
``smp_valid``           in     clk    sample vector valid
``smp_ready``           out    clk    sample vector accepted when both are high
``smp_data[191:0]``     in     clk    eight channels, see section 3.1
``ahb_hsel``            in     hclk   AHB-Lite subordinate select
``ahb_haddr[15:0]``     in     hclk   byte address
``ahb_htrans[1:0]``     in     hclk   transfer type
``ahb_hwrite``          in     hclk   write
``ahb_hsize[2:0]``      in     hclk   transfer size, only word (010) is legal
``ahb_hwdata[31:0]``    in     hclk   write data
``ahb_hready``          in     hclk   previous transfer complete
``ahb_hrdata[31:0]``    out    hclk   read data
``ahb_hreadyout``       out    hclk   transfer done
``ahb_hresp``           out    hclk   ERROR response
``trip_flags[3:0]``     out    clk    trip flags, see section 5.3
``mrg_valid``           out    clk    margin stream word valid
``mrg_data[31:0]``      out    clk    margin stream word
``scan_en``             in     both   scan shift enable, 0 in functional mode
``scan_in[15:0]``       in     both   scan chain inputs
``scan_out[15:0]``      out    both   scan chain outputs
``test_mode``           in     --     bypasses the reset synchronizers, 0 in
                                      functional mode
======================  =====  =====  ==========================================

The AHB-Lite inputs HBURST, HPROT and HMASTLOCK are not used and have no
port. ``scan_out`` is low in functional mode. Each clock runs at most at its
rated rate, and ``clk`` at least twice as fast as ``hclk``, which the minimum
length of ``hresetn`` needs (section 6).

3 Data path
===========

3.1 Sample vector
-----------------

Channel c (0 to 7) occupies ``smp_data[24c+23:24c]``, with I in the upper 12
bits and Q in the lower 12 bits, both two's complement. A vector is accepted
on a rising edge of ``clk`` at which ``smp_valid`` and ``smp_ready`` are both
high. ``smp_data`` must be held while ``smp_valid`` is high and
``smp_ready`` is low. Vectors are processed strictly in the order of
acceptance.

3.2 Terms
---------

Each accepted vector gives 64 exact terms. Term t is defined in the
following table, where pairs (i, j) with i < j are numbered q = 0 to 27 in
the order (0,1), (0,2), ... (0,7), (1,2), ... (6,7).

==========  ======================  ==========================
Term t      Name                    Value
==========  ======================  ==========================
0 to 7      power of channel t      I_t·I_t + Q_t·Q_t
8 to 35     real part of pair q     I_i·I_j + Q_i·Q_j, q = t − 8
36 to 63    imaginary part of q     Q_i·I_j − I_i·Q_j, q = t − 36
==========  ======================  ==========================

Every term fits 25 bits signed.

3.3 Intervals, blocks and windows
---------------------------------

Vectors are counted from the end of the last initialization sweep (section
6). With the programmed lengths N_I (vectors per interval), N_B (intervals
per block), N_6 (blocks per 6 s period), R10 (entries of the 10 s ring) and
R6 (entries of the 6 min ring), interval n holds vectors n·N_I to
n·N_I + N_I − 1. Boundary n is the acceptance of the last vector of
interval n. At boundary n the following sums are formed for every term t:

- the interval sum I_t(n), the sum of the term over interval n;
- the 10 s sum S10_t(n), the sum of the term over the last R10 complete
  blocks, a block that closes at boundary n included;
- the 6 min sum S6_t(n), the sum of the term over the last R6 complete 6 s
  periods, a period that closes at boundary n included.

Blocks and periods that have not yet happened count as zero. Every sum is
exact, and the bounds of section 4.3 keep it within 57 bits signed.

3.4 Operands
------------

At boundary n each sum is converted to a 24-bit operand with the shift of
its form (sh10, sh6, shi): for a shift s of 1 or more,
y = floor((x + 2^(s−1)) / 2^s), and y = x for s = 0. The operand is y
saturated to the range −2^23 to 2^23 − 1. The three operands of term t are
op10_t, op6_t and opi_t.

3.5 VOP values
--------------

Coefficient c_v,t (16 bits signed) belongs to VOP v (0 to 127) and term t.
For boundary n, the three values of VOP v are

- V10_v = Σ_t c_v,t · op10_t
- V6_v = Σ_t c_v,t · op6_t
- Vi_v = Σ_t c_v,t · opi_t

and the predictive value is P_v = V10_v + K · Vi_v, with K the unsigned
15-bit factor. All arithmetic is exact.

3.6 Margins and frame
---------------------

VOP v has class cls_v (0 for 10 g local, 1 for whole-head). Each class has a
48-bit signed limit for each form, L[cls][0] (10 s), L[cls][1] (6 min) and
L[cls][2] (predictive). The margins are m10_v = L[cls_v][0] − V10_v,
m6_v = L[cls_v][1] − V6_v and mp_v = L[cls_v][2] − P_v, each exact in 64
bits. For each form the worst margin is the smallest over the 128 VOPs, and
its VOP is the lowest-numbered VOP that has it. A form trips when its worst
margin is below zero.

The shifts, K, the classes and the limits used for boundary n are those held
at boundary n, as one set. A change written later applies from the next
boundary on.

For each boundary that is evaluated, one frame of five words is sent on the
margin stream. ``mrg_valid`` is high for the five consecutive cycles of the
frame and there is no back-pressure. The words are listed in the following
table, where sat32 limits a 64-bit margin to −2^31 and 2^31 − 1.

=====  ==========  ====================================================
Word   Bits        Content
=====  ==========  ====================================================
0      31:16       n mod 65,536
0      15:4        zero
0      3:0         ``fault`` as it stands when word 0 is sent, and the three
                   trips of this frame, bits as in section 5.3
1      31:0        sat32 of the worst 10 s margin
2      31:0        sat32 of the worst 6 min margin
3      31:0        sat32 of the worst predictive margin
4      6:0         VOP of the worst 10 s margin
4      14:8        VOP of the worst 6 min margin
4      22:16       VOP of the worst predictive margin
4      other       zero
=====  ==========  ====================================================

4 Registers
===========

4.1 Access
----------

The control port is an AHB-Lite subordinate on ``hclk``. Only word
transfers (HSIZE 010) at word-aligned addresses are legal. A transfer is
taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high, and
IDLE and BUSY transfers get a zero-wait OKAY. Every register lives in the
core domain, so each access inserts wait states until the core has performed
it, normally 4 to 7 ``hclk`` cycles. An access gets the two-cycle ERROR
response, and has no effect, in the cases below, except that a coefficient
write cut by a core reset may still reach its SRAM:

- a size other than word, or an address that is not word-aligned;
- an address that is not mapped, or a write to a read-only register;
- a write of a value outside the range of its register (section 4.3);
- a write to CTRL that the rules of section 4.2 refuse;
- while the core domain is in reset or runs an initialization sweep, and
  when the core domain enters reset during the access;
- a write to any address but TRIP_RECORD while CTRL.lock is 1 (release
  1.2.1, section 9).

The register map is given in the following table. Reserved bits read as zero
and ignore writes.

===============  ==================  ======  ==========================================
Address          Name                Access  Content
===============  ==================  ======  ==========================================
0x0000           CTRL                RW      [0] enable, [1] coef_valid, [2] reinit,
                                             [3] lock (release 1.2.1, section 9)
0x0004           STATUS              RO      [0] enabled, [2] coef_valid, [3] fault,
                                             [4] supervising, [5] pass_active,
                                             [6] locked (release 1.2.1)
0x0008           SHIFT               RW      [5:0] sh10, [13:8] sh6, [21:16] shi
0x000C           KFACTOR             RW      [14:0] K
0x0010           INTERVAL_LEN        RW      N_I
0x0014           BLOCK_LEN           RW      N_B
0x0018           SIXSEC_LEN          RW      N_6
0x001C           RING10_LEN          RW      R10
0x0020           RING6_LEN           RW      R6
0x0024           ECC_INJECT          RW      error injection, section 4.4
0x0028           ECC_CORRECTED       RO      [15:0] corrected single errors
0x002C           ECC_UNCORRECTED     RO      [15:0] uncorrectable errors
0x0030           INTERVAL_COUNT      RO      boundaries since the last sweep
0x0034           TRIP_RECORD         RW1C    [0] 10 s, [1] 6 min, [2] predictive;
                                             release 1.1, section 8
0x0038           TRIP_FIRST          RO      boundary of the first recorded trip;
                                             release 1.1, section 8
0x0040-0x004C    CLASS0 to CLASS3    RW      bit i of CLASSj is cls of VOP 32j + i
0x0050-0x007C    LIMIT_LO, LIMIT_HI  RW      L[c][f] bits [31:0] at 0x0050 + 8·(3c + f),
                                             bits [47:32] in [15:0] of the next word
0x8000-0xFFFC    COEF                RW      c_v,t in [15:0] at 0x8000 + 4·(64v + t),
                                             read sign-extended; bits [31:16] of a
                                             write are ignored
===============  ==================  ======  ==========================================

The reset values are zero, except the lengths, which reset to the production
values of section 4.3. Release 1.0 has no TRIP_RECORD or TRIP_FIRST: both
addresses are unmapped there and answer with ERROR. Releases before 1.2.1
have no lock: CTRL[3] ignores writes there, and CTRL[3] and STATUS[6] read
as zero.

4.2 Control and status
----------------------

``enable`` starts evaluation. A boundary is evaluated when ``enable`` is 1 at
that boundary. ``coef_valid`` is set by software once all 8,192 coefficients
are loaded, and is cleared by a core reset, because a reset can interrupt a
coefficient write or lose a posted one. Writing 1 to ``reinit`` starts an
initialization sweep of the history (section 6), and the bit reads as 0. CTRL
refuses a write with ERROR, and keeps its value, when it would set ``enable``
while ``coef_valid`` would be 0, or when it sets ``reinit`` while ``enable``
is 1 or would be 1.

STATUS shows ``enabled``, ``coef_valid`` and the latched ``fault`` flag.
``supervising`` is 1 from the cycle in which word 0 of the frame of the
first boundary evaluated since ``enable`` was last set is sent, and 0 while
the trip flags are held. ``pass_active`` is 1 from an evaluated boundary
until its frame has been sent, also while its pass waits for the previous
one.

4.3 Programmable lengths
------------------------

The lengths are bounded so that no history value exceeds 57 bits signed. A
new length takes effect at the end of the next initialization sweep, so a
write never disturbs the running history. The ranges and production values
are given in the following table.

================  ===========  ===========
Register          Range        Reset value
================  ===========  ===========
INTERVAL_LEN      1 to 32      20
BLOCK_LEN         1 to 65,535  12,500
SIXSEC_LEN        1 to 32      24
RING10_LEN        1 to 40      40
RING6_LEN         1 to 60      60
================  ===========  ===========

With ``LANES`` = 8, INTERVAL_LEN resets to 10 and BLOCK_LEN to 25,000. The
largest 6 min sum is R6·N_I·N_B·N_6·2^23, below 2^55 at the bounds.

4.4 Error injection and counts
------------------------------

Every history word carries a (64,57) SEC-DED code, with the value in bits
[56:0] of the stored word and the check bits in [63:57]. ECC_INJECT holds
the word address [9:0], the bank [12:10], bit a [21:16], bit b [29:24],
``double`` [30] and ``armed`` [31]. While ``armed`` is 1, the next write by
that bank to that address stores the word with bit a inverted, and bit b as
well when ``double`` is 1. ``armed`` then reads 0. A sweep's write of the
armed word is such a write. When bit b equals bit a, that one bit is
inverted.

Each accepted ECC_INJECT write replaces the setting: a bank that an earlier
write armed is disarmed, and only the bank that the write names is armed,
when its ``armed`` bit is 1. This holds from release 2.0 on. In releases
1.0 to 1.2.1 a bank stays armed through a later ECC_INJECT write, whether
that write leaves ``armed`` 0 or arms another bank, until its next write of
the armed word or a core reset.

The next read of a word with one bit in error corrects it, uses the
corrected value, writes the word back corrected and counts one in
ECC_CORRECTED. A read of a word with two bits in error counts one in
ECC_UNCORRECTED and latches ``fault``, and writes the word back with valid
check bits, so that no later read counts it again. The write-back holds from
release 2.0 on. In releases 1.0 to 1.2.1 a read that does not write its word
leaves the two bits in error, and every later read counts one more, until
the next write of the word. The history is then no longer exact,
and the margins that follow are not specified. Only the end of an
initialization sweep clears ``fault`` and both counts. The counts stop at
65,535.

5 Operation
===========

5.1 Sample acceptance
---------------------

``smp_ready`` is low during a core reset and an initialization sweep, and
for a short time after each accepted vector while its terms are added. It
also stays low on the last vector of interval n, when boundary n will be
evaluated, until evaluation n − 2 has finished with its operands and
their register set. Vectors
are accepted and summed whether or not ``enable`` is set. Results therefore
never depend on the sample rate.

5.2 Evaluation
--------------

An evaluated boundary starts a pass over all VOPs, which takes 2,048 cycles
of ``clk`` (8,192/``LANES``). Passes follow each other in boundary order. At
the nominal rate of one vector every 114 cycles, an interval of 20 vectors
lasts 2,280 cycles and gives one frame. When vectors arrive back to back,
frames come every 2,048 cycles, one for each interval. At the nominal rate
the trip flags show the result of boundary n at most 2,084 cycles
(8,192/``LANES`` + 36) after boundary n.

5.3 Trip flags
--------------

``trip_flags`` are [0] 10 s, [1] 6 min, [2] predictive and [3] fault. All
four are 1 during a core reset, while ``enable`` is 0, and from the setting
of ``enable`` until word 0 of the frame of the first boundary evaluated
after it is sent. From that cycle on, bits [2:0] take the trip of each form
from each frame, in the cycle in which its word 0 is sent, and bit 3 shows
the latched ``fault`` flag at once. Writing 1 to ``enable`` while it is 1
does not set it again, so the flags are not held. Clearing ``enable`` sets all four within the access that
clears it. A pass that was started before ``enable`` was cleared still sends
its frame, but does not release the flags.

5.4 Coefficient access
----------------------

Coefficient c_v,t is stored in coefficient SRAM v[2], word 64·v[6:3] + p, bits
[16·v[1:0] + 15 : 16·v[1:0]], where p = 8·(t mod 8) + t/8 is the position of
term t in a pass. Each pass reads every word once. A read is answered from the
pass's own reading of the word, or in a cycle in which the pass leaves its
SRAM free, and waits at most one pass (2,048 ``clk`` cycles). A write is
posted into a one-entry buffer and answered at once. The buffer is written to
the SRAM between two passes, which delays the next pass by one cycle, so a
second write can wait for up to one pass. A read of a coefficient that is
still in the buffer returns the buffered value. Every pass that starts after a
write's response uses the new value, and the pass that runs when the write is
taken uses the old one.

6 Resets and initialization
===========================

A core reset (``rst_n`` low) asserts at once and is released through a
synchronizer in the ``clk`` domain. It clears every register, including
``coef_valid``, stops sample acceptance, sets all trip flags and drops every
pass. On release, an initialization sweep writes every history word to zero
with valid check bits, which ends about 2,050 ``clk`` cycles after ``rst_n``
rises. The fabric side meanwhile answers every access with ERROR, until the
end of the sweep has crossed into ``hclk`` through a two-flop synchronizer,
2 to 3 ``hclk`` cycles after the sweep ends. The coefficient SRAMs keep
their contents, which are not trusted until
``coef_valid`` is set again. ``rst_n`` must stay low for at least 4 ``clk``
cycles.

A fabric reset (``hresetn`` low) asserts at once and is released on a
rising edge of ``hclk``, as AHB-Lite requires. It clears the subordinate and
its side of the handshake, and a transfer in the first cycle after its
release is answered normally. The core keeps supervising. A request that the
core holds but has not performed when the fabric reset reaches it is
dropped. A register or coefficient write is performed when the core takes
it, so a write in flight is either performed whole or not at all. A
coefficient write that waits for the full write buffer (section 5.4) is not
yet performed, so it is dropped, and an access in the first cycle after the
release gets the wait states of any access. This holds from release 2.0 on.
In releases 1.0 to 1.2.1 the core still performs such a write when the
buffer frees, up to one pass after the reset, and the first access after
the release waits for it. ``hresetn`` must stay low for at least 2 ``hclk``
cycles.

An initialization sweep is also started by CTRL.reinit. It starts once the
history work of the last accepted vector has ended, at most N ``clk``
cycles after the write, and then takes 2,048 cycles, with N the longest
work of one vector (design specification, section 3.4). It loads the
programmed lengths, clears the history, INTERVAL_COUNT, the counts and
``fault``, and counts vectors from zero again. Every boundary evaluated
before it still gets its pass and frame.

7 Ordering
==========

Where requests can meet on one resource, the outcome is given in the
following table.

===========================================  ==========================================
Case                                         Outcome
===========================================  ==========================================
vector against bank work                     the vector waits (``smp_ready`` low)
last vector against an operand copy in use   the vector waits, section 5.1
two updates of one history word in a row     exact, both take effect in order
coefficient read during a pass               answered within one pass
coefficient write during a pass              posted, performed between passes
second write while the buffer is full        waits for the buffer, at most one pass
access during core reset or a sweep          ERROR, no effect
core reset during an access                  ERROR or OKAY, either order; a register
                                             write is lost with the reset, a
                                             coefficient write may have reached its
                                             SRAM
fabric reset with a request in the core      dropped unless performed; releases 1.0
                                             to 1.2.1 perform a held coefficient
                                             write (section 6)
register write near a boundary               the boundary uses the old or the new
                                             value, either order
enable set                                   from the next boundary
enable cleared                               flags set at once, running pass finishes
length changed                               at the end of the next sweep
===========================================  ==========================================

8 Trip record
=============

Release 1.1 adds a record of trips, so that a trip that lasts one frame is
not lost between two reads of the control port. Release 1.0 lacks it.

8.1 Registers
-------------

TRIP_RECORD (0x0034, read, write one to clear) holds one bit per form: [0]
10 s, [1] 6 min, [2] predictive. Bits [31:3] read as zero and ignore writes.
Every frame that is sent sets bit f when form f trips in that frame, that is
when bit f of the frame's word 0 is 1 (section 3.6), whatever ``enable`` and
the trip flags show at the time. The bit is set in the cycle in which word 0
is on ``mrg_data``, reads as 1 from the next cycle on, and holds until
software writes a 1 to it. Writing 0 to a bit leaves it unchanged. A write
to TRIP_RECORD gets OKAY.

TRIP_FIRST (0x0038, read only) holds the number n of the boundary whose
frame set a bit of TRIP_RECORD while all three bits were 0: the value of
INTERVAL_COUNT during interval n, all 32 bits, so that its bits [15:0] equal
bits [31:16] of that frame's word 0. INTERVAL_COUNT, and with it the
number, wraps from 2^32 − 1 to 0. TRIP_FIRST holds the number until TRIP_RECORD
is all zero again, and reads as zero while TRIP_RECORD is zero. A write to
TRIP_FIRST gets ERROR, like any write to a read-only register.

8.2 Resets and sweeps
---------------------

- A core reset clears both registers. The first access answered OKAY after
  the core's reset and sweep reads them as zero.
- A fabric reset does not touch them: they are in the core domain, which
  keeps supervising.
- An initialization sweep leaves both unchanged, so that no recorded trip is
  lost. TRIP_FIRST keeps the boundary number counted before the sweep. A
  frame of a pass that was started before the sweep and is sent during or
  after it sets the record as any other frame does, with the number of its
  own boundary. Accesses during the sweep get ERROR and have no effect
  (section 4.1), so a clear written then is not performed.

8.3 Ordering
------------

===========================================  ==========================================
Case                                         Outcome
===========================================  ==========================================
a frame sets bit f in the cycle of a clear   bit f is 1 after the cycle: a set meeting
of bit f                                     a clear of the same bit leaves it set
a frame sets bit f in the cycle of a clear   the clear is performed, bit f is set
of another bit
a frame sets a bit in the cycle of a clear   TRIP_FIRST takes the frame's boundary,
that leaves the record all zero              since the record was cleared first
a frame sets a bit while another bit is set  TRIP_FIRST is unchanged
a read in the cycle of a set                 returns the value before the set; the set
                                             shows from the next read on
a clear in the cycle of a sweep, or during   ERROR, no effect; the record keeps its
one                                          bits
a clear of a bit that is 0                   no effect, OKAY
===========================================  ==========================================

In each case "cycle" is the ``clk`` cycle in which the core performs the
access. A write to TRIP_RECORD clears the bits named in it from that cycle
on; a set in that cycle is applied after the clear.

9 Configuration lock
====================

Release 1.2.1 adds a lock, so that a fault of the host software cannot
change what the block supervises against once it has been configured and
enabled. Releases 1.0 to 1.2 lack it.

9.1 Register
------------

``lock`` is bit [3] of CTRL. Writing 1 to it sets it, and writing 0 has no
effect, so no write clears it. Only a core reset clears it. It lives in the
core domain, so a fabric reset leaves it as it is, and an initialization
sweep does not change it. It reads back in CTRL[3] and in STATUS[6]
(``locked``).

The write that sets ``lock`` is a write to CTRL and obeys the rules of
section 4.2. When they refuse it, it gets ERROR and ``lock`` stays 0. When
they accept it, its other bits take effect in the same write, so software
can set ``enable``, ``coef_valid`` and ``lock`` with one write (0x0000000B),
and a write of ``reinit`` with ``lock`` and ``enable`` 0 starts a sweep and
sets ``lock``. ``lock`` is 1 from the ``clk`` cycle in which the core
performs the write.

9.2 Refused writes
------------------

While ``lock`` is 1, every write gets the two-cycle ERROR response and has
no effect, with one exception: a write to TRIP_RECORD clears its bits and
gets OKAY, as in section 8. Reads are answered as before. The refused writes
are listed in the following table.

======================================  ==========================================
Write                                   What stays as it was
======================================  ==========================================
CTRL, any value                         ``enable``, ``coef_valid``, ``lock``; no
                                        sweep starts
SHIFT, KFACTOR                          shifts and K
INTERVAL_LEN to RING6_LEN               the lengths that the next sweep loads
ECC_INJECT                              the injection setting and ``armed``
CLASS0 to CLASS3, LIMIT_LO, LIMIT_HI    classes and limits
COEF                                    the coefficient; nothing enters the write
                                        buffer
read-only or unmapped address           unchanged, ERROR as in section 4.1
======================================  ==========================================

``enable``, ``coef_valid`` and ``reinit`` therefore cannot change until the
next core reset. A latched ``fault`` is then cleared only by a core reset,
since the sweep that CTRL.reinit would start is refused. An injection that
was armed before the lock stays armed and is performed by its bank's next
write, since that needs no access.

9.3 Resets
----------

- A core reset clears ``lock``. Accesses during the reset and the sweep that
  follows get ERROR (section 6), and the first access answered OKAY after
  the core's reset and sweep reads ``lock`` as 0 and may set it again.
- A fabric reset alone leaves ``lock`` set, and a write in the first cycle
  after its release is refused with ERROR.

9.4 Ordering
------------

Where the lock meets other traffic on one resource, the outcome is given in
the following table. "Performed" is meant in the ``clk`` cycle in which the
core performs the access, as in section 8.3.

===========================================  ==========================================
Case                                         Outcome
===========================================  ==========================================
a coefficient write posted before the        performed: the buffered word is written
locking write                                to the SRAM between two passes
an access that the port takes after the      performed after the lock: a write gets
locking write                                ERROR, a read its data
a write of ``lock`` that section 4.2         ERROR, ``lock`` stays 0, no bit changes
refuses
a core reset during the locking write        ERROR or OKAY, either order; ``lock`` is
                                             0 after the reset
a fabric reset during the locking write      performed whole or not at all (section
                                             6); a later read shows which
a frame sets a TRIP_RECORD bit in the cycle  as section 8.3; the lock does not change
of a clear under the lock                    the record's ordering
===========================================  ==========================================

