.. ============================================================================
.. interface.rst : ports, formats, registers and ordering rules
.. ============================================================================

=========================================
Derby-DMAP interface specification
=========================================

Derby-DMAP recovers the clocks of up to 16 SONET/SDH clients carried over OTN
by the bit-synchronous mapping procedure, and measures their wander and jitter
transfer. This document gives everything that is seen at the ports and in the
register map, fully enough to verify the block from. The parameter
``CLIENTS`` (12 to 16, default 12) sets the number of clients. Every number
below holds for any ``CLIENTS`` unless it says otherwise.

1 Ports
=======

The ports are listed below. Every input is sampled, and every output driven,
by a flop at the block edge. Directions are seen from the block.

==================  =====  ======  ==========  ===============================================
Port                Width  Dir     Clock       Function
==================  =====  ======  ==========  ===============================================
``clk_core``        1      in                  Core clock, 115 MHz
``clk_reg``         1      in                  Register port clock, 50 MHz, asynchronous
``rst_core_n``      1      in      async       Core domain reset, active low
``rst_reg_n``       1      in      async       Register domain reset, active low
``dfr_valid``       1      in      clk_core    Deframer record valid
``dfr_data``        64     in      clk_core    Deframer record (section 4)
``dfr_ready``       1      out     clk_core    Block accepts a record
``ref_phase``       48     in      clk_core    Reference phase of the client named by ``ref_slot``
``ref_slot``        4      out     clk_core    Client of the current update slot
``fw_valid``        1      out     clk_core    Frequency word valid
``fw_client``       4      out     clk_core    Client of the frequency word
``fw_word``         32     out     clk_core    Frequency word (section 5)
``reg_req``         1      in      clk_reg     Register request
``reg_we``          1      in      clk_reg     Write (1) or read (0)
``reg_addr``        16     in      clk_reg     Word address
``reg_wdata``       32     in      clk_reg     Write data
``reg_ack``         1      out     clk_reg     Request complete, high for one cycle
``reg_err``         1      out     clk_reg     Request had no effect, valid with ``reg_ack``
``reg_rdata``       32     out     clk_reg     Read data, valid with ``reg_ack`` when ``reg_err`` is low
``test_mode``       1      in      static      Test mode, 0 in functional operation
``scan_en``         1      in      clk_core    Scan shift enable, 0 in functional operation
``scan_in``         8      in      both        Scan chain inputs (chain 7 on ``clk_reg``)
``scan_out``        8      out     both        Scan chain outputs
==================  =====  ======  ==========  ===============================================

A cycle is one period of the clock named for the port. An edge is a rising
edge of that clock.

2 Clocks and resets
===================

2.1 Clocks
----------

``clk_core`` runs at 115 MHz (8.695 ns) and ``clk_reg`` at 50 MHz (20 ns).
They are asynchronous. In scan shift both run at 25 MHz.

2.2 Resets
----------

Each domain has its own active-low reset. Assertion is asynchronous. Release
is synchronized inside the block by two flops of the domain's clock, so the
domain leaves reset at the second edge after its reset port rises. In test
mode the synchronizers are bypassed.

Each reset port must be held low for at least 160 ns (8 ``clk_reg`` cycles,
18.4 ``clk_core`` cycles). This covers the register side's view of the core
reset (section 8.4), which needs three ``clk_reg`` edges, and the bridge's
return to idle. Shorter pulses are not allowed.

The outcome of each reset is given below.

===========================  =======================================================================
Reset                        Outcome
===========================  =======================================================================
``rst_core_n`` alone         All core state returns to its reset value (registers in section 9,
                             the W counters, contexts, TIE origins, I and Q, tone phase, slot
                             counter, frame counter). ``dfr_ready`` and ``fw_valid`` are low while
                             the core is in reset. ``ref_slot`` reads 0. The octave memory clear
                             (section 7.6) starts when the core leaves reset. The capture memory
                             keeps its contents, and capture returns to idle. Register requests
                             complete with ``reg_err`` as section 8.4 states.
``rst_reg_n`` alone          The bridge returns to idle and ``reg_ack`` is low. An access that the
                             core had already started completes inside the core (section 8.4).
                             Core state is unchanged.
Both                         Both outcomes above.
===========================  =======================================================================

The core leaves reset at the second ``clk_core`` edge after ``rst_core_n``
rises, and ``dfr_ready`` rises at the first edge after that. A record
presented with ``dfr_valid`` in the first cycle in which ``dfr_ready`` is high
is accepted.

3 Update schedule
=================

The block updates one client per ``clk_core`` cycle. A slot counter runs from
0 to ``CLIENTS`` - 1 and wraps, and the slot of client c is the cycle in which
the counter equals c. ``CLIENTS`` consecutive slots starting at slot 0 form a
frame, so each client is updated once per frame of ``CLIENTS`` cycles.

``ref_slot`` is the slot counter, registered. The slot edge of an update is
the edge at which ``ref_slot`` takes the client's number. The slot counter
starts at 0 in the first cycle after the core leaves reset.

The timings below count edges from the slot edge k of client c.

========================  ============  =====================================================
Event                     Edge          Rule
========================  ============  =====================================================
Record counted            k or earlier  Every record accepted at edge k or before is counted
``ref_phase`` sampled     k + 3         The timebase drives client c's reference phase
                                        during the cycle after edge k + 2
Tone phase sampled        k + 3         Same cycle as the reference phase
Frequency word out        k + 5         ``fw_valid``, ``fw_client`` = c, ``fw_word`` change at
                                        this edge and hold for one cycle
========================  ============  =====================================================

The frequency word therefore leaves 5 cycles after the slot edge, inside the
8-cycle budget, and a client's words are exactly ``CLIENTS`` cycles apart.
``fw_valid`` is low in the cycles that carry no word (disabled clients, reset).

A register write takes effect at one ``clk_core`` edge w (section 8.4). A
command acts only on frames whose slot-0 edge k0 comes after w, and only on
updates whose slot edge k comes after w, except where the table below says
otherwise. The table gives the edge, frame or update at which each write
acts.

====================  ======================================================================
Write                 Acts on
====================  ======================================================================
``MEAS_START``        State, I, Q and ``CORR_CYCLES`` at edge w + 1. Each client's origin at
                      its first update with k > w. The window takes only updates with
                      k > w (section 6.3)
``MEAS_STOP``         State at edge w + 1
``CAP_ARM``           Capture from the first frame with k0 > w
``FRAME_LOAD``        FC at the first frame with k0 > w, with the value that
                      ``FRAME_PRESET`` holds at edge w
``OCT_CTRL.FREEZE``   Every frame with k0 > w, until the next write
``OCT_CLEAR``         The clear from edge w + 1, with the frames of section 7.6
``SCALE``             Every update with k >= w - 6. The three shifts change together
====================  ======================================================================

4 Deframer link
===============

A record is transferred at an edge where ``dfr_valid`` and ``dfr_ready`` are
both high. ``dfr_ready`` is high whenever the core is out of reset, so a
record can be accepted every cycle. The record layout is given below.

=============  ======  ======================================================================
Bits           Name    Meaning
=============  ======  ======================================================================
[63:60]        CLIENT  Client number. Records for a client of ``CLIENTS`` or more are dropped
[59:16]        -       Ignored
[15:0]         BYTES   Payload bytes written in one OPU row, unsigned
=============  ======  ======================================================================

Each client has a 48-bit cumulative byte count W, which wraps modulo 2^48 and
resets to 0. Every accepted record adds BYTES to its client's W.

5 DPLL
======

5.1 Formats
-----------

The fixed-point formats are given below. A phase is in bytes of the client's
payload, with 24 fractional bits.

================  ======  ===============  ===============================================
Quantity          Bits    Format           Meaning
================  ======  ===============  ===============================================
W                 48      unsigned int     Cumulative payload bytes
Phase P           48      UQ24.24 mod      NCO phase in bytes, wraps modulo 2^24 bytes
Integrator I      48      signed, Q24.24   Frequency in bytes per update, two's complement
Error e           48      signed, Q24.24   Phase error in bytes
Frequency word F  32      UQ8.24           Bytes per update
Reference R       48      UQ24.24 mod      Reference phase in bytes
TIE               48      signed, Q24.24   Time interval error in bytes
Origin O          48      signed, Q24.24   TIE origin in bytes
================  ======  ===============  ===============================================

5.2 Update
----------

At the update of client c, W is the count after every record counted
(section 3). With ``KP`` and ``KI`` the gain shifts of ``LOOP_GAIN`` and all
shifts arithmetic, an enabled client is updated as follows.

#. e = ((W mod 2^24) x 2^24 - P) mod 2^48, read as a signed number.
#. p = e >> KP, and s = e >> KI.
#. I' = I + s, saturated to the signed 48-bit range.
#. u = I' + p, computed without overflow.
#. F = u clamped to the range 0 to 2^32 - 1.
#. The new integrator is I, unchanged, when u > 2^32 - 1 and s > 0, or when
   u < 0 and s < 0. Otherwise it is I'.
#. The new phase is (P + F) mod 2^48.

A disabled client (its ``CLIENT_EN`` bit 0) sends no frequency word. Its new
phase is (W mod 2^24) x 2^24 and its new integrator is ``FREQ_INIT``, zero
extended. Enabling a client therefore starts its loop with zero phase error
and the programmed frequency. The contexts reset to zero.

6 TIE, tone and correlator
==========================

6.1 TIE
-------

TIE = (P_new - R - O) mod 2^48, read as a signed number, where P_new is the
new phase of the update, R the sampled reference phase and O the client's TIE
origin. Origins reset to 0. After a ``MEAS_START`` write each client's origin
is loaded with P_new - R at its first update after the write (section 3), so
the TIE of that update is 0.

Each TIE sample is scaled for three users by an arithmetic right shift and
saturation to a signed width. The shifts are fields of ``SCALE`` and are
applied at edge k + 7 of the update with slot edge k, so a write reaches the
updates of section 3.

==========  ===========  =====  ============================
User        Shift        Width  Symbol
==========  ===========  =====  ============================
Octave      OCT_SHIFT    16     x (section 7)
Capture     CAP_SHIFT    32     y (section 8)
Correlator  CORR_SHIFT   24     z
==========  ===========  =====  ============================

6.2 Tone
--------

The tone phase T is a 32-bit accumulator that adds ``TONE_STEP`` at every
``clk_core`` edge and resets to 0. Its 10 upper bits k = T[31:22] select the
sine from a quarter-wave table of 256 entries,
Q(j) = round(32767 x sin(2 pi (j + 0.5) / 1024)), j = 0 to 255:

=========  ====================
k[9:8]     sin(k)
=========  ====================
0          Q(k[7:0])
1          Q(255 - k[7:0])
2          -Q(k[7:0])
3          -Q(255 - k[7:0])
=========  ====================

cos(k) = sin((k + 256) mod 1024). Both are 16-bit signed numbers.

6.3 Correlator
--------------

Each client has two 48-bit signed accumulators, I and Q. A sample inside the
measurement window adds z x sin(k) to I and z x cos(k) to Q, where k is taken
from the tone phase sampled with the sample's reference phase. Both sums
saturate to the signed 48-bit range.

The window is set by the measurement state, which ``STATUS`` shows.

=========  ===================================================================
State      Meaning
=========  ===================================================================
IDLE       No sample is accumulated. I and Q hold and can be read
ARMED      ``MEAS_START`` was written. I, Q and ``CORR_CYCLES`` were cleared
RUN        Samples are accumulated
STOPPING   ``MEAS_STOP`` was written. Samples are still accumulated
=========  ===================================================================

A wrap is an edge at which T + ``TONE_STEP`` overflows 2^32. ``MEAS_START``
and ``MEAS_STOP`` change the state one edge after the write (section 3), and
a wrap at that edge does not count for them. At the first wrap after it the
state moves from ARMED to RUN, or from STOPPING to IDLE. A sample belongs to
the window when its tone phase is sampled at an edge at which the state after
the edge is RUN or STOPPING, so both ends of the window lie on wraps and I and
Q cover whole tone periods. The samples of updates whose slot edge k is at or
before the ``MEAS_START`` write's edge w are never added, even where the
first wrap at w + 2 or w + 3 puts their tone phase inside the window, because
they are measured against the origins before the start. No sample of a
client is therefore added before the update that loads its origin.
``CORR_CYCLES`` counts the edges inside the window.
``STATUS.MEAS_BUSY`` is high in ARMED, RUN and STOPPING, and after that until
the last sample of the window has been added. I and Q are stable once it is
low.

7 Octave engine
===============

7.1 Blocks and levels
---------------------

The octave engine keeps, for each client and each of 32 levels, the data
needed for TDEV and MTIE at averaging time 2^(L+1) frames. Level 0 takes every
second sample x of its client (section 6.1). Each level pairs two consecutive
inputs into a block and passes the block up as one input of the next level.
An input has an average, a minimum and a maximum, each a 16-bit signed
number. A sample x enters level 0 as the input (x, x, x).

The block of inputs a and b has the average (a.avg + b.avg) >> 1 (arithmetic
shift), the minimum min(a.min, b.min) and the maximum max(a.max, b.max). When
a valid block completes at level L, the level's statistics are updated:

#. MTIE = max(MTIE, block max - block min), as a 16-bit unsigned number.
#. If the level has completed two valid blocks before, the second difference
   d = avg - 2 x prev1 + prev2 is formed and d^2 is added to the TDEV
   accumulator.
#. prev2 = prev1, and prev1 = avg.

The level's term count ``OCT_TERMS`` is shared by all clients. It goes up by
one for each valid block of the level that completes after two valid blocks
before it (section 7.3), so it equals the number of terms in each client's
TDEV accumulator of the level.

The TDEV accumulator is 48 bits unsigned and saturates at 2^48 - 1, which
means overflow. Its worst-case time to overflow at level L, with every term at
the full-scale value d^2 = 2^34, is 2^14 terms, one term every 2^(L+2) frames:
at 12 clients that is 6.8 ms at level 0 (9.1 ms at 16) and doubles with each
level. A host
that needs longer measurements must keep OCT_SHIFT large enough, or read and
clear the memory in time. ``OCT_TERMS`` counters are 32 bits and saturate.

7.2 Frame counter and schedule
------------------------------

A 33-bit frame counter FC counts active frames. A frame is active when the
engine is neither clearing nor frozen at its slot-0 edge and no clear starts
during it (section 7.6). FC increments at the end of every active frame and
does not change otherwise. FC resets to 0 and can be loaded
by the host (``FRAME_PRESET``, ``FRAME_LOAD``). The value of FC during a frame
decides what every client does in that frame, with m = FC[31:1]:

==========  ===========  ===============  =========  ===========
FC[0]       Condition    Level L          Position   Output slot
==========  ===========  ===============  =========  ===========
0                        0                FC[1]      FC[2]
1           m = 0        no update
1           m > 0        1 + ctz(m)       FC[L+1]    FC[L+2]
==========  ===========  ===============  =========  ===========

ctz is the number of trailing zero bits. Position 0 means the frame brings
the first input of a block, and position 1 the second, which completes the
block. A completed block at level L below 31 is written as an input into
input slot (output slot bit) of level L + 1. Level 31 has one frame per 2^32
frames and its blocks are not passed on.

At level 0, position 0 stores (x, x, x) into input slot 0, and position 1
forms the block from input slot 0 and the new sample. At levels 1 to 31,
position 0 does nothing, and position 1 forms the block from input slots 0 and
1. Each level's input rate equals its slot rate, so every output of a level is
used exactly once, and the counter's wrap from 2^33 - 1 to 0 keeps the
pairing.

7.3 Validity
------------

The engine keeps, shared by all clients, a valid flag for each input slot of
each level and a count of valid blocks of each level (0, 1 or 2 and more).
All are cleared by the memory clear. Storing a sample at level 0 sets slot 0
valid. A block is valid when both of its inputs are valid (at level 0, input
slot 0 and the new sample). Writing a block as an input of the next level
copies its validity to that input slot's flag. An invalid block changes no
statistic. This makes the results independent of the value of FC at the
clear and across its wrap.

7.4 Entry and field map
-----------------------

The octave memory has 512 entries of 192 bits. The entry of client c and
level L has the address c x 32 + L. The entry is split over six macros of 32
bits, word n in macro n. Input slots are in words 0 to 2, statistics in words
3 to 5.

======  ========  ==================  ====================================
Word    Bits      Field               Format
======  ========  ==================  ====================================
0       [15:0]    slot 0 average      signed 16
0       [31:16]   slot 0 minimum      signed 16
1       [15:0]    slot 0 maximum      signed 16
1       [31:16]   slot 1 average      signed 16
2       [15:0]    slot 1 minimum      signed 16
2       [31:16]   slot 1 maximum      signed 16
3       [15:0]    prev1               signed 16
3       [31:16]   prev2               signed 16
4       [15:0]    MTIE                unsigned 16
4       [31:16]   TDEV [15:0]         unsigned 48, low part
5       [31:0]    TDEV [47:16]        high part
======  ========  ==================  ====================================

7.5 Freeze
----------

``OCT_CTRL.FREEZE`` is sampled at each frame's slot-0 edge, so a write acts
on the frames that start after it (section 3). A frame that starts with it
set is not active, so no entry changes and FC holds. ``STATUS.OCT_FROZEN``
shows that the engine is frozen and the memory can be read as one set.

7.6 Clear
---------

The clear writes zero to all 512 entries in 512 cycles and clears the flags
and counts of section 7.3 and ``OCT_TERMS``. It starts when the core leaves
reset and on ``OCT_CLEAR``. ``STATUS.OCT_CLEARING`` is high while it runs and
its last writes drain: after an ``OCT_CLEAR`` write at edge w, from edge w + 1
to edge w + 521, and after reset until edge 519 after the core leaves reset.
An ``OCT_CLEAR`` written while a clear runs starts it again from entry 0.

The frame during which the clear starts (k0 <= w < k0 + ``CLIENTS``) is not
active, and neither is any frame whose slot-0 edge comes before
``OCT_CLEARING`` falls or at that edge. Normal updates resume with the first
frame whose slot-0 edge comes after it.

8 Capture
=========

8.1 Function
------------

``CAP_ARM`` arms a capture, which starts with the first frame that starts
after the write (section 3) and stores y (section 6.1) of every client for
128 frames. Sample j (0 to 127) of client c is the one from the j-th frame of
the capture. ``STATUS`` shows the capture armed, running and done. From the
edge after the write until the first frame starts it reads armed, and
neither running nor done. A new ``CAP_ARM`` restarts the capture. The memory
is not cleared by reset, so samples not yet written read as whatever the
memory holds.

With ``MEAS_START`` and ``CAP_ARM`` in one write at edge w, sample 0 is 0
exactly for the clients whose first update after the write falls in the
capture's first frame. These are clients 0 to w - k0, where k0 is the last
slot-0 edge at or before w.

Capture memory k holds the clients of parity k. Sample j of client c is stored
in memory c mod 2 at address (c >> 1) x 64 + (j >> 1), in bits [31:0] for an
even j and [63:32] for an odd j.

8.2 Host reads
--------------

A host read of a capture sample waits for a cycle in which its memory is not
written, at most two cycles. A read of a sample written in the same cycle
returns the old or the new value (the order is free).

8.3 Octave reads
----------------

Reading word 0 of an octave entry reads all six words in one cycle and latches
them. Words 1 to 5 return the latch. The read waits for a cycle in which no
update reads the memory and neither write address of that cycle equals the
entry's address, which takes at most four frames, and none when frozen. The
latched entry is therefore the entry before or after any update, never a mix.
A read of word 0 while the clear runs completes with ``reg_err``.

8.4 Register bridge
-------------------

The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` with ``reg_req``
high and holds them stable until ``reg_ack`` is high for one cycle. The bridge
does not sample ``reg_req`` in the cycle after ``reg_ack``, so the host must
lower it or present its next request by the second edge after ``reg_ack``.

An access takes a four-phase handshake into ``clk_core``: a request level
through a two-flop synchronizer, the access, an acknowledge level back
through a two-flop synchronizer. The request words and the response words
(read data, error) are held in registers with no reset while the levels are
up, so a reset on one side never changes a word the other side is sampling. A
register access completes within 16 ``clk_reg`` cycles when it does not wait
for a memory, and within 48 when it does. Inside the core a write finishes in
the cycle it starts; a read finishes one cycle later at the earliest, since its
selection is registered at the start and a per-client value is sampled into
the register file before it is returned.

The register side also synchronizes the core's "out of reset" status. The
outcomes at a reset are given below.

================================================  ==========================================
Case                                              Outcome
================================================  ==========================================
Request while the register side sees the core     Completes with ``reg_err`` within three
in reset                                          cycles, without reaching the core
Core reset while a request is outstanding         Completes with its data and ``reg_err``
                                                  low if the register side saw the
                                                  acknowledge before it saw the reset, else
                                                  with ``reg_err``. A write that completes
                                                  with ``reg_err`` has no lasting effect,
                                                  because the reset returns every register
Request level still high when the core leaves     No access starts. The request synchronizer
reset                                             and the edge detector both reset to 1, so
                                                  only a new rising request starts an access
Register reset while a request is outstanding     No ``reg_ack`` for it. The core completes
                                                  the access if it had started it, so a write
                                                  may or may not take effect
First request after the register reset ends       Sampled from the first edge at which the
                                                  register side is out of reset and the
                                                  core's acknowledge level is low, and
                                                  completes normally
First request after the core reset ends           Completes normally when presented at least
                                                  four ``clk_reg`` cycles after ``dfr_ready``
                                                  rises. Earlier it may complete with
                                                  ``reg_err``
================================================  ==========================================

9 Register map
==============

9.1 Access rules
----------------

Addresses are word addresses. A read of an unmapped address, a write to an
unmapped or read-only address and a read of octave word 0 during the clear
complete with ``reg_err`` and have no effect. ``reg_rdata`` is undefined when
``reg_err`` is high. Bits that no field names read as 0, and writes to them
are ignored.

Values wider than 32 bits are read through a snapshot. Reading a ``_LO`` word
latches the value's upper bits into the single snapshot register, sign
extended if the value is signed and zero extended otherwise. Every ``_HI``
address except ``FRAME_PRESET_HI`` returns the snapshot, so ``FRAME_HI``
holds FC[32] after a ``FRAME_LO`` read. ``FRAME_PRESET_HI`` is a register of
its own.

9.2 Global registers
--------------------

The global registers are listed below.

=======  ================  ====  ===========  =====================================================
Address  Name              Acc   Reset        Fields
=======  ================  ====  ===========  =====================================================
0x0000   ID                RO    see field    [31:16] 0x444D, [15:8] 0x01 version, [7:0] CLIENTS
0x0001   CLIENT_EN         RW    0            [CLIENTS-1:0] enable of client c in bit c
0x0002   LOOP_GAIN         RW    0x00000804   [5:0] KP, [13:8] KI
0x0003   FREQ_INIT         RW    0            [31:0] initial frequency word
0x0004   TONE_STEP         RW    0            [31:0] tone phase step per clk_core cycle
0x0005   SCALE             RW    0            [5:0] OCT_SHIFT, [13:8] CAP_SHIFT, [21:16] CORR_SHIFT
0x0006   COMMAND           WO    reads 0      [0] MEAS_START, [1] MEAS_STOP, [2] OCT_CLEAR,
                                              [3] CAP_ARM, [4] FRAME_LOAD
0x0007   STATUS            RO    see field    [1:0] measurement state (0 IDLE, 1 ARMED, 2 RUN,
                                              3 STOPPING), [2] MEAS_BUSY, [4] OCT_CLEARING,
                                              [5] OCT_FROZEN, [8] CAP_ARMED, [9] CAP_RUNNING,
                                              [10] CAP_DONE
0x0008   OCT_CTRL          RW    0            [0] FREEZE
0x0009   FRAME_LO          RO    0            FC[31:0]
0x000A   FRAME_HI          RO    0            Snapshot, [0] FC[32] after a FRAME_LO read
0x000B   FRAME_PRESET_LO   RW    0            [31:0] value loaded into FC[31:0]
0x000C   FRAME_PRESET_HI   RW    0            [0] value loaded into FC[32]
0x000D   CORR_CYCLES       RO    0            [31:0] edges inside the measurement window
0x000E   SNAPSHOT_HI       RO    0            [31:0] snapshot register
=======  ================  ====  ===========  =====================================================

COMMAND bits act once per write, at the edges given in section 3. If
``MEAS_START`` and ``MEAS_STOP`` are set together, ``MEAS_STOP`` is ignored.
``FRAME_LOAD`` loads FC at the first frame that starts after the write, with
the value that ``FRAME_PRESET`` holds when the write takes effect.
``MEAS_START`` in any state clears I, Q and ``CORR_CYCLES`` and moves to
ARMED. ``MEAS_STOP`` acts only in RUN.

9.3 Per-client registers
------------------------

Client c has 16 addresses from 0x0100 + 16 x c. All are read-only.

======  ============  ============================================
Offset  Name          Value
======  ============  ============================================
0x0     W_LO          W[31:0], snapshot of W[47:32]
0x1     W_HI          snapshot register
0x2     PHASE_LO      P[31:0], snapshot of P[47:32]
0x3     PHASE_HI      snapshot register
0x4     INTEG_LO      I[31:0], snapshot of I[47:32]
0x5     INTEG_HI      snapshot register
0x6     I_LO          correlator I[31:0], snapshot of I[47:32]
0x7     I_HI          snapshot register
0x8     Q_LO          correlator Q[31:0], snapshot of Q[47:32]
0x9     Q_HI          snapshot register
0xA     ORIGIN_LO     O[31:0], snapshot of O[47:32]
0xB     ORIGIN_HI     snapshot register
0xC     FREQ          last frequency word F
0xD     TIE_LO        last TIE[31:0], snapshot of TIE[47:32]
0xE     TIE_HI        snapshot register
======  ============  ============================================

Offset 0xF and clients of ``CLIENTS`` or more are unmapped.

9.4 Memories and counters
-------------------------

The memory and counter windows are listed below.

==================  ====================================================
Address             Content
==================  ====================================================
0x0200 + L          ``OCT_TERMS`` of level L (RO), L = 0 to 31
0x1000 + 8e + n     Word n (0 to 5) of octave entry e (RO)
0x2000 + 128c + j   Capture sample j of client c (RO)
==================  ====================================================

Octave words 6 and 7 are unmapped, and so are capture samples of clients of
``CLIENTS`` or more. Octave entries of such clients stay mapped and read as
cleared.
