Design review
=============

The plan was reviewed against the requirements before design work began,
by reviewers who had no part in writing it. They worked concrete cases
through it and reported each fault with a case that fails. Rows R1 to R14
are those findings. Rows S1 to S3 are later cases on block closing, entry
reuse and the NCO phase, settled in the specification. Rows S4 to S8 were
found by reading the RTL, the interface and the sign-off records after the
first release, and each was fixed with a run that failed before the fix.
Rows S9 to S12 came after release 1.0. S9 is fixed by ECO 1 in release
1.1, S10 and S11 are checks that release 1.0 passes, and S12 corrects the
model against the specification. Rows S13 to S18 are faults in the
specification's section Release 2.0 power plan, found by reading it
against the requirements and the RTL before the RTL changed, and the
section is corrected for each.
Rows C1 to C5 are faults in a first proposal for the compact derivative,
found by reading it against the requirements, the floorplan and the flow,
and rows N1 to N4 were found by a reviewer with no part in it, who worked
the specification's section Compact derivative through by arithmetic and
on the compact floorplan's databases before the first compact placement.
The section and the flow are corrected for each.
Rows D1 and D2 are faults in a first proposal for spare cells and
decoupling, found in trial runs of its steps on release 2.1's databases,
and rows D3 to D8 were found by a reviewer with no part in it, who worked
the specification's section Spare cells and decoupling through by
arithmetic and on release 2.1's databases before the first placement of
release 2.2. The section and the flow are corrected for each.
Rows T1 to T3 are cases found in the speed grade's trial and its first
runs, and rows F1 to F10 were found by a reviewer with no part in it, who
worked the specification's section Speed grade through against the speed
grade's requirements before the speed grade was signed off. The section
and the interface are corrected for each, and the own checks for T3 and
F7. Rows E1 to E9 were found by a reviewer with no part in it, who worked
the specification's section ECO 2 through on release 3.0's routed speed
grade and a trial of the ECO before its sign-off; the section, the stage,
the bench patch and the configuration are corrected for each. Row X1 is
the four-state assertion of the FFT, and row V1 the speed grade's views
check, both traced in release 3.1. Rows A1 to A4 are the faults that
release 4 repairs, found after release 3.1's sign-off, and rows B1 to B9
were found by a reviewer with no part in the repairs, who worked the
changed rules of their first version through the specification and the
interface. The RTL, the model, the documents and the bench are corrected
for each, or the row gives the reason for none.

Testbench runs are named by their ``+test=`` plusarg. "Covered by" means
that the named test or run checks the case in full.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - The replica banks were never cleared. Block 0 added its bins to
       unwritten words, and block 2 without replicas subtracted block 0's
       sum. The first window after reset read the unwritten older half of
       the overlap RAM.
     - high
     - Each bank has an empty flag, set when INV has read it. The first
       REP into an empty bank writes without adding, and INV of a block
       without replicas reads zero. The first window after a core reset
       waits for 256 samples.
     - Covered by the banks run and the core_reset run.
   * - R2
     - With segments ordered by entry (entry 0 for blocks 10 to 12, then
       entry 1), segment (0, 12) needs bank A, which holds block 10 until
       INV(10), which waits for segment (1, 10) queued behind it. The
       block deadlocks.
     - high
     - Block-major segment order is an upstream rule of the interface,
       and a waiting segment of a later block closes the open block.
     - Covered by the ordering run.
   * - R3
     - Keeping window samples 128 to 255 meets the wrap of the circular
       delay. At half a sample of delay the residual at sample 255 is
       about −12 dB.
     - medium
     - Samples 64 to 191 are kept and 64 are discarded at each end, which
       gives −43 dB at half a sample. Sample 64 leaves the inverse pass at
       position 2, so the latency is unchanged.
     - Covered by the residual study (``model/residual_study.py``) and the
       span run at t = 64.
   * - R4
     - A pause in a replica segment stalls the whole engine. Block b's
       drain freezes behind REP(b + 1), the framer's skid fills, and a
       segment that never ends holds the block until reset.
     - high
     - Segments must arrive without pauses. A pause stalls the pass with
       exact data but voids the throughput and latency figures. A pause
       longer than ``PAUSE_LIMIT`` completes the pass with zeros, drops
       the rest of the segment, retires the entry and is counted.
     - Covered by the pause run.
   * - R5
     - The kit's RAM models OR each write into the old word and drive X
       when not enabled. A bank word holding 5 and updated to 8 stores 13,
       and table reloads merge.
     - medium
     - The project models all six macro types itself, which
       overwrite and give read data only in the cycle after a read. The
       sign-off configuration names them.
     - Covered by the tables run.
   * - R6
     - Nothing checked that a bank was free. With ``out_tready`` low,
       INV(b + 2) overwrote block b's unsent samples, and a late segment of
       block b landed after RX(b + 2) and REP(b + 2) had reused its banks.
     - high
     - RX(b) and the first REP(b) wait until INV(b − 2) has read the banks,
       and INV(b) waits until block b − 2's last cleaned sample has left.
       A segment after its block's close meets a retired entry and is
       dropped. A close at the completion of window b + 2, first added for
       this case, was later removed (S1).
     - Covered by the banks run and the ordering run.
   * - R7
     - With only the entry number in TUSER, a lost segment or a segment
       ahead of its descriptor shifts each later segment of that packet by
       one block.
     - high
     - No block tag is added, because it would change the customer's
       interface. The upstream rules are documented, a detected miss
       retires the entry and drops its later segments, and each such event
       is counted.
     - Covered by the ordering run.
   * - R8
     - A configuration reset during a waiting table write let the core
       acknowledge the stale access later, so the next access was
       acknowledged unwritten or written in a wrong cycle.
     - medium
     - The core captures an access when it sees the request and drops it
       unacknowledged if the request falls first. After a configuration
       reset the master waits for the acknowledge to be low.
     - Covered by the cfg_reset run and the core_reset run.
   * - R9
     - A bank column of 84 + 42 = 126 um in a core about 130 um high leaves
       a row band of 4 to 7 um, under the 14 um rule.
     - medium
     - Replica banks lie flush with the north edge and received banks
       flush with the south edge, with a hard placement blockage between.
     - Checked by the floorplan check script and by the sign-off
       placement check.
   * - R10
     - At 15 and 16 entries the ramp reads the delay table 255 + P cycles
       after its pass was granted, so a write timed by an RX or INV grant
       meets a ramp read and corrupts one bin.
     - medium
     - A delay-table write waits for a cycle with no replica bin at the
       ramp input, and a quarter-wave write for a cycle in which the
       rotator reads nothing.
     - Covered by the tables run.
   * - R11
     - The locked ceiling of 100,000 cells lets synthesis hold three times
       the 50,000-cell estimate.
     - medium
     - No change. 50,000 is the customer's estimate, not a limit. The cell
       count is reported against it, and ``REPLICA_ENTRIES`` is set to
       come nearest to it.
     - Recorded with the first synthesis cell count in runs/.
   * - R12
     - At 16 entries block b's latency depends on REP(b + 1, 0) arriving
       without a pause.
     - low
     - No change beyond R4. 14 entries are planned, and more stand only if
       the workload and latency runs show them.
     - Covered by the workload run and the latency run at the chosen
       entry count.
   * - R13
     - An RVT clock tree gives about 380 ps of insertion against the
       planned 300 ps.
     - low
     - LVT clock buffers and an insertion target of 350 ps.
     - Measured in the clock tree report in runs/.
   * - R14
     - The south pin count was given as 105.
     - low
     - Corrected to 104.
     - Set by the pin placement script.
   * - S1
     - During a burst on ``rx_``, a close at the completion of window
       b + 2 would close block b early and retire replicas that are on
       time.
     - high
     - There is no window rule. A block closes only when each entry of its
       set has delivered, when the segment waiting on ``rep_`` belongs to
       a later block, or at ``BLOCK_TIMEOUT`` (9,216 core cycles by default)
       counted from its RX grant.
       Until then ``rx_tready`` holds back further samples.
     - Covered by the burst run.
   * - S2
     - A reused entry loses the first block of its new packet when the new
       descriptor waits behind the old packet's last segment until after
       the new block's RX grant.
     - medium
     - Upstream rules: descriptors come in order of first block, and an
       entry is reused only for a packet whose first block is at least
       three after the previous packet's last block. Blocks close in
       order, so the old entry is free before RX of the new first block.
     - Covered by the burst run, which reuses an entry at last + 3.
   * - S3
     - A late packet's NCO phase could lose the blocks whose segments were
       dropped.
     - medium
     - The stored phase advances by 128 samples' worth for each segment of
       the entry, used or dropped, so the phase for block b is always
       phase0 + (b − first) · 128 · D.
     - Covered by the span run, which checks the residual against an
       independently generated signal as well as bit-exactness.
   * - S4
     - Lowering ``BLOCK_TIMEOUT`` or ``PAUSE_LIMIT`` below the count of an
       open block or a running pause delayed the close or the abort by up
       to 65,536 cycles, because both compared for equality.
     - medium
     - Both compare for greater or equal, so the close or the abort comes
       within a few cycles of the write.
     - Covered by the pause run, which writes 4,000 to ``BLOCK_TIMEOUT``
       after 5,000 cycles of an open block, and 100 to ``PAUSE_LIMIT``
       after 300 cycles of a gap.
   * - S5
     - ``RETIRED`` counted a pause abort in an entry's last segment, where
       nothing is retired.
     - low
     - Only a pause that retires its entry counts in ``RETIRED``.
     - Covered by the pause run, which reads all eight counters after
       such a pause.
   * - S6
     - The interface stated rules that the RTL does not follow: a ready
       that falls with valid, one cleaned sample in two cycles without
       exception, the ``cfg_ack`` edge after a configuration reset, and
       one pause boundary for every gap.
     - medium
     - The interface states what the RTL does, in each case the more exact
       rule, and the timing of the pass grants at the ports.
     - The port monitors check every stated port rule in every run, and
       the pause run checks each pause and timeout boundary one cycle
       either side.
   * - S7
     - The sign-off's full-load power of 96.3 mW and the project's 56.3 mW
       disagreed, and the idle share rested on the smaller one.
     - medium
     - The 40 mW are SRAM clock power from the kit's views, which the
       sign-off counts on top of the 3 mW per SRAM. Both windows are now
       measured by the sign-off command.
     - ``make check-power`` on runs power-full and power-idle, and on
       release-4.
   * - S8
     - The floorplan sized the core from whatever netlist it read, so any
       change after the freeze moved the outline.
     - medium
     - The outline is fixed at 476 rows by 3,332 sites.
     - ``make check-floorplan`` and its taller-outline case.
   * - S9
     - A block times out while a pause holds the segment of one of its
       entries for the block before, and the pause then ends that segment.
       Release 1.0 retires the entry at the timeout and again at the end of
       the pause, so ``RETIRED`` counts it twice. When a new descriptor
       takes the entry between the two, the second retire frees the new
       packet's entry and its segments are dropped. A close and a pause
       that retire one entry in the same cycle count it twice as well.
     - high
     - ECO 1 (release 1.1). The pass is released once its entry is free
       for a cycle, a pause retires only a valid entry of an unreleased
       pass, and the close count leaves out the entry that the pause
       retires in the same cycle. The model already counted and freed per
       packet.
     - The pause run, with the timeout 300 cycles and 1 cycle before the
       end of the pause, in the same cycle, and with a new descriptor
       between the two (patch ``eco/retire_once_tests.patch``, which
       release 1.0 fails).
   * - S10
     - No run filled the intake's four waiting segments, so a fifth
       segment was never seen to wait.
     - low
     - None needed: release 1.0 holds the fifth segment until the pass of
       the second one starts, as ``doc/interface.rst`` states.
     - The ordering run, six one-beat segments for one block.
   * - S11
     - The skid depth of ``rx_`` was checked only where a run reads STATUS
       in a long stall.
     - low
     - None needed: release 1.0 stops ``rx_`` at exactly 128b + 272
       samples.
     - The port monitors check the depth at the start of every ``rx_``
       stall, and the latency run ends with a short one.
   * - S12
     - The model, which is the testbench's reference, closed a block only
       when every entry of its set had delivered, an entry that a pause
       retired after the set was fixed included. Such a block waited for
       its timeout in the model and closed at once in the RTL. The model
       also took an entry as delivered at the end of its segment rather
       than at its REP grant, so a timeout during the pass retired it, and
       it did not close another open block that a retire had left with
       nothing to wait for.
     - medium
     - The model closes a block once every entry of its set that still
       holds its packet has had its pass granted, and looks at every open
       block again after each retire. Release 1.0 and release 1.1 already
       close, retire and count as the specification states.
     - The pause run: a pause that retires an entry of the next block,
       beside another entry and alone, with a new descriptor for the
       entry afterwards, a timeout during a pass, and a timeout that
       retires the only entry of the next block. The previous model fails
       each of them.
   * - S13
     - M1 drove each single-port SRAM clock pin (about 27 fF with its wire)
       straight from the x1 cell of ``clock_gate``, because the clock tree
       stage joins a macro pin directly to a driver that is not a buffer.
       At SS that gives about 190 ps and a transition near 385 ps, over the
       sign-off slew limit of 320 ps and the macros' 227 ps, against the
       22 ps planned. Hold into the macros at FF fell to about −41 to
       −26 ps on some 480 input pins, and the received banks' read slack to
       about 90 ps.
     - high
     - Each single-port wrapper has a gate wrapper of its own,
       ``sram_clock_gate`` (ICGx8DC_ASAP7_75t_L), placed at the macro's
       clock pin, with its clock pin a sink of the unit's register tree.
       By the kit's Liberty it gives 32 to 36 ps and a 43 ps transition at
       SS, so the macro clock arrives about 32 to 41 ps later than in
       release 1.1 (17 to 21 ps at FF). Estimated hold at FF is 1.4 ps or
       more and read slack at SS 208 ps or more, on the typical-only SRAM
       views.
     - The placed and routed timing of every SRAM clock pin and its input
       and read paths at SS and FF, in release 2.0's record, and the
       sign-off's slew and hold checks.
   * - S14
     - Once M1 stops the clock edges without a read, the macro models no
       longer make their read data unknown in those cycles. A consumer
       that takes ``rd_out`` a cycle late, after an engine stall between
       read and use, then passes the testbench, although the claim that
       the function is unchanged rests on that rule and M2 regates
       ``store.engine_hold`` in the same release.
     - high
     - Assertions in the RTL, on each unit's clock ahead of the SRAM gate.
       Each single-port wrapper asserts that the gate's enable and the
       macro's chip and write enables are its own ``enable`` and
       ``write``. The input framer, the received store, the replica
       accumulator and the subtractor assert that read data is taken only
       on the edge right after a read of its macro. A testbench checker
       can't bind into the design under the sign-off, a core-clock rule
       fails the correct RTL, and the netlists keep no unit clock at the
       macros, so the netlists are covered by the equivalence check.
     - Every testbench run on the RTL, with the assertions. The sign-off
       configuration's faults fail the testbench through them:
       ``tests/cases/sram_stale_read.patch``, a wrapper that skips a read
       of the word its macro still holds, and one late or unread take in
       each of the four consumers.
   * - S15
     - ``subtractor.feed_data`` and ``scheduler.rx_feed`` load zero in every
       engine cycle without data, so a gate on their load condition saves
       nothing. A gate on ``operands_valid`` or ``rx_pending`` misses the
       load that clears them, and the stale value is ORed into every later
       FFT input sample.
     - high
     - Both stay ungated and out of M2's saving, which loses 0.06 mW.
     - Covered by the workload and ordering runs, bit-exact.
   * - S16
     - The accumulator's pair registers load on ``bin_odd``, one cycle
       before ``pair_valid``. Gated on ``pair_valid`` they capture a cycle
       late, and ``write_sum`` is wrong from the first pair of the second
       REP pass.
     - high
     - One gate on each actual load condition, ``bin_even`` for
       ``lower_bin`` and ``bin_odd`` for the pair registers.
     - Covered by the workload run, bit-exact.
   * - S17
     - An entry gate on ``load_select`` and the pass misses the retire
       (``free_now``), the reset and the late-segment advance. After a
       timeout retire ``entry_valid`` stays set, the entry never frees and
       the descriptor port stalls. After a core reset in mid-traffic the
       entry stays valid and the idle gate stays open. After a late drop
       the phase is short by 128 D.
     - high
     - Each entry gate opens on every load of the entry
       (``entry_written``: descriptor load, pass advance, late-segment
       advance, retire or free, and drain count update) and while reset is
       asserted.
     - Covered by the pause, ordering and core_reset runs and
       ``make check-idle``.
   * - S18
     - The plan counted about 2,600 hold multiplexers that the M2 gates
       replace. The one skid-buffer gate leaves the 512 write selects of
       the buffer's words, and entry fields that load on fewer events than
       their entry's gate keep theirs, so at most about 1,400 go, and the
       hold buffers of S13 take part of the rest.
     - low
     - Recounted at about 700 to 1,050 cells fewer (estimate). Cells are a
       figure of the release, not a target.
     - The synthesis and placed cell counts in release 2.0's record.
   * - C1
     - A replica bank (84 um) stacked on a received bank (42 um) in one
       column needs 126 um, and the compact core is 121.5 um high. The
       banks can't be turned, because their pins are on M4 along one side.
     - high
     - The received banks leave the replica columns and form a column of
       their own, pins west, whose back abuts replica bank A's back. The
       replica pair keeps its 30 um channel on the east edge
       (specification, Compact macro placement).
     - The compact floorplan stage and ``make CONFIG=compact
       check-floorplan``, which checks each macro against the outline
       file, abutting macros back to back and every row band; the placed
       layout picture.
   * - C2
     - Spreading the three FFT delays evenly between the quarter-wave
       table and the bank column, as in the standard floorplan, leaves
       gaps under the 18 um that tapped rows need (16.35 um in the first
       proposal, 11.4 um with the compact received column).
     - high
     - The 32-deep delay moves above the received column and abuts replica
       bank A back to back. The other two keep 28.86 and 28.64 um gaps.
       The floorplan script hard-blocks every band under 14 um between
       stacked macros by query. The compact block has one such band, the
       received column's 4.5 um (75.4 um²), counted in the row area.
     - ``make CONFIG=compact check-floorplan`` (no open band under 14 um)
       and the row-area table in the specification.
   * - C3
     - At 65% starting utilization the rows would be 63.5% full at the
       first placement and about 68.5% at the end, above the placement
       density of 0.62.
     - high
     - The outline is set at 60% (core 170.100 × 121.500 um). The rows are
       54.6% full after the scan swap (measured), about 56% at placement
       and 59% at the end. The compact density is 0.71, 12 points above
       the final fill as in the standard block, and the floorplan check
       judges row fill against each outline's density.
     - Row fill at placement and at the end in release 2.1's record;
       ``make CONFIG=compact check-floorplan``.
   * - C4
     - The sign-off's bump sources were fixed coordinates of the standard
       die. On the compact die some would lie outside the core or off the
       straps, and the same power on a smaller core raises the drop.
     - medium
     - Each outline file lists its bumps, and ``make supply-sources``
       writes each configuration's sources on its own M9 straps. The
       compact bumps are centred on the compact die. The floorplan check
       finds every source point on a strap of its net and fails when the
       committed sources differ from the outline. The integration notes
       give each outline's share of the 3%.
     - The compact sign-off's IR check; ``make check-supply`` and the
       floorplan check's supply case in CI.
   * - C5
     - The outline was written in the floorplan script, the floorplan
       check, the check's bad-input case and the limits file, so a second
       outline would have to be kept equal in four places.
     - medium
     - Each configuration's outline, macro placement, grid straps, bumps
       and density are in one outline file that the floorplan, grid and
       placement scripts, the floorplan check and the supply generator
       read. The locked limits keep each die-area goal.
     - ``make check-floorplan-case`` for both outlines in CI: a turned
       macro, a taller outline and sources off the straps each fail.
   * - N1
     - The integration notes described only the standard die (strap
       formula, IR share, clock insertion), and the compact block's IR
       check used bumps centred on its own die. A chip that places the
       block at another phase of its 40 um bump grid can leave the north
       edge, where the worst drop lies, without a bump row.
     - medium
     - The integration notes give the compact outline's straps, bump
       points, IR share and clock arrival, and state that each instance
       must sit on the chip's bump grid at the phase that puts its bumps
       at the listed points, or have its drop analysed again at that
       phase.
     - The compact sign-off's IR check; doc/integration.rst, section
       Compact derivative.
   * - N2
     - In the first compact placement the received column abutted replica
       bank A over the whole core height, so with the 32-deep delay above
       it the bank complex was a wall of 37.4 um with no rows through it.
       The standard placement had 6,053 um² of cells west of its wall, and
       the compact west side had 7,784 um² of free rows, which the
       density of 0.71 would overfill by about 500 um².
     - medium
     - The received column moved to the north edge, 33 um above the
       south edge, which leaves a passage of rows under it into the rows
       below the replica banks. The 64-deep and 32-deep delays abut back
       to back on the north edge. The specification gives the free rows
       on each side of the wall, and the floorplan check judges the fill
       on each side against the density.
     - ``make CONFIG=compact check-floorplan`` at placement; row fill on
       each side in release 2.1's record.
   * - N3
     - The specification quoted 167 to 436 ps of slack for the received
       banks' paths. Those are replica bank B's input setup and replica
       bank A's read slack. It also left out the received banks' inputs,
       which cross the column as well.
     - low
     - Corrected to the received banks' 235.2 to 279.0 ps of input setup
       and 341.4 to 343.4 ps of read slack, in both directions.
     - The SRAM pin table of release 2.1's record.
   * - N4
     - The specification said that west pins have 0.71 um each and pass
       over the quarter-wave table. The pin placer packs them, so they
       lie below the table, some two M6 tracks apart.
     - low
     - The pins are described as placed, and the figure per pin is given
       as room, not spacing.
     - The compact floorplan stage's pin report and the floorplan check.
   * - D1
     - The first rule added a cluster where a lattice square's row fill
       reached 1.25 times, then 1.3 times, the block's mean. The compact
       rows are fuller throughout, so at 1.3 the threshold was 71.5% and
       no compact square reached it: the densest logic got no extra
       cluster.
     - medium
     - The squares are ranked by fill and the fullest 10% get a cluster,
       which gives each outline its share.
     - The placement step's report of dense clusters on each outline.
   * - D2
     - The decaps beside the SRAM clock pins and the clock drivers went in
       first, and the drop-map insertion then stopped with DPL-0054,
       because the tool takes any placed cell of the decaps' class as a
       filler.
     - high
     - The first two passes take their sites, which are held by placement
       blockages while the drop-map pass runs and filled after it.
     - The decap stage of every build.
   * - D3
     - With clusters 8 um wide and 2 um of clearance, none fitted in the
       8 um of free rows between the quarter-wave table's halo and the FFT
       delay's halo, and the reach pass skipped such points silently. Row
       points at 10.37, 128.38 um (standard) and 10.37, 113.27 um
       (compact) were 40.2 and 38.6 um from a spare clock gate, against a
       reach of 20 um.
     - high
     - Clusters are two rows of about 3 um in a box 4 um wide with 1 um of
       clearance, the reach pass searches 12 um on a 0.5 um grid and
       counts the points it can't cover, and reach is measured to each
       kind's own cell. The farthest points are now 18.4 and 19.6 um.
     - The floorplan check's reach rule, and its case that removes the
       spares in a square of 48 um.
   * - D4
     - The post-route repair stage calls ``remove_fillers`` when
       extraction shows a miss, which takes out every decap, because the
       kit marks them as fillers, and then fills with plain fillers: the
       block would end with no decap and no report. The first pass also
       put SRAM decaps into the halos kept for hold buffers.
     - high
     - Decaps are locked, which filler removal skips, the repair stage
       fails if the decap count changes, and no decap goes into a halo.
     - A trial that placed decaps, fillers and removed the fillers kept
       all 7,402 and 7,772 decaps.
   * - D5
     - ``write_verilog`` left decaps in ``6_final.v``, and the kit's cell
       models that the gate-level runs read have no decap module.
     - medium
     - The final and view netlists leave out ``DECAP*`` with the fillers
       and taps.
     - The latency, scan and power runs on ``6_final.v``.
   * - D6
     - The metal-only procedure kept ``base_layers`` with
       ``except = ["spare_*"]``. base_layers compares cells and places,
       not connections, so the exception was not needed for a rewired
       spare, and it would have passed a resized or moved one.
     - medium
     - The exception is dropped.
     - Not run: the procedure waits for a fault.
   * - D7
     - The decap leakage was given as 9.6 pA per pF, and the checks table
       said that it is added to the power figures, which no check does.
     - low
     - 9.6 pA per fF, 0.07 uW for 12 pF, left out of the power figures.
     - ``flow/decap_cells.toml``.
   * - D8
     - The checks table said that the fanout check counts tie nets. It
       counts register outputs only.
     - low
     - The row says so; the floorplan check holds each tie to 14 inputs.
     - The floorplan check's tie rule.

   * - T1
     - The router's own timer read the speed grade's final database at
       −1.8 ps, at two paths of ``fft.twiddle3.multiplier``, with
       ``scan_en`` held low, and at +11.9 ps with it free, as the repair
       stages judge setup. The fault suspected was that the flow repaired
       setup in a state that no mode times.
     - low
     - A change that repaired setup with ``scan_en`` held low and a 10 ps
       margin after the tree was tried and taken back: the sign-off, which
       holds ``scan_en`` low, reads the same path at +16.0 ps and the
       database at +15.6 ps, the change gained nothing there, and it cost
       the standard block 7.2 ps of setup. The flow stays release 2.2's.
     - Runs fast-trial (+15.6 ps), fast-1 (+14.8 ps) and rel30-s
       (+16.1 ps against release 2.2's +23.3 ps).
   * - T2
     - At 813.8 ps the bench's latency run hangs after its latency figure.
       Table loading is timed on ``cfg_clk``, so the second phase starts
       after window 15 instead of 14 and waits for block 16, whose samples
       the run never queues.
     - low
     - Each phase of the latency run queues the received samples it
       needs (release 3.1's ECO bench, the bench itself from release 4.0);
       at 904 ps its stimulus is unchanged.
     - The speed grade's sign-off runs the bench at 813.8 ps, latency 807
       cycles.
   * - T3
     - The idle check failed on the speed grade: the bench prints the idle
       window's edges in whole ns, the end rounded up at 813.8 ps, and the
       run that writes the activity stopped at its last clock edge, so the
       activity covered 2,034,857 ps of a window of 2,035,000 ps.
     - low
     - The check takes a run that ends up to half a ns before the printed
       end, and says so.
     - ``make CONFIG=fast check-idle``.
   * - F1
     - ``BLOCK_TIMEOUT`` (9,216) and ``PAUSE_LIMIT`` (64) count cycles. At
       40 cycles per sample, 9,216 cycles are 1.8 block periods (7.50 us
       against 8.33 us), so a segment that arrives 9,728 cycles after its
       RX grant is used in the standard block and retired in the speed
       grade.
     - medium
     - Release 3.0: the RTL is shared, so the reset values stayed, and the
       interface gave the values to write. Release 3.1: ECO 2 gives the
       speed grade the reset values 10,240 and 71 as a metal-only change
       (specification, section ECO 2).
     - The ECO bench's latency run with ``+reset_values`` at 40 cycles per
       sample fails on release 3.0's RTL and routed speed grade and passes
       on the ECO's RTL and routed netlist (the ECO 2 record).
   * - F2
     - The section gave no hold figure for any corner or mode, although the
       repair's faster cells shorten hold paths.
     - medium
     - Section Speed grade, Hold, gives the repair order and margins, the
       hold buffers and the hold at SS, TT and FF.
     - Run fast-trial: hold +31.9, +20.2 and +11.3 ps, both modes.
   * - F3
     - The SLVT share was not stated, nothing in the repair caps it, and the
       added leakage was taken from ``NAND2x1`` alone, where ``SDFHx1``
       leaks 81 nW in SLVT against 1.9 nW in RVT. The section Threshold
       voltage implies about 1.0 mW more at the ceiling, not 0.34 mW.
     - medium
     - The section gives the measured SLVT share (9.5% against 7.8%), the
       leakage added (0.06 mW) and the ceiling's 1.0 mW, and says that
       only the own Vt check holds the share.
     - The Vt check on the speed grade, and the power analysis of run
       fast-trial's database.
   * - F4
     - The cost to the standard and compact blocks was given as none, but
       the repair order then proposed would have laid both out again, with
       new databases, GDS and views, and a release 2.2 chip could not take
       a metal-only fix from them.
     - medium
     - The repair order was taken back (row T1), so both blocks keep
       release 2.2's flow and layout, and the section says so.
     - The release record's before-and-after table of both blocks.
   * - F5
     - The IR drop of the speed grade was not addressed; about 7% more
       current on the same grid leaves less of the 3%.
     - low
     - The section gives the measured drop.
     - Run fast-trial: 2.18% VDD, 2.43% VSS.
   * - F6
     - The interface and the specification gave 904 ps, 36 cycles per
       sample and a block period of 4,608 cycles without saying that they
       hold for the standard clock only.
     - low
     - Each is given for the speed grade too, with the frames per block and
       the skid buffer's cover at 40 cycles per sample.
     - Read against the interface and the specification.
   * - F7
     - The design description, which every configuration shares, gives
       ``clk`` at 904 ps, so the sign-off runs the bench at 904 ps in the
       speed grade too. Only the power run, whose own ``+period_ns`` comes
       first, runs at 813.8 ps.
     - low
     - The section says so. ``make bench-period`` runs the bench at the
       configuration's period, which found T2.
     - ``make CONFIG=fast bench-period``.
   * - F8
     - Spares are as in release 2.2, but at 813.8 ps fewer paths have room
       for a fix through an RVT spare 20 um away.
     - low
     - The section says so.
     - Not run: no fault has called for the metal-only procedure.
   * - F9
     - The claim that the repair closes every class rested on a trial whose
       final database still failed by 1.8 ps.
     - low
     - The trial's database was signed off in full before the section was
       settled, and every check but the record passed.
     - Run fast-trial.
   * - F10
     - The section did not say whether CI and ``make signoff`` cover the
       speed grade.
     - low
     - Both do: CI places it, proves its placed netlist and runs its early
       sign-off, and ``make signoff`` builds and signs off all three
       configurations.
     - CI.
   * - E1
     - The reviewer found a speed grade DEF in a build folder whose sum was
       not release 3.0's (``e414e13c…``), with other placements and worst
       slacks, and concluded that make does not rebuild the released
       database, so the fixed spare names would not hold.
     - high
     - No fault in the rebuild: that folder held an earlier trial's
       database. A clean build of the release commit, and one with the
       qualified FFT assertion, give release 3.0's DEF and dateless GDS
       sums, and the ECO stage stops before any edit if the sums differ,
       so its spare names are never applied to another placement.
     - Runs eco2-trial and rel32-f: ``masks: replica_subtractor_fast def
       4d81478cee374bd1 matches the record``.
   * - E2
     - The five registers keep names whose suffixes give the released
       reset (``$_SDFFE_PP1P_`` for bit 10, ``PP0P`` for the others),
       while a synthesis of the patched RTL names them by the new reset, so
       a register-by-register proof might not match them.
     - medium
     - None needed: the proof matches registers by their RTL names.
     - The ECO's equiv (6 of 6) and rtl (7 of 7) checks, run eco2-try.
   * - E3
     - The bound of 17 rerouted nets was counted from the netlist, not
       measured, and the stage takes all of ``net2453``'s wires up,
       about 100 um, so the router might move other nets or the clock
       tree.
     - medium
     - The bound stays 17, the nets whose pins change, and the sign-off
       measures it against the released DEF together with the frozen clock
       tree.
     - The ECO's frozen and goals checks.
   * - E4
     - ``make CONFIG=fast handoff`` reads ``build/flow_fast``, so it would
       hand off release 3.0's database with the old reset values.
     - medium
     - ``make CONFIG=fast eco-handoff`` hands off the ECO's database with
       its sign-off report, and the spare list marks the spares used.
     - Release 3.1's hand-off manifest and spare list.
   * - E5
     - The timing table cited the trial, whose log held only the block's
       worst slack (−1.8 ps by the layout tool's timer) and no figures of
       the changed endpoints, and compared them with the sign-off's
       +15.6 ps.
     - low
     - The stage writes the endpoint figures before and after, in both
       modes, and the section quotes them against the same timer's block
       figure.
     - The stage's ``eco timing:`` lines.
   * - E6
     - The section said that every path gains a gate. The path from the
       reset loses the ``OR3``, the inverter and the ``AO32``, and its
       hold at FF falls from about +112 to about +65 ps.
     - low
     - The section gives the reset path on its own, and the stage times it.
     - The stage's ``from the core reset`` lines.
   * - E7
     - A write cannot be performed in the first core cycle after a reset:
       the port's state and decode registers take it at the third edge at
       the earliest, and the bench only read.
     - low
     - The section says so. A write posted while ``rst_n`` is low must land
       after the reset and leave the other register at its reset value.
     - The ECO bench's latency run with ``+reset_values``; a copy that
       holds the settings in reset four cycles longer fails it.
   * - E8
     - The inverter that ``block_timeout[10]`` no longer uses kept its
       input on a live net, so it toggled on each write, and it was not
       dont_touch, so a later repair could delete it, a base-layer change.
     - low
     - The stage ties its input on its cluster's tie net, leaves its output
       open and marks it dont_touch: it becomes a spare inverter.
     - The stage log and the hand-off's spare list.
   * - E9
     - The ECO's configuration left out the design faults that the speed
       grade's sign-off checks.
     - low
     - The ECO includes them, on its patched copy of the RTL.
     - The ECO's faults check with ``--release``.
   * - X1
     - In the four-state simulator the FFT's pass-tag assertion fired in
       the latency, ordering, span and random runs while the tag's delay,
       first and parity fields still held the unknown table entries of
       receive and inverse passes.
     - low
     - Only the assertion read them: no output port and no decision that a
       valid qualifies saw an unknown bit from 0.4 to 46.6 us, and the
       output does not change when the fields are filled with zeros or
       ones. The assertion compares with case equality; synthesis gives
       release 3.0's netlist byte for byte.
     - The four-state latency run passes; a scheduler that loads the tag a
       step early still fails it.
   * - V1
     - The speed grade's timing views read ``scan_in[2]`` to ``[4]`` up
       to 5.0 ps pessimistic in setup and 5.3 ps optimistic in hold
       against the flat block: their input buffers sit at their chains'
       first flops, 92 to 101 um from the pins, and a Liberty pin gives
       that wire as one capacitance. The views check judged only each
       port group's worst port, which hid the optimistic hold.
     - medium
     - The fix, buffers placed at their pins, changes the placement
       rules of every configuration. Release 4 lays the blocks out again
       for its RTL repairs alone, with the placement rules unchanged, so
       the fix still waits. The integration notes give the figures and a
       hold margin of 6 ps on those ports.
     - ``make CONFIG=fast views-check`` still fails; the ECO 2 record gives
       the per-port figures.
   * - A1
     - A core reset in the cycle after ``cfg_ack`` was seen high: the
       core took the acknowledged write again, ``cfg_ack`` fell with
       ``cfg_req`` high and rose a second time with no request, the next
       access took that acknowledge, and a write of ``PAUSE_LIMIT`` was
       lost in 4 of 12 trials. The core also loaded the next access's
       address and data in the edges after ``cfg_req`` fell.
     - high
     - The core side keeps ACKNOWLEDGE through a core reset while it sees
       the request, and the configuration side holds direction, address
       and data from the edge that samples a request until one period
       after it falls. The crossing reasons say why both hold through a
       reset.
     - The core_reset run's reset trials (23), which fail on release
       3.1's register port.
   * - A2
     - P1 on entry 2 retired at block 3's timeout, P2 for blocks 8 and 9
       waiting: P2 was taken at the retire, P1's late segments for blocks
       3 and 4 were used as P2's and closed blocks 6 and 7, and blocks 8
       and 9 left with a residual of up to 3,982 LSB.
     - high
     - A retire frees the entry and adds the segments that its packet
       still owes to the entry's drain count. Segments of a draining entry
       are dropped as unknown and close no block. Upstream rule 4 asks for
       a retired packet's remaining segments; where they never come the
       interface gives the loss that follows.
     - The span run's reuse case, at two window timings, and its short
       case; the pause run's reuse after a pause retire.
   * - A3
     - A lone descriptor taken with the engine idle never reached its
       entry, because the table's clock stopped with the load pending, and
       a second descriptor for the entry was then taken in its place.
     - high
     - ``table_busy`` includes the pending load. The other registers on
       the control clock were checked for pending state; none was found.
     - The tables run's two lone descriptors after the engine has
       drained.
   * - A4
     - Two blocks closed by their timeout in one cycle raised
       ``BLOCK_TIMEOUTS`` by 1.
     - low
     - The tracker counts both records. No other counter can see two
       events of its kind in one cycle.
     - The span run's two timeouts in one cycle.
   * - B1
     - A table write still waiting for its table when ``cfg_req`` falls:
       the text let it be performed later, so its acknowledge could meet
       the next request after the three-edge wait.
     - medium
     - The core drops such a write when it sees the request fall, and
       the interface now says so, so the three-edge wait holds for every
       access.
     - None in the bench; a scratch sweep of 400 early drops over register
       and table accesses saw no acknowledge after the third edge.
   * - B2
     - With a retired entry held busy up to the RX grant of its last
       block + 2 (the first version), a sender that keeps the rules sent
       the next packet's first segment before that grant. It was dropped
       as unknown, the descriptor was taken later, and every later segment
       of the packet was used one block early.
     - high
     - The hold is replaced by the drain count of row A2, and the next
       packet is taken at the retire.
     - The span run's reuse case with window b + 7 held until the next
       packet's first beat is taken, written for this case and not run on
       the first version.
   * - B3
     - The first version asked for a retired packet's remaining segments
       before a grant that no port shows, so a sender could not keep it.
     - medium
     - The clause went with the hold. Under rule 4 the remaining segments
       come before any segment of a later block, so the drain takes
       exactly them at any timing.
     - The span run's reuse cases.
   * - B4
     - A descriptor taken after the RX grants of all its blocks stays valid
       and busy until block numbers wrap, about 17 ms, and holds the
       descriptors behind it.
     - medium
     - No change. The case breaks rule 2, the behaviour is release 1.0's,
       and release 4 repairs only its four faults. Listed in the README.
     - None.
   * - B5
     - The specification's list of what opens an entry's clock gate left
       out a retire by a pause, a retire by close rule 2 and the release
       of an entry.
     - medium
     - The list names every load: descriptor, advance, retire or free,
       drain count update and reset.
     - The span and pause runs' drain cases exercise the drain updates.
   * - B6
     - A descriptor taken in cycle t reaches its entry at t + 3, so a first
       beat taken at t + 1 met a free entry and was dropped, while rule 1
       only asked for the descriptor to be sent first.
     - medium
     - Rule 1 asks for acceptance at least three cycles before the first
       beat.
     - None; the behaviour is release 1.0's.
   * - B7
     - ``RETIRED`` for an entry that two blocks closing in one cycle both
       hold was not stated.
     - low
     - The register table says it counts once. The order of an event and
       a clearing write stays free, as the table of meeting requests
       already gave.
     - None for one entry in two sets; the span run's two timeouts count
       two entries.
   * - B8
     - The gap formula read a false stall for a gap that starts before
       the REP grant and ends before the buffer is needed.
     - low
     - The formula is stated for gaps that start after the REP grant.
     - None.
   * - B9
     - Rule 2 asked for acceptance before the RX grant, and the table of
       meeting requests for three cycles before it.
     - low
     - Rule 2 gives the three cycles.
     - None.

One risk was raised without a failing case. At the 35% SLVT ceiling,
leakage at SS and 100 C would approach the idle power allowance, so the
idle limit rather than the SLVT ceiling bounds SLVT use. The idle power
figure from the workload run's idle window checks it.

Mutants without a failing run
-----------------------------

The sign-off's mutant check draws single changes to the RTL and expects a
testbench run to fail on each. Four changes survived the testbench of run
release-3. Three of them now have a check that fails on them, and the
fourth cannot change any output.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Change
     - Check or reason
   * - Table and scheduler clock enable held high
       (``pass_scheduler``)
     - ``make check-idle``, which fails when a clock or macro enable that
       the specification lists as idle is high in the workload run's idle
       window. The patch ``tests/cases/idle_control_clock_open.patch``
       makes it fail in ``make check-cases``.
   * - Received banks enabled in every cycle (``spectrum_store``)
     - ``make check-idle``, with the patch
       ``tests/cases/idle_received_bank_enabled.patch``.
   * - Register port acknowledge one core cycle late
       (``register_port``)
     - The core_reset run. A register access that waits through a core
       reset is acknowledged at a stated ``cfg_clk`` edge after the sixth
       ``clk`` edge after ``rst_n`` rises, and the run releases the reset
       so that one core cycle more moves the acknowledge by one edge. An
       access outside a reset cannot show the change, because the core
       answers about 5.4 ns after the request is taken, far from the next
       ``cfg_clk`` edge 10 ns later.
   * - FFT pass tag taken at every frame position (``fft256``)
     - No output can change, as shown below.

The FFT takes the pass tag of its input at frame position 0 and keeps it
for the frame. The changed RTL takes the tag at every engine step. The
scheduler writes the tag only on the engine step at which its schedule
position is ``LEAD`` − 1, and the FFT's frame counter advances on the same
engine steps and equals the schedule position minus ``LEAD``, which the
scheduler asserts. The tag at the FFT input therefore changes only on the
step into frame position 0. On that step both versions take the new tag.
On every other step the tag at the input equals the tag already taken, so
the changed register loads the value it holds. Both registers reset to
zero in the same cycle, so by induction they are equal in every cycle, and
so is everything downstream.

``fft256`` asserts the invariant that this rests on: at every frame
position other than 0, the tag at the input equals the tag taken. Every
testbench run checks it. A scheduler that writes the tag one step later
fails the assertion in the latency run within the first pass, and the
changed FFT passes all twelve runs. An equivalence proof of the FFT alone
against the changed one cannot hold, because its tag input is free there,
and the invariant comes from the scheduler.
