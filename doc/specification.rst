==========================================================
Starogard-HPG holographic modulation pattern generator
==========================================================

.. title:: Starogard-HPG specification

1 Description
=============

Starogard-HPG computes the modulation pattern of a holographic flat-panel
antenna. Twelve identical tiles each take one antenna element per cycle from
their own coordinate SRAM, compute the phase between the cylindrical feed wave
and the beam wave, turn the phase into a modulation depth and then into a
liquid-crystal drive target, and quantize the target to a 6-bit drive code with
error diffusion. A full refresh of 24,576 elements takes 2,048 cycles of the
1.125 GHz compute clock plus the pipeline fill.

The top level holds the twelve coordinate SRAMs, the curve SRAM, the register
port, the refresh sequencer, the curve blend engine and the cascade source that
streams beam coefficients and curves up the stack of tiles.

The design is hardened in the two levels listed below.

=========  ============  ===========================  ====================
Level      Module        Instances                    Routing layers
=========  ============  ===========================  ====================
Tile       ``hpg_tile``  12, one hardened macro       M1 to M5
Top        ``hpg_top``   1                            M1 to M7, M8 and M9
                                                      for power
=========  ============  ===========================  ====================

Section 3 is the arithmetic contract, which the reference model and the RTL
follow bit for bit. The ports, the registers and the outcome of requests that
meet are specified in the Starogard-HPG interface specification.

2 Parameters
============

The parameters below are fixed for the hardened design.

============  =======  ==================================================
Parameter     Value    Meaning
============  =======  ==================================================
``TILES``     12       tiles in the stack
``WORDS``     2,048    coordinate words per tile
``SEGMENTS``  32       curve segments per tile, 16 or 32
============  =======  ==================================================

``SEGMENTS`` must be a power of two, so that the segment is selected by the
upper bits of the depth. The value is set from the first synthesis (section
7.3).

3 Arithmetic
============

3.1 Number formats
------------------

All quantities are two's complement (signed) or plain binary (unsigned)
integers. The table below lists every format in the element path.

==================  ======  ========  ========================================
Quantity            Bits    Signed    Unit
==================  ======  ========  ========================================
``x``, ``y``        13      yes       1/64 free-space wavelength
``r``               13      no        1/64 free-space wavelength
``beta, kx, ky``    16      yes       2^-14 turn per wavelength
phase sum           20      mod 2^20  2^-20 turn
phase               16      mod 2^16  2^-16 turn
cosine              12      no        2^-11 (2048 is 1.0), magnitude only
depth               12      no        0 to 4,095
curve base          12      no        drive target units
curve slope         13      yes       target change over one whole segment
target              12      no        0 to 4,095
residual            18      yes       target units
drive code          6       no        0 to 63
==================  ======  ========  ========================================

Rounding is half-up everywhere: a value ``v`` divided by ``2^n`` is rounded
as ``floor((v + 2^(n-1)) / 2^n)``. Every stage after the phase saturates to
its output range.

3.2 Phase
---------

The phase sum is

    ``s = (beta * r - kx * x - ky * y) mod 2^20``

with the coordinates in units of 1/64 wavelength and the coefficients in units
of 2^-14 turn per wavelength, so that ``s`` is in units of 2^-20 turn. Only
the low 20 bits of each product are needed, because the sum wraps modulo one
turn. The phase is rounded half-up to 16 bits and wraps:

    ``phase = floor((s + 8) / 16) mod 2^16``

3.3 Cosine and depth
--------------------

The phase is folded into the first quadrant. Let ``q = phase[15:14]`` and
``p = phase[13:0]``.

    ``a = p`` when ``q`` is 0 or 2, and ``a = 16384 - p`` when ``q`` is 1 or 3

so ``a`` lies in 0 to 16,384. The cosine is negative in quadrants 1 and 2.

The quarter-wave table has 65 entries,

    ``T[i] = floor(2048 * cos(pi/2 * i/64) + 0.5)``, for ``i`` = 0 to 64,

so ``T[0]`` is 2,048 and ``T[64]`` is 0. The table is indexed by
``i = a[14:8]`` with the fraction ``f = a[7:0]``, and the two neighbouring
entries are interpolated:

    ``c = T[i] + floor(((T[j] - T[i]) * f + 128) / 256)``, with ``j = min(i + 1, 64)``

The depth is ``(1 + cos) / 2`` on 12 bits:

    ``depth = min(4095, 2048 + c)`` for a positive cosine,
    ``depth = 2048 - c`` for a negative one.

3.4 Response curve
------------------

Each tile holds two banks of ``SEGMENTS`` curve records. With
``F = 12 - log2(SEGMENTS)`` fraction bits (7 for 32 segments, 8 for 16), the
segment and fraction are

    ``k = depth >> F``, ``u = depth mod 2^F``

and the target is

    ``target = clamp(base[k] + floor((slope[k] * u + 2^(F-1)) / 2^F), 0, 4095)``

3.5 Quantizer
-------------

The quantizer adds the residual of the previous element of the same tile to
the target and rounds to a 6-bit code:

    ``v = target + e``
    ``code = min(63, floor((v + 32) / 64))``
    ``e' = v - 64 * code``

``e`` is taken as zero for the first element of a refresh. The residual never
falls below -32. It grows by at most 63 an element while the code is
saturated, so after the last of at most 2,048 elements of a refresh it is at
most 63 x 2,048 = 129,024, below 2^17, and an 18-bit signed register holds it
without saturation.

3.6 Curve blend
---------------

The curve SRAM holds 16 response curves, one for each temperature point. The
region temperature of a tile is an 8-bit value ``{t[7:4], w[3:0]}``: the
lower curve ``t0 = t[7:4]``, the upper curve ``t1 = min(t0 + 1, 15)`` and the
weight ``w`` in sixteenths. Each field (base and slope) of each segment is
blended as

    ``b = b0 + floor(((b1 - b0) * w + 8) / 16)``

which always lies between ``b0`` and ``b1``, so no saturation is needed.

4 Tile
======

4.1 Element pipeline
--------------------

Each tile takes one element per cycle and gives its drive code nine cycles
later. The stages are listed below.

=====  ================================================================
Stage  Work
=====  ================================================================
E0     input register at the west edge
E1     Booth recoding and first compression of the three products
E2     final compression, carry-propagate add, rounding to the phase
E3     quadrant fold and cosine table read
E4     interpolation multiply, depth offset, saturation to 12 bits
E5     segment select and read of the active curve bank
E6     slope times fraction plus base, rounding and saturation
E7     quantizer with the one-cycle residual loop
E8     output register at the east edge
=====  ================================================================

An element presented on ``elem_*`` with ``elem_valid`` high in cycle ``n``
gives ``drive_valid`` high with its code in cycle ``n + 9``.

``elem_first`` travels down the pipeline with its element. Three actions are
taken on it, each where its state is used:

* the active coefficients are loaded from the shadow set on the edge that
  registers ``elem_first`` into E0
* an armed curve bank exchange is performed on the edge that registers
  ``elem_first`` into E4
* the residual is taken as zero in the element's own E7 cycle

The residual is held as ``e + 32`` on 17 unsigned bits, which covers its
whole range of -32 to 129,024 (section 3.5) and folds the rounding constant
into the loop.

4.2 Cascade
-----------

The cascade carries configuration only. A message is 72 bits with a valid,
laid out as below.

=======  ================================
Bits     Field
=======  ================================
71:68    kind
67:64    hops, for unicast kinds
63:0     payload
=======  ================================

The message kinds are listed below.

=====  ========  =========  =====================================================
Kind   Name      Cast       Payload and effect
=====  ========  =========  =====================================================
1      COEF      broadcast  ``{16'b0, beta, kx, ky}``, written into the shadow
                            coefficient set
2      SEG       unicast    two segment records, written into the shadow bank
3      SWAP      broadcast  arms an exchange of the shadow and active banks
4      FENCE     broadcast  no effect in the tiles, returns from tile 11 to the
                            top
other  reserved  broadcast  passed on unchanged, with no effect
=====  ========  =========  =====================================================

The SEG payload holds segments ``2p`` and ``2p + 1`` as below.

=======  ===================================
Bits     Field
=======  ===================================
63:57    zero
56:44    slope of segment ``2p + 1``
43:32    base of segment ``2p + 1``
31:29    zero
28:25    pair index ``p``
24:12    slope of segment ``2p``
11:0     base of segment ``2p``
=======  ===================================

A pair index at or above ``SEGMENTS/2`` writes nothing.

A unicast message is taken by the tile at which its hop count arrives as
zero, and is not forwarded. Every other tile decrements the count and
forwards the message. The top sends a SEG for tile ``k`` with ``k`` hops.
Broadcast and reserved messages pass every tile unchanged, and each tile acts
on the broadcast kinds as they pass.

A hop takes exactly two cycles. ``casc_in_*`` is registered at the south edge
and ``casc_out_*`` is driven from a register at the north edge. A message
that enters tile 0 in cycle ``n`` leaves tile 11 in cycle ``n + 24``. A
message is decoded from the south register, so it takes effect in a tile on
the edge after the one that registers it there, the same edge that loads the
north register. Decoding from the register keeps the bank clock-gate enables
out of the cascade input budget.

4.3 Configuration state
-----------------------

Each tile holds the configuration state below.

=====================  ===========================  ===================================
State                  Size                         Written
=====================  ===========================  ===================================
Shadow coefficients    48 bits                      by COEF
Active coefficients    48 bits                      from the shadow set, at E0 of
                                                    ``elem_first``
Curve banks            2 x ``SEGMENTS`` records of  by SEG, into the bank that is not
                       25 bits (slope and base)     active
Bank select            1 bit, reset to 0            toggled by an armed exchange
Armed                  1 bit, reset to 0            set by SWAP, cleared by the
                                                    exchange
=====================  ===========================  ===================================

Only the bank select and the armed flag are reset, so a compute reset keeps
both banks and the shadow coefficients. The active coefficients are reloaded
at the first element of every refresh. A SEG never meets an exchange in a
tile, because the top sends no SEG while an exchange is armed.

4.4 Clock gating
----------------

The data registers of stages E0 to E7 and of the configuration state are
clocked through integrated clock gates (``hpg_clock_gate``, the kit's
``ICGx1``). The test enable of each gate is ``scan_en``, so every gate is open
while the chains shift. The gates are listed below.

====================  ====================  ==============================================
Registers             Gates                 Enable
====================  ====================  ==============================================
Curve segment         2 x ``SEGMENTS``      SEG write of that segment of the shadow bank
Shadow coefficients   1                     COEF in the south register
Active coefficients   1                     ``elem_valid`` and ``elem_first``
Stage data E0 to E7   8                     valid of the element entering the stage
====================  ====================  ==============================================

At 32 segments this gives 74 gates, the count of the first synthesis
(tile_01_synthesis). The valid and first flags, the bank select, the armed
flag, the cascade registers and the E8 output register run on the free clock.
A gated valid bit would never see the edge that clears it after the last
element, and would miss a synchronous reset while its gate is closed. The
cascade south register stays ungated because a gate enabled from the pin
would put ``casc_in_valid`` on a gate enable inside the short input budget.

4.5 Reset
---------

The tile has no asynchronous reset, because the kit's scan flops have none.
It registers its ``rst_n`` input once and resets from that register the valid
and first flags, the cascade valid and output registers, the bank select, the
armed flag and the drive register. Data registers and the residual are not
reset, since they are written before they are used.

4.6 Scan
--------

After synthesis every flop is replaced by ``SDFHx1``, which has only an
inverted output, so every chain segment inverts. Eight chains run from
``scan_in`` on the south edge to ``scan_out`` on the north edge, each ending
in a lockup latch (``DLLx1``) that is open while ``clk`` is low, so the next
tile up may be clocked up to half a period later. The chains are placed as
the Tile floorplan, clocking and ports part, section 5, describes.

5 Top
=====

5.1 Units
---------

The top's own logic is divided into the units below.

=======================  =========  ====================================================
Unit                     Clock      Function
=======================  =========  ====================================================
``hpg_regport``          cfg_clk    register port handshake, holding registers, level
                                    request to the compute domain
``hpg_reg_target``       clk        compute side of the crossing, access and response
                                    registers
``hpg_regs``             clk        register file, commands, coordinate and curve
                                    windows
``hpg_sequencer``        clk        trigger capture, sweep, coordinate SRAM addresses,
                                    ``elem_valid`` and ``elem_first``, port access to
                                    the coordinate SRAMs
``hpg_blend``            clk        curve SRAM access, blend of the bracketing curves,
                                    SEG queue
``hpg_cascade_src``      clk        message order into tile 0, FENCE return from
                                    tile 11
``hpg_reset_sync``       both       reset synchronizer, one in each domain
``hpg_sync``             both       two-stage synchronizer of the crossing
``hpg_clock_gate``       clk        integrated clock gate
``hpg_coord_ram``        clk        coordinate SRAM wrapper
``hpg_curve_ram``        clk        curve SRAM wrapper
=======================  =========  ====================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers.

5.2 Memories
------------

The memories are the kit's single-port macros listed below.

=============  ======================  =====  =========================================
Memory         Macro                   Count  Word
=============  ======================  =====  =========================================
Coordinate     ``fakeram7_2048x39``    12     ``{r[12:0], y[12:0], x[12:0]}``
Curve          ``fakeram_256x64``      1      ``{record 2p+1, record 2p}``
=============  ======================  =====  =========================================

Word ``16*t + p`` of the curve SRAM holds segments ``2p`` and ``2p + 1`` of
the curve at temperature point ``t``. A 32-bit segment record is
``{7'b0, slope[12:0], base[11:0]}``. With 16 segments, words ``16*t + 8`` to
``16*t + 15`` are not used.

The sequencer drives the coordinate SRAMs from one register stage beside the
SRAM array. It keeps an enable for each SRAM, and an address, a write enable
and a write data register for each row of four SRAMs, because one register
cannot reach all three rows of the array within a cycle. A row's copy loads
the address on every sweep cycle and on accesses to its own SRAMs, and the
write data only on writes to them. The read data of SRAM ``k`` goes straight to the ``elem_*``
pins of tile ``k``, and ``elem_valid`` and ``elem_first`` are registered to
arrive with it, in a copy for each tile.

5.3 Reset pipeline
------------------

``rst_n`` and ``cfg_rst_n`` each pass through a two-stage synchronizer
(``hpg_reset_sync``) in their own domain, asserted asynchronously and released
on the clock. ``test_mode`` bypasses both. The synchronized compute reset then
passes through two registers to the ``rst_n`` pins of the tiles, and each
tile registers it once more. The top's compute units take their reset from a
third register, at the same depth as the tiles. The release is listed below,
counting as edge 1 the first ``clk`` edge at which the synchronizer samples
``rst_n`` high.

=====  ================================================================
Edge   Event
=====  ================================================================
1, 2   synchronizer stages
3      first pipeline register
4      ``rst_n`` pins of the tiles high
5      tile reset registers and the top's compute units released
6      first edge at which they act, first sample of ``refresh_trigger``
7      first edge at which a trigger can be sampled
=====  ================================================================

The register port takes the synchronized configuration reset through one
more ``cfg_clk`` register, so that the reset reaches every flop of the port
at the same edge. The synchronized configuration reset is brought into the
compute domain by a two-stage synchronizer that the compute reset clears.
While it is low, the coordinate pointer and the staged halves are held
invalid. The minimum reset lengths are given in the Starogard-HPG interface
specification, section 1.

5.4 Sequencing
--------------

A trigger starts a sweep that reads words 0 to ``N - 1`` of all twelve
coordinate SRAMs at once, one word a cycle, where ``N`` is the
elements-per-refresh register. Every tile receives element ``i`` in the same
cycle, with ``elem_first`` on element 0.

A trigger that arrives during a sweep is held, one deep, and the next sweep
follows without a gap. A trigger that arrives while one is already held is
counted as an overrun and otherwise ignored.

A beam commit sends COEF and then FENCE. A curve update sends the SEG
messages of all twelve tiles, then SWAP and then FENCE. SEG messages write
only shadow banks, so they may overlap a sweep.

One arbiter orders sweep starts, cascade messages and port accesses to the
SRAMs by the rules below.

* A sweep starts in a cycle in which a trigger is pending (registered on its
  rising edge, or held), the sweep slot is free (no sweep runs, or the running
  one issues its last address), no coordinate access is waiting, and no FENCE
  is due or in flight.
* A COEF or SWAP is chosen only when no FENCE is due or in flight and
  ``elem_first`` of the last sweep has left E7 in every tile, which is from
  the tenth cycle after that sweep start. It is sent unless a sweep starts in
  the same cycle. COEF goes before SWAP, and only one of them is in flight at
  a time.
* The FENCE follows its COEF or SWAP in the next cycle.
* A SEG is sent in any other cycle in which one is queued and no exchange is
  armed. The first SEG of an update therefore waits while an exchange is
  armed in the tiles and not yet performed.
* When a COEF or SWAP is waiting at the moment a sweep starts, no further
  sweep starts until that message has been sent and its FENCE has returned.
  Back-to-back refreshes therefore never block a commit or an update, and a
  commit takes effect at the latest in the second refresh that starts after
  it is accepted.
* A register access to the coordinate SRAMs takes the first free slot, ahead
  of a sweep start. A pending access thus delays a held sweep by one cycle,
  so that the port is never starved by back-to-back refreshes, and a refresh
  then takes at most ``N + 1`` cycles plus fill.
* A register access to the curve SRAM takes it ahead of the blend's next
  read.

5.5 Curve update
----------------

An update reads, for each tile in turn and each segment pair, the words of
the lower and the upper curve that bracket the tile's temperature, two reads
a pair. It blends them (section 3.6) and queues the SEG message. At most four
pairs are read ahead of the cascade, counting a pair from its lower read until
its SEG is sent. The limit holds back only a lower read. The upper read
follows its lower read in the next cycle in which the curve SRAM is not taken
by a register access, so an update whose SEG messages are held back keeps
four whole pairs blended in its queue. One SEG leaves every two cycles, so the
192 SEG messages of an update at 32 segments leave over 383 cycles, followed by
SWAP and FENCE. The cycle figures are given in section 6.

5.6 Scan
--------

The top has ten scan chains, and no chain holds flops of two clocks. Each
chain shifts on the clock below, with ``scan_en`` and ``test_mode`` high and
both clocks at 10 ns.

=======  ===========  ============================================================
Chain    Clock        Path
=======  ===========  ============================================================
0 to 7   ``clk``      ``scan_in[k]``, chain ``k`` of tiles 0 to 11 by abutment,
                      ``scan_out[k]``
8        ``clk``      ``scan_in[8]``, every compute-domain flop of the top, lockup
                      latch, ``scan_out[8]``
9        ``cfg_clk``  ``scan_in[9]``, every configuration-domain flop of the top,
                      lockup latch, ``scan_out[9]``
=======  ===========  ============================================================

Every tile pin therefore keeps in the netlist the connection that it has in
the RTL, where ``scan_out[9:8]`` are tied low and ``scan_in[9:8]`` are
unread. Chains 8 and 9 are stitched by the back end after placement. The
top's flops are replaced by ``SDFHx1`` after synthesis, so each of them
inverts like the tile's, and the lockup latches (``DLLx1``) are open while
their clock is low. The first stage of each synchronizer is followed in its
chain by its own second stage, so no chain ends on it. The asynchronous
stages of the two reset synchronizers have no scan twin and stay off the
chains, and ``test_mode`` bypasses them.

Chains 0 to 7 enter tile 0 straight from their ports, with no lockup latch
between, so each of these nets carries hold delay cells in the south band
(section 7.1).

6 Timing of a refresh
=====================

Cycle figures count ``clk`` edges. A value registered at edge ``n`` is seen in
cycle ``n``, the period that follows the edge. Edge 0 is the edge at which
``refresh_trigger`` is sampled high after a low sample, with the sequencer
idle, no message in flight and no coordinate access waiting. The events of the
refresh are listed below.

==========  ===========================================================
Edge        Event
==========  ===========================================================
0           trigger sampled
1           rising edge registered, sweep start decided in cycle 1
2           word 0 in the slot register, ``STATUS.SWEEP`` high
3           SRAM enables and address registered beside the SRAM array
4           SRAM reads word 0, ``elem_valid`` and ``elem_first`` registered
5           element 0 in E0, active coefficients loaded
9           element 0 in E4, armed bank exchange performed
12          element 0 in E7, quantized with a zero residual
13          first drive code registered, ``drive_valid`` high
N + 12      last drive code of an ``N``-element refresh
==========  ===========================================================

A 2,048-element refresh therefore ends 2,060 edges after the trigger is
sampled. The workload run of the testbench measures ``refresh_cycles`` 2060
against the limit of 2,112 cycles. A held trigger starts its sweep in the
cycle in which the running sweep issues its last address, so its first code
follows the last code of the previous refresh in the next cycle. A pending
coordinate access adds one cycle.

A COEF or SWAP in flight delays a sweep start until its FENCE has returned.
The FENCE is chosen in the cycle after its COEF or SWAP. For a FENCE chosen
in cycle ``d`` the figures are listed below.

==========  ===========================================================
Cycle       Event
==========  ===========================================================
d           FENCE chosen by the cascade source
d + 2       FENCE on ``casc_in_*`` of tile 0
d + 26      FENCE on ``casc_out_*`` of tile 11
d + 28      return seen in the control region
d + 29      first cycle in which a sweep can start
==========  ===========================================================

A trigger that finds a FENCE in flight starts its sweep in cycle ``d + 29``
at the earliest. After a sweep start decided in cycle ``s``, a COEF or SWAP
waits 10 cycles, until ``elem_first`` has left E7 in every tile, and can be
chosen from cycle ``s + 10``. Tile 0 then registers
it one edge after ``elem_first`` of that sweep has moved into E8.

A curve update that meets no other traffic runs as listed below, for the
``P = 6 x SEGMENTS`` segment pairs of the twelve tiles (192 at 32 segments),
numbered ``j`` = 0 to ``P - 1`` in the order in which they are sent. Cycle
``u`` is the cycle in which the ``UPDATE`` write is performed. A pair's SEG
can leave from the fifth cycle after its upper read.

=====================  ===========================================================
Cycle                  Event
=====================  ===========================================================
u + 1 + 2j             lower read of pair ``j``
u + 2 + 2j             upper read of pair ``j``
u + 7 + 2j             SEG of pair ``j`` sent
u + 6 + 2P             SWAP chosen, ``u + 390`` at 32 segments
=====================  ===========================================================

An update whose first SEG waits for an armed exchange (interface
specification, section 5) stops reading once pairs 0 to 3 are read, and from
cycle ``u + 13`` holds all four in its queue. When the exchange is performed
by a sweep start decided in cycle ``s``, with ``s`` at least ``u + 3``, the
update continues as listed below. A register access to the curve SRAM delays
the reads that follow it by one cycle each time.

=====================  ===========================================================
Cycle                  Event
=====================  ===========================================================
s + 10 + j             SEG of pair ``j`` sent, for ``j`` = 0 to 3
s + 3 + 2j             lower read of pair ``j``, for ``j`` of 4 or more
s + 9 + 2j             SEG of pair ``j`` sent, for ``j`` of 4 or more
s + 8 + 2P             SWAP chosen, ``s + 392`` at 32 segments
=====================  ===========================================================

Counted in edges from the trigger that performs the exchange, with that
sweep started from idle (``s`` = 1), a second trigger therefore meets the
SWAP as follows at 32 segments. Its sweep must find the sweep slot free.

* A second trigger sampled at edge 392 or earlier starts its sweep in or
  before the cycle in which the SWAP is chosen, so the SWAP loses to the
  sweep start. That refresh runs on the old curves, with its first code at
  edge 405 for a trigger at edge 392. The SWAP is then chosen 10 cycles
  after that sweep start.
* A second trigger sampled at edge 393 finds the SWAP sent. Its sweep waits
  for the FENCE, chosen in cycle 394, starts in cycle 423 and runs on the new
  curves, with its first code at edge 435.

7 Sizes and margins
===================

7.1 Timing budgets
------------------

The main timing budgets are derived below at SS, with 27 ps setup
uncertainty and a 5% derate on cells and nets. The SRAMs take 10%, because
their models have one view for every corner.

======================  ==========================================  ===============
Path                    Derivation (ps)                             Budget
======================  ==========================================  ===============
Element stage logic     (889 - 27 - 40 setup - 8 clock derate)      about 650 ps
                        / 1.05 - 80 clock-to-output - 40 skew
Cascade, pin to flop    889 - 578 port delay - 27                   284 ps each side
Cascade hold            -50 minimum input delay at the mean clock   delay added in
                        arrival                                     the receiving tile
Drive outputs           889 - 445 - 27                              417 ps, E8 to
                                                                    the top pin
Refresh trigger         889 - 400 - 27                              462 ps
SRAM read to E0         889 - 218 x 1.10 - 27                       622 ps
Scan input hold         0 minimum input delay at the mean clock     delay cells
                        arrival, 5% late derate on about 360 ps     for at least
                        (SS) and 238 ps (FF) of top tree to tile    25 ps of hold
                        0, about 18 ps and 12 ps                    margin
======================  ==========================================  ===============

On the cascade output the 284 ps also carries the tile's own clock
insertion, which is bounded in the part Tile floorplan, clocking and ports,
section 6. The split of the drive and SRAM budgets between tile and top is
derived in section 7 of that part. The tile's own ``scan_in`` budget holds
from its own mean clock arrival, so the derate of the top tree ahead of tile
0 is not covered there and is made up by the delay cells on the
``scan_in[7:0]`` nets.

7.2 Number ranges
-----------------

The ranges that set the widths of the element path are listed below.

===================  ==============================  ==========================================
Quantity             Range                           Consequence
===================  ==============================  ==========================================
Phase products       16 x 13 bits, kept modulo 2^20  no partial product above bit 19 is built
Cosine table         0 to 2,048, neighbours 1 to 51  12-bit entries, a 6-bit step times the
                     apart                           8-bit fraction
Depth                ``2048 + c`` up to 4,096        saturates only at the 257 phases within
                                                     128 of zero
Target before clamp  -4,064 to 8,158 at 32 segments  saturates at both ends
Residual             -32 to 129,024                  18 bits signed, 17 bits with the offset
Blended field        between ``b0`` and ``b1``       no saturation
===================  ==============================  ==========================================

7.3 Cell counts
---------------

The estimates of the requirements are set against the first syntheses below.
The top is counted without the tiles, which it holds as macros.

========================  ========  =================  ====================================
Level                     Estimate  Synthesis          Run
========================  ========  =================  ====================================
Tile, ``SEGMENTS`` = 32   24,000    10,352             tile_01_synthesis
Tile, ``SEGMENTS`` = 16             7,801              tile_01_synthesis
Top, own logic            15,000    6,859 to 7,702     top_02_placement to top_04_adders
========================  ========  =================  ====================================

``SEGMENTS`` stays at 32, the value nearest 24,000. The element pipeline maps
to far fewer gates than estimated, so at the first synthesis the tile came to
43% of its estimate and the design to about 132,000 cells against the 303,000
estimated. The delivered tile (tile_10_cut_keepout) still synthesizes to
10,352 cells and holds 12,453 placed cells. The top's own logic synthesizes
to 9,624 cells and holds 11,682 placed cells (top_17_rtl_mends), so the
design holds 12 x 12,453 + 11,682 = 161,118 placed cells without fill and
tap cells.

8 Clocking and floorplan
========================

The compute clock ``clk`` enters the top on its west edge and reaches each
tile at the middle of the tile's west edge. The top's tree reaches each tile
pin early by the tile's own insertion, so that tile and top registers are
balanced across the hierarchy. The SRAMs are clocked from the register tree.
The configuration clock ``cfg_clk`` enters on the north edge and clocks only
the configuration side of the register port, whose 82 flops form scan chain
9, and the two stages of its reset synchronizer.

The tile is a 2:1 rectangle with the element flowing west to east and the
cascade south to north. The twelve tiles abut in one column of the top, with
the coordinate SRAMs to the west and the control region and curve SRAM beside
tiles 0 and 1. The floorplan, pins, supply grid, scan chains, clock trees and
port budgets of the two levels are given in the two parts that follow, Tile
floorplan, clocking and ports and Starogard-HPG top level floorplan, clocks
and budgets. Figures in them that rest on the SRAM models are estimates.

The RTL was frozen at commit 06947c3. Commit dd75894 then added scan chains
8 and 9 and one ``rst_n`` register a tile after the equivalence and model
comparison reports of top run 09. The top RTL changed again for revision 2
(section 9) and for three mends of release 1.4 in ``hpg_top``,
``hpg_cascade_src`` and ``hpg_sequencer``, and the tile RTL did not. The
outlines of the delivered runs, tile_10_cut_keepout and top_17_rtl_mends,
are listed below.

=====  ====================  ===================================  ==============
Level  Die                   Sized by                             Utilization
=====  ====================  ===================================  ==============
Tile   77.76 x 38.88 um      cells at 58% of the core, 2:1        55.9% at the
                                                                  floorplan
Top    210.816 x 542.16 um   the SRAM array with the curve SRAM   69.0% with
                             under it, and the tile stack         macros at the
                                                                  floorplan
=====  ====================  ===================================  ==============

Top run 09 had a die 604.8 um tall, above the area goal of 120,000 um2, and
run top_10_outline set the present outline of 114,296 um2.

.. include:: floorplan_tile.rst

.. include:: floorplan_top.rst

9 Revision 2
============

9.1 Function
------------

Revision 2 adds the read-only register ``SWEEPS`` at word address 0x007 and
changes ``ID`` to 0x4850_4702. ``SWEEPS`` counts the sweep starts of the
sequencer since the last compute reset in 16 flip-flops of ``hpg_regs``,
and wraps from 0xFFFF to 0. A configuration reset alone leaves the count. The
address is decoded one cycle ahead of the access into a register of its own,
as every other address is, and the read multiplexer takes one more input.
The interface specification, sections 4.6, 4.7 and 5, gives the register
with both revisions and the outcome wherever a read meets a sweep start, a
reset or scan shift. No port of the top or the tile changes.

9.2 Build
---------

Revision 2 is part of the sources and is laid out with the rest of the top.
Release 1.3 made it instead as an all-layer ECO on the final top database
of release 1.2, with its own sign-off configuration and a ``[frozen]``
table (run top_16_rev2_eco). That ECO's patch, scripts and configuration
are kept outside the build and run at commit 4f16ca7.
