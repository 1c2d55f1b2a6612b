.. ==========================================================================
.. design_review.rst   Findings of the plan reviews and their cover
.. ==========================================================================

=============
Design review
=============

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from a
reading of the plan. Each row below gives the failing case, its severity, the
fix, and the test or run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Twiddling all 24 vectors and leaving out the corrector flush put the
       update at about 2,600 cycles, over the 502-cycle overhead limit.
     - high
     - Only the six y vectors are twiddled; the errors are rotated back per
       phase and correlated in the tiles with untwiddled regressors. The
       combine is a fixed schedule (specification, section 3.2).
     - ``workload`` (FIGURE update_cycles)
   * - DR-2
     - A carrier above fs/2 reverses the sign of the quadrature error, so a
       fixed-sign trim loop runs every code to 0 or 63.
     - high
     - Programmed trim polarity (``CONTROL`` bit 1).
     - ``nyquist``; model convergence run
   * - DR-3
     - The phase advance is known only modulo one turn; a carrier 1.25 MHz
       off locks falsely, and with no carrier the estimate walks.
     - high
     - Estimate clamped to a programmed window, all steps held below a
       programmed magnitude, lock status, pull-in range stated
       (specification, section 4.1).
     - ``nocarrier``
   * - DR-4
     - The conjugate carrier leaks through the 256-sample window into the
       images, and the loop settles near -47 dBc when the carrier phase
       repeats every capture.
     - medium
     - The known kernel is removed from each y result in the tile
       (specification, section 2.3).
     - model convergence run on a repeating-phase carrier
   * - DR-5
     - The configuration FIFOs were reset one side at a time, replaying old
       writes and accepting input during reset.
     - high
     - The crossing is reset as one unit with a handshake, and both stream
       ports stay closed until every domain is out of reset
       (interface specification, section 5).
     - ``reset_compute``, ``reset_fabric``
   * - DR-6
     - The step enable was the only enable of the engine clock gates, so
       gated registers never saw the edge that their synchronous reset
       needs, and the trim outputs stayed unknown after reset.
     - high
     - Every gate's enable is the functional enable or the local reset, and
       reset is held for the synchronizer, the tree and one gated edge.
     - four-state reset simulation
   * - DR-7
     - With the carrier masked, nothing held the eight-phase mean of the
       coefficients and trims, truncating shifts drifted it, and a trim
       accumulator wrapped.
     - high
     - Steps are rounded half to even, their eight-phase sum is removed
       exactly every update, and a step that would take any lane out of
       range is held in every lane.
     - ``saturate``
   * - DR-8
     - Every top chain continued into a tile chain on ``clk``, so fabric
       registers mixed clocks in a chain and failed hold in shift.
     - medium
     - Fabric registers head their own chain segments behind a lockup
       latch, and both clocks are one 10 ns waveform in mode ``shift``.
     - scan shift simulation
   * - DR-9
     - The top's own logic was estimated at 25,000 cells against 18,000.
     - medium
     - The first synthesis corrects the size table without padding or
       cutting function.
     - first synthesis cell counts
   * - DR-10
     - A 68 um tile left too little area for multiplier logic, and the
       corrector exceeded its cell budget.
     - low
     - The tile is sized from the scan-inserted netlist at 58%.
     - tile floorplan check
   * - DR-11
     - The top grid alone could drop 3.4%, over the whole 3% limit.
     - medium
     - The limit is split 2.5% top and 0.5% tile, bumps are modelled as
       points under a 16 um pad, and M7 carries no power straps.
     - static IR drop at both levels and combined
   * - DR-12
     - The SRAM output is unknown while not read, so a stall would feed
       unknown words to the engines.
     - low
     - The feeder holds the replayed word in its own register.
     - ``stall``
   * - R2-1
     - Removing only the mean of each step leaves rounding remainders, so
       the eight-lane mean of a coefficient could wander without limit over
       hours.
     - high
     - Already handled: the remainder of the eight-lane sum is spread over
       the lanes with a rotating order, so the proposed changes sum to
       exactly zero every update and the mean stays at the committed value
       (specification, section 2.6).
     - ``saturate``; model test of the zero-sum rule
   * - R2-2
     - A compute reset of about six cycles cleared the read pointer long
       before the fabric side saw it, leaving the FIFO pointers out of step
       and replaying old commands.
     - high
     - Already handled: the crossing is reset through a handshake, so
       neither side leaves reset until both pointers are clear and each
       side has seen the other clear (interface specification, section 5.2).
     - ``axi_reset`` (six-cycle compute resets)
   * - R2-3
     - A compute reset withdrew ``m_axis_tvalid`` in mid-response and cut
       the response without ``tlast``.
     - high
     - Already handled: the offered beat is held in the fabric domain until
       accepted, and a cut response is padded and ends with an error beat
       carrying ``tlast``.
     - ``reset_compute``, ``axi_reset``
   * - R2-4
     - Input after any reset was dropped up to the next ``tlast``, so the
       first complete packet after a reset was lost.
     - high
     - Already handled: only the rest of a packet that a reset cut is
       dropped, tracked by an in-packet flag in the fabric domain that a
       compute reset does not clear.
     - ``reset_compute``, ``reset_fabric``, ``axi_reset`` (a packet in the
       first open cycle after each reset)
   * - R2-5
     - A periodic commit could fall between host writes of the lanes and
       split a host update between two commits.
     - medium
     - Already handled: host writes go to a staging copy and reach the
       active coefficients only through an explicit host commit, on one
       ``cmt_stb`` in all tiles.
     - ``host_commit``
