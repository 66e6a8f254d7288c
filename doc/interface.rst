==========================================
Starogard-HPG interface specification
==========================================

1 Clocks and resets
===================

The design uses two clocks and two resets.

===============  ============  ==========  ==========================================
Signal           Kind          Frequency   Notes
===============  ============  ==========  ==========================================
``clk``          clock         1.125 GHz   compute clock, 889 ps
``cfg_clk``      clock         100 MHz     configuration clock, asynchronous to clk
``rst_n``        reset, low                compute domain
``cfg_rst_n``    reset, low                configuration domain
===============  ============  ==========  ==========================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Both clocks must run while either reset is
asserted.

1.1 Compute reset
-----------------

The synchronized ``rst_n`` reaches the tiles through a register pipeline, and
each tile registers its ``rst_n`` input once more. The top's own compute-domain
units are released from a tap at the same depth as the tiles, so that no
trigger or configuration message is accepted while any tile is still in reset.

A compute reset alone returns every compute-domain register with a reset value
to it: the sequencer goes idle, held triggers and pending commits and updates
are dropped, every tile's valid bits, armed exchange and active bank select are
cleared, and the coefficient registers read zero. SRAM contents, curve banks
and shadow coefficients are kept. The register port's compute side keeps its
acknowledge low, so no ``reg_ack`` is given while the compute domain is in
reset. A request that is waiting when ``rst_n`` is asserted is performed once
after the reset ends, on the reset state. The coordinate pointer and the
staged low halves are invalid after the reset (section 4.4).

``rst_n`` must be held low for at least 64 ``clk`` cycles and at least five
``cfg_clk`` cycles (50 ns). This covers the synchronizer, the reset pipeline
and the tile's own input register, and the return of the handshake to its
idle code in the configuration domain.

1.2 Configuration reset
-----------------------

A configuration reset alone clears the configuration side of the register
port: its request to the compute domain, ``reg_ack`` and its state. The
compute side completes any access that it has started, releases its
acknowledge when it sees the request low, and the synchronized reset
invalidates the coordinate pointer and the staged low halves (section 4.4). A
request that the host still holds after the reset is taken as a new request.
Nothing else in the compute domain is changed.

``cfg_rst_n`` must be held low for at least five ``cfg_clk`` cycles (50 ns),
which covers its synchronizer and the crossing of the reset into the compute
domain.

2 Modes
=======

=========  ===========================  =============================================
Mode       ``scan_en``, ``test_mode``   Clocks
=========  ===========================  =============================================
func       0, 0                         ``clk`` at 889 ps, ``cfg_clk`` at 10 ns
shift      1, 1                         both at 10 ns
=========  ===========================  =============================================

3 Top-level ports
=================

The top-level ports are listed below by interface. Every output is driven from
a register or is a constant, and outputs with a valid are zero while it is low.

==================  =====  ===  ==========  ======  ===========================================
Port                Width  Dir  Clock       Edge    Function
==================  =====  ===  ==========  ======  ===========================================
``clk``             1      in               west    compute clock
``rst_n``           1      in               west    compute reset, active low
``scan_en``         1      in               west    scan shift enable
``test_mode``       1      in               west    bypasses the reset synchronizers
``cfg_clk``         1      in               north   configuration clock
``cfg_rst_n``       1      in               north   configuration reset, active low
``reg_req``         1      in   cfg_clk     north   register request
``reg_write``       1      in   cfg_clk     north   1 for a write
``reg_addr``        12     in   cfg_clk     north   register address
``reg_wdata``       32     in   cfg_clk     north   write data
``reg_ack``         1      out  cfg_clk     north   register acknowledge
``reg_rdata``       32     out  cfg_clk     north   read data, valid while ``reg_ack`` is high
``refresh_trigger`` 1      in   clk         north   refresh trigger
``drive_valid``     12     out  clk         east    one valid a tile, bit ``k`` for tile ``k``
``drive_code``      72     out  clk         east    bits ``6k+5:6k`` for tile ``k``
``scan_in``         9      in               south   scan chain inputs
``scan_out``        9      out              north   scan chain outputs
==================  =====  ===  ==========  ======  ===========================================

3.1 Register port
-----------------

The register port is a four-phase handshake in the ``cfg_clk`` domain.

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until it sees ``reg_ack``.
2. The port performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high. It is zero otherwise.
3. The host lowers ``reg_req``.
4. The port lowers ``reg_ack``. The host may raise ``reg_req`` again in the
   next cycle, and the port starts the next access only once its crossing is
   idle.

The port holds address and data in configuration-domain registers and passes
the request to the compute domain by a level request and acknowledge pair,
each reset to zero in its own domain. An access is performed exactly once for
each rising ``reg_req`` that the port accepts. A write to an address that is
not listed in section 4 is acknowledged and has no effect, and a read of one
returns zero.

3.2 Refresh trigger
-------------------

A trigger is a rising edge of ``refresh_trigger`` as sampled by ``clk``: the
first cycle in which the sampled level is high after a cycle in which it was
low. The sampled level is taken as high during reset, so a level held high
through a reset is not a trigger. A trigger sampled while the compute domain
is in reset is ignored.

3.3 Drive outputs
-----------------

Tile ``k`` drives ``drive_valid[k]`` and ``drive_code[6k+5:6k]`` from its
output register. Within a refresh, tile ``k`` gives the codes of words 0 to
``N - 1`` of its coordinate SRAM, in order, in consecutive cycles, and all
twelve tiles give element ``i`` in the same cycle.

4 Registers
===========

Registers are 32 bits wide at word addresses. Bits not listed read zero and
are ignored on write. A compute reset returns every register to the value in
the Reset column. A configuration reset alone changes none of them, but it
invalidates the pointer and the staged halves (section 4.4).

==========  ===================  ======  ======  =============================================
Address     Name                 Access  Reset   Function
==========  ===================  ======  ======  =============================================
0x000       ``ID``               R       const   0x4850_4701
0x001       ``COMMAND``          W       0       commands, reads zero
0x002       ``STATUS``           R       0       state and flags
0x003       ``ELEMENTS``         RW      2048    elements per refresh ``N``
0x004       ``BETA``             RW      0       ``beta[15:0]`` of the next beam
0x005       ``KX``               RW      0       ``kx[15:0]`` of the next beam
0x006       ``KY``               RW      0       ``ky[15:0]`` of the next beam
0x008-013   ``TEMP0``-``TEMP11`` RW      0       ``{t[7:4], w[3:0]}`` of tile 0 to 11
0x020       ``COORD_PTR``        RW      0       ``{tile[15:12], word[10:0]}``, invalid
0x021       ``COORD_LO``         RW      0       ``{y[25:13], x[12:0]}``
0x022       ``COORD_HI``         RW      0       ``r[12:0]``
0x200-3FF   ``CURVE``            RW      0       curve SRAM window, two addresses a word
==========  ===================  ======  ======  =============================================

A read of ``COORD_LO`` and ``COORD_HI`` returns SRAM data as section 4.4
states, and a read of ``CURVE`` as section 4.5 states. The latched ``r`` and
the latched high half of a curve word reset to zero.

4.1 COMMAND
-----------

=====  ================  ===============================================
Bit    Name              Effect of writing 1
=====  ================  ===============================================
0      ``COMMIT``        beam commit
1      ``UPDATE``        curve update
2      ``CLEAR``         clears the overrun count and the error flag
=====  ================  ===============================================

A beam commit copies ``BETA``, ``KX`` and ``KY`` into a holding set when it is
accepted, and COEF is sent from that set, so later writes of these registers
affect only the next commit. A write that sets ``COMMIT`` while an earlier
commit is still waiting to be sent is not acknowledged until the earlier one
has been sent.

A curve update reads the curves that bracket each tile's temperature when it
sends that tile's SEG messages. A write that sets ``UPDATE`` while an update is
in progress, and any write to ``TEMP0`` to ``TEMP11`` or to the ``CURVE``
window while an update is in progress, is not acknowledged until the update
has sent its SWAP.

4.2 STATUS
----------

======  ==================  ==============================================================
Bits    Name                Meaning
======  ==================  ==============================================================
0       ``SWEEP``           a sweep is running
1       ``HELD``            a trigger is held
2       ``COMMIT_BUSY``     a commit is waiting or its FENCE has not returned
3       ``UPDATE_BUSY``     an update is in progress or its FENCE has not returned
4       ``ARMED``           a bank exchange is armed in the tiles and not yet performed
5       ``ERROR``           an SRAM data access was dropped (section 4.4)
15:8    ``OVERRUNS``        triggers counted as overruns, saturating at 255
======  ==================  ==============================================================

4.3 ELEMENTS
------------

``ELEMENTS[11:0]`` holds ``N``. A write of a value from 1 to 2,048 takes
effect at the next sweep start. A write of any other value is acknowledged and
ignored.

4.4 Coordinate access
---------------------

The coordinate SRAMs are reached through a pointer with auto-increment.

* A write of ``COORD_PTR`` sets the tile (0 to 11) and the word, and marks the
  pointer valid. A tile number above 11 is taken as invalid.
* A write of ``COORD_LO`` stages ``{y, x}`` and marks the staged half valid.
* A write of ``COORD_HI`` writes ``{r, y, x}`` into the pointed word and then
  increments the word, wrapping from 2,047 to 0 within the tile.
* A read of ``COORD_LO`` reads the pointed word, returns ``{y, x}`` and
  latches ``r``. A read of ``COORD_HI`` returns the latched ``r`` and then
  increments the word.

Either reset invalidates the pointer and the staged half. A ``COORD_HI`` write
with either invalid, and a ``COORD_LO`` read with an invalid pointer, are
acknowledged but not performed, set ``STATUS.ERROR`` and leave the pointer
unchanged. A read then returns zero. A ``COORD_HI`` read always returns the
latched ``r`` and increments the word, and never sets ``STATUS.ERROR``. The
staged half is not used up by a write, so repeated ``COORD_HI`` writes reuse
the same ``{y, x}``.

4.5 Curve window
----------------

Address ``0x200 + 2*w`` is the low half and ``0x201 + 2*w`` the high half of
curve word ``w``. A low-half write stages 32 bits and marks them valid, for
any ``w``. A high-half write writes ``{wdata, staged}`` into word ``w``. A
low-half read reads word ``w``, returns its low half and latches its high
half. A high-half read returns the latched high half, whatever ``w`` it names.
Either reset invalidates the staged half, and a high-half write without it is
dropped as in section 4.4.

5 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
Coordinate write or read against a sweep           The access waits for a cycle in which the SRAM is
                                                   free. A held sweep starts one cycle late.
Curve window access against a curve update         Writes wait until the update has sent its SWAP.
                                                   Reads are performed between the update's reads.
``TEMP`` write against a curve update              Waits until the update has sent its SWAP.
Trigger during a sweep                             Held one deep; a further trigger is an overrun.
Trigger during a curve update                      Accepted. SEG messages write shadow banks only.
Trigger while a COEF or SWAP is in flight          Held until its FENCE returns.
Beam commit during a sweep                         COEF is sent once ``elem_first`` has left E7 in
                                                   every tile; the next refresh uses it.
Second beam commit before the first is sent        Not acknowledged until the first is sent.
Curve update while an exchange is armed            The first SEG waits until a sweep start has
                                                   performed the exchange.
``BETA``, ``KX``, ``KY`` write after a commit      Affects only the next commit.
``ELEMENTS`` write during a sweep                  Takes effect at the next sweep start.
COEF or SWAP waiting when a sweep starts          It is sent during that sweep once ``elem_first``
                                                   has left E7, and the next sweep start waits for
                                                   its FENCE to return.
``rst_n`` alone during a register access           No ``reg_ack`` during the reset. A waiting request
                                                   is performed once after it, on the reset state.
``cfg_rst_n`` alone during a register access       The host side is dropped, the compute side
                                                   completes. A request still held is a new one.
=================================================  ==================================================
