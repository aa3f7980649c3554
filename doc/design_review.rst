Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked
concrete cases through it. A second set of cases was read against the plan later. Every
finding below was fixed in the specification unless the row says otherwise. The covering
test is a run of the top-level testbench (``tb/cr_top_tb.sv``, run name in the last column)
or a flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the fourth-power vector at 4r, a clean, correctly phased word sums to (-24, 0),
       the block phase sits at -1/8 turn and input (64, 64) leaves as (0, 91).
     - high
     - The vector table holds the vector at 4r + 1/2 turn, so a correctly phased word gives
       a block phase of zero.
     - ``clean``: zero offset, no noise, ``dm_data`` equals ``eq_data``
   * - R2
     - Δ is four times the phase step, so the loop settled at four times the offset and the
       unwrap slipped at every block.
     - high
     - The measured frequency is the sum of the 64 differences divided by 256.
     - ``offsets``: constant offsets across the range, ``fexp_freq`` against the model
   * - R3
     - Copy p's window belongs to block p-1, so returning estimate p to copy p rotated every
       block by its neighbor's phase.
     - high
     - The top unwraps the estimates in symbol order, returns block k to copy k and holds
       blocks 0 to 6 one cycle.
     - ``block_step``: a phase step inside each block position in turn
   * - R4
     - The 16-cycle loop was counted to the residual stage, while the derotation came after
       the delay buffer, about 30 cycles after arrival.
     - high
     - The NCO phase rotates the symbols ahead of the buffer at stage 4 to 7; only the block
       phase is applied after it. The loop delay is 13 cycles.
     - ``freq_step``: the bench measures the loop delay from the outputs
   * - R5
     - An answered ring frame left its node with a hop count of zero and was answered again by
       the next node.
     - high
     - Every node decrements every frame, so an answered frame leaves at 255.
     - ``ring``: two nodes in a row, reads and writes to each
   * - R6
     - Holding ψ when a bubble's sum reached the loop filter gave the next seven words an extra
       64·f, half a turn at f = 0x0200.
     - high
     - The NCO advances only after a valid word took its phase, and the loop filter skips a
       bubble. The word after a bubble takes its lane 0 difference from lane 63 of the last
       valid word (row E4).
     - ``bubbles``: bubbles of 1 and 20 cycles at f = 0x0100 and 0x0200
   * - R7
     - The ring bank's clock gate stayed closed during reset, ψ had no reset, and the SRAMs
       return unwritten rows after reset.
     - high
     - Every state register has a synchronous reset, reset opens the gates in front of such
       registers, and ``dm_data`` is zero whenever ``dm_valid`` is low.
     - ``reset_mid``, ``resets``; gate-level runs from random starts
   * - R8
     - Copy 0's block was judged by the wrong word's valid, and an unloaded wrap register fed
       X into the quadrant count after reset.
     - high
     - The wrap register carries its word's valid, the unwrap skips invalid blocks, S is zero
       for a bubble, and link and block-sum wrap registers are clocked in every cycle.
     - ``bubbles`` (bubble after a slip in block 7), ``reset_mid`` (first word after reset)
   * - R9
     - With an update toggle that both sides reset to zero, a reset of one domain alone
       reloaded the configuration only after an odd number of writes.
     - medium
     - The clk copies reset to the ring registers' reset values, the ring side flips the
       toggle in its first cycle out of reset, and the clk side asks for a reload after its
       own reset.
     - ``resets``: each reset alone after an even and an odd number of writes
   * - R10
     - A partition sized at 52% from the first synthesis reached 54.5% to 65.8% after scan and
       routing growth.
     - high
     - The outline is derived from ((synthesized area + scan swap) x 1.24 + SRAMs and taps)
       / 0.52 at a width of about 100 um.
     - placement and routing runs, utilization against the derivation
   * - R11
     - The IR-drop split did not close at 3 to 4 W/mm2 with the kit's bump pitch.
     - high
     - 0.8% in the copy and 2.2% in the top, bumps of each rail on a 40 um grid with a column
       over every channel, SRAMs of neighboring copies staggered.
     - sign-off drop at both levels with the bump array as sources
   * - S1
     - Wrapping each Δ around zero biases the estimate when noise carries Δ past half a turn:
       at 0.10 turn per symbol with 5 degrees of phase noise, f settled near 0.075.
     - high
     - Δ is wrapped to within half a turn of 4f, with f from the copy's ``cor_nco_freq``
       register, and the partial sums carry one more bit.
     - ``offsets`` (noisy segment near 0.1 turn per symbol); model test of the bias
   * - S2
     - A symbol of magnitude 141 rotated by 1/8 turn no longer fits 8 bits ahead of the
       buffer, and the output came out inverted or clipped.
     - high
     - I_r and Q_r keep nine bits. The eight low bits go to the SRAMs and the sixteen ninth
       bits of a copy travel in a register delay line beside them.
     - ``full_scale``
   * - S3
     - A ring reset in mid-frame left the next node out of step with the frames and wrote
       wrong registers.
     - high
     - A frame is exactly six bytes with valid high throughout and low between frames. Nodes
       act only on six-byte frames, write after the last byte, and ignore input after reset
       until valid has been low.
     - ``ring`` (short frame, ring reset in mid-frame)
   * - S4
     - The initial frequency never reached f, because f was loaded from the clk copy only in
       reset, before the reload.
     - high
     - f follows ``INIT_FREQ`` while the loop is held: for 256 cycles after a reset of the clk
       domain, which covers the reload, and while ``ENABLE`` is 0.
     - ``resets`` (``INIT_FREQ`` on ``fexp_freq`` after each reset), ``bubbles``
   * - A1
     - Forwarding S of block p-1 from a registered input to a registered output puts it one
       cycle behind the copy's own S, so the plan's links cannot align the two in one word.
     - medium
     - The forwarded sum leaves one stage after the copy's own (stages 6 and 7), and each copy
       aligns both before the window at stage 9. Every copy keeps the same stages.
     - every run through the window; ``block_step``
   * - P1
     - Released at power-up before the ring domain's first reset, ``rst_n`` let the clk side
       load random configuration (``dm_slip`` unknown at 5 edges in the four-state run).
     - medium
     - The specification orders the resets at power-up: ``rst_n`` stays low until
       ``ring_rst_n`` has been low for 4 ``ring_clk`` cycles with the clock running.
     - ``scripts/four_state.sh`` (passes); ``tests/cases/four_state_powerup_order.args``
       (the forbidden order, fails)

The ninth scan chain, the power-up order and the top's clock trunk were reviewed in the same
way after they were built. These rows are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - ``eq_valid`` enters at the middle of the north edge and reaches ``in_valid`` of copies
       0 and 7 about 430 um away. The 450 ps outside and the copy's 500 ps leave the top
       about 50 ps, and the wire needed 246 ps; ``u_slice7/in_valid`` missed by 102 ps at
       global route. Shifting the copies' clock later to rescue it costs every link from a
       copy to the column the same amount.
     - medium
     - Fixed at the cause (row L3): each lane's input register loads in every cycle, so
       ``in_valid`` reaches only one register in a copy, the copy's budget for it is 700 ps
       and the top's wire has 250 ps. The shift of the copies' clock is gone.
     - the top's routed timing (r17) and flat timing
   * - T2
     - The ``rst_n`` synchronizer's first stage is fixed beside the pin and its second stage
       is placed near the copies' reset flop in the column, so the hop between them takes
       about 600 ps and leaves the first stage about 360 ps to resolve.
     - medium
     - Both stages of each reset synchronizer are now fixed side by side beside their pin,
       with the export registers, and the second stage drives the column over a whole
       cycle.
     - the top's floorplan log; timing from the first to the second stage
   * - T3
     - The trunk balance compares the median of the top's registers with the midpoint of the
       copy view's insertion delays, while the port budgets count from the mean, and the
       copy's registers lie 231 to 279 ps behind its pin.
     - low
     - Fixed (row L2): the trunk is balanced on the mean of both sides, with the copy's mean
       register latency measured on its own extraction at each corner.
     - the tree stage's log (r17); flat timing
   * - T4
     - The balance loops assume every inserted buffer adds delay; one pass moved the copies
       earlier, and the skew loop stops at its pass limit without an error.
     - low
     - Open in part. The skew pass is gone. The balance passes measure after each buffer
       and stop inside their window, but a pass is still not undone when it overshoots.
     - the tree stage's log
   * - T5
     - The top's chain report gives the top's part of chains 0 to 7 only (about 80 flops),
       not their whole length through the copies (about 3,700).
     - low
     - Open. ``scripts/scan_shift.sh`` adds the copies' lengths and checks the total.
     - ``scripts/scan_shift.sh cr_top``
   * - T6
     - ``scan_en`` into the ring_clk flops is timed in no mode once its setup path is left
       out of the crossing bound, although a comment said hold repair needed it.
     - low
     - The comment is corrected. Both sign-off modes hold ``scan_en`` constant.
     - review only
   * - T7
     - The power-up rule did not say that the clocks must run, although both resets act
       synchronously.
     - low
     - The rule now counts the ring reset's 4 cycles with ``ring_clk`` running.
     - review only

The routed runs r07 to r10 were read in the same way, as a block owner would read them, from
their records, the constraints and the pictures. These rows are the faults shown and what
answers them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Setup at the top missed by 47.2 ps at SS (r10): ``u_slice0/est_valid`` was ORed with
       the other seven copies' ``est_valid`` across the row into the enable of
       ``u_unwrap.u_input_gate``, and a clock gate's enable has an early setup.
     - high
     - The unwrap takes the valid of the copy beside the column, and a register of it for
       copy 0. The copies are not all equal, as the finding assumed: copy 0's ``est_valid``
       is copies 1 to 7's one cycle later, because of its wrap register. The testbench
       asserts that relation in every cycle.
     - bench (16 of 16), mutants and equivalence; the top's routed timing (r17)
   * - L2
     - Hold at FF missed by 44.1 ps on 374 endpoints into the copy beside the column, and
       flat timing by -40.7 ps setup and -62.2 ps hold: on extracted wires the copies'
       registers sat 102 to 128 ps after the top's, because the trunk was balanced on
       estimates and on the midpoint of the copy view's insertion delays.
     - high
     - The copy's abstract writes its registers' mean clock arrival at each corner from its
       own extraction (250.3 ps at SS in r15), and the trunk balances the two means. The
       top's own registers are no longer stretched to the west edge (run r14's record).
       Flat timing reports the skew of each copy against the column at every corner and
       mode and fails over 30 ps. The trunk's long nets have a double-spacing rule, since
       their coupling made the copies 20 to 48 ps later extracted than estimated in r17.
       The balance times the copy pins with the RC fitted on those spaced nets' extraction,
       and brings both means to the middle of the far branch's port registers.
     - flat timing at SS, TT and FF in both modes: r17 +39.9 to +48.3 ps, r18 -32.8 ps at
       SS, r20 +0.9 to +8.8 ps at SS (its port registers and ``eq_valid`` link missed),
       r21 -0.8 to +9.9 ps at every corner, flat timing passes in all six runs
   * - L3
     - ``eq_valid`` across the row (row T1) was met by shifting the copies' clock later by
       their port slack, which cost every link from a copy to the column the same amount.
     - medium
     - ``in_valid`` now ends at one register inside the copy (budget 700 ps), the top's wire
       has 250 ps, and the shift is removed. The 450 ps input budget and the interface stay.
     - the top's routed timing (r17)
   * - L4
     - IR drop at the top: VDD 10.2% and VSS 2.45% against 2.2% (r10). The south strip had
       no VDD strap within reach of its M5 straps, so its rails were fed along M1 and M2 from
       the channels 100 um away.
     - high
     - Every strip gets an M6 strap of the rail that the M6 pitch leaves out of it, over the
       strip's own M5 straps, and the mesh is widened. The drop is derived in the
       floorplan's power section.
     - the sign-off's IR check on r17, r22 and r24 (VDD 1.88%, VSS 1.08%); the drop map of
       r24 in ``runs/cr_top_drop.png``
   * - L5
     - 23 pins over the 320 ps signal slew limit at SS (r10), on repair buffers of long strip
       nets whose extracted slew exceeded the estimate.
     - medium
     - Repair keeps 20% of the slew limit at placement and 10% after global route, on the
       fitted RC of each level, and the ECO repairs what the extraction still shows.
     - the sign-off's electrical check: passes on r17; r18 has 1 pin at 363 ps, after which
       the ECO buffers every load within 40 ps of the limit
   * - L6
     - Clock-pin slew at TT of 102.8 ps against 60 ps on 35 ``ring_clk`` flops (r10):
       placement repair buffered the ``ring_clk`` net before the tree, and the tree kept the
       buffer as a leaf.
     - medium
     - Placement repair leaves every clock net alone. After the tree, every clock net over
       50 ps of estimated slew at SS is split and repeated. ``scripts/clock_slew.sh`` reads
       the slew at every clock-tree pin at each corner and mode, and ``make signoff`` fails
       where one is over. A hop of the tree over a copy can only cross above the copy's
       obstructions, and where its routed crossing left its buffers' row, the ECO moves
       both buffers onto the crossing's row when the extracted slew at SS is within 5 ps
       of the limit.
     - ``scripts/clock_slew.sh`` on both levels: passes on the copy (r15) and on the top
       (r18, 45.4 ps at SS), where the balance chain now ends in BUFx12f; r21 had one pin
       at 60.2 ps at SS, at the end of a hop over ``u_slice1`` routed 25 um off its row;
       r22 passes at every corner and mode (worst 46.6 ps at SS, that pin 42.4 ps)
   * - L7
     - The ECO was not in the GDS chain, its detailed route started over on every net, and
       its setup repair crashed (signal 11).
     - medium
     - The ECO is a stage between detailed routing and fill. It repairs on the extracted
       wires inside the incremental global route, legalizes only new and resized cells,
       and routes only the changed nets with every other wire held. The crash was reduced
       on the routed copy: ``repair_timing -setup`` on a routed database outside the
       incremental global route stops in ``grt::GlobalRouter::getPinGridPositions``, with one
       corner, no parasitics and no guides. Inside the incremental route it does not
       crash, so the ECO keeps setup repair there. Extraction has a session of its own,
       because it drops the router's minimum-area patches from every wire that it reads,
       and the held wires carry their patches. A route with violations left sends the
       nets that they name to a new session. Because the router does not hold a new wire
       to the corner-spacing rule against a held one, each clean route is checked in a new
       session with the router's own checker around the ECO's nets, and the nets of every
       marker are routed again until none is left.
     - the ECO stage of r17 (patches lost), r18 (kept; 12 corner-spacing markers left) and
       r20 and r21 (the check loop from 16 and 18 markers to 0; sign-off's routing check
       and deck clean)
   * - L8
     - The copy's hold margin at FF was +4.7 ps (r08), no more than the 4 to 6 ps that flat
       timing takes from a copy's registers.
     - medium
     - The copy repairs hold to 20 ps after the tree and after global route. It lost 2 to
       4 ps to extraction in r13, so about 15 ps remain at sign-off, which covers the flat
       loss twice. 24 ps gave 18.6 ps but 54.2% utilization (r13).
     - the copy's sign-off (r15) and flat timing (r17)
   * - L9
     - The run behind r10 used a renamed copy of the top's sign-off configuration.
     - low
     - ``make signoff`` runs ``signoff run signoff/NAME.toml --record`` on both levels
       themselves, and ``runs/signoff.csv`` holds what it recorded.
     - ``runs/signoff.csv``

The clean rebuild r23 (``make signoff`` from an empty build folder) was compared with the
runs that it repeated. This row is the fault it showed and what answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The top of r23 failed sign-off's port-register skew by 0.28 ps at SS (``fexp_freq[10]``
       to ``[13]`` at 540.5 ps against a mean of 490.2 ps, at most 50 ps). The clock tree
       gave the export's port registers four repeater chains of their own, 76 ps apart, so
       r22 passed with 1.8 ps left and a detailed-placement step that mirrors cells
       differently from run to run (6,240 against 6,241 cells on the same input) was
       enough to move it over.
     - medium
     - The tree gathers the far groups (over one repeater spacing from the driver) that lie
       within 60 um of each other into one shared repeater chain, so the port registers of
       one edge share their delay; the tree's estimate puts the far registers within 8 ps
       of each other (555.6 to 563.3 ps, against 547.6 to 613.0 ps).
     - r24 and the clean rebuild r25: sign-off's clocks group, the port registers within
       3.9 ps of the mean at SS and 15.1 ps at FF

The correlation of the top's wire estimate was read net by net on a rebuild of release 1.0
(r26). These rows are what it showed and what answers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The top's links on M6 fell into two groups of extracted capacitance, alone at 0.10 to
       0.11 fF/um and between two neighbours at 0.17 to 0.19, against one figure per layer in
       the estimate, so the estimate's delay was within 10% on 17.9% of the compared nets.
     - medium
     - M6 is laid at twice its pitch at the top, so no two of its wires lie on neighbouring
       tracks, and its capacitance figure is that of the wider pitch.
     - r28 before its ECO: M6 links 0.101 to 0.120 fF/um (r26 0.101 to 0.185);
       ``scripts/track_spacing.py`` passes on the routed top
   * - D2
     - Repeater hops along the strips ran 80 to 160 um on M2, at twice M4's resistance.
     - low
     - The top's global route takes M2's capacity away in the strips.
     - r28 before its ECO: 13 nets mostly on M2 (r26 87); the hops now pack on M4, which
       stays open
   * - D3
     - The placement estimate was the platform's average and read the top's nets 71.6% slow.
     - medium
     - The top's signal wires take a placement RC fitted on its own extraction.
     - r28: the fit on r28 (23.2 ohm/um, 0.164 fF/um) differs from the one applied, so the
       next rebuild takes it; stage margins not yet derived
   * - D4
     - Nets that the ECO changed had no extracted wire delay at their old loads and counted
       as misses, while the notes said they were left out.
     - low
     - The script leaves out a net whose pins differ between the global-route and final
       checkpoints, at most 5% of the compared nets, and fails above that.
     - ``tests/cases/correlation_eco_share.sh``; r28, whose ECO changed 147 of 1,572 compared
       nets and which the script failed
   * - D5
     - The ECO repaired hold that routing had lost and took 28 ps of setup with it, so the
       routed slack moved away from what the stages predicted.
     - medium
     - Open. A hold margin of 28 ps at the top's global route, over the ECO's 20 ps and the
       3 ps lost in routing, kept that stage's repair on 399 endpoints for over 17 minutes
       without an iteration (r28), and r26's global route had repaired none of its 21
       endpoints at 18 ps, so the margin stays at 18 ps.
     - not covered
   * - D6
     - A stage's repair target was its margin plus a guard, so a new margin moved the slack
       that it was meant to predict.
     - medium
     - Each stage has a target of its own, with the values that the old rule gave.
     - ``flow/tech/build_tech.py``; the generated set-up is unchanged

The rebuild r29 of the top's new flow, with sign-off's routing markers of r28 read back
into the ECO, showed faults in the flow's own checks and in its global-route repair. These
rows are what answers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D7
     - The ECO's check dropped every marker whose only ECO net was a bus bit: it unescaped
       the router's net names (``cor_block_phase[25]``) and compared them with the ECO's
       list, which keeps the database's escaped names. r28's ECO ended clean by its own
       check, and sign-off found five M3 corner-spacing markers between its link nets and
       held nets in the south strip.
     - high
     - The check keeps the escaped names, and the ECO stage stops when markers are left
       after its last attempt, with the checkpoint saved as ``5_3_eco_markers``.
     - the fixed check on r28's last routed checkpoint finds the same five markers as
       sign-off; r29's ECO stage
   * - D8
     - The global-route stage took the router's congestion report file as its overflow
       test, and the router writes that file from its two-dimensional stage. r29's first
       route wrote 1,312 congested edges there and ended with no overflow in its final
       table. The stage routed every net again after the repair on that evidence alone.
     - medium
     - The stage reads the total overflow from the router's final congestion table, which
       the incremental route prints only when verbose, and fails when that table is
       missing. Where the incremental route after the repair leaves overflow, every net is
       routed again and the new routes get one more round of repair, because the full
       route that r29's first attempt made after a two-dimensional report moved the
       ``eq_valid`` link from +22.9 to -25.9 ps and the detailed route refused to start.
     - r29's global route; on the copy with a 6 um square of no capacity, the first route's
       table read an overflow of 339 and the stage stopped at the incremental route
       (GRT-0232)
   * - D9
     - The top's global-route repair timed the nets that it created on their estimate,
       before the incremental route laid them. r29 read +22.9 ps after the repair and
       -93.9 ps once the new nets were routed, with three long-wire buffers on the wrap
       link into ``u_slice0`` at 161 to 249 ps a hop, and hold at FF fell to +2.3 ps.
     - high
     - A level with hardened blocks repairs inside the incremental route, so that each
       changed net is routed and timed as the repair goes. The copy keeps the order of its
       signed-off run.
     - r29: global route +2.8 ps with hold at FF +2.1 ps, routed +30.1 ps before its ECO

r29's sign-off and its flat timing showed three more faults, in the ECO and in the copy's
timing views. These rows are what answers each; the ECO of commit b6f81ab carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D10
     - The copy's timing views hold each input's setup and hold time as one figure, from
       the nominal delays (without the SDC's derates; a view written with them swapped came
       out byte for byte equal) at a sharp input edge. ``u_slice0``'s ``in_valid`` reads
       -68.2 ps of setup in the SS view, which the copy timed alone gives exactly with the
       derates at 1.0 and no input slew; with the derates and the 55 ps of slew that the
       top drives into the pin it gives -30.4 ps (19.7 ps from the derates, 18.5 ps from
       the slew). r29's top read +30.8 ps on the ``eq_valid`` link in its views, and flat
       timing read -8.7 ps.
     - high
     - The top's ECO times every check at a copy's clock pin with 40 ps more setup
       uncertainty than the SDC gives (``guard_block_links`` in ``flow/eco.tcl``). Sign-off
       and flat timing read the SDC as it is. The views themselves are not corrected; the
       integration notes say so.
     - r29's final database with the guard read -9.7 ps on that link, flat timing -8.7 ps;
       r30: flat timing +10.2 ps at func SS (``eq_valid`` into ``u_slice7``), pass in all
       six runs. From commit a45d802 the guard sits in the top's flow constraints, so every
       stage repairs with it; r31: flat timing +21.2 ps at func SS, pass in all six runs
   * - D11
     - The ECO repaired in one round and timed the nets that it made without wires. r29's
       ECO routed two of them longer than their pins' distance and left ``wire6117/A`` at
       438 ps and ``place5006/A`` at 327 ps against the 320 ps slew limit at SS; its own
       extraction counted four slew violations, and sign-off's ``electrical`` group failed.
     - high
     - The ECO runs in rounds, each later one repairing, on the round before's extraction,
       what that round's routed wires broke, and routing only what it changed. There are
       three rounds since r33, whose second round's wires left two slew violations.
     - r30: round 1 left four slew violations and the ``eq_valid`` link at -9.3 ps guarded,
       round 2 left none and +51.2 ps; sign-off's ``electrical`` group passed; r33 with
       three rounds
   * - D12
     - The ECO rerouted the held net of a marker only when it was short and had no
       non-default rule, or once the pair came back, and r29 took four attempts (29, 14, 1
       and 0 markers). Rerouting both nets of each marker of the last check instead, long
       and ruled ones too, was tried in a first try of r30 (commit 33875ef): its first round
       had not cleared after nine attempts (28, 7, 4, 7, 4, 2, 1, 1 and 1 markers), as the
       rerouted long nets met new neighbours along their length and ``net6083`` went back
       and forth between corners with two held nets.
     - low
     - The rule of r29 is restored: it reroutes the nets of every pair found so far, so the
       two corners of ``net6083`` are routed together once both are found. The markers are
       M3 and M2 corner spacing between an ECO net and a held net, which the router does not
       keep against held wires; no rule that reroutes fewer nets was found.
     - r30: 28, 14, 1 and 0 markers in round 1, as r29; 5, 2, 1, 2, 3, 1 and 0 in round 2

r30's own checks found three more faults. These rows are what answers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D13
     - The tree builder's wire repair put ``ring_clk``'s first buffer 130 um from its pin
       on the west edge (r29's tree, kept in r30), and its input read 91.5 ps at SS and
       69.1 ps at TT against the 60 ps clock-path limit. Sign-off's ``clocks`` group passed;
       ``scripts/clock_slew.sh`` failed.
     - medium
     - The top's tree stage puts a root buffer beside a clock pin whose farthest load is
       over 20 um away (commit d0da59e); ``clk`` has its trunk root there already.
     - r31: ``ring_clk``'s pin net passes (the top's worst clock pin is now another,
       ``clkbuf_slew_28/A``, listed in ``runs/r31_top_rebuild.rst``)
   * - D14
     - The ECO holds routed nets as plain shapes, so the router keeps only the LEF's
       spacing to a held rule net: two ECO nets ran 0.024 um beside ``clock_wide`` nets on
       M4, where the rule asks 0.048 um (``scripts/ndr_spacing.py`` on r30).
     - medium
     - The ECO holds a rule net widened on each side by what its rule's spacing adds to the
       layer's (``hold_wires`` in ``flow/eco.tcl``).
     - a scratch ECO route on r30's last checkpoint with ``net6115`` and ``net4975``
       unwired: the previous hold left ``net6115`` 0.024 um beside
       ``clkbuf_trunk_w_repeater1_net`` on M4, the widened hold left no pair
       (``scripts/ndr_spacing.py``); r31's two-round ECO: ``scripts/ndr_spacing.py`` passes
   * - D15
     - The correlation and stage-margin checks test that their checkpoints come from one
       run by file dates. After the copy's global route ran again with a byte-equal result,
       make rightly redid nothing after it, and both checks stopped on the copy with
       "6_final.odb is older than 5_1_grt.odb".
     - low
     - ``flow/stamp.py`` writes beside each stamp the digest of every input and the
       stage's output, and both checks ask ``scripts/same_run.py``, which passes when every
       recorded input still has its digest and no output or named companion is older than
       its stamp.
     - ``tests/cases/same_run_stale.sh`` (passes a chain built in order and one rewritten
       byte for byte, fails a changed input and a stage not run after its stamp changed);
       r31: both levels read as one build, and the copy's correlation and stage margins were
       measured

r30's second ECO round took seven route attempts to clear its corner-spacing markers. This
row is what answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D16
     - Every marker of the ECO's check was M2 or M3 corner spacing between an ECO net and a
       held net: two line ends on neighbouring tracks, 0.000 to 0.003 um apart along the
       track, so 0.018 to 0.0183 um apart at the corners against the rule's 0.020 um. The
       router keeps only the plain spacing (0.018 um) to a held wire, so it met the rule
       only by chance, and rerouting the held net as well passed the problem on to the
       next neighbour (``net5300``, then ``net5862``, then ``net4850``).
     - low
     - At its first sighting, the held net of a corner-spacing pair is held with the
       marker's box grown by 0.002 um (the rule's spacing less the plain spacing), and only
       the ECO net is routed again. The plain spacing to that box keeps the corners apart.
       A pair that comes back gets the previous rule.
     - scratch route of r30's second round from its repaired checkpoint, on 10 threads:
       markers 5, 1 and 0 in three attempts and 449 s of routing (r30: 5, 2, 1, 2, 3, 1 and
       0 in seven attempts, 904 s); the check reads the real wires, without the boxes; r31:
       28, 5 and 0 markers in round 1 and 6, 1 and 0 in round 2

The clean builds beside r31 showed that the top's tree repair does not repeat. This row is
what answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D17
     - Three builds of the top from one byte-equal tree checkpoint (``4_1_cts.odb``) wrote
       three different repaired checkpoints: the detailed placer's mirroring step flipped a
       different two or three cells near the column each time (``hold6977`` and
       ``hold8887`` in one, ``clkbuf_slew_121``, ``123`` and ``124`` in another). So a
       rebuild of a released top could not repeat its database, as first seen in r23.
     - medium
     - The top's tree repair legalizes without the mirroring step (commit e246e21). The
       copy keeps it, since its rebuilds have come out byte for byte equal.
     - two builds of the tree repair from that checkpoint at commit e246e21, one in a clean
       build folder and one in a scratch folder, each on 10 threads: byte for byte equal

r31's own checks found one more fault. This row is what answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D18
     - ``clkbuf_slew_27`` drives only ``clkbuf_slew_28``, 108 um east of it over a copy.
       The ECO moved both buffers to the row of the hop's routed crossing, which makes the
       crossing straight but not the hop shorter. The router found no straight crossing at
       either new row, and the hop read 87.0 ps, then 144.1 ps after the first move, and
       129.8 ps at SS in the final database against the 60 ps clock-path limit, at every
       corner nearly the same. No round times a moved hop again.
     - medium
     - Where the halfway point of a slow hop's row lies off the copies, as in a strip, the
       ECO puts a buffer there (``split_clock_hop`` in ``flow/eco.tcl``), after a move or on
       a hop that already runs on its row. A hop that stays over a copy has no room for
       one, and no round times a hop after the last round moved it; that part stays open.
     - a scratch third round on r31's last checkpoint at 5 threads: one buffer at (415.5,
       5.5) um, ``clkbuf_slew_28/A`` 33.0 ps and the new buffer's input 35.1 ps at SS on
       the round's extraction (129.8 ps before), setup and hold unchanged; not yet in a full
       build

Directed cases on the RTL of release 1.0 and its successors up to commit fb03420 found five
faults of function, each where the rule of the interface description or the purpose of the
loop was not met. The first two break the rule that data are zero while their valid is low,
which the testbench did not check in the cycles concerned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Valid words of random data in every cycle, then ``rst_n`` low for 16 cycles. After
       edge a + 4 (a the first edge that samples it low) ``dm_valid`` is low while
       ``dm_data`` carries the word that was due, because the copy's output register loads
       the stage-20 word at the edge at which the valids clear.
     - medium
     - The copy's stage-20 valid is gated by its reset, so the register loads zero at a + 4.
     - the testbench's zero check in every cycle of every run, in ``resets`` and
       ``reset_mid``
   * - E2
     - A frame passing the node and ``ring_rst_n`` low for 4 cycles in its middle.
       ``ring_out_valid`` is low after ring edge a + 3 while ``ring_out_data`` holds the
       byte that was being passed on.
     - medium
     - ``ring_out_data`` is reset with ``ring_out_valid``.
     - the ring checker's zero check, in ``ring`` and ``resets``
   * - E3
     - GAIN 12 and a line at +0.03 turn per symbol. f stays 0 for 24,576 words and three
       quarters of the decisions are wrong, because ``(fm - f) >>> GAIN`` rounds toward
       minus infinity: f stops up to 2^GAIN - 1 short from below, never rises from 0 at GAIN
       13 and above, and runs past a noisy fm from above.
     - high
     - The loop filter keeps 15 fraction bits below f in an accumulator offset by half a
       unit, so f settles within one unit of a constant fm from either side at every GAIN.
     - ``pull_in_below``, ``pull_in_above``
   * - E4
     - eq_valid high in every other cycle at +0.01 turn per symbol. f stays 0 after 2,000
       valid words, because f was updated only when the word before was valid too.
     - high
     - f is updated on every valid word but the first after a reset. The wrap register of
       lane 63's angle is loaded only by valid words, so the lane 0 difference after a
       bubble spans one symbol.
     - ``every_other``
   * - E5
     - The clk domain's reset falling after the status capture and before the ring side
       takes the snapshot. Reset clears the acknowledge while the synchronized request is
       high, the capture gate opens and the held data change 0.73 ns before the ring edge
       that takes them.
     - medium
     - The capture gate is closed while the clk domain is in reset.
     - ``scripts/status_crossing.sh``, the reset's fall swept across the handshake
