==========================
GONDOMAR-RCU design review
==========================

The plan was put through independent review passes that were given only the requirements and the
plan, and that worked concrete cases through it to break it. Every finding kept here was shown
with a failing case, and the plan was corrected for each. Rows R1 to R10 come from the first pass
over the plan and rows S1 to S6 from a second pass over the corrected plan. Row V1 comes from verifying the RTL against the interface
specification. Rows M1 to M4 hold the mutants that the sign-off command's mutants check leaves
alive, numbered as in its default draw, with the reason why no test at the ports can catch them.
They stay listed as survivors. Tests are named by their testbench run or, for the reference model,
by their test function, and runs by the stage of the flow that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Steps in cycles 0 and 1 and a hold in cycle 2. The macro reads the frozen address again,
       so the first step's word is lost and the second is used twice, and all 32 outputs of the
       row mismatch. The B preload slips a column the same way.
     - high
     - A two-entry skid buffer on each read path. The frozen address is read once, chip enable
       is low from the second held edge, and the skid replays both words at release.
     - holds, on RTL and the final netlist
   * - R2
     - After idle the first step follows the B fill at once, while loading 32 columns takes
       32 cycles. A slow B fill meets the group-0 preload on the single-port lo macro.
     - high
     - K is a multiple of 128, B words 0 to 7 are in lo. The group-0 preload starts once lo is
       written and the preceding panel's last group has begun. The checker needs 32 unheld
       cycles (a lead of 34 without holds) and the engine gives 40. A group not loaded raises
       ``B_NOT_LOADED`` and voids the block.
     - b_lead (half-rate fill, a fill stalled before a panel change, least lead and one less),
       ``test_b_lead_after_idle``
   * - R3
     - ``rst_n`` rises as the DMA starts a panel. The synchronizer loses beats 0 and 1 and every
       later panel is shifted, and a reset in mid-fill leaves nothing to realign on.
     - high
     - A core reset leaves the checker disarmed until software arms it with the engine idle.
       Release in cycles and minimum lengths are specified. An APB reset alone leaves the core
       unchanged.
     - resets, reset_sweep
   * - R4
     - An INT8 GEMM followed by an MXFP8 one. The MXFP8 panels fill while INT8 still steps and
       are folded as INT8, so every output of the first MXFP8 block is flagged.
     - high
     - A job queue written ahead by software. Each panel is tagged at its fill, and steps use
       the tag of the panel that they read.
     - gemm_chain
   * - R5
     - Last step at T, result at T+3 and a hold from T+1 to T+20. The frozen step reaches the
       mismatch port 26 cycles after the result.
     - medium
     - The compare store, collector and mismatch port are outside the hold, and the bound
       counts only unheld cycles, since the engine's commit is held too.
     - holds, results (latency figure), on RTL and the final netlist. Closed: 10 cycles with and
       without holds on the flat routed netlists of the third pass's make signoff
       (runs/closure-third-pass.rst)
   * - R6
     - A hold of 260 cycles after a panel's last step, and the refill reaches the hi macro
       while the held read repeats there.
     - medium
     - Covered by the skid buffer of R1, since no read is pending during a hold.
     - holds (300-cycle hold after a last step, refill at full rate)
   * - R7
     - At ``TERMS`` = 4 two groups share an A address, the B address overflows, and an MXFP8
       result 200 steps late is flagged against a fixed window of 128 steps.
     - medium
     - SRAMs are addressed by the 8-term word at either value, the group's low bit selects the
       half, and windows are (32 / ``TERMS``) x 32 steps.
     - terms4 runs of workload and mxfp8, model tests at both values
   * - R8
     - Lane stage 2 with 17 rows, six carry-save levels, the end-around-carry adder and the
       32:1 accumulator read is about 970 ps at SS before the scan flop's 18 ps.
     - medium
     - Stage 1 reduces the 56 product rows to 8 and reads the accumulator, and stage 2 reduces
       9 rows to 2 and adds them.
     - placed tile timing at SS with scan flops, clock gates and OCV, SLVT share recorded. Closed:
       the routed tile's sign-off setup slack is +7.7 ps at SS with 381 SLVT cells, 1.53% of the
       tile's cells (run tile-signoff-3)
   * - R9
     - An SRAM pair draws 4 mW in 33 x 42 um, over the top's former IR share of 2.5%.
     - medium
     - The split is 0.3% in a tile and 2.7% at the top, with a bump pair over every SRAM and each
       SRAM's own straps up to the M8 mesh.
     - static IR at both levels with the bump sources, sum per rail against 3%. Closed: the tile
       drops 0.213% on VDD and 0.198% on VSS and the top 1.466% and 1.614%, 1.679% and 1.812% in sum
       (runs tile-signoff-3 and top-signoff-3)
   * - R10
     - The scan swap of 3,300 flops adds 241 um\ :sup:`2` to 2,650 um\ :sup:`2` of cells after
       the outline was fixed, lifting the tile to 63%.
     - low
     - Outlines are sized from the area after the swap.
     - floorplan check in CI. Closed: 58% at the floorplan and 65.4% placed with the tree and
       repair (run tile-signoff-3)
   * - S1
     - The DMA falls behind, so panel p runs its last group before the lo half of B panel p+1 is
       written and no preload starts. The engine holds, the fill completes, and the engine drops
       the hold and steps at once, 40 cycles after beat 255. The hold froze the sequencer all
       along, so the first group is not loaded and the block goes unchecked. The same happens on
       the first panel after arming when the engine waits with the hold high.
     - medium
     - The lead counts only unheld cycles, in the rule for the engine and in the checker. The
       checker needs 32 unheld cycles from three cycles after beat 255, and the engine gives 40.
     - b_lead (lo half completed during a hold, first step at 32 and at 31 unheld cycles),
       ``test_b_lead_after_idle``
   * - S2
     - GEMM 1 is INT8 and GEMM 2 MXFP8. The B tap finishes GEMM 1's last panel while the A tap
       has 100 beats left, and with one current job the fill side moves to GEMM 2. The A tap's
       last beats are folded as E4M3 (0x20 gives 64 instead of 32), so GEMM 1's last block
       raises false mismatches and good results are squashed.
     - high
     - Each tap has its own pointer, panel count and current job, and an entry is freed once both
       taps have taken it.
     - gemm_chain (INT8, MXFP8, INT8 back to back, A 100 beats behind B)
   * - S3
     - The DMA starts a GEMM on an empty queue. Beats 0 to 99 are flagged and ignored, the
       late entry arrives, and beat 100 is written as word 0. Every later panel boundary is then
       100 beats off, and correct results are reported as mismatches in this GEMM and the ones
       after it.
     - high
     - A beat 0 that finds no job raises ``EMPTY_QUEUE`` and disarms the checker. Taps, steps and
       results are ignored until software arms it again with the engine idle.
     - protocol (beat 0 on an empty queue, a late entry, later beats ignored)
   * - S4
     - A step of INT8 block n finds its B group not loaded and the block goes unchecked, but the
       engine still writes its 1,024 results, which wait in the compare store. Block n+1's sums
       meet them as false mismatches, and from then on every block is compared with its
       predecessor's results.
     - high
     - Completions of a void block reach the compare store marked void. A void completion and its
       result discard each other without an event, whichever arrives first.
       ``B_NOT_LOADED`` is raised once per block.
     - b_lead (block 2 void with wrong results, block 3 clean), ``test_b_not_loaded_once_a_block``
   * - S5
     - The engine's port-register insertion is 590 ps and this tree reaches its port registers at
       350 ps. Both meet the cap and the skew limit, and the budgets pass against the block's own
       latency. On the chip, result data launched at 590 + 380 = 970 ps is captured at
       943 + 350 = 1,293 ps, which after uncertainty leaves 295 ps where 535 ps were assumed. The
       mismatch outputs launch 240 ps before the engine's capture clock and can fail hold.
     - high
     - The engine's port registers are clocked at a fixed target at each corner, and the port
       budgets are counted from that target wherever it is tighter than from the block's own mean
       clock arrival. The top's tree is built towards it under the 600 ps cap.
     - the top's constraints, and the flat clock report from the corner pin. Closed: the 619 port
       registers lie at 409.0 to 460.6 ps at SS, 310.3 to 356.7 ps at TT and 254.3 to 300.6 ps at
       FF, within 50 ps of the engine target of doc/integration.rst (run flat-timing-3). Flat
       timing reports every engine-facing path counted from the target and fails where the top's
       constraints time one looser than the target (runs/release-1.4.rst)
   * - S6
     - A result beat has no row or column. Row order (beat 1 is row 0, columns 8 to 15) and
       column-block order (beat 1 is row 1, columns 0 to 7) both meet every stated rule at full
       MXFP8 rate. If the RTL and testbench share one and the engine uses the other, block
       sign-off passes and nearly every output mismatches on the chip.
     - high
     - The interface specification fixes the order: beat b, counted mod 128 from arming, carries
       row b / 4 and columns 8 (b mod 4) to 8 (b mod 4) + 7. This is assumed to be the engine's
       order, and confirming it with the engine's owner is outside this project.
     - results, workload, mxfp8 (on the fixed order only, so they cannot show a different order
       in the engine)
   * - V1
     - ``apb_presetn`` falls while a ``CTRL`` read waits for the core. The master drops the access,
       but the slave runs until the fourth ``apb_pclk`` edge and raises ``apb_pready`` with the
       read data a cycle later, where the specification said that the access ends without
       ``apb_pready``. No run had reset a domain inside an access, so this and the slave's path
       that ends a waiting access under the core reset had never been exercised.
     - low
     - The interface specification states that ``apb_pready`` may rise once after the pin falls,
       with no meaning, and which outcomes of an access that a reset meets are free. The
       testbench's master is reset by ``apb_presetn``, and a case can leave ``pslverr`` free.
     - reset_sweep: ``rst_n``, ``apb_presetn`` and both at their minimum lengths, falling in the
       setup, every wait, the response and the three drop cycles of a core access, from traffic,
       with an access in the first cycle in which each domain runs again, and ``JOB`` writes cut
       by an APB reset, which push once or not at all
   * - M1
     - Mutant 6, in ``rcu_apb_regs``: bit 1 of the state stuck at 0 where the slave waits for the
       acknowledge to drop, so it returns to idle while the old acknowledge is still high.
     - none
     - None needed. The acknowledge falls within four ``clk`` cycles of the request's fall, and
       the APB side sees it low at the third ``apb_pclk`` edge after the response edge. The next
       access phase is sampled at that edge at the earliest, because its setup phase fills the
       cycle before, so the mutant never meets the old acknowledge with a new request. After an
       APB reset of the minimum length the acknowledge has fallen before the APB side runs. At the
       ports the mutant only removes one wait state from a core access that follows another back
       to back, and the number of wait states is left free.
     - A copy of the RTL with the mutant passes every run with the same events and read data.
       Only ``apb_pready`` moves, and with it the free outcomes in reset_sweep.
   * - M2
     - Mutant 22, in ``rcu_top``: ``core_rst`` stuck at 0 in the tiles' reset
       (``core_rst || !armed``).
     - none
     - None needed. The core reset clears ``armed`` at its first edge, so the tiles' reset rises one
       cycle later and then stays high until the next arming, as written. In that cycle the tiles
       run on, but their events and parity errors go to the collector, the error logic and the
       mismatch port, which the core reset already holds clear, and the tile registers that have a
       reset are cleared in the following cycles. No port differs in any cycle.
     - A copy of the RTL with the mutant gives the same port trace in every run.
   * - M3
     - Mutant 107, in ``u_tile0``: the completion register's clock gate enabled by every valid,
       unheld step in lane stage 1 rather than by completing steps alone.
     - none
     - None needed. The completion row, void flag and sum then load at every step, but the compare
       store reads them only while ``completion_valid`` is high, which only a completing step sets.
       That step's values are taken at the edge that ends the next unheld cycle, the same edge at
       which the mutant overwrites them, and a hold stops the take and both clock gates together.
       No port differs. The change costs clock power only.
     - A copy of the RTL with the mutant gives the same port trace in every run.
   * - M4
     - Mutant 7 of the tile's draw, in ``rcu_b_registers``: ``hold`` stuck at 0 in the current
       bank's clock-gate enable (``swap && !hold``), so the bank copies the next bank at every held
       edge while a row 0 step waits in the tile's input register.
     - none
     - None needed. The next bank cannot load while ``hold`` is high, and the waiting step reads
       the next bank, because ``selected`` follows ``swap``. When the hold ends, the RTL copies the
       same word at the step's own edge, and nothing has read the early copy. The swap leaves the
       input register during a hold only through the tile reset, when a ``CTRL`` write of 0 or a
       disarming error meets a hold. A core reset clears the tile's hold at the edge that raises
       the tile reset, so the RTL copies as well. After a disarm the current bank keeps the previous
       group's columns in the RTL and the next group's with the mutant. The disarm also sets the
       sequencer's row to 0, and a step out of order is never issued, so the first step that
       reaches the tiles after the next arming is row 0 of group 0. That step reads the next bank
       and copies it, and before it the lanes and the parity check read nothing, since both wait
       for a valid step.
     - holds, which writes ``CTRL`` 0 while a hold keeps group 1 row 0 in the tiles' input
       registers and then checks a block. A copy of the RTL with the mutant reaches the changed
       bank there and gives the same port trace in every run.
