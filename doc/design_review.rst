==============================
Starogard-HPG design review
==============================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it. A second review of the plan added six cases (R-1 to R-6), and
the review of the redrawn top outline added DR-15 to DR-17. A review of the
floorplan document of that outline, given only the requirements and the
document, added F-1 to F-7. The review of the revision 2 plan (specification,
section 9) added DR-18 to DR-20. Each
finding below gives the failing case, its severity, the fix taken into the
specification and the test or run that covers it. Failing cases keep the
figures of the plan and runs that the reviews read. Where a layout run covers
a finding, the table gives the figure of run top_14_clean_eco_margin, the
top of release 1.2, and, where it differs, the run that first showed the
fix. Run top_17_rtl_mends, the top of release 1.4, ran every covering test
and check again, and the Starogard-HPG project checks, section 6, give its
results.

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
       the routed top (``make checks-cascade``), at least 87.5 ps between
       tiles and 55.3 ps from tile 11 back to the top in run
       top_14_clean_eco_margin (65.8 ps at worst in run top_09_clock_trunk).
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
       (``make checks-clock``, ``make top-clock``): 53.5 ps at SS and
       39.3 ps at FF across the hierarchy in flat timing, and 70.3 ps and
       44.2 ps by ``make top-clock``, in run top_14_clean_eco_margin, with
       the tile's flops within 40.0 ps (tile_10_cut_keepout). Run
       top_09_clock_trunk first met the limit, with 69 ps and 46 ps.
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
     - Bench run times recorded by sign-off (``rtl_simulation_s``, 71 s at
       the top and 78 s at the tile for all seven runs in run
       top_14_clean_eco_margin).
   * - DR-15
     - With the tile-stack chains running port to port, the top's 1,513
       compute flops and 81 configuration flops need a chain each, and nine
       scan ports would either mix the two clocks or put the top's flops
       back ahead of tile 0 and rewire its pins.
     - medium
     - Ten scan ports. Chain 8 holds the top's ``clk`` flops and chain 9
       its ``cfg_clk`` flops.
     - Sign-off's equiv and rtl checks on every tile pin (2,235 of 2,235
       macro inputs proved in run top_14_clean_eco_margin, first in
       top_11_ten_chains), and the scan shift simulation through all ten
       chains (``make checks-scan-top``), where chains 8 and 9 hold 1,648
       and 81 flops.
   * - DR-16
     - Driven straight from its port, each scan input of tile 0 carries the
       5% late derate of about 360 ps (SS) and 238 ps (FF) of top tree up to
       tile 0's clock pin, about 18 ps and 12 ps that the tile's
       ``scan_in`` budget does not cover. The one port-to-SI path of run
       top_09 (``scan_in[8]``) already missed hold by 16.5 ps at SS and
       19.9 ps at FF.
     - medium
     - Hold delay on the port-to-tile-0 nets in the south band, with at
       least 25 ps of margin.
     - Flat hold at SS and FF on these nets in the cascade hold report
       (``make checks-cascade``), at least 62.7 ps at FF in run
       top_14_clean_eco_margin, and sign-off slack.
   * - DR-17
     - The SRAM columns and the feed channel fill the 116.6 um west of the
       stack, so the control region and the 42 um curve SRAM sit under the
       array. The west column is then at least 542.1 um tall, more than the
       527 um that 2.5:1 gives at 210.8 um width, and 570 um exceeds the
       120,000 um2 goal.
     - low
     - The die is 542 to 568 um tall on the 2.16 um grid (2.57:1 to
       2.70:1), and the bump list follows the height.
     - Sign-off's die area goal, and the project's floorplan check of the
       aspect ratio and area (``make top-floorplan-check``, seen to fail on
       a die stretched to 604.8 um). Run top_14_clean_eco_margin is
       210.816 x 542.16 um (2.57:1, 114,296 um2).
   * - DR-18
     - The frozen table of the revision 2 ECO kept placement and listed only
       the new clock tree sinks under ``except``. The gates of
       ``access_rdata[15:0]`` that the sweep removes are start cells, and a
       removed cell fails the placement item. With the clock tree not kept,
       the ``except`` entries for the new flops matched no change, which
       fails on its own. The bound on copied cells also left out the hold
       buffers of the new flop-to-flop scan links.
     - high
     - The table keeps placement and the clock tree and excepts both the new
       registers and the swept gates, with the reason, as written from the
       edit by ``make rev2-frozen``. Copied cells and repair cells are
       bounded apart.
     - The frozen check and goals of ``signoff/hpg_top_rev2.toml`` in run
       top_16_rev2_eco.
   * - DR-19
     - The four-state reset check's bench requires ID 0x4850_4701 after
       reset, and its RTL run reads the locked RTL. It fails on the
       revision 2 netlist, and the revision 2 RTL is never simulated.
       Editing the bench in place would break the check on release 1.2.
     - medium
     - The patch covers a copy of the reset bench and of the reference
       model, and both reset checks of revision 2 run on the patched design
       with that copy.
     - ``make rev2-reset-rtl`` and the reset checks of ``make rev2-checks``
       on the patched RTL and patched synthesized netlist of run
       top_16_rev2_eco, with the bench copy that requires 0x4850_4702, and
       ``make rev2-reset-fault``, in which that copy fails on the release
       RTL.
   * - DR-20
     - A decode register for 0x007 in the style of ``hpg_regs`` is a 17th
       new register. If the ECO copied only the 16 count flops, the read
       multiplexer would read a register that the database lacks: an
       undriven input, a missing register in equivalence, or an unstitched
       flop in the chain check.
     - medium
     - New registers are found by comparing the register names of the two
       netlists. All 17 are copied, clocked, stitched onto chain 8 and
       excepted in the frozen table.
     - ``make rev2-cones`` (17 new, 16 changed, 1,717 proved unchanged),
       equivalence and structure in the sign-off of run top_16_rev2_eco,
       and the chain membership check of ``make rev2-checks``.
   * - F-1
     - The top reaches the tile clock pins at 381.9 ps (SS, run fp4), which
       leaves 213 ps of the 595 ps root-to-register limit for the tile's own
       insertion. A tile rebuilt with 214 to 350 ps meets its own target and
       breaks the top's.
     - medium
     - The floorplan document derives the 213 ps budget. The tile of run
       tile_10_cut_keepout takes 134 ps in its SS view.
     - ``make top-clock``, which adds the tile view's insertion to every
       tile pin and fails over 595 ps: 500.5 ps at SS in run
       top_14_clean_eco_margin.
   * - F-2
     - At FF after global routing, 23 SRAM inputs miss hold by up to
       17.9 ps (run fp4). The document placed each SRAM's clock driver
       beside its clock pin, where the 5 um channels hold no rows.
     - medium
     - The drivers of the three western columns sit in the feed channel and
       the document says so. Hold at the SRAM inputs is repaired after the
       clock tree with the hold buffers freed, as in run top_09.
     - Sign-off slack at FF on the routed top: every hold path, SRAM
       inputs included, meets from run top_11_ten_chains on. In run
       top_14_clean_eco_margin the worst hold slack is 10.1 ps and the curve
       SRAM's write data has 58.8 ps. Paths at an SRAM rest on a model with
       one typical view, so their figures are estimates.
   * - F-3
     - From an ideal clock at the port, the drive outputs have 417 ps and
       the tile registers launch 467 to 514 ps late, so the 445 ps budget
       fails unless the reference is stated.
     - medium
     - Port budgets count from the mean register arrival, as the locked
       limits and the document's budget table state, so the latency
       cancels.
     - Sign-off's port budget and skew checks (clocks, slack) on the routed
       top, passed in run top_14_clean_eco_margin.
   * - F-4
     - The ``cfg_clk`` latency from its north pin to the register port's
       flops in the south control region, about 530 um, was never measured
       against the 595 ps limit.
     - low
     - ``make top-clock`` judges the ``cfg_clk`` root-to-register latency
       as well.
     - ``make top-clock``: 403.6 ps at SS and 289.6 ps at FF in run
       top_14_clean_eco_margin (487.1 ps and 354.7 ps in run top_09).
   * - F-5
     - The floorplan check accepted only 2.57:1 to 2.70:1, so a die at the
       required 2.5:1 would fail it.
     - low
     - The check accepts 2.375:1 (2.5:1 less 5%) to 2.70:1.
     - ``make top-floorplan-check`` and its fault run on a die stretched to
       604.8 um.
   * - F-6
     - The curve SRAM touches the south edge and the column 0 SRAMs the west
       edge, so a block that abuts the top there may break M4 spacing to an
       SRAM pin on the boundary.
     - low
     - None in the block. The integration notes ask for a keep-out along the
       south and west edges, as for the block's own pins.
     - ``make top-boundary`` on the final database of run
       top_18_abutment_straps: the SRAM obstructions reach the south and west
       edges on M1 to M4. The integration notes, section 2, list the layers
       to keep clear at each edge. No abutting block was placed and checked.
   * - F-7
     - Text errors: a 12 nm gap between tiles that belonged to an earlier
       tile height, the register port pin span and the ``refresh_trigger``
       position.
     - low
     - Corrected in the floorplan document.
     - Not applicable.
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
       tile_04_clock_tree, and tile sign-off in run tile_10_cut_keepout
       reads +55.3 ps of output setup at SS on ``casc_out_data[22]``.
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
