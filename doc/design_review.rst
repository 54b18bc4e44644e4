==========================
GONDOMAR-RCU design review
==========================

The plan was reviewed against the requirements by reviewers who had no part in it and who worked
concrete cases through it. Each finding below was shown with a failing case, and the plan was
corrected for each. Rows R1 to R10 come from the review of the plan and rows S1 to S6 from the
second review of the corrected plan. Tests are named by their testbench run, and runs by the
stage of the flow that covers them.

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
     - A two-entry skid buffer on each read path. Chip enable is low from the third held edge,
       and the skid replays both words at release.
     - holds, on RTL and the final netlist
   * - R2
     - After idle the first step follows the B fill at once, while loading 32 columns takes
       32 cycles. A slow B fill meets the group-0 preload on the single-port lo macro.
     - high
     - K is a multiple of 128, B words 0 to 7 are in lo. The group-0 preload starts once lo is
       written and the preceding panel's last group has begun, and the engine gives a lead of
       40 unheld cycles. A group not loaded raises ``B_NOT_LOADED`` and voids the block.
     - b_lead
   * - R3
     - ``rst_n`` rises as the DMA starts a panel. The synchronizer loses beats 0 and 1 and every
       later panel is shifted, and a reset in mid-fill leaves nothing to realign on.
     - high
     - A core reset leaves the checker disarmed until software arms it with the engine idle.
       Release in cycles and minimum lengths are specified. An APB reset alone leaves the core
       unchanged.
     - resets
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
     - holds, results (latency figure), on RTL and the final netlist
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
     - placed tile timing at SS with scan flops, clock gates and OCV, SLVT share recorded
   * - R9
     - An SRAM pair draws 4 mW in 33 x 42 um, over the top's former IR share of 2.5%.
     - medium
     - The split is 0.3% in a tile and 2.7% at the top, with a bump pair over every SRAM pair.
     - static IR at both levels with the bump sources, sum per rail against 3%
   * - R10
     - The scan swap of 3,300 flops adds 241 um\ :sup:`2` to 2,650 um\ :sup:`2` of cells after
       the outline was fixed, lifting the tile to 63%.
     - low
     - Outlines are sized from the area after the swap.
     - floorplan check in CI
   * - S1
     - The engine gives its 40-cycle B lead while holding. The hold freezes the preload, so the
       group is not loaded although the lead was met.
     - medium
     - The lead counts only unheld cycles.
     - b_lead (lead spent with the hold high)
   * - S2
     - The B tap ends the last panel of an INT8 GEMM while the A tap lags 100 beats. With one
       queue pointer the B tap's next panel takes the wrong entry or the A tap's remaining
       panels take the MXFP8 one.
     - high
     - Each tap has its own pointer and current job, and an entry is freed when both have taken
       it.
     - gemm_chain (A lagging B by 100 beats)
   * - S3
     - A fill finds the queue empty and is only flagged. A late ``JOB`` write then lets the tap
       start mid-panel, and every later panel is shifted.
     - medium
     - ``EMPTY_QUEUE`` disarms, and software arms again.
     - protocol (empty queue, then a late job)
   * - S4
     - A block left unchecked after ``B_NOT_LOADED`` still sends its completions, which meet
       their results as false mismatches or leave results that overrun the next block.
     - medium
     - Completions of a void block are marked void and consume their results without events.
     - b_lead (block n not loaded, block n+1 clean)
   * - S5
     - The port budgets count from the checker's port-register insertion, while the engine's
       registers at the other end have their own. A difference of 250 ps comes straight off the
       380 ps input budgets.
     - medium
     - The engine's port-register insertion at each corner is the I/O clock latency, and the
       top's tree is built towards it under the 600 ps cap.
     - top timing at SS and FF with the engine's latency, port-register skew check
   * - S6
     - The result port carries no column, so a write-back order other than the one the checker
       assumes flags every output.
     - high
     - The beat order is fixed and counted mod 128 from arming.
     - results, workload, mxfp8
