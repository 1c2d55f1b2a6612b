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

2. Findings on ECO 1
====================

The plan of ECO 1 (specification, section 10) was read by one reviewer who
had only the requirements, the plan and the released design, and the text
of the change in the interface specification was read once more by one
reviewer before its RTL was written. Their findings are listed below, with
the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1-1
     - The gates that the change leaves dead are swept, and the frozen
       placement check then counts each as a removed start cell.
     - high
     - The ECO stage lists the removed gates and the new registers, and the
       frozen table of the ECO's configuration excepts them by name.
     - Sign-off ``frozen`` and ``rebuilt`` on the ECO top
   * - E1-2
     - With one kind of step held by ``CONTROL`` and the other held for
       range, the lane bits could name lanes of the held kind.
     - medium
     - A lane counts only for a kind that this commit holds for range; the
       example of interface specification section 4.5 reads 0x2010.
     - ``range_mixed`` case; model test of the example
   * - E1-3
     - The 46 new flops in one chain put that segment 46 over the others,
       against the balance of section 9.9.
     - medium
     - The flops are spread over the shortest segments, which end with 193
       or 194 flops (section 10.3).
     - Scan shift through the 32 chains and the floorplan and scan check on
       the ECO layout
   * - E1-4
     - A clear on read loses the holds when a fabric reset discards the
       read's response.
     - medium
     - ``SATURATION`` is cleared by a write of 1 alone.
     - ``axi_reset`` (fabric reset during a read of 0x0007)
   * - E1-5
     - A second top bench with mutants beside the released one would take
       CI past 20 minutes.
     - medium
     - CI runs bench, coverage and mutants on the ECO's configuration in
       place of the released top's, whose RTL is frozen and bench locked.
     - CI time (README)
   * - E1-6
     - The cycle in which a hold meets a clearing write was not tied to
       anything at the ports, so a bench could not aim at it.
     - medium
     - The hold is taken at the end of cycle K + 1, and ``trim_stb`` is high
       in K + 2 (interface specification, section 4.5).
     - ``axi_reset`` read and write sweeps around ``trim_stb``
   * - E1-7
     - "A coefficient whose bit is set at that commit" also read on bits left
       by earlier commits, so a later commit's lane could be counted.
     - medium
     - The text names the coefficients that this commit holds for range.
     - ``range_coef`` accumulation, ``axi_reset``
   * - E1-8
     - "Never for a step that is held" contradicted the bits, which are all
       set for steps held for range.
     - low
     - The text names holds by ``CONTROL`` and by the magnitude threshold.
     - ``range_mixed``, ``range_host``
   * - E1-9
     - A ``SATURATION`` read in the cycle of a hold had no outcome in the
       collision table.
     - low
     - Row added: that read returns the old value, the next one the hold.
     - ``axi_reset`` read sweep
   * - E1-10
     - "No hold is lost" claimed more than a write-1-to-clear register gives:
       a later hold of the same bit between a read and its clearing write is
       cleared with it.
     - low
     - The text limits the claim to a hold in the clearing write's cycle and
       states that lanes and kinds are not paired across commits.
     - None, a statement of the text
   * - E1-11
     - The candidates were written with symbols that the register map does
       not define, and "bit 3:0" for a field.
     - low
     - The symbols of the specification, sections 2.6 and 2.7, and "bits 3:0".
     - None
