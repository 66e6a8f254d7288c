==============================
Starogard-HPG design review
==============================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it. A second review of the plan added six cases (R-1 to R-6). Each
finding below gives the failing case, its severity, the fix taken into the
specification and the test or run that covers it. Findings whose cover is a
layout run name the run of the next milestone.

2 Findings
==========

The table lists every finding of both reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At FF, a cascade hop between abutted tiles misses hold by about 20 ps
       on 73 bits, and the top has no net on which to add delay.
     - high
     - Cascade inputs carry a -50 ps minimum input delay against the mean
       clock arrival, so the tile holds its own hold margin. Neighbouring
       tile clock pins stay within 20 ps.
     - Tile sign-off with that budget; flat hold at FF across every hop in
       the routed top (``make checks-cascade``), at least 65.8 ps in run
       top_09_clock_trunk.
   * - DR-2
     - With back-to-back sweeps, element 0 enters E0 while E4 to E6 still
       hold elements of the previous refresh, so a single-instant exchange
       or residual clear corrupts them.
     - high
     - ``elem_first`` travels with its element. Coefficients load at E0,
       banks exchange at E4, and the residual is zero in the element's E7
       cycle.
     - Bench runs ``workload`` (a commit and an update between back-to-back
       full refreshes) and ``banks``, bit-exact against the model.
   * - DR-3
     - A SWAP sent just after a sweep start reaches tiles 0 and 1 in this
       refresh and the others in the next.
     - high
     - One arbiter orders sweep starts against COEF and SWAP, which wait
       until ``elem_first`` has left E7.
     - Bench run ``races``: a commit, and a commit with an update, issued at
       every cycle offset around a trigger.
   * - DR-4
     - A second curve update overwrites shadow banks that are armed for the
       next refresh, so tiles run different curves.
     - high
     - The first SEG of an update waits while an exchange is armed and not
       yet performed.
     - Bench run ``banks``: two updates in a row with a trigger during the
       second, and a third one held.
   * - DR-5
     - A toggle handshake falls out of step after a reset of one domain and
       replays or loses a request.
     - high
     - Level four-phase crossing, each side reset to idle in its own domain,
       with each reset's outcome stated in the interface specification.
     - ``make formal`` (bounded and unbounded proofs with either reset at any
       cycle) and bench run ``resets``.
   * - DR-6
     - A request still held after ``cfg_rst_n`` is replayed and writes the
       same element one word too high.
     - medium
     - A request held after ``cfg_rst_n`` is a new request. Either reset
       invalidates the pointer and staged halves (see R-3).
     - Bench run ``resets``: each reset swept across a ``COORD_HI`` write
       cycle by cycle, checking the word, the next word and the pointer.
   * - DR-7
     - A trigger two cycles after reset release is taken before the tiles
       leave reset, so element 0 is lost.
     - medium
     - The top's compute units are released from the reset pipeline at the
       depth of the last tile.
     - Bench run ``startup``: a trigger in each of the first ten cycles after
       ``rst_n`` is released.
   * - DR-8
     - Stage clock gates hold ``drive_valid`` high after the last element,
       and keep reset from valid bits.
     - high
     - Valid bits and every register with a reset value stay on the
       free-running clock. Only data registers are gated.
     - Every bench run checks that ``drive_valid`` falls after the last
       element and that codes are zero while it is low; ``startup`` runs
       one- and two-element refreshes. The four-state reset simulation of
       the project covers the power-up case.
   * - DR-9
     - Back-to-back refreshes read every coordinate SRAM in every cycle, so
       a waiting write is never performed.
     - medium
     - A pending coordinate access delays a held sweep by one cycle.
     - Bench run ``access``: coordinate writes under back-to-back refreshes
       finish within one sweep.
   * - DR-10
     - The 32-bit port cannot form a 39-bit or 64-bit SRAM word, and the
       macros have no write mask.
     - medium
     - Staging registers. The SRAM write is done on the high-half write,
       and reads latch the whole word on the low-half read.
     - Bench run ``access``: every bit of one coordinate word and one curve
       word written and read back.
   * - DR-11
     - With 80 ps of skew inside the tile, the top keeps too little of the
       100 ps across the hierarchy.
     - medium
     - The tile is planned at 50 ps of skew and the top at 50 ps including
       corner tracking.
     - The project's clock scripts at SS and FF on the routed top
       (``make checks-clock``, ``make top-clock``): 69 ps at SS and 46 ps at
       FF across the hierarchy in run top_09_clock_trunk, with the tile's
       flops within 42 ps (tile_09_trunk_tree).
   * - DR-12
     - A stage filled to 750 ps misses 889 ps once derate, skew, setup and
       uncertainty are added.
     - medium
     - About 650 ps of logic a stage.
     - Placed timing at SS within 5% of the period: runs tile_03_placed
       (-14.7 ps) and top_05_placed (-0.8 ps after placement repair).
   * - DR-13
     - A saturating 12-bit residual gives other codes than the full
       residual after a run of saturated targets.
     - medium
     - An 18-bit signed residual without saturation, cleared at every
       refresh.
     - Bench run ``banks``: a run of targets held at 4095, then a drop, with
       cases chosen so that a saturating residual gives other codes.
   * - DR-14
     - Loading all 24,576 coordinates takes about 3 ms of simulated time,
       too long for every run.
     - medium
     - An elements-per-refresh register. Only the workload run loads every
       word.
     - Bench run times recorded by sign-off (``rtl_simulation_s``, about
       26 s for all seven runs).
   * - R-1
     - Triggers at the full refresh rate keep a sweep start always pending,
       so a beam commit never reaches the tiles.
     - high
     - A COEF or SWAP waiting when a sweep starts blocks the next sweep
       start until its FENCE has returned.
     - Bench run ``banks``: commits and an update under full-rate triggers
       take effect within two refreshes.
   * - R-2
     - A coordinate read during back-to-back refreshes never finds a free
       SRAM cycle and hangs the port.
     - high
     - The one-cycle delay of a held sweep applies to any pending
       coordinate access, read or write.
     - Bench run ``access``: coordinate reads and writes under back-to-back
       refreshes finish within one sweep.
   * - R-3
     - A reset of one domain repeats an SRAM write at the pointer that was
       already incremented, or writes cleared data.
     - high
     - Either reset invalidates the pointer and the staged halves. Data
       accesses without them are acknowledged, dropped and flagged in
       ``STATUS.ERROR``.
     - Bench run ``resets``: ``rst_n`` and ``cfg_rst_n`` swept across a
       ``COORD_HI`` write, checking that a replay is dropped with
       ``STATUS.ERROR``.
   * - R-4
     - The cascade output budget counted from the mean register arrival
       hides the tile's own clock latency.
     - medium
     - ``casc_out_*`` is constrained at 578 ps from the tile's ``clk`` pin,
       so the tile's insertion delay comes out of the output side.
     - The tile's configuration holds ``casc_out_*`` at 578 ps against the
       ``clk`` pin; its timing after the clock tree is in run
       tile_04_clock_tree.
   * - R-5
     - A commit that waits can send ``beta`` of a later beam with ``kx``
       and ``ky`` of the committed one.
     - medium
     - A commit copies the coefficients into a holding set, and a further
       commit is not acknowledged until that set has been sent.
     - Bench run ``banks``: a ``BETA`` write after a commit never reaches
       the tiles before its own commit.
   * - R-6
     - The plan named both a toggle and a four-phase crossing. A toggle
       replays the last access after a reset of one domain.
     - medium
     - The crossing is four-phase in every document and in the RTL.
     - Bench run ``resets``: the port stays idle through either reset after
       an odd number of accesses; ``make formal``.
