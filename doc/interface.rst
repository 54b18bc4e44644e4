======================
GONDOMAR-RCU interface
======================

``rcu_top`` watches four interfaces of one matrix engine. It snoops the two panel-load taps as
the engine's DMA fills its buffers, follows the engine's step stream and hold, and reads every
result beat that the engine writes back. It reports mismatches and protocol errors on the
mismatch port and to software over APB. This document gives what is seen at the ports and
registers, cycle by cycle, so that the checker can be verified from it. The design behind it is
described in the GONDOMAR-RCU specification.

Ports
=====

All ports except the APB group and ``irq`` are in the ``clk`` domain, sampled or driven at the
rising edge. The engine interfaces are on the north edge, the rest on the west edge, and ``clk``
at the southwest corner.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin.
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, asynchronous to ``clk``.
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, asynchronous at the pin.

.. list-table:: Taps
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``a_valid``
     - in
     - 1
     - An A beat is present.
   * - ``a_data``
     - in
     - 64
     - Eight elements, element k in bits 8k+7:8k.
   * - ``a_scale``
     - in
     - 8
     - E8M0 scale. Not read.
   * - ``b_valid``
     - in
     - 1
     - A B beat is present.
   * - ``b_data``
     - in
     - 64
     - Eight elements, element k in bits 8k+7:8k.
   * - ``b_scale``
     - in
     - 8
     - E8M0 scale. Not read.

.. list-table:: Step stream
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``step_valid``
     - in
     - 1
     - A step is present, unless ``step_hold`` is high.
   * - ``step_row``
     - in
     - 5
     - Output row of the step.
   * - ``step_first``
     - in
     - 1
     - First step of a block.
   * - ``step_last``
     - in
     - 1
     - Last step of a block.
   * - ``step_hold``
     - in
     - 1
     - The engine holds. The cycle carries no step.

.. list-table:: Result port
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``res_valid``
     - in
     - 1
     - A result beat is present.
   * - ``res_data``
     - in
     - 384
     - Eight 48-bit words, word w in bits 48w+47:48w.

.. list-table:: Mismatch port (registered outputs)
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``mis_valid``
     - out
     - 1
     - One cycle per event.
   * - ``mis_row``
     - out
     - 5
     - Row of the event. 0 while ``mis_valid`` is low.
   * - ``mis_cols``
     - out
     - 32
     - Columns that mismatched or overran, bit c for column c. 0 while ``mis_valid`` is low.
   * - ``mis_error``
     - out
     - 1
     - 1 for an overrun or protocol error, 0 for a pure mismatch. 0 while ``mis_valid`` is low.

.. list-table:: APB and interrupt (``apb_pclk`` domain)
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data. See Registers.
   * - ``apb_pready``
     - out
     - 1
     - Ends the access. Registered.
   * - ``apb_pslverr``
     - out
     - 1
     - The access failed. Valid with ``apb_pready``.
   * - ``irq``
     - out
     - 1
     - Interrupt, registered. See Registers.

.. list-table:: Scan
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - 0 in func, 1 in shift. Also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 54
     - Chain inputs. Bit 6t+c is chain c of ``u_tile<t>``, bits 48 to 52 the top's ``clk``
       chains, bit 53 its ``apb_pclk`` chain.
   * - ``scan_out``
     - out
     - 54
     - Chain outputs, numbered as ``scan_in``. No function in func mode.

Cycles
======

A transfer is at a port in cycle T when it is sampled by the rising edge of ``clk`` that ends
cycle T. Edge n is the edge that ends cycle T+n-1. The registered hold ``hold_q`` is high in
cycle c when ``step_hold`` was high in cycle c-1, and an unheld cycle is one in which ``hold_q``
is low. Every cycle count below is in ``clk`` cycles unless it names ``apb_pclk``.

Arming and the job queue
========================

After a core reset the checker is disarmed. It ignores the taps, the step stream and the result
port and raises no events. Software arms it by writing 1 to ``CTRL.ARM`` while the engine and its
DMA are idle, and then writes one ``JOB`` entry per GEMM. Arming does the following:

* empties the job queue and sets both tap pointers to its head,
* frees the four panel buffers and sets both fill selects and the step panel pointer to 0,
* sets the result beat counter to 0 and empties the compare stores,
* clears ``STEPS`` and ``MISMATCHES``.

``ERROR`` and the log are kept. The core executes the write in one ``clk`` cycle and is armed
from the next, which is before ``apb_pready`` rises, so every transfer after the write has ended
is taken. After arming the engine must begin each tap with beat 0 of a panel, the step stream
with the first step of a block and the result port with beat 0 of a block. Writing 1 while armed
changes nothing.

A ``JOB`` write pushes one entry (format, panels per block P, blocks N), with P from 1 to 255
(K = 128 P) and N from 1 to 65,535. The write ends with ``pslverr`` and pushes nothing when the
queue holds four entries or when P or N is 0. Entries written while disarmed are accepted, but
the next arming empties the queue.

Each tap has its own pointer and its own current job. At beat 0 of a panel a tap continues its
current job while any of its N x P panels are left, and otherwise takes the entry at its pointer
and advances the pointer. An entry is freed, and leaves the count in ``STATUS``, when both taps
have taken it. The new entry is in the queue before the ``JOB`` write's ``apb_pready`` rises.

Disarming
---------

Writing 0 to ``CTRL.ARM`` or raising a disarming error (see Errors) disarms the checker. Let Y be
the ``clk`` cycle at whose end the armed state clears.

* After a ``CTRL`` write of 0, Y is the cycle in which the core executes the write. Steps and tap
  beats up to cycle Y-1 are still examined, so they can raise errors and count in ``STEPS``, and
  those from cycle Y on are ignored.
* After a disarming error of a transfer in cycle X, Y = X+2, but the replay already stops in cycle
  X+2. Steps, cycles with ``step_valid`` and ``step_hold`` both high, and tap beats from cycle X+1
  on are therefore ignored and raise no error.

Completion and result events that the tiles report by cycle Y+2 are delivered, which with an empty
queue are those due on the mismatch port by cycle Y+4. Compare-store arrivals from the end of cycle
Y+2 on are dropped, and events already in the collector queue always leave. Disarming frees the
panel buffers, clears the fill state, each tap's current job included, and the step state, clears
the pipeline valids and the compare stores, and keeps the collector queue, the counters, the log
and ``ERROR``.

Taps
====

A beat is taken in a cycle in which ``a_valid`` (``b_valid``) is high while the checker is armed.
Beats may come at any rate. A panel is 512 beats and covers 128 K terms, 32 rows x 128 terms of
A or 128 terms x 32 columns of B. Panel p of a block covers K terms 128p to 128p+127, the panels
of a block come in K order and the blocks in order. Every fill is a whole panel, because the DMA
pads K to a multiple of 128 with zero elements.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Beat i (0 to 511)
     - A tap (row-major)
     - B tap (word-major)
   * - covers
     - row i / 16, word i mod 16
     - word i / 32, column i mod 32
   * - element k
     - K term 8 (i mod 16) + k of the row
     - K term 8 (i / 32) + k of the column
   * - SRAM half
     - lo for rows 0 to 15, hi for rows 16 to 31
     - lo for words 0 to 7, hi for words 8 to 15
   * - word address
     - (row mod 16) x 16 + word
     - (word mod 8) x 32 + column

Each tap fills its panel buffers 0 and 1 in turn, starting with 0 after arming. A beat in cycle c
is folded and addressed at edge 2 and written at edge 3, the end of cycle c+2. Beat 0 is examined
in cycle c+1. It needs a job (else ``EMPTY_QUEUE``) and a free buffer (else ``REFILL_EARLY``), and
both errors can be raised by one beat. A beat 0 that raises either error is ignored and takes no
job entry. Beat 0 of an A panel writes the buffer's tag, which holds the job's format and whether
the panel is the first or last of its block. The B buffers carry no tag, because both taps take the
same entries in the same order. The fold of each element is given in the specification (Formats)
and applies the format of the tap's own current job.

A buffer becomes full with the write of its beat 511 and a B buffer lo written with the write of
its beat 255. With L the cycle of B beat 255, the B buffer counts as lo written from cycle L+3.
With F the cycle of beat 511, a step in cycle F+1 or later finds the buffer full, because the
sequencer counts the write of beat 511 that is under way in the cycle in which it examines the
step.

Step stream
===========

A step is a cycle with ``step_valid`` high and ``step_hold`` low. A block has
G = P x 128 / ``TERMS`` K groups, and the steps of a block come as groups g = 0 to G-1 with rows
0 to 31 in each. ``step_row`` must equal the expected row, ``step_first`` must be high exactly on
group 0 row 0 and ``step_last`` exactly on group G-1 row 31. Steps may come with gaps, and the
first step of the next block may follow the last step of a block at once. Each panel holds
128 / ``TERMS`` groups, and the step panel pointer toggles after every panel's last step.

A step in cycle T is examined in cycle T+1, when the sequencer issues it. Its A and B buffers must
be full, so with F the later of the two beat 511 cycles the first step of a panel may come in cycle
F+1, and a step in cycle F raises ``NOT_FILLED``. A step that raises ``NOT_FILLED`` is not checked
for its order. The step that ends a panel frees both of its buffers at edge 2, the end of cycle
T+1, so the panel's refill may begin with beat 0 in cycle T+1. A buffer refilled at one beat a
cycle from then has its beat 511 in cycle T+512 and may be stepped from cycle T+513, which at
``TERMS`` = 8 is the cycle after the other panel's 512 steps. Refilled panels are therefore
stepped at full rate without a gap.

.. list-table:: Accumulation
   :header-rows: 1
   :widths: 16 42 42

   * - Format
     - The sum starts from zero at
     - The sum completes at
   * - INT8
     - group 0
     - group G-1
   * - MXFP8
     - every group g with (g x ``TERMS``) mod 32 = 0
     - every group g with ((g + 1) x ``TERMS``) mod 32 = 0

B preload
---------

The 32 B columns of a K group are loaded into the tiles' next bank, one column in each unheld
cycle, while the group before it steps. The preload of group h+1 starts in the cycle in which
row 0 of group h is issued. The preload of group 0 of a panel starts in the first unheld cycle in
which the panel's B buffer is lo written or full and row 0 of the last group of the preceding
panel has been issued. After arming the first panel has no preceding panel. Row 0 of a group,
stepped in cycle T, finds its group loaded when all 32 columns were issued in cycles up to T.
Otherwise the step raises ``B_NOT_LOADED``, the unfinished preload stops, and the next group's
preload starts in that cycle as usual.

With L the cycle of B beat 255 and P0 the cycle of row 0 of the preceding panel's last group, the
first step of a panel in cycle T is loaded exactly when at least 32 of the cycles from
max(L+3, P0+1) to T are unheld. The engine guarantees one of two leads, each of which is enough:

* beat 255 at least 40 unheld cycles before the first step, counted as T - L less the cycles
  between L and T in which ``step_hold`` is high, or
* beat 255 at least 2 cycles before row 0 of the preceding panel's last group (L <= P0 - 2).

The checker itself needs 32 unheld cycles, and the margin above that is kept for repeater stages,
as in the mismatch latency. Because both buffers of a panel must be full before its first step,
a short lead can only arise where the engine holds while the fill completes, and a lead spent
with ``step_hold`` high does not count.

``B_NOT_LOADED`` is raised at most once per block. The block is void from the step that raised it
to its last step. Steps of a void block are not counted in ``STEPS``, and its completions are
marked void in the compare store, so that they consume their results without events and the next
block is checked normally.

Hold
----

A cycle with ``step_hold`` high carries no step. A cycle with ``step_valid`` and ``step_hold``
both high raises ``STEP_IN_HOLD`` and its step is ignored. The registered hold freezes the
sequencer, the B preload, the SRAM reads, the broadcast registers and every stage in the tiles up
to the accumulator write at each edge that ends a cycle in which ``hold_q`` is high. The band
takes it from ``hold_q`` and tile t from its own copy ``hold_tile_q[t]``, which is loaded from
``step_hold`` at the same edge and reset with it, so all nine are equal in every cycle. The taps,
the result path, the compare store, the collector, the mismatch port, the job queue and the
registers are not frozen. A step is always issued in the cycle after its port cycle, because that cycle is
unheld, so a hold delays only the later stages.

Result port
===========

A result beat is taken in a cycle in which ``res_valid`` is high while the checker is armed. Beats
are counted mod 128 from arming. Beat b carries row (b mod 128) / 4, and its word w belongs to
column 8 (b mod 4) + w. Words 0 to 3 go to tile 2 (b mod 4) and words 4 to 7 to tile
2 (b mod 4) + 1. So 128 beats deliver all 1,024 outputs of a 32x32 set, once per block for INT8
and once per scale block for MXFP8, and the engine must write back in this order. An INT8 word is
the INT32 result sign-extended to 48 bits. An MXFP8 word is the exact sum of one scale block, as
given in the specification (Formats).

The result of an output must arrive no earlier than the output's last step and before the same
output's next completion. That is (32 / ``TERMS``) x 32 steps later for MXFP8, 128 steps at
``TERMS`` = 8, and one block (G x 32 steps) later for INT8. A result outside this window is
handled by the compare store below, which flags a late one as an overrun.

Compare store and mismatch port
===============================

Each output (row, column) has a slot in the compare store of its tile. A completion reaches the
slot at the end of cycle C, the sixth unheld cycle from T+2 on, where T is the cycle of the
output's last step (C = T+7 without holds). A result in cycle R reaches the slot at the end of
cycle R+5.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Slot holds
     - completion arrives
     - void completion arrives
     - result arrives
   * - empty
     - holds the sum
     - holds a void mark
     - holds the result
   * - sum
     - overrun, holds the new sum
     - overrun, holds a void mark
     - compared, empty
   * - void mark
     - overrun, holds the new sum
     - overrun, holds a void mark
     - discarded, empty, no event
   * - result
     - compared, empty
     - discarded, empty, no event
     - overrun, holds the new result

A completion and a result that reach one slot at the same edge are compared directly (or
discarded, if the completion is void) and the slot stays empty. If the slot was not empty, the
rules above apply with the completion first. Two residues compare equal when they are equal
mod 127, so 0000000 equals 1111111. A mismatch or an overrun is reported by the side that arrived
last, and by the result side when both arrived at one edge. The mismatch port shows the same
event either way, because the collector merges the completion-side and result-side events of one
row.

Events
------

.. list-table::
   :header-rows: 1
   :widths: 22 18 38 22

   * - Event
     - ``mis_row``
     - ``mis_cols``
     - ``mis_error``
   * - completion side (all tiles, one row)
     - the row
     - columns that mismatched or overran
     - 1 if any overran
   * - result side (one tile pair)
     - the beat's row
     - columns that mismatched or overran
     - 1 if any overran
   * - error
     - see Errors
     - 0
     - 1

Each cycle the collector forms at most three events, in this order: the completion-side event,
the result-side event and one error event for all the error causes raised in that cycle. When the
completion-side and result-side events have the same row they are merged into one event with the
union of their columns. The events are pushed into an 8-entry queue in that order, and the
mismatch port register takes one event a cycle from its head. An event that finds the queue full
is dropped and sets ``ERROR.LOG_OVERFLOW``. The port register takes the head at the edge at which
the cycle's events are pushed, so a full queue that sends an event takes one new one.

.. list-table:: Event cycles with an empty queue
   :header-rows: 1
   :widths: 50 50

   * - Event
     - ``mis_valid`` high in cycle
   * - completion side
     - C+3 (T+10 without holds)
   * - result side
     - R+8
   * - error raised by a transfer in cycle X
     - X+4

Each event ahead of it in the queue delays an event by one cycle. The latency of an output is the
event cycle less the later of T and R, less the cycles between them in which ``hold_q`` is high.
Without contention it is at most 10, against a bound of 16. Every event that leaves on the port
is pushed into the 16-entry log at the same edge. A push into a full log is dropped and sets
``ERROR.LOG_OVERFLOW``. ``MISMATCHES`` counts the events that leave with ``mis_error`` = 0.

Registers
=========

Registers are 32 bits wide at word addresses. ``apb_paddr[5:2]`` selects the register and
``apb_paddr[11:6]`` must be zero. ``ID`` and ``IRQ_EN`` live in the ``apb_pclk`` domain and end
with one wait state, and so does every access that ends with ``pslverr`` without reaching the core.
These are the accesses at an unmapped address and those to a core register while the APB side sees
the core reset. A refused ``JOB`` write, a write to a read-only core register and a read of a
write-only one are core accesses. Every other register lives in the core and is reached through a
four-phase request and acknowledge handshake, so ``apb_pready`` stays low for about four
``apb_pclk`` cycles at the functional clocks. An access that follows a core access, ``ID`` and
``IRQ_EN`` included, waits while the acknowledge drops, up to one ``apb_pclk`` cycle more at the
functional clocks. The master must accept any number of wait states.

.. list-table::
   :header-rows: 1
   :widths: 9 14 11 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5243_5500 plus ``TERMS`` (0x5243_5508 at ``TERMS`` = 8).
   * - 0x004
     - ``CTRL``
     - RW
     - Bit 0 ``ARM``. Writing 1 arms while disarmed, writing 0 disarms. Reads the armed state.
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 armed, bits 3:1 queue entries in use (0 to 4), bits 8:4 log entries (0 to 16).
   * - 0x00C
     - ``ERROR``
     - RW1C
     - Sticky cause bits 9:0 (see Errors). Writing 1 clears a bit. Bit 4 is reserved and reads 0.
   * - 0x010
     - ``JOB``
     - WO
     - Bit 0 format (0 INT8, 1 MXFP8), bits 15:8 panels per block P, bits 31:16 blocks N.
   * - 0x014
     - ``STEPS``
     - RO
     - Steps checked since arming (not void, no disarming error), saturating at 2\ :sup:`32`-1.
   * - 0x018
     - ``MISMATCHES``
     - RO
     - Events with ``mis_error`` = 0 since arming, saturating.
   * - 0x01C
     - ``LOG_ROW``
     - RO
     - Head of the log. Bit 31 valid, bit 8 error, bits 4:0 row. 0 when the log is empty.
   * - 0x020
     - ``LOG_COLS``
     - RO
     - Head of the log, column mask. 0 when the log is empty.
   * - 0x024
     - ``LOG_POP``
     - WO
     - Any write removes the head. No effect on an empty log.
   * - 0x028
     - ``IRQ_EN``
     - RW
     - Bit 0 enables ``irq``.

Every register except ``ID`` resets to 0, ``IRQ_EN`` by the APB reset and the others by the core
reset. Writes to read-only registers are ignored and reads of write-only registers return 0, both
without ``pslverr``. An access ends with ``pslverr`` in these cases:

* at an unmapped address (0x02C and above, or any of ``apb_paddr[11:6]`` set),
* at a ``JOB`` write to a full queue or with P or N equal to 0,
* at an access to a core register while the APB side sees the core reset (see Resets).

``apb_prdata`` carries the register's value in the cycle in which ``apb_pready`` ends a read, and
is 0 in the cycle in which ``apb_pready`` ends a write. A failed read returns 0. In other cycles it
holds the last completed access's value and must not be used.

``irq`` is high when ``IRQ_EN`` is set and the log is not empty or ``ERROR`` is not zero. The core
registers this condition once, and the APB side takes it through a two-flop synchronizer and the
``irq`` output register. A change of ``ERROR`` or of the log at a ``clk`` edge E reaches ``irq`` at
the third ``apb_pclk`` edge after E plus one ``clk`` period, or at the fourth when the
synchronizer's first flop resolves late. That is at most one ``clk`` cycle and four ``apb_pclk``
cycles after E, 41 ns at the functional clocks. A write of ``IRQ_EN`` reaches ``irq`` at the edge
that ends the cycle in which ``apb_pready`` ends the write. The APB reset clears ``irq`` with the
other APB-side registers, and the core reset clears it by the same path as a change of ``ERROR``.

Errors
======

A cause found in a transfer of cycle X is examined in cycle X+1 and raised in cycle X+2. It sets
its ``ERROR`` bit at the end of cycle X+2 and sends an error event (see Events). Causes raised in
the same cycle share one event. Its row is the step's row when ``STEP_ORDER``, ``NOT_FILLED`` or
``B_NOT_LOADED`` is among them and 0 otherwise, and its columns are 0.

.. list-table::
   :header-rows: 1
   :widths: 6 18 44 12 20

   * - Bit
     - Cause
     - Raised when
     - Disarms
     - ``mis_row``
   * - 0
     - ``EMPTY_QUEUE``
     - beat 0 of a tap finds no job at the tap's pointer. The beat is ignored.
     - yes
     - 0
   * - 1
     - ``REFILL_EARLY``
     - beat 0 finds its buffer not free, so it comes no later than the cycle of that panel's
       last step
     - yes
     - 0
   * - 2
     - ``STEP_ORDER``
     - a step's row, ``step_first`` or ``step_last`` differs from the expected one
     - yes
     - ``step_row``
   * - 3
     - ``NOT_FILLED``
     - a step finds its A or B buffer not full
     - yes
     - ``step_row``
   * - 4
     - reserved
     - never. Reads 0.
     -
     -
   * - 5
     - ``STEP_IN_HOLD``
     - ``step_valid`` and ``step_hold`` are both high. The step is ignored.
     - no
     - 0
   * - 6
     - ``B_NOT_LOADED``
     - row 0 of a group finds its B group not loaded. The block is void. Not raised by a step that
       raises ``NOT_FILLED`` or ``STEP_ORDER``.
     - no
     - ``step_row``
   * - 7
     - ``OVERRUN``
     - a slot is overrun. Sent with the compare events, not as an error event. Set at the end of
       cycle C+2 for a completion and R+7 for a result, also when its event is dropped.
     - no
     - the slot's row
   * - 8
     - ``PARITY``
     - a stored residue fails its parity, A at the top or B in a tile
     - no
     - 0
   * - 9
     - ``LOG_OVERFLOW``
     - an event is dropped by the collector queue or the log. No event. Set at the end of cycle
       C+3, R+8 or X+4 for an event that the queue drops, and at the end of the cycle in which an
       event that the log drops is on the mismatch port.
     - no
     -

``PARITY`` cannot be caused from the ports, because the checker writes the SRAMs itself, and the
cycle of its event is not specified.

Resets
======

Each reset pin passes a two-flop synchronizer and one more register in its own clock domain. The
synchronized reset rises at the third edge of the domain's clock after the pin falls and resets
the registers at the next edge. It falls at the third edge after the pin rises, and the domain
runs from the cycle that follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` (core)
     - ``apb_presetn`` (APB)
   * - takes effect
     - registers reset at the end of cycle c+3 when ``rst_n`` is first low in cycle c
     - registers reset at the fourth ``apb_pclk`` edge after the pin falls
   * - released
     - the core runs from cycle c+3 when ``rst_n`` is first high in cycle c
     - the APB side runs from the cycle after the third ``apb_pclk`` edge after the pin rises
   * - minimum low time
     - 40 ``clk`` cycles and 3 ``apb_pclk`` cycles
     - 4 ``apb_pclk`` cycles and at least 10 ``clk`` cycles
   * - clears
     - arming, job queue, panel states, fill and step state, pipeline valids, compare stores,
       collector queue, log, ``ERROR``, ``STEPS``, ``MISMATCHES``, the mismatch port
     - ``IRQ_EN``, ``irq``, the APB access in progress
   * - leaves
     - ``IRQ_EN``
     - every core register, the job queue, the arming and all checking

Either reset can be applied alone, at any time. After a core reset the checker is disarmed, so a
transfer in any cycle after the release, the first one included, is ignored until software arms
it again.

The APB side sees the core reset through a synchronizer of its own, so it sees the release two or
three ``apb_pclk`` edges after the core runs. An access to a core register ends with ``pslverr``
after one wait state while the APB side sees the core reset, and an access that is waiting for
the core when the APB side sees the reset begin ends with ``pslverr`` as well. Whatever such an
access wrote is cleared by the reset. An access whose access phase begins three or more
``apb_pclk`` cycles after the core release is served normally, and one that begins earlier may
end with ``pslverr``.

Because the ports do not show when the APB side sees the core reset, the outcome of a core
register access that is in progress when ``rst_n`` falls, or that begins during the reset or less
than three ``apb_pclk`` cycles after the release, is not specified. It always ends with
``apb_pready``, either served or with ``pslverr``, and a failed read returns 0 as usual.

An APB reset abandons the access in progress. The master is reset by the same pin and drops the
access when ``apb_presetn`` falls, but the slave runs until its registers reset at the fourth
``apb_pclk`` edge, so ``apb_pready`` may still rise once in that time with ``apb_psel`` low. It
carries no meaning. A write to a core register in the abandoned access may or may not have taken
effect, and it never takes effect twice. The 10 ``clk`` cycles of the minimum length let the core
finish and close such an access before the APB side runs again. An access that begins after the
release is served, with ``apb_pready`` held low until the core has dropped the acknowledge of the
abandoned access.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - fill of a panel against the steps of the same panel
     - The refill may begin (beat 0) in the cycle after the panel's last step. Beat 0 in the
       cycle of the last step or earlier raises ``REFILL_EARLY``. A legal refill writes the lo half
       first while the last reads were of the hi half.
   * - beat 511 against the first step of its panel
     - The step may come in the cycle after beat 511, as under Step stream. The write of beat 511
       (row 31 of A, word 15 of B) lands at the end of the cycle in which the step is examined,
       before the panel's first read, and no read of the first groups uses that word.
   * - B fill against the preload of that panel's first group
     - The preload starts only once the lo half is written and reads lo while the fill writes hi.
   * - write and read on one SRAM in one cycle
     - Happens only with a violation. The write wins and the violation's error is raised.
   * - result against completion of one slot
     - At the same edge they are compared directly and the slot stays empty. Otherwise the slot
       rules apply in arrival order.
   * - completion-side, result-side and error events in one cycle
     - Queued in that order, completion and result merged when their rows are equal.
   * - step against hold in one cycle
     - ``STEP_IN_HOLD``, the step is ignored.
   * - ``JOB`` write against a tap taking an entry
     - Both happen and the new entry is appended behind. A beat 0 in the cycle in which the core
       executes the write does not see the new entry, so beat 0 on an empty queue during a
       ``JOB`` write may find the entry or raise ``EMPTY_QUEUE``. A write that has ended before
       the beat is always seen.
   * - ``JOB`` write against a full queue whose entry is freed in the same cycle
     - The write ends with ``pslverr`` and does not push.
   * - ``ERROR`` write-1-to-clear against a new error of the same bit
     - In the same core cycle the bit stays set. An error raised before the write begins is
       cleared, and one raised during the access may stay or be cleared.
   * - counter or ``STATUS`` read against updates
     - The read returns the value of one core cycle between the start of the access and
       ``apb_pready``.
   * - ``LOG_POP`` against a log push
     - Both happen in the same core cycle, also on a full log. ``LOG_ROW`` and ``LOG_COLS``
       describe the same entry until the next ``LOG_POP``.
   * - ``CTRL`` write against traffic
     - Arming is only defined with the engine idle. Disarming follows the rule under Disarming.
   * - APB access against a core reset
     - ``pslverr``, as under Resets.

Tile ports
==========

``rcu_tile`` is the hardened tile. Every input is registered at its input register except
``rst``, ``hold``, ``scan_en`` and ``scan_in``, and every output is registered. The step inputs
change at edge 4 of their step and the result inputs at edge 4 of their beat, and the tile's
completion events leave at edge 8 and its result events at edge 6.

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst``
     - in
     - 1
     - Synchronous, active high. Core reset or disarmed, registered at the top.
   * - ``hold``
     - in
     - 1
     - The registered hold, from the tile's own copy at the top (``hold_tile_q[t]`` for
       ``u_tile<t>``). Drives the tile's clock-gate enables.
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - Scan chains. Open in the RTL.
   * - ``step_valid``
     - in
     - 1
     - An A word (a step) is present.
   * - ``step_row``
     - in
     - 5
     - Row of the step.
   * - ``step_clear``
     - in
     - 1
     - The sum starts from zero.
   * - ``step_complete``
     - in
     - 1
     - The sum goes to the compare store.
   * - ``step_void``
     - in
     - 1
     - The completion is void.
   * - ``step_a``
     - in
     - 7 ``TERMS``
     - A residues, parity checked at the top.
   * - ``bload_valid``
     - in
     - 1
     - A B column word for this tile.
   * - ``bload_lane``
     - in
     - 2
     - Lane of the word.
   * - ``bload_data``
     - in
     - 8 ``TERMS``
     - B residues with parity.
   * - ``res_valid``
     - in
     - 1
     - A result beat for this tile.
   * - ``res_row``
     - in
     - 5
     - Row of the beat.
   * - ``res_data``
     - in
     - 28
     - Four result residues, lane l in bits 7l+6:7l.
   * - ``cev_valid``, ``cev_row``, ``cev_mismatch``, ``cev_overrun``
     - out
     - 1, 5, 4, 4
     - Completion-side event. Valid only with a mask bit set, row 0 otherwise.
   * - ``rev_valid``, ``rev_row``, ``rev_mismatch``, ``rev_overrun``
     - out
     - 1, 5, 4, 4
     - Result-side event, which also carries the compare of a completion and a result that
       reach one slot at the same edge. Valid only with a mask bit set, row 0 otherwise.
   * - ``parity_error``
     - out
     - 1
     - A B residue failed its parity at the lane input.

The tile swaps its B banks (current from next) when a valid step of row 0 enters lane stage 1. A
B word that arrives with the swap lands in the new next bank.

Test cases
==========

The testbench ``rcu_tb`` runs one case for each ``+test=NAME``, read from ``tests/cases/NAME``.
A case is written by ``model/gen_cases.py`` from the reference model and is never edited by hand.
``stim.txt`` holds the stimulus and ``expect.txt`` what the ports must show. Cycles are ``clk``
cycles of the stimulus, counted from 0 after the testbench's power-on reset, and lines come in
cycle order. Cycles are decimal and every other number is hexadecimal. A line that begins with
``#`` is a comment.

.. list-table:: Lines of ``stim.txt``
   :header-rows: 1
   :widths: 36 64

   * - Line
     - Meaning
   * - ``C cycle control a_data b_data res_data``
     - Ports driven in the cycle. Bits 0 to 6 of ``control`` are ``a_valid``, ``b_valid``,
       ``step_valid``, ``step_first``, ``step_last``, ``step_hold`` and ``res_valid``. Bit 7
       drives ``rst_n`` low, bit 8 drives ``apb_presetn`` low, and bits 13:9 are ``step_row``. A
       cycle without a C line is idle, with both resets high.
   * - ``A cycle op address wdata expect mask pslverr [start]``
     - An APB access due in the cycle. ``op`` is W (write), R (read) or P (read until the value
       under the mask matches). A read must return ``expect`` under ``mask``, so a mask of 0
       leaves ``apb_prdata`` free. ``pslverr`` is 0 or 1, or x where the outcome is free.
   * - ``S cycle``
     - The stimulus waits before the cycle until every access above the line has ended.
   * - ``Q cycle``
     - The last cycle of the run.

.. list-table:: Lines of ``expect.txt``
   :header-rows: 1
   :widths: 36 64

   * - Line
     - Meaning
   * - ``E cycle row cols error ref held``
     - An event on the mismatch port in the cycle. ``ref`` is the later of the event's step and
       result cycles, or -1, and ``held`` counts the cycles between ``ref`` and the event in which
       ``hold_q`` is high. ``mis_valid`` must be low in every cycle without an E line.
   * - ``I first last level``
     - ``irq`` is at the level in every cycle from ``first`` to ``last``.
   * - ``F name value``
     - A fact of the case: ``terms``, the step figures of the throughput runs, or
       ``reset_kinds``.

The generator replays each case with every access taking effect 8, 30 and 70 cycles after its
cycle, and a case is only written when the events and the access results agree at all three. A
result that the specification leaves free, such as ``pslverr`` of an access that a reset meets,
is written as x or under a mask of 0.

APB master
----------

The testbench's master issues the accesses in order. An access begins with its setup phase in
the first ``apb_pclk`` cycle that starts after its cycle has begun. An access that is already due
when the one before it ends follows it after 0, 1 or 2 idle cycles in turn. Every read that ends
with ``pslverr`` must return 0, and ``apb_prdata`` must be 0 where a write ends.

The master is reset by ``apb_presetn``, as under Resets. It drops an access that is due while the
pin is low or whose pin falls before ``apb_pready`` is sampled, and starts no access before the APB
side runs. A dropped access passes only when its outcome is free, that is with ``pslverr`` x and,
for a read, a mask of 0. The optional ``start`` word ties an access to the last release of a
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``start``
     - The setup phase begins
   * - ``apb``
     - in the first cycle in which the APB side runs, the cycle after the third ``apb_pclk`` edge
       after ``apb_presetn`` rises. The run fails if the master is busy then.
   * - ``core``
     - in the first ``apb_pclk`` cycle that starts after the core runs, three ``clk`` edges after
       ``rst_n`` rises, or when the access before it ends if that is later. The delay is printed.

Resets across an access
-----------------------

When ``expect.txt`` names ``reset_kinds`` (any of ``core``, ``apb`` and ``both``), the testbench
classes each fall of a reset pin by the ``apb_pclk`` cycle in which it falls. The cycle counts when
it belongs to an access to a core register: its setup phase, a cycle of its access phase before
``apb_pready`` (a wait), its response cycle, or one of the three cycles after the response, in
which the slave waits for the acknowledge to drop. The run fails unless each named kind has
fallen at least once in each of these four phases. It also fails on a core reset shorter than
40 ``clk`` cycles or an APB reset shorter than 40 ns or 10 ``clk`` cycles.
