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

3. Review of the 9.0 GS/s grade's plan
======================================

The plan of the 9.0 GS/s grade (specification, section 11) was read by one
reviewer who had only the requirements, the plan and release 1.2 with its
sign-off reports, before any layout of the grade was judged. Each row below
gives the fault, a case that shows it, its severity, the proposed fix and
the test or run that would show it fixed. The last column names the run that
covers the row.

An earlier reading of the grade's plan, before section 11 was written, gave
the four findings below. Their fixes are in the grade's limits and settings.

.. list-table::
   :header-rows: 1
   :widths: 5 17 23 7 22 16 10

   * - Id
     - Fault
     - Failing case
     - Severity
     - Fix
     - Test
     - Covered by
   * - SG-1
     - The SRAM's power was taken at release 1.2's clock.
     - The limits gave each SRAM 3 mW at 1.0625 GHz. At 1.125 GHz its power
       grows with the clock to about 3.2 mW, which the power and drop
       analyses of the grade would have left out.
     - medium
     - Take each SRAM at 3.2 mW in the grade's locked limits (done).
     - Sign-off power and drop checks of the grade's top, with 3.2 mW per
       SRAM in their logs.
     - Locked limits of the grade (3.2 mW an SRAM); the grade top's sign-off drop check and the combined drop check, run record fast_03
   * - SG-2
     - The tile's area headroom in the kept outline was not checked.
     - The outline stays 82.350 um square with an 80.19 um core, and the
       synthesized netlist with scan may fill 58% of it, 3,729.6 um2.
       Release 1.2 needs 3,710.6 um2, 19 um2 under the rule, and a
       synthesis at 888 ps gave 3,738.8 um2.
     - medium
     - Hold the grade's tile to the 3,729.6 um2 rule, and start from the
       standard netlist where the grade's own synthesis exceeds it.
     - Area of the grade's synthesized tile against the rule, and sign-off
       of the tile of the grade.
     - The fast tile's floorplan check (outline_kept, start_area), run records fast_02 and fast_03
   * - SG-3
     - The power goals left no room for closure.
     - Goals scaled exactly with the clock leave nothing for the SLVT swaps,
       sizing and hold buffers that repair at 888 ps adds.
     - medium
     - Give each goal 5% more energy per sample than release 1.2 (done:
       11.95 mW for the tile and 156.0 mW for the top).
     - Sign-off power checks of the grade's tile and top at TT on the
       workload.
     - Power goals of 11.95 and 156.0 mW in the grade's configurations, met in the sign-off runs of run record fast_03
   * - SG-4
     - The period was typed into the constraints, the checks, the scan
       budgets and the bench clock.
     - 941 ps stood as a number in the constraints of both levels, the
       reset bound of mode shift, the scan port budgets of the sign-off
       configurations and the design file's clock, so parts of a grade at
       888 ps would have been timed or simulated at 941 ps.
     - high
     - Make the period a setting of the grade, read by the constraints, the
       sign-off modes, the flat checks, the hand-off and the design file
       (done).
     - Sign-off timing of the grade with a period of 0.888 ns in every mode
       of func, and the hand-off's constraints with 888 ps written in.
     - CLK_PERIOD_PS in the constraints, checks and design files; sign-off runs at 888 ps, run record fast_03

The findings of the review itself are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 17 23 7 22 16 10

   * - Id
     - Fault
     - Failing case
     - Severity
     - Fix
     - Test
     - Covered by
   * - FG-1
     - The accumulators' setup margin of 50 ps is the loss of one family of
       layouts and 10 ps, but the loss moves by more than 10 ps between
       layouts and between copies of one layout.
     - Release 1.0's layouts, repaired to 55 ps at every register, lost
       64.0 ps at SS. Release 1.2's tile loses 37.5 ps at ``addend_1[31]``
       in ``u_tile1`` and at most 28.8 ps anywhere in the other seven
       copies. A tile of the grade repaired to +50 ps that loses as release
       1.0 did fails flat by about 14 ps at ``addend_1`` and ``sum``.
     - high
     - Keep 75 ps (the release 1.0 loss and 10 ps, section 7.5) for the
       first layout of the grade, and count its 17 accumulator endpoints and
       258 more cells in the swap set. Lower the margin to 50 ps only after
       a routed tile of the grade loses less than 40 ps.
     - ``make flat-margin`` on the first routed tile of the grade at SS
       setup and FF hold, and flat timing with no failing endpoint.
     - Margins kept at 75/45 ps (specification, section 11.3); make flat-margin on the grade's layouts, run records fast_02 and fast_03
   * - FG-2
     - The SLVT swaps and the sizing act on endpoints whose hold at FF is
       already at or under the 15 ps margin of the other registers. The plan
       neither checks hold after the swaps nor counts the hold buffers that
       they will call for.
     - The engine products keep +15.1 ps of hold at FF and the corrector
       multiplies +14.7 ps (section 11.2). A faster cell shared with a short
       path to ``product_low`` takes these endpoints under 15 ps, and a hold
       buffer on their D pins adds its delay to setup paths that fail by
       14.9 ps at SS.
     - high
     - Time a trial swap of the counted cells on release 1.2's tile at
       888 ps in one timer session at SS and FF, and give the hold of the
       swapped classes beside their setup. Where hold falls under 15 ps, the
       delay goes on the short branches alone, and those buffers join the
       cell, area and power figures of sections 11.3 and 11.4.
     - Trial session at 888 ps with at least +10 ps of setup at SS and
       +15 ps of hold at FF in both classes, then the grade's tile sign-off
       timing.
     - Hold of the grade's tile at FF after repair in its sign-off run, and flat hold, run record fast_03
   * - FG-3
     - The section sizes the closure at about 15 ps, but repair must also
       keep the 10 ps margin of section 7.5, and whether the swaps recover
       that much was not timed.
     - ``b_0[1]`` to ``product_low[40]`` fails by 14.9 ps and must reach
       +10 ps on the flow's extraction. The repair must therefore gain
       about 25 ps, 2.8% of the period rather than under 2%, on paths whose
       cells are a quarter SLVT already.
     - medium
     - State 25 ps as the target of the repair, and give the gain of the
       trial swap of FG-2 on the worst path of each failing class before the
       first layout.
     - The trial session of FG-2, with the gain at SS of the worst path of
       each class.
     - Setup of the grade's tile at SS in its sign-off run, run record fast_03; no trial swap was timed
   * - FG-4
     - Useful skew on the product registers takes the same time from the
       accumulators, which the plan judges by their flat slack instead of
       their repair margin.
     - The accumulators keep +55.9 ps alone against a margin of 50 ps, so
       more than 5.9 ps of skew sends them to repair, and the 25 ps of FG-3
       would leave them at +30.9 ps. The skew also moves the arrival windows
       at the stage 2 adder, where the loss of section 7.5 arises, so the
       measured loss no longer applies.
     - medium
     - Limit the skew on the product registers to 5 ps, or leave skew out
       of the plan. A layout that uses skew is judged again with the same
       margins.
     - ``make flat-margin`` on any layout of the grade that uses skew, with
       the skew of each product register listed.
     - No useful skew (specification, section 11.3); make clock-flat on the grade's layouts, run record fast_03
   * - FG-5
     - The drop estimate scales release 1.2 by the estimated powers instead
       of the goals, and takes each SRAM at 3.2 mW, while the analysis takes
       the SRAM at its Liberty power plus the limits' macro power.
     - Release 1.2's analysis took the SRAM of lane 7, the worst point of
       VSS, at 6.03 mW (3.03 mW from Liberty and 3 mW from the limits), so
       about 6.4 mW at 888 ps. At the goals (156.0 against 141.3 mW, x1.104)
       the top's VSS reaches about 2.43%, 0.5 mV under its 2.5% and within
       the error of a linear estimate.
     - medium
     - Restate section 11.5 at the goals and with the SRAM current that the
       analysis uses, and correct the 3 mW of section 9.6. Prepare a denser
       VSS grid over the SRAM ends of the spine, with its own drop run,
       before the top of the grade is routed, for use if its drop exceeds
       2.4%.
     - Sign-off drop check of the first routed top of the grade on both
       rails, with the SRAM power read from its log.
     - Section 11.5 restated at the goals; the grade top's sign-off drop check, run record fast_03
   * - FG-6
     - The section does not say how the layouts of the grade are made or
       from which sources its top is built, yet its figures are those of
       release 1.2's databases.
     - The released top's sources lack ``SATURATION`` and the ``ID``
       revision, which exist only in ECO 1's patch, so a top built from them
       does not have release 1.2's function. A new run of the flow also
       gives a new placement, clock tree and chain order, so the 79 and 13
       failing endpoints, the swap counts and the 37.5 ps loss are not its
       figures.
     - medium
     - State that the grade's top is built by the whole flow from the
       patched copy of the sources at 888 ps, that a frozen check holds
       release 1.2's ports, pins, pin order and outline, and that the
       figures of sections 11.2 and 11.3 are estimates for the new layouts.
       Say how the 32 chains are balanced without the ECO's rule of
       section 10.3.
     - Sign-off of the grade's top with its frozen check, the bench's range
       cases on its netlist, and the scan shift simulation through the 32
       chains.
     - Introduction of section 11; the grade top's frozen check, bench and scan shift through 32 chains, run record fast_03
   * - FG-7
     - The port slacks at 888 ps of section 11.1 do not follow from release
       1.2's sign-off timing, although a port path's slack changes only by
       the change of its inside time.
     - Release 1.2's sign-off gives +60.6 ps from ``cfg_addr`` to
       ``cfg_rdata`` at SS, so +47.3 ps at 888 ps, not +17.1 ps. Likewise
       ``res_data`` goes from +185.7 to +159.2 ps (table +142.4),
       ``cor_data`` from +269.5 to +216.5 ps (+182.3) and ``trim_code``
       from +172.7 to +119.7 ps (+93.5). The register paths agree within
       0.3 ps (tile +38.3 ps to -14.7 ps, table -14.9 ps).
     - low
     - Find why the timing of run record fast_01 differs on port paths alone
       (reference pin, extraction or database), correct the table, and name
       the port group that keeps the least.
     - Sign-off timing check of release 1.2's databases at 888 ps in a
       folder of its own, whose port groups match the table within 1 ps.
     - Sign-off's timing of release 1.2 at 888 ps, run record fast_01
   * - FG-8
     - The tables of sections 11.1 and 11.2 leave out port groups, and some
       counts and sentences do not match the figures.
     - ``cfg_we`` and ``cfg_wdata`` (40%, 505 ps inside), ``scan_out``
       (50%) and the top's fabric ``scan_in[7:0]`` (88.8 ps on ``fab_clk``)
       are missing. The corrector's failing endpoints named in the text add
       up to 33, not 34. At 45% the tile loses 55% of the 53 ps (29 ps),
       not "that share". Tile hold at FF is given as +11.7 ps where release
       1.2's sign-off shows +11.2 ps (``scan_in[1]`` to ``res_data[20]``),
       though hold does not change with the period. The tile's constraints
       still give the read path 207 ps, which is 194 ps at 888 ps.
     - low
     - Add the rows, correct the count, the sentence and the hold figure,
       and give the read path's time in the constraints' comment as a share
       of the period.
     - The recomputed tables of FG-7.
     - The tables of sections 11.1 and 11.2 recomputed, run record fast_01
   * - FG-9
     - The rest of the specification is kept as it stands, but some of its
       figures hold only at 8.5 GS/s, and the interface specification still
       gives ``clk`` as 941 ps.
     - The pull-in range of section 4.1 is 105 kHz at 8.5 GS/s and about
       111 kHz at 9.0 GS/s. The latency of 12 cycles is 10.7 ns instead of
       11.3 ns, and an update of 2,521 cycles takes 2.24 us. A testbench
       written from the interface specification would clock the grade at
       941 ps.
     - low
     - List in section 11 every figure that changes with the grade, and
       give the grade's ``clk`` in the interface specification and the
       integration notes.
     - The grade's workload run under sign-off at 888 ps, reporting 12 and
       2,521 cycles, and a reading of the changed sections.
     - Section 11.7, the interface specification and the integration notes; the workload at 888 ps in the grade's bench, run record fast_03
   * - FG-10
     - The section does not say which of the project's own checks run at
       888 ps.
     - The four-state reset simulation's testbench clocks ``clk`` at
       941 ps, so for the grade it runs the reset handshake at a ratio of
       4.25 to ``fab_clk`` instead of 4.5.
     - low
     - State that the bench's reset cases, which sign-off runs at the
       grade's period, cover the handshake at the new ratio, and that the
       four-state check and the scan shift simulation keep their own clocks.
       The grade's run record says so.
     - The grade's bench log with ``reset_compute``, ``reset_fabric`` and
       ``axi_reset`` at 888 ps.
     - Section 11.8; the bench's reset cases at 888 ps in the grade top's sign-off run, run record fast_03
   * - FG-11
     - The tile's power estimate adds the leakage of the swaps alone, while
       sizing and the hold buffers of FG-2 add switched power inside a
       margin of 0.55 mW.
     - Release 1.0's margins added 4,107 cells and 0.54 mW to the tile
       (11.29 against 10.75 mW), about 0.14 mW per 1,000 cells at 888 ps,
       so some 3,900 added cells use the whole margin.
     - low
     - Bound the cells that the grade's repair may add to the tile at 3,000
       and report the added cells with each layout.
     - Power check of the grade's tile at TT on the workload, with the added
       cells in the runs table.
     - Bound of 3,000 added cells (section 11.3); tile cells and power in the grade's sign-off run, run record fast_03

The step enable, the bin and commit broadcasts, the crossings and
asynchronous inputs, the latency in cycles, the update length, the SLVT
share, the power split of the top's goal and the tile's area rule were
recomputed from the plan and release 1.2's reports and raise no finding.

4. Review of the mask base and ECO 2
====================================

The plan of the grade's mask base and of ECO 2 was read twice. A first
reading, by one reviewer with the requirements, the plan and the released
design, gave the five findings MO-1 to MO-5, whose fixes the plan took
before section 12 of the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 5 17 23 7 22 16 10

   * - Id
     - Fault
     - Failing case
     - Severity
     - Fix
     - Test
     - Covered by
   * - MO-1
     - Commits can come one cycle apart, so two-cycle strobes would merge.
     - ``CONTROL.enable`` cleared during an update and a host commit
       request in the cycle after the loop's last commit: ``cmt_stb`` high
       in two consecutive cycles, and ``a_commit_single`` fires.
     - high
     - ECO 2 spaces commits by at least four cycles (section 12.1), and a
       case sweeps the request on every top.
     - The adjacent-commit bench at offsets -1 to 4 on release 1.1, ECO 1,
       the base and ECO 2.
     - ``make adjacent-check``: offset 0 fails on the three released
       designs (listed misses), ECO 2 passes all six; ECO 2's own bench,
       run ``axi``; run record base_02
   * - MO-2
     - Patches beside ECO 1's in ``eco/`` would enter ECO 1's copy and the
       base.
     - Release 1.2 would no longer rebuild from its sources, and ECO 2
       would find its change already made.
     - high
     - Each copy takes its own patches: ``base/`` after ``eco/``, and
       ``eco2/`` after both.
     - The copies built from a clean checkout, and release 1.2's model
       tests on ECO 1's copy.
     - CI (model tests of all three copies); run record base_01
   * - MO-3
     - Holding metal 5 and above conflicts with a new register on a clock
       leaf and with rerouted nets.
     - The clock runs on M4 to M7 and the pins on M5, and the router
       rewires a touched net whole.
     - high
     - Spare flops are clocked and scan-enabled in the base, the ECO's nets
       are kept in M2 to M4 in the base and refused otherwise, and a dry
       run judges it.
     - The ECO stage's layer check, the layer comparison and the frozen
       check on the first routed base.
     - Dry run: every touched net in M1 to M4, masks M2 to M4 and V1 to
       V3, frozen passed with 18 nets rerouted (19 on the last base); run
       record base_02
   * - MO-4
     - The locked four-state reset check demands one ``trim_stb`` cycle for
       a host commit.
     - On ECO 2 it fails with "host commit gave 2 trim_stb pulses".
     - medium
     - ECO 2's copy counts strobes by their rising edge and checks their
       length.
     - The copy on ECO 2, and on a one-cycle and a three-cycle strobe.
     - ``eco2/reset_tb.patch``; ``make eco2-checks``; run record base_02
   * - MO-5
     - Spare flops with a tied clock are unclocked registers and
       unconstrained endpoints.
     - CI's placement gate fails on them.
     - medium
     - Spare flops are clocked from the tree and join the scan enable.
     - The placement gate and the spare check's clock and scan-enable
       items.
     - CI (fast tile placed); spare check on both routed levels; run record base_02

The second reading covered section 12 as written, by one reviewer who had
only the requirements, the specification and the released design, before
any layout of the base was judged. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 17 23 7 22 16 10

   * - Id
     - Fault
     - Failing case
     - Severity
     - Fix
     - Test
     - Covered by
   * - R12-1
     - The net list names nets by function alone, and the reset net and the
       commit broadcast cannot stay in M1 to M4.
     - The reset tree and the ``cmt_stb`` tree run on M5 to M7 across the
       spine, and the D net of ``cmt_stb`` used M5 on the first base.
     - high
     - The ECO's nets are found by query, with the reset and commit taps
       taken from the tree net nearest the change, and kept in M2 to M4 in
       the base before global routing. The active-high reset is the QN of
       ``u_reset.core_rst_n``.
     - The ECO stage's list of touched nets with their layers.
     - First dry run: 3 nets outside M1 to M4, refused; second: none
       (section 12.4); run record base_02
   * - R12-2
     - "Every other net held" contradicts neighbours that the router may
       move.
     - A rewired clock neighbour would change M5 to M7.
     - high
     - Neighbours may move only within the changed layers. The frozen check
       holds M5 to M9 and V4 to V8, and the goal bounds the nets rerouted.
     - The frozen check and the layer comparison.
     - 19 nets rerouted (goal 40), no layer above M4 changed; run record base_02
   * - R12-3
     - The timing section gives no figures and misses the commit broadcast
       and the path to the south port register.
     - Both source nets gain loads and are rewired.
     - high
     - Section 12.6 gives the slacks of the ECO top at both corners, and
       the flat commit strobe is timed on it.
     - Sign-off timing of the ECO top and its target checks.
     - Run record base_02
   * - R12-4
     - The hold argument for the new register is wrong, and the new scan
       hops are not considered.
     - A direct flop-to-flop scan hop has 26 ps of hold at FF with no skew.
     - high
     - The new register stands in the sequencer's cluster, and both modes
       are timed on the ECO layout; a cluster's buffers serve if a hop
       fails.
     - Hold of modes func and shift at FF on the ECO top.
     - Scan hops +79.3 and +30.6 ps at FF, top hold +17.4 ps in sign-off
       (section 12.5); run record base_02
   * - R12-5
     - Spare clusters conflict with the exclusive regions and port strips.
     - A cluster at a region's centre is moved out by legalization.
     - medium
     - Strip clusters are members of their strip's region, and so are the
       clusters of the configuration registers and the sequencer.
     - The top's floorplan check on the base and the ECO.
     - ``check-floorplan-top`` on both; run record base_02
   * - R12-6
     - The distance figures cannot be met as stated and the check has no
       limit.
     - The tile's grid leaves 11.45 um, not 11.3 um; the top's strips were
       90 um from a cluster.
     - medium
     - Reach defined and limited (12 um, 40 um), with clusters in the
       strips (section 12.3).
     - The spare check on each routed level.
     - 11.4 um and 37.9 um; run record base_02
   * - R12-7
     - Chain lengths are not stated, and the balance rule may break.
     - One flop added to a long segment.
     - medium
     - Section 12.5 states the segment lengths of the ECO top; idle spares
       are counted apart from the chains.
     - Scan checks and the scan shift through 32 chains on the ECO top.
     - ``make eco2-checks``; run record base_02
   * - R12-8
     - SRAMs block M2 to M4 in the spine, so the nearest spare may be
       unreachable.
     - A cluster across an SRAM pair from the sequencer.
     - medium
     - One cluster serves the whole change, the nearest that holds every
       kind needed (a grid cluster in the sequencer region).
     - The ECO's route without violations.
     - 0 router violations; run record base_02
   * - R12-9
     - The host-commit latency from ECO 2 is not stated.
     - A request held for spacing comes up to three cycles later.
     - medium
     - Stated in section 12.1 and the interface specification, section 4.3.
     - The adjacent-commit case on ECO 2.
     - ECO 2's strobe at S+4 for offsets 0 to 3; run record base_02
   * - R12-10
     - The pins are said to lie on M5, but the west edge has them on M4.
     - M4 changes near the west pins.
     - medium
     - Corrected in section 12.4; pins stay frozen.
     - The frozen check's pins item.
     - Frozen check of the dry run; run record base_02
   * - R12-11
     - The net count cannot be derived, and two AND3 cells need two
       clusters.
     - Four old D nets, not five.
     - medium
     - ``cmt_host`` takes an AND2 of its old D and ``cmt_stb``'s new D, so
       one cluster serves the change; the net list is the stage's.
     - The ECO stage's touched-net list and the equivalence check.
     - 13 touched nets of the base plus 6 new; rtl check of the ECO top; run record base_02
   * - R12-12
     - The patch order of ECO 2's copy is not stated.
     - ``eco2/rtl.patch`` does not apply to ECO 1's copy alone.
     - medium
     - ECO 2's copy takes ECO 1's, the base's, then its own patches
       (``flow/ical_top/eco2.mk``).
     - The copy built in CI.
     - CI
   * - R12-13
     - The spares' power is not estimated.
     - 0.7 uW a clocked spare flop.
     - medium
     - Estimated in section 12.3 and measured in sign-off.
     - Sign-off power of both levels.
     - Run record base_02
   * - R12-14
     - The share has no stated denominator.
     - 61.4 / 1.60% matches no stated area.
     - low
     - Defined in section 12.3.
     - The spare check.
     - Run record base_02
   * - R12-15
     - The mix has no delay cell.
     - Hold fixes in metal need one.
     - low
     - The design bars the platform's delay cells (``HB*xp67``) with its
       other small cells, so the clusters' buffers serve for hold, as at
       the SRAMs' inputs; section 12.3 says so. ``HB1xp67`` was added once
       and failed the tile's check of barred cells in CI.
     - The floorplan check's barred cells and the spare check's count by
       kind.
     - Run record base_02
   * - R12-16
     - ``trim_stb`` names two registers.
     - ``u_trim.trim_stb`` and ``u_south.trim_stb``.
     - low
     - Full names in section 12.
     - A reading of section 12.
     - Section 12
   * - R12-17
     - What the checks are told about the spares is not stated.
     - Equivalence and structure must accept spares without a waiver.
     - low
     - Names and the rule of each check in section 12.3.
     - Sign-off of the base levels and the ECO top.
     - Run record base_02
   * - R12-18
     - The spacing table gives no figure for a host commit after a host
       commit and lacks a row.
     - Two ``CONTROL`` writes are at least four cycles apart.
     - low
     - Figure and row added to section 12.1.
     - A reading of the sequencer and the command unit.
     - Section 12.1
   * - R12-19
     - The cluster's tie cell drives 38 inputs with no stated figure.
     - Slew, capacitance and fanout limits.
     - low
     - A tie cell has no timing arc; the net stays within the cluster and is
       held (section 12.3).
     - Sign-off's electrical check.
     - Run record base_02
   * - R12-20
     - A tool's report code is cited outside ``tools/``.
     - "FLW-0974" in section 12.3.
     - low
     - The run record is cited instead.
     - A reading of section 12.
     - Section 12.3
