==========================================
Starogard-HPG interface specification
==========================================

1 Clocks and resets
===================

The design uses two clocks and two resets, listed below.

===============  ============  ==========  ==========================================
Signal           Kind          Frequency   Notes
===============  ============  ==========  ==========================================
``clk``          clock         1.125 GHz   compute clock, 889 ps
``cfg_clk``      clock         100 MHz     configuration clock, asynchronous to clk
``rst_n``        reset, low                compute domain
``cfg_rst_n``    reset, low                configuration domain
===============  ============  ==========  ==========================================

``cfg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low and neither
reset is asserted.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Both clocks must run while either reset is
asserted. In the figures below, edge 1 of a domain is the first edge of its
clock at which the synchronizer samples the reset input high.

1.1 Compute reset
-----------------

The synchronized ``rst_n`` reaches the tiles through a register pipeline, and
each tile registers its ``rst_n`` input once more. The top's own
compute-domain units take their reset from a tap at the same depth. A compute
reset therefore takes effect in the top and in every tile on the fourth
``clk`` edge after ``rst_n`` falls, and both are released at edge 5, so edge
6 is the first at which they act. No trigger, configuration message or
register access is taken before then.

A compute reset alone returns every compute-domain register with a reset value
to it. The sequencer goes idle, held triggers and pending commits and updates
are dropped, every tile's valid bits, armed exchange and active bank select are
cleared, and the registers of section 4 take their reset values. SRAM
contents, curve banks and shadow coefficients are kept. The coordinate pointer
and the staged low halves are invalid after the reset (section 4.4).

While the compute side is in reset its acknowledge is low and it takes no
request. A request whose ``reg_ack`` has not been given when ``rst_n`` falls
ends in one of two ways:

* If the compute side raised its acknowledge before the reset took effect and
  the configuration side sees it, ``reg_ack`` rises at the latest on the
  third ``cfg_clk`` edge after ``rst_n`` falls.
* Otherwise the request is held, and it is performed once after the reset
  ends, on the reset state, and acknowledged. If the compute side had already
  performed it before the reset, it is performed a second time.

No other ``reg_ack`` is given while the compute domain is in reset.

``rst_n`` must be held low for at least 64 ``clk`` cycles and at least five
``cfg_clk`` cycles (50 ns). This covers the synchronizer, the reset pipeline
and the tile's own input register, and the return of the handshake to its
idle code in the configuration domain.

1.2 Configuration reset
-----------------------

A configuration reset alone clears the configuration side of the register
port on the second ``cfg_clk`` edge after ``cfg_rst_n`` falls, because the
port takes the synchronized reset through one more register. Its request to
the compute domain, ``reg_ack``, ``reg_rdata`` and its state are cleared
together at that edge. Until then the port works as without the reset, so
``reg_ack`` can still rise on the first edge for a transfer that was under
way, even where the host has lowered ``reg_req``. A request that meets the
edge at which the reset arrives is either not passed on or passed on whole,
with its address and data. The port takes a new request from edge 4 of the configuration domain
on.

The compute side completes every access that was passed on to it, and
releases its acknowledge when it sees the request low. Such an access is
acknowledged at the port only where ``reg_ack`` rises on the first edge, as
above, and otherwise not at all. The synchronized reset
invalidates the coordinate pointer and the staged low halves (section 4.4)
for as long as it is seen in the compute domain, and this invalidation wins
over a write of them in the same cycle. A request that the host still holds
after the reset is taken as a new request. Nothing else in the compute domain
is changed.

``cfg_rst_n`` must be held low for at least five ``cfg_clk`` cycles (50 ns),
which covers its synchronizer, the port's reset register and the crossing of
the reset into the compute domain.

2 Modes
=======

The two modes are set by the static inputs below.

=========  ===========================  =============================================
Mode       ``scan_en``, ``test_mode``   Clocks
=========  ===========================  =============================================
func       0, 0                         ``clk`` at 889 ps, ``cfg_clk`` at 10 ns
shift      1, 1                         both at 10 ns
=========  ===========================  =============================================

In shift mode every flop of the top and the tiles is a stage of a scan chain,
and the scan flops have no reset. The register port and drive outputs then
carry chain data, even with both resets held, and the port rules of this
document apply only to clock edges taken in func mode.

3 Top-level ports
=================

The top-level ports are listed below by interface. Every output is driven from
a register or is a constant, and outputs with a valid are zero while it is low.

=====================  =====  ===  ==========  ======  ===========================================
Port                   Width  Dir  Clock       Edge    Function
=====================  =====  ===  ==========  ======  ===========================================
``clk``                1      in               west    compute clock
``rst_n``              1      in               west    compute reset, active low
``scan_en``            1      in               west    scan shift enable
``test_mode``          1      in               west    bypasses the reset synchronizers
``cfg_clk``            1      in               north   configuration clock
``cfg_rst_n``          1      in               north   configuration reset, active low
``reg_req``            1      in   cfg_clk     north   register request
``reg_write``          1      in   cfg_clk     north   1 for a write
``reg_addr``           12     in   cfg_clk     north   register address
``reg_wdata``          32     in   cfg_clk     north   write data
``reg_ack``            1      out  cfg_clk     north   register acknowledge
``reg_rdata``          32     out  cfg_clk     north   read data, valid while ``reg_ack`` is high
``refresh_trigger``    1      in   clk         north   refresh trigger
``drive_valid``        12     out  clk         east    one valid a tile, bit ``k`` for tile ``k``
``drive_code``         72     out  clk         east    bits ``6k+5:6k`` for tile ``k``
``scan_in``            10     in               south   scan chain inputs
``scan_out``           10     out              north   scan chain outputs, bits 9:8 on the south edge
=====================  =====  ===  ==========  ======  ===========================================

3.1 Register port
-----------------

The register port is a four-phase handshake in the ``cfg_clk`` domain.

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until it sees ``reg_ack``.
2. The port performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high. For a write it is zero,
   and it is zero whenever ``reg_ack`` is low.
3. The host lowers ``reg_req``.
4. The port lowers ``reg_ack``. The host may raise ``reg_req`` again in the
   next cycle, and the port starts the next access only once its crossing is
   idle.

The port holds address and data in configuration-domain registers and passes
the request to the compute domain by a level request and acknowledge pair,
each reset to zero in its own domain. An access is performed exactly once for
each rising ``reg_req`` that the port accepts, apart from the reset cases of
section 1. A write to an address that is not listed in section 4 is
acknowledged and has no effect, and a read of one returns zero.

Some writes are withheld, that is, not acknowledged until a condition clears
(sections 4.1 and 5). A withheld write has no effect until it is performed.

With ``clk`` at 889 ps and ``cfg_clk`` at 10 ns, ``reg_ack`` rises at the
latest on the ``cfg_clk`` edge listed below, counted from edge 0, the edge at
which the port takes the request. That is the first edge that samples
``reg_req`` high, and never earlier than the third edge after the previous
``reg_ack`` rose. The figures hold outside the reset cases of section 1.

===========================================================  ======================
Access                                                       Latest ``reg_ack``
                                                             edge
===========================================================  ======================
Performed at once, that is, every access not listed below    3
``CURVE`` high-half write and low-half read                  3
``COORD_HI`` write                                           3 plus the slot wait
``COORD_LO`` read                                            4 plus the slot wait
Withheld write                                               the fourth after the
                                                             start of cycle ``W``
===========================================================  ======================

The slot wait is the time for which a coordinate access waits for the sweep
slot (section 5), counted in ``cfg_clk`` cycles and rounded up. The access
waits at most ``N - 1`` ``clk`` cycles, so at ``N`` = 2,048 the slot wait is
at most 182, and ``reg_ack`` rises at the latest on edge 185 for a write and
186 for a read. Cycle ``W`` is the first ``clk`` cycle in which the write is
no longer withheld. For a write that waits for a COEF or SWAP, it is the cycle
in which the FENCE that follows that message is chosen. A withheld write has
no bound of its own, because a curve update can wait for a trigger
(section 5).

3.2 Refresh trigger
-------------------

A trigger is a rising edge of ``refresh_trigger`` as sampled by ``clk``, that
is, the first cycle in which the sampled level is high after a cycle in which
it was low. The sampled level is taken as high during reset, so a level held high
through a reset is not a trigger. A trigger sampled while the compute domain
is in reset is ignored, and the first sample after the reset (edge 6) cannot
be a trigger.

3.3 Drive outputs
-----------------

Tile ``k`` drives ``drive_valid[k]`` and ``drive_code[6k+5:6k]`` from its
output register. Within a refresh, tile ``k`` gives the codes of words 0 to
``N - 1`` of its coordinate SRAM, in order, in consecutive cycles, and all
twelve tiles give element ``i`` in the same cycle. The cycle figures are given
in the Starogard-HPG specification, section 6.

4 Registers
===========

Registers are 32 bits wide at word addresses. Bits not listed read zero and
are ignored on write. A compute reset returns every register to the value in
the Reset column. A configuration reset alone changes none of them, but it
invalidates the pointer and the staged halves (section 4.4). The register map
is listed below.

==========  ======================  ======  ======  =============================================
Address     Name                    Access  Reset   Function
==========  ======================  ======  ======  =============================================
0x000       ``ID``                  R       const   revision code (section 4.7)
0x001       ``COMMAND``             W       0       commands, reads zero
0x002       ``STATUS``              R       0       state and flags
0x003       ``ELEMENTS``            RW      2048    elements per refresh ``N``
0x004       ``BETA``                RW      0       ``beta[15:0]`` of the next beam
0x005       ``KX``                  RW      0       ``kx[15:0]`` of the next beam
0x006       ``KY``                  RW      0       ``ky[15:0]`` of the next beam
0x007       ``SWEEPS``              R       0       sweep starts, revision 2 (section 4.6)
0x008-013   ``TEMP0``-``TEMP11``    RW      0       ``{t[7:4], w[3:0]}`` of tile 0 to 11
0x020       ``COORD_PTR``           RW      0       ``{tile[15:12], word[10:0]}``, invalid
0x021       ``COORD_LO``            RW      none    ``{y[25:13], x[12:0]}``
0x022       ``COORD_HI``            RW      0       ``r[12:0]``
0x200-3FF   ``CURVE``               RW      none    curve SRAM window, two addresses a word
==========  ======================  ======  ======  =============================================

A read of ``COORD_LO`` and ``COORD_HI`` returns SRAM data as section 4.4
states, and a read of ``CURVE`` as section 4.5 states, so ``COORD_LO`` and
``CURVE`` have no reset value. The latched ``r`` and the latched high half of
a curve word reset to zero. Writes to ``ID``, ``STATUS`` and ``SWEEPS``
are acknowledged and have no effect.

4.1 COMMAND
-----------

The command bits are listed below.

=====  ================  ===============================================
Bit    Name              Effect of writing 1
=====  ================  ===============================================
0      ``COMMIT``        beam commit
1      ``UPDATE``        curve update
2      ``CLEAR``         clears ``STATUS.OVERRUNS`` and ``STATUS.ERROR``
=====  ================  ===============================================

A beam commit copies ``BETA``, ``KX`` and ``KY`` into a holding set when it is
accepted, and COEF is sent from that set, so later writes of these registers
affect only the next commit. A write that sets ``COMMIT`` while an earlier
commit is still waiting to be sent is withheld until the earlier one has been
sent.

A curve update reads the curves that bracket each tile's temperature and
sends that tile's SEG messages. A write that sets ``UPDATE`` while an update
is in progress, and any write to ``TEMP0`` to ``TEMP11`` or to the ``CURVE``
window while an update is in progress, is withheld until the update has sent
its SWAP.

A write that sets several bits is withheld while any one of them is withheld,
and is then performed as one access, with every bit taking effect in the
same cycle.

4.2 STATUS
----------

The status bits are listed below. Cycle ``d`` is the cycle in which a FENCE
is chosen, as the Starogard-HPG specification, section 6, counts it.

======  ==================  ==============================================================
Bits    Name                Meaning
======  ==================  ==============================================================
0       ``SWEEP``           the sequencer is issuing the SRAM addresses of a sweep
1       ``HELD``            a trigger is held
2       ``COMMIT_BUSY``     a commit is waiting or its FENCE has not returned, until cycle
                            ``d + 29`` of that FENCE
3       ``UPDATE_BUSY``     an update is in progress, its SWAP is waiting, or its FENCE
                            has not returned, until cycle ``d + 29`` of that FENCE
4       ``ARMED``           a SWAP has been sent, until cycle ``s + 10``, where ``s`` is
                            the cycle of the sweep start that performs the exchange
                            (the Starogard-HPG specification, section 6)
5       ``ERROR``           an SRAM data access was dropped (sections 4.4 and 4.5)
15:8    ``OVERRUNS``        triggers counted as overruns, saturating at 255
======  ==================  ==============================================================

4.3 ELEMENTS
------------

``ELEMENTS[11:0]`` holds ``N``. A write takes bits 11:0 of the data and
ignores bits 31:12. A value from 1 to 2,048 is stored and takes effect at the
next sweep start. Any other value is acknowledged and ignored. A write
performed in the cycle of a sweep start takes effect at the sweep start after
it.

4.4 Coordinate access
---------------------

The coordinate SRAMs are reached through a pointer with auto-increment.

* A write of ``COORD_PTR`` stores the tile and the word, and marks the pointer
  valid when the tile is 0 to 11. A tile number above 11 is stored and leaves
  the pointer invalid.
* A read of ``COORD_PTR`` returns the stored tile and word, whether the
  pointer is valid or not.
* A write of ``COORD_LO`` stages ``{y, x}`` and marks the staged half valid.
* A write of ``COORD_HI`` writes ``{r, y, x}`` into the pointed word and then
  increments the word, wrapping from 2,047 to 0 within the tile.
* A read of ``COORD_LO`` reads the pointed word, returns ``{y, x}`` and
  latches ``r``. A read of ``COORD_HI`` returns the latched ``r`` and then
  increments the word.

Either reset invalidates the pointer and the staged half. The compute reset
also sets the stored tile and word to zero. The configuration reset clears
only the valid flags and keeps the stored tile, word and staged data.

A ``COORD_HI`` write with either the pointer or the staged half invalid, and a
``COORD_LO`` read with an invalid pointer, are acknowledged but not performed,
set ``STATUS.ERROR`` and leave the pointer unchanged. The read then returns
zero. A ``COORD_HI`` read always returns the latched ``r`` and never sets
``STATUS.ERROR``. It increments the word only while the pointer is valid. An
access that has passed these checks completes even if the pointer is
invalidated while it waits for the SRAM.

The staged half is not used up by a write, so repeated ``COORD_HI`` writes
reuse the same ``{y, x}``.

4.5 Curve window
----------------

Address ``0x200 + 2*w`` is the low half and ``0x201 + 2*w`` the high half of
curve word ``w``. A low-half write stages 32 bits and marks them valid, for
any ``w``. A high-half write writes ``{wdata, staged}`` into word ``w``. The
staged half is not used up by a high-half write, so repeated high-half writes
reuse it. A low-half read reads word ``w``, returns its low half and latches
its high half. A high-half read returns the latched high half, whatever ``w``
it names. Either reset invalidates the staged half. A high-half write without
a valid staged half is acknowledged but not performed, and sets
``STATUS.ERROR``.

4.6 SWEEPS
----------

``SWEEPS`` counts sweep starts, so that the host can confirm that its triggers
started refreshes and can measure the refresh rate from two reads. Its fields
are listed below.

======  =========  ==================================================================
Bits    Name       Meaning
======  =========  ==================================================================
15:0    ``COUNT``  sweep starts since the last compute reset, wrapping from 0xFFFF
                   to 0
31:16              zero
======  =========  ==================================================================

Every sweep start adds one, including the start of a held trigger's sweep. A
trigger counted as an overrun starts no sweep and adds nothing, so a sweep
with one held trigger and two overruns behind it adds two. The cases in which
a read meets a sweep start, a reset or scan shift are given in section 5.

4.7 Revisions
-------------

Release 1.2 is revision 1. Revision 2 adds ``SWEEPS`` and changes ``ID``, and
the rest of this document holds for both. The differences are listed below.

==========  ===============  =============================================================
Revision    ``ID``           Address 0x007
==========  ===============  =============================================================
1           0x4850_4701      not listed, so a read returns zero and a write has no effect
2           0x4850_4702      ``SWEEPS`` (section 4.6)
==========  ===============  =============================================================

5 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. The register port performs one access at a time, so two
register accesses never meet each other.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Coordinate access (write or read) against a sweep
     - The access waits for a cycle in which the SRAM is free, which is after
       the last address of the sweep. It takes that cycle ahead of a sweep
       start, so a held sweep starts one cycle late.
   * - Curve window read against a curve update
     - The read takes the curve SRAM ahead of the update's next read, which
       waits one cycle.
   * - Curve window write against a curve update
     - Withheld until the update has sent its SWAP.
   * - ``TEMP`` write against a curve update
     - Withheld until the update has sent its SWAP.
   * - ``UPDATE`` while an update is in progress
     - Withheld until the running update has sent its SWAP.
   * - ``COMMIT`` while a commit is waiting
     - Withheld until the waiting commit has sent its COEF.
   * - ``COMMAND`` write with several bits set
     - Withheld while any of its bits is withheld, then performed as one.
   * - ``CLEAR`` in the cycle of an overrun
     - The count reads zero afterwards, and that overrun is not counted.
   * - Trigger during a sweep
     - Held one deep. A further trigger is an overrun. A trigger in the cycle
       in which the held sweep starts becomes the new held trigger.
   * - Trigger during a curve update
     - Accepted. SEG messages write shadow banks only.
   * - Trigger while a COEF or SWAP is in flight
     - Held until its FENCE returns.
   * - COEF or SWAP waiting when a sweep starts, including one chosen in
       the same cycle
     - The sweep starts. The message is sent once ``elem_first`` of that
       sweep has left E7 in every tile, and the next sweep start waits until
       the message has been sent and its FENCE has returned.
   * - Beam commit during a sweep
     - COEF is sent once ``elem_first`` has left E7 in every tile, and the
       next refresh that starts after its FENCE returns uses it.
   * - COEF and SWAP both waiting
     - COEF is sent first. Only one COEF or SWAP is in flight at a time, so the
       SWAP is sent after the COEF's FENCE has returned.
   * - SEG against COEF, SWAP or FENCE
     - One message enters the cascade a cycle. FENCE goes first, then COEF,
       then SWAP, then SEG. No SEG is sent in a cycle in which a COEF or SWAP
       was chosen and lost to a sweep start.
   * - Curve update while an exchange is armed
     - The ``UPDATE`` write is acknowledged, and the first SEG waits until a
       sweep start has performed the exchange. The host must trigger a
       refresh. Until then the update stays in progress, so a further
       ``UPDATE`` and every ``TEMP`` or ``CURVE`` write is withheld, and with
       no trigger it is never acknowledged. While it waits, the update holds
       four pairs read and blended, and the cycle in which it sends its SWAP
       after the exchange is given in the Starogard-HPG specification,
       section 6.
   * - ``BETA``, ``KX``, ``KY`` write after a commit
     - Affects only the next commit.
   * - ``ELEMENTS`` write during a sweep
     - Takes effect at the next sweep start.
   * - Configuration reset against a ``COORD_PTR``, ``COORD_LO`` or curve
       low-half write in the same cycle
     - The invalidation wins. The written tile, word or data is stored, and
       the pointer or staged half stays invalid.
   * - ``rst_n`` alone during a register access
     - As section 1.1. The access is either acknowledged within three
       ``cfg_clk`` edges of the reset, or performed once after it on the
       reset state.
   * - ``cfg_rst_n`` alone during a register access
     - As section 1.2. A request still held after the reset is a new one.
   * - ``rst_n`` and ``cfg_rst_n`` together
     - Both sides return to idle. A request still held after both resets is a
       new one.
   * - ``SWEEPS`` read in the cycle of a sweep start
     - Returns the count before that start. The sweep start of a trigger
       from idle is decided in cycle 1 of the refresh timing given in the
       Starogard-HPG specification, section 6.
   * - ``SWEEPS`` read during ``rst_n`` alone
     - As section 1.1. A read acknowledged during the reset was performed
       before it and returns the count at that time. A read held through the
       reset, or raised in the first cycle after it, is performed on the reset
       state and returns the sweep starts since the reset, which is zero
       unless a trigger taken after the reset has already started a sweep.
   * - Sweep starts during ``cfg_rst_n`` alone
     - Counted, and the count is kept. A ``SWEEPS`` read still held after the
       reset is a new request and returns the count at the cycle in which it
       is performed.
   * - ``SWEEPS`` and scan shift
     - The count flops are stages of scan chain 8 and take chain data in
       shift mode, so the count is valid again only after a compute reset.
