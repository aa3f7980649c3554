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
     - The NCO advances only after a valid word took its phase; the loop filter skips a bubble
       and the word after it.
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
       for a bubble, and link and wrap registers are clocked in every cycle.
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
     - Open. Resistance-aware global routing and the shift by port slack close it in the
       flow; a budget of its own for ``eq_valid`` or one valid per copy would remove it, and
       both are interface changes.
     - the top's routed timing and flat timing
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
     - Open. Balance on the mean and on the copy's measured register latency.
     - flat timing
   * - T4
     - The balance loops assume every inserted buffer adds delay; one pass moved the copies
       earlier, and the skew loop stops at its pass limit without an error.
     - low
     - Open. Measure after each step and undo a step in the wrong direction.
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
