=====================================
Loches-GTR specification
=====================================

Loches-GTR is a multi-GNSS timing baseband, planned at 48 channels and built at 36. It
takes three 2-bit I/Q sample streams (GPS/QZSS L1, BeiDou B1I and GLONASS L1OF) from an RF
front end on one forwarded clock, tracks up to 36 satellites in six correlator lanes, and solves the receiver clock
at every tick: a weighted clock bias and drift, a test statistic, and up to three excluded
satellites. A station host reads the solution over APB3, and the chip drives a 1PPS pulse
and an interrupt. The target is IHP SG13G2 at 117.5 MHz in the slow corner (1.08 V, 125 C).

This document is the specification. What the host sees at the ports and registers is in
"Loches-GTR interface" (doc/interface.rst), and the integration notes are in
"Loches-GTR integration notes". Sizes and margins are derived in the section Budgets.

Overview
========

The data flow is a loop over blocks of 1,024 samples.

#. The capture unit registers the samples of all three bands on ``fe_clk``, packs four
   samples into a 16-bit word and writes one two-port ring per band. A ring holds two
   blocks.
#. Once a block is complete in the rings, the core processes it in six rounds. In a round
   every lane correlates the whole block for one channel, one sample per cycle, from a
   12-bit sample bus that the broadcast unit drives to all lanes.
#. Between rounds, the state swap writes each lane's channel state back to the state RAM
   and loads the next channel. A lane that reached a code epoch in the round leaves a dump,
   which goes to the loop engine's dump queue.
#. The loop engine turns each dump into a carrier and code discriminator, updates the
   second-order loop filters, writes the new rate word, and pushes the prompt correlation
   into the dump FIFO for the host's navigation-data decoding.
#. On the block before each tick, every swap-out also stores the channel's measurement.
   After the last one, the clock solver resolves the millisecond ambiguity against the
   host's predicted ranges, forms weighted residuals, excludes the worst satellite up to
   three times, and publishes bias, drift and statistic.
#. The time pulse runs a phase accumulator on ``core_clk``. Each valid solution steps its
   phase onto GNSS time and sets its rate from two consecutive ticks.

Parameters
----------

============ =========== ====================================================
Name         Value       Meaning
============ =========== ====================================================
``LANES``    6 (6 to 10) correlator lanes
``CHANNELS`` 6 x LANES   channels; channel ``c`` runs on lane ``c mod LANES``
                         in round ``c div LANES``
Block        1,024       samples per block, and cycles per round
Ring         512 words   2,048 samples (two blocks) per band
============ =========== ====================================================

The plan sets ``LANES`` within 6 to 10 so that the cell count comes nearest to 32,000.
The first synthesis of the full RTL at eight lanes counted 60,051 cells, of which the
lanes took 3,206 each; six lanes give about 53,600, the nearest, so ``LANES`` is 6 and
the chip has 36 channels. Every unit keeps ``LANES`` as a parameter, and the testbench
reads it from the ``LANES`` register.

==================== ====== ===================== =====
Unit (eight lanes)   Cells  Unit                  Cells
==================== ====== ===================== =====
Correlator lanes (8) 25,647 Core registers        3,913
Clock solver         10,575 Block sequencer       6,732
Loop engine          6,742  Time pulse            4,057
BIST controller      856    Capture and broadcast 659
==================== ====== ===================== =====

The table counts the flow's synthesis (ABC in area mode, before buffer removal),
including clock gates.

Clocks, resets and modes
========================

============ ======== ==========================================
Clock        Period   Domain contents
============ ======== ==========================================
``core_clk`` 8.51 ns  everything but the two domains below
``fe_clk``   61.09 ns input registers, packing, ring write ports
``apb_pclk`` 40 ns    APB slave, interrupt register
============ ======== ==========================================

The three clocks are asynchronous to each other. The chip has two timing modes:

- ``func``: ``test_mode`` and ``scan_en`` are held at 0, and the three clocks run at the
  periods above.
- ``shift``: ``test_mode`` is held at 1 and ``scan_en`` is left free, so shift cycles
  (``scan_en`` = 1) and capture cycles (``scan_en`` = 0) are both timed, on ``core_clk`` at
  40 ns. A clock mux replaces ``fe_clk`` and ``apb_pclk`` by ``core_clk`` inside the core,
  and the reset synchronisers and the region reset stages pass their raw reset through.
  Every register is then on ``core_clk``, so the crossing bounds below belong to ``func``
  alone, and a crossing path is timed in ``shift`` as an ordinary path, hold included. The
  tester holds both resets released.

Resets
------

- ``core_rst_n`` resets the core domain and, through its own two-flop synchroniser on
  ``fe_clk``, the front-end domain. Assertion is asynchronous and release is synchronised
  (see Core reset distribution below).
  While it is low the rings are not written, every channel is disabled, the solution is
  invalid, ``pps_out`` is low and every register behind the handshake reads as reset.
- ``apb_presetn`` resets the APB domain alone: the slave, the interrupt enable register
  and the request side of the handshake. The host releases it synchronously to
  ``apb_pclk``, and the slave accepts a setup phase in the first cycle after release. The
  core keeps tracking, the tick schedule and the time pulse run on, and no dump is lost.
- Each side's reset state crosses to the other through two flops. While the core is in
  reset an access to a core register ends at once with ``apb_pslverr``, and a write is
  dropped. A transfer that is waiting when the core enters reset ends the same way.

The crossings are the only paths between domains:

======================== ================ =============================================
Crossing                 From -> to       Scheme
======================== ================ =============================================
Ring write word count    fe -> core       Gray code, two flops
Block flag               fe -> core       toggle, two flops
Request                  APB -> core      four-phase, two flops
Acknowledge              core -> APB      four-phase, two flops
Request address and data APB -> core      held while the request is up
Read data                core -> APB      registered in the core before the acknowledge
Pop toggle               APB -> core      toggle, two flops
Core reset-state flag    core -> APB      two flops
Interrupt sources        core -> APB      levels, two flops
Front-end reset          core reset -> fe reset synchroniser
======================== ================ =============================================

Core reset distribution
-----------------------

The core reset synchroniser does not drive the core's registers itself. Each region takes
the reset from its own register stage, which the synchroniser's output clears
asynchronously and releases on the next ``core_clk`` edge:

======================================= ======================================
Region                                  Stage
======================================= ======================================
each correlator lane                    inside the lane
capture (core side)                     inside the capture unit
sequencer, broadcast, tick schedule     inside the sequencer
loop engine, solver, registers, BIST    inside each unit
time pulse                              beside it in the core
======================================= ======================================

Every stage is one flop deep, so every core register leaves reset on the same cycle, the
third ``core_clk`` rising edge after ``core_rst_n`` rises (two for the synchroniser and one
for the stage). The stages are kept apart in synthesis, so that each reset net stays inside
its region. In test mode each stage passes the synchroniser's output straight through,
because a 0 shifted into a stage would clear its whole region in the middle of a shift.

The APB side's reset-state flag and its copy of the core reset still come from the
synchroniser. They reach the APB domain through two ``apb_pclk`` flops, so the host sees
the core leave reset one to two ``apb_pclk`` periods after the synchroniser, and so after
every region.

Clock trees
-----------

Each clock runs from its input pad through a tree of buffers: fanout 8 at most, every net
from the pad to the last branch above the leaf buffers at double width and spacing, clock
pin slew at most 150 ps at the typical corner. ``core_clk`` reaches most registers through
one clock gate next to them, the solver's divider through two. The tree is balanced to the
registers that no gate serves, and each memory takes its clock from an earlier point of
the trunk than the registers around it, so that it is clocked ahead of the registers that
write it (review R13).

Insertion delay is the latest arrival of the rising edge at a sink less its arrival at the
clock's pad pin, so it includes the input pad; skew is the spread of that figure over the
group. Figures of run R31 on the final database with extracted parasitics, ``func`` mode
(``make clock-report``), in ns:

========== ============================= ===== ============= ============= =============
Clock      Sinks                         Count Slow          Typical       Fast
========== ============================= ===== ============= ============= =============
core_clk   registers, all                8,773 2.08 to 3.34  1.31 to 2.08  0.88 to 1.36
core_clk   registers without a gate      1,559 2.52 to 2.96  1.58 to 1.86  1.06 to 1.24
core_clk   registers behind one gate     7,160 2.08 to 3.19  1.31 to 1.98  0.88 to 1.30
core_clk   registers behind two gates    54    3.28 to 3.34  2.04 to 2.08  1.33 to 1.36
core_clk   memory clock pins             19    1.18 to 2.33  0.73 to 1.47  0.47 to 0.98
fe_clk     registers                     82    1.48 to 1.55  0.92 to 0.96  0.61 to 0.63
fe_clk     ring write clock pins         3     0.88 to 0.91  0.54 to 0.56  0.35 to 0.36
apb_pclk   registers                     60    1.06 to 1.10  0.65 to 0.68  0.42 to 0.44
========== ============================= ===== ============= ============= =============

The skew over all ``core_clk`` registers (1.26 ns slow, 0.48 ns fast) is the spread between
groups: the registers behind one gate run from the tick schedule's receive-time registers
(the earliest) to the solver's, and the divider's registers behind two gates come last.
Within each group without a gate or behind two, the skew is 0.45 ns and 0.07 ns at the
slow corner. Paths between the groups are timed with these arrivals, and the port
registers' spread is bounded by sign-off (``core_clk`` 0.5 ns, ``apb_pclk`` 1.2 ns).

The measurement store's inputs set the memory lead. At the fast corner the kit's view asks
for 0.36 ns of hold at ``A_DIN`` on R31's worst path (0.40 ns on R30's, at a slower
data slew), and the constraints add 0.05 ns of uncertainty. The register that writes
it launches 0.15 ns after its own clock, so with no gate between them the memory's clock
must arrive about 0.3 ns before that register's at the fast corner. Insertion delay at the
slow corner is about 2.2 times that at the fast corner, so the tree step clocks each memory
at least 0.65 ns (slow corner, on placement estimates) before the earliest register that
drives it, and hold repair adds delay on the paths left short, with 0.2 ns of margin on the
global routes. In R31 the measurement store's clock pin arrives 0.19 ns (fast) and 0.43 ns
(slow) before the register that launches its worst hold path, and that path meets hold by
0.17 ns at the fast corner; the dump FIFO's is the tightest memory input, at 0.12 ns.

Samples and capture
===================

A sample code ``s[1:0]`` has the value ``(s[1] ? -1 : +1) * (s[0] ? 3 : 1)``. A band's
sample is the four bits ``{i[1:0], q[1:0]}``.

The capture unit registers the twelve data pins on each ``fe_clk`` rising edge. A sample
counter ``n`` (11 bits) numbers the samples. Sample 0 is registered on the third ``fe_clk``
rising edge after ``core_rst_n`` rises, or on the fourth when the release meets the first
edge. A sample's time is the ``fe_clk`` rising edge that registers it, one ``fe_clk``
period after the edge that presents it. Sample ``n`` goes into
bits ``[4k+3:4k]`` of word ``n[10:2]`` of its band's ring, with ``k = n[1:0]``, and the
word is written once its fourth sample is in. The 10-bit count of written words crosses
to the core in Gray code. A word is readable by the core once the count shows it.

The block flag toggles on the ``fe_clk`` edge that registers a sample with
``n mod 1024 = 0``, that is the first sample of each block. In the core it passes two
flops and an edge detector; on the detected edge the core latches its time stamp (see
Tick). The stamp is taken two core cycles after the first ``core_clk`` edge that samples
the new flag value, so it follows the registering ``fe_clk`` edge by 2 to 3 core cycles
(17.0 to 25.5 ns).

Block schedule
==============

Blocks are numbered from 0 after reset. Block ``b`` holds samples ``1024 b`` to
``1024 b + 1023``. The core processes block ``b`` once its last word is written, in six
rounds ``r`` = 0 to 5. Each round reads the block's 256 words from all three rings in step
and presents one sample per cycle for 1,024 cycles.

The last word is written on the ``fe_clk`` edge after the one that registers the block's
last sample. The written count then passes the two-flop crossing and the count register,
and the block's first swap cycle begins three core cycles after the first ``core_clk``
edge that samples the new count. A block therefore starts 86.6 to 95.1 ns after the edge
that registers its last sample, which is the edge that presents the next block's first
sample, and one core cycle later when the crossing takes the count's change an edge late:
at most 13 core cycles.

Before round 0 the swap loads the round's channels into the lanes. Between rounds it
stores the finished channels and loads the next ones. After round 5 it stores the last
channels. The core then waits for the next block. ``block_cycles`` counts from the first
cycle of the block's first swap to the last cycle of its last swap, and may not exceed
7,351 cycles at ``LANES`` = 10 (see Budgets).

The swap issues one state RAM access a cycle. The sequencer registers each access (the
write data behind the lane multiplexer), and the state RAM registers the whole command
(enables, address and write data) once more beside the macro. The multiplexer and the
wire to the macro therefore get a cycle each, and accesses keep their order. A load
reaches its lane four cycles after it is issued, and a round starts one cycle after the
last load of its window is issued, so the first sample reaches the lanes one cycle after
the last loaded word. Host commands and the loop engine's rate writes pass through the
same two stages.

A ring overrun occurs when the writer reaches the first word of block ``b + 2`` before the
core has finished reading block ``b``. It arises only with ``core_clk`` far below its
rating against ``fe_clk``: at the rated clocks the schedule takes 6,560 of the 7,351
cycles of a block period at six lanes and, at 60 swap cycles a lane per block, about
6,800 at ten. The core then sets the sticky ``overrun`` status and interrupt source,
abandons that block (no write-back, no dump, no measurement for its remaining rounds) and
resumes at the newest complete block. The block count still advances by one for every
block written, so sample indices stay exact.

The overrun is detected from the word count up to the last ring read of round 5. The
sequencer issues no swap access from then on, also between the four stores of one lane;
accesses already issued complete, and the lanes' dump latches are cleared. Rounds whose
swap-out had ended stay written back, but a channel of the round being swapped out may
keep some words from the abandoned block and the others from the block before, for
example word 1 from one and word 2 from the other, and then track half a chip off. The
host reloads its active channels after an overrun. The receiver time advances once for
every skipped block. If the block before a tick is abandoned, that tick is lost: there
is no solve, and the due time moves on by ``P``.

If the ring word count does not change for 256 core cycles, the sample-clock watchdog
raises the ``sample_lost`` status, and sets its interrupt source on the rising edge. The
status clears on the next word. Processing waits for samples.

Channel state
=============

The state RAM holds eight 64-bit words per channel at address ``8 c + w``. Each word has
exactly one writer besides the host.

==== ====== =========== ===============================================================
Word Name   Writer      Contents
==== ====== =========== ===============================================================
0    rate   loop engine ``[63:32]`` carrier rate (signed, cycles per sample x 2^32),
                        ``[31:0]`` code rate (unsigned, half chips per sample x 2^32)
1    phase  lane        ``[63:32]`` carrier phase, ``[31:0]`` code phase fraction
2    code   lane        ``[11:0]`` half-chip count, ``[22:12]`` generator 1,
                        ``[33:23]`` generator 2, ``[36:34]`` early, prompt, late chips,
                        ``[52:37]`` epoch count, ``[63:53]`` zero
3    config host only   ``[1:0]`` band (0 GPS, 1 BeiDou, 2 GLONASS, 3 acts as 0),
                        ``[12:2]`` generator 2 initial state, ``[31:16]`` start block
                        (low 16 bits of the block number), others zero
4    acc_a  lane        ``[19:0]`` EI, ``[39:20]`` EQ, ``[59:40]`` PI
5    acc_b  lane        ``[19:0]`` PQ, ``[39:20]`` LI, ``[59:40]`` LQ
6, 7 spare  host only   not read by the logic
==== ====== =========== ===============================================================

The swap loads words 0 to 5 into a lane and stores words 1, 2, 4 and 5. The host may
write any word of a disabled channel. For an enabled channel, a host write to words 0 or 3
takes effect from the channel's next round; a host write to a lane-owned word is lost to
the next write-back, and the interface document says so.

Enable, start block and missed start
------------------------------------

Each channel has an ``active`` flop and an ``armed`` flop, both reset to 0.

- The host arms a channel with a channel command. At the channel's next swap-in, the core
  compares the start block in word 3 with the low 16 bits of the block number ``b``: if
  they are equal the channel becomes active for this round and ``armed`` clears; if
  ``(b - start) mod 2^16`` lies in 1 to 32,767 the start has passed, ``armed`` clears and
  the channel's ``missed`` flag and interrupt source are set; otherwise it stays armed.
- A disable command clears ``active`` and ``armed`` at once. Arming an active channel
  clears ``active`` until its start block. A command in the same cycle as the channel's
  start check wins, and raises no missed flag.
- At swap-in the lane records whether its channel is active. The swap-out writes back,
  passes the dump on and stores a measurement only if the channel was active at swap-in
  and has not been disabled since. A channel enabled, disabled or re-armed during its own
  round therefore never overwrites what the host loaded.
- The loop engine discards a queued dump whose channel is no longer active when the dump
  is processed.

Correlator lane
===============

A lane holds one channel's state for a round and processes one sample per cycle. The
arithmetic below is per sample, in order; the pipeline may spread it over cycles, but the
result is this.

Mixer
-----

With ``k = carrier_phase[31:29]``::

    cos = {2, 1, -1, -2, -2, -1, 1, 2}[k]
    sin = {1, 2, 2, 1, -1, -2, -2, -1}[k]
    mi  = I * cos + Q * sin          (range -9 to 9)
    mq  = Q * cos - I * sin

where ``I`` and ``Q`` are the values of the channel's band sample.

Correlation
-----------

A chip bit ``x`` has the value ``x ? -1 : +1``. With ``{e, p, l}`` = code word bits
``[36:34]``::

    EI += mi * e    EQ += mq * e
    PI += mi * p    PQ += mq * p
    LI += mi * l    LQ += mq * l

All six accumulators are 20-bit two's complement and wrap.

Carrier and code NCOs
---------------------

After the correlation, ``carrier_phase += carrier_rate`` (mod 2^32) and
``{carry, code_phase} = code_phase + code_rate`` (33-bit sum). A carry is a half-chip
step::

    chips      = {generator_chip, e, p}        (new e, p, l)
    if half_chip_count is odd:   step both generators
    half_chip_count += 1
    if half_chip_count = 2 L:    half_chip_count = 0, load both generators with their
                                 initial states, epoch_count += 1, code epoch

``L`` is 1,023 for GPS, 2,046 for BeiDou and 511 for GLONASS. ``generator_chip`` is the
code chip before the step. The epoch check follows the generator step, so a load wins.

After a carry into count ``h`` the prompt is chip floor((h - 2) / 2), modulo ``L``, of the
code. A channel whose prompt is on the signal therefore has its count two half chips ahead
of the transmit code phase.

Code generators
---------------

Each generator is a Fibonacci register ``g[n-1:0]``. A step shifts ``g`` left by one and
puts the feedback, the XOR of the tapped bits, into ``g[0]``. Tap ``t`` is bit ``g[t-1]``.
Generator 1 uses bits ``[9:0]`` or ``[10:0]`` of its word field, and unused upper bits
stay zero.

========== == ====================== =========== ================= ===================
Band       n  Generator 1 taps, init Generator 2 Generator 2 init  Chip
========== == ====================== =========== ================= ===================
GPS C/A    10 3, 10; all ones        2, 3, 6, 8, word 3 ``[11:2]`` ``g1[9] ^ g2[9]``
                                     9, 10
BeiDou B1I 11 1, 7, 8, 9, 10, 11;    1, 2, 3, 4, word 3 ``[12:2]`` ``g1[10] ^ g2[10]``
              ``11'h2AA``            5, 8, 9, 11
GLONASS    9  5, 9; all ones         unused (0)  none              ``g1[6]``
========== == ====================== =========== ================= ===================

A step or an epoch load writes the whole 11-bit field, with zeros above bit ``n - 1``;
GLONASS generator 2 therefore becomes 0 at its first step. The host selects a satellite by
generator 2's initial state (for GPS the state that gives
the PRN's code phase; GLONASS satellites share one code and differ in carrier rate).

Epoch and dump
--------------

At a code epoch the lane copies its six accumulators, including the current sample, into
its dump latch and clears them, so the next sample starts from zero. If a round holds more
than one epoch, the latch keeps the last. At the swap the latch of an active channel goes
to the dump queue as the channel number and ``{LQ, LI, PQ, PI, EQ, EI}``, with ``EI`` in
bits ``[19:0]``. An epoch in the same cycle as the clearing of the latch wins.

Loop engine
===========

The loop engine takes dumps from a 16-entry queue in arrival order. Within one swap
window the dumps arrive in lane order. For each dump of an active channel:

#. Discriminators::

       carrier_error = (PI < 0) ? -PQ : PQ
       code_error    = (|EI| + |EQ|) - (|LI| + |LQ|)

#. Filters, with ``F`` the channel's filter word (``[63:32]`` carrier integrator,
   ``[31:0]`` code integrator) and the four 5-bit gain shifts from the registers. All
   arithmetic is 32-bit two's complement and wraps; the errors are sign-extended first::

       carrier_integrator += carrier_error << carrier_k2
       carrier_rate        = carrier_integrator + (carrier_error << carrier_k1)
       code_integrator    += code_error << code_k2
       code_rate           = code_integrator + (code_error << code_k1)

   When loop closure is enabled (control register), the engine writes the filter word
   back and writes ``{carrier_rate, code_rate}`` to the channel's rate word. When it is
   disabled, neither RAM is written.
#. It pushes ``{channel[5:0], PI[19:7], PQ[19:7]}`` into the dump FIFO, in both cases.

A dump produced in the swap after a channel's round of block ``b`` changes the rate that
the channel uses from its round of block ``b + 1``. The engine finishes every queued dump
within the round after the swap, so this holds at every lane count.

The dump FIFO holds 512 entries. A push to a full FIFO is dropped, and sets the sticky
``fifo_overflow`` status and interrupt source. A FIFO that is not empty raises the
``fifo_data`` interrupt source (a level).

Tick and measurements
=====================

The tick period ``P`` is programmed in whole milliseconds, 1 to 1,000 (0 stops ticks).
The receiver time of block ``b`` is ``b * 64 / 1023`` ms, the time of its first sample.
The core keeps it as an integer millisecond count ``rx_ms`` and a remainder ``rx_rem`` in
1/1023 ms: per block, ``rx_rem += 64``, and on reaching 1,023 it drops by 1,023 and
``rx_ms`` counts up. Its fraction in units of 2^-32 ms is ``rx_rem * 4198404``.

``rx_ms`` counts modulo W = 4,294,967,000 ms (about 49.7 days) and not modulo 2^32.
The part runs for years without a reset, and the time pulse takes the GNSS second from
``rx_ms`` modulo 1,000, so every wrap must fall on a whole second. A wrap at 2^32 would
step the pulse by 296 ms. W is the largest multiple of 1,000 below 2^32.

The next tick is due at ``due`` ms. After each tick, ``due`` moves on by ``P``. It does
so when the block before the tick block ends, as the solver starts, and with the ``P`` of
that moment. A change between non-zero values that lands before that point is used for
the step after this tick, and one that lands later is used for the step after the next
tick. ``due`` and its distance to ``rx_ms`` are taken modulo W. The hardware adds
2^32 - W = 296 beside each sum and difference and selects on the carry or borrow, so
each modulo step is one adder deep.

The tick block is the block that contains the programmed time: block ``b`` with
``rx_time(b) <= due < rx_time(b + 1)``, where ``rx_time(b) = b * 64 / 1023`` ms. The tick
sample, the first sample of the tick block, therefore comes at most one block (62.6 us)
before the programmed time and never after it. A 1 ms period moves the programmed time
16 samples back in its block at each tick, so it takes every one of the 64 positions that
a whole millisecond can have. A due time that has already passed, as after a ring
overrun that skips the block before a tick, makes the next block the tick block.

On the block before a tick block (block ``b - 1``), every swap-out of an active channel
also stores the channel's measurement, which is its state after the last sample of block
``b - 1`` and so its state at the tick sample. Every channel's measurement is latched at
the same sample index. The measurement store holds two words per channel::

    word 0: [63] valid, [62:61] band, [60:45] epoch count, [44] zero,
            [43:32] half-chip count, [31:0] code phase fraction
    word 1: [63:32] carrier rate, [31:0] code rate

Both words sit at address ``2 c + w`` of the store.
Word 1 is written at swap-in from the rate word loaded into the lane, so it holds the
rate that the lane used in that round. Word 0 is written at swap-out, and is all zeros for
a channel that was not active through its round. Band 3 is reported as 0.

The tick's time stamp is the core time counter and the time-pulse phase, both latched on
the block flag of the tick block. The last measurement is stored at most 13 core cycles
(the block start, see Block schedule) plus one block schedule after the edge that
presents the tick sample at the pins, and the solver starts on the next cycle.

Starting and stopping ticks
---------------------------

The sequencer decides whether a block is the block before a tick as that block starts,
because the block's first swap-in already writes measurement word 1. A block that is
under way can therefore not become the block before a tick, and a start places its first
tick where that decision is still open:

- When ``P`` is written from zero (the first write after reset included), ``due`` becomes
  ``rx_ms`` of the current block plus ``P``. The current block is the one that
  ``BLOCK_NUMBER`` shows when the write reaches the core, which is the block being
  processed or, between blocks, the next one.
- If the block that contains that time begins less than three blocks after the current
  block, ``due`` moves on by ``P`` once more. Only ``P`` = 1 ms with ``rx_rem`` above 831
  does this. The block before the first tick then has not begun, and it does not directly
  follow the block before a tick of a stopped schedule, whose solve may still be reading
  the measurement store.
- Writing 0 stops ticks, and ``NEXT_TICK_BLOCK`` reads 0. A tick whose block before has
  begun is still solved, and one whose block before has not begun is dropped.
- A stop followed by a new start is a start from zero. When the stopped schedule's tick
  is still solved, its step of ``due`` is dropped, so it does not move the new schedule.

The first tick of a start is thus the block that contains its programmed time, with the
tick sample never after it, and ``NEXT_TICK_BLOCK`` gives that block from the write on.

Clock solver
============

The solver runs once per tick. Its inputs are the measurement store, the range table, the
predicted bias ``bp`` (48 bits, 2^-32 ms) and the threshold ``H`` (32 bits, unsigned).

Range table
-----------

The range table holds two epochs of two words per channel, at address
``128 e + 2 c + w``::

    word 0: [63:32] predicted code phase p (2^-32 ms), [31:0] predicted code rate (NCO units)
    word 1: [15:0] weight w (unsigned), others zero

The predicted code phase ``p`` is the code phase that the host expects at the tick sample
if the receiver time of that sample were GNSS time: the transmit time of the satellite's
code, taken at the receiver time, modulo 1 ms. A receiver time that runs ahead of GNSS
time then shows as a negative residual, so the solved ``bias`` is GNSS time minus
receiver time at the tick sample, signed.

Each epoch has a ready flag and a 16-bit tag. At a tick with block number ``b``, the
solver uses epoch ``e`` if it is ready and its tag equals ``b[15:0]`` (epoch 0 first), and
clears that ready flag. If neither matches, the solution is invalid with ``no_epoch`` set.

Load pass
---------

For each channel ``c`` in ascending order, the channel is in the pass if its measurement
is valid and ``w > 0``. For those::

    x  = {half_chip_count[11:0] - 2, code_phase[31:12]}                 (33 bits, signed)
    m  = (x * K[band]) >> 22, mod 2^32                                   (2^-32 ms)
    d  = signed32(m - p - bp[31:0])                                      (fold around bp)
    q  = saturate32((signed32(code_rate - predicted_rate) * KR[band]) >>> 20)
    n += 1,  W += w,  S += w * d,  D += w * q

======= ========== ========== =====================================
Band    K          KR         nominal code rate (half chips/sample)
======= ========== ========== =====================================
GPS     8,396,808  8,388,608  2^29
BeiDou  4,198,404  4,194,304  2^30
GLONASS 16,810,048 16,793,632 268,173,056
======= ========== ========== =====================================

The prompt chip is two half chips behind the half-chip count (see Carrier and code NCOs),
so ``x`` is the position of the prompt in units of 2^-20 half chip. ``K`` is 2^34 / (2 L)
rounded, so ``m`` is the code phase of the prompt as a fraction of the 1 ms code period, the
quantity that ``p`` predicts. ``K`` is even, so ``m`` is the count's own product less
``K[band] / 2``. A count of 0 or 1 gives a negative ``x``, which wraps to the end of the
period modulo 2^32. ``KR`` is 2^20 times the sample rate over the half-chip rate, so ``q``
is the code-rate residual as a fraction of the nominal rate in units of 2^-32.

Exclusion passes
----------------

If ``n`` = 0 or ``W`` = 0, the solution is invalid and nothing is divided. Otherwise::

    b' = S / W,   drift = D / W        (signed, quotient truncated toward zero)

Then a statistic pass visits the channels still in, in ascending order::

    e  = d - b'
    es = saturate20(e >>> 8)
    t  = w * es * es
    T += t;   worst = the first channel with the largest t

If ``T > H * W`` and ``n >= 3`` and fewer than three channels are excluded, ``worst`` is
excluded (``n -= 1``, ``W``, ``S`` and ``D`` lose its terms), ``b'`` and ``drift`` are
recomputed, and another statistic pass follows. Otherwise the solver stops. The reported
``T`` is that of the last statistic pass, so after a third exclusion one more pass runs.

Result::

    bias  = bp + b'                    (48 bits)
    drift                              (32 bits, 2^-32 ms per ms)
    valid = 1, n_used = n, the excluded channels in order of exclusion

After a valid solution ``bp`` becomes ``bias + drift * P``, the bias predicted for the
next tick; the host may overwrite it. An invalid solution reports ``bp`` as its bias, zero
drift, statistic and count, no exclusions, and leaves ``bp`` alone. The solver takes
``bp`` at the start of the solve and reads ``H`` as it goes. Ties go to the lowest channel, a pass never drops
below two channels, and a zero weight sum gives an invalid solution without a divide.

``solve_cycles`` counts from the cycle after the last measurement is stored to the cycle
in which the solution registers are updated.

Time pulse
==========

The time pulse keeps GNSS time on ``core_clk``:

- ``core_time``, a 48-bit count of core cycles from reset;
- a phase made of ``frac`` (48 bits, 2^-48 ms), ``ms`` (0 to 999) and ``seconds``
  (32 bits). Each cycle ``frac += step``; a carry counts ``ms`` up, and ``ms`` wrapping
  from 999 to 0 counts ``seconds`` up;
- ``step``, 32 bits, reset to 2,395,531,717 (2^48 / 117,500, rounded).

``pps_out`` is high while ``ms`` < 100, once a valid solution has steered the phase since
reset, and low before that. It comes from a flop next to its pad.

On the block flag of every block the pulse unit latches ``core_time`` and the phase. For
a tick block these are the tick stamp ``C`` and phase ``A``. After a valid solution,
the GNSS time of the tick sample is::

    G = rx_ms * 2^32 + rx_rem * 4198404 + bias          (2^-32 ms)

and the unit steers:

#. Phase: ``err = (G << 16) - A`` reduced to -500 ms <= err < 500 ms (units 2^-48 ms),
   with ``A = ms * 2^48 + frac`` taken modulo 1,000 ms; the phase then moves by ``err``
   in one cycle, counting ``ms`` and ``seconds`` as needed.
#. Rate: if the previous tick also had a valid solution,
   ``step = ((G - G_prev) << 16) / (C - C_prev)``, unsigned and truncated, kept only if
   it fits 32 bits and both differences are positive.

The phase steps about 44 core cycles after a valid solution is published: four two-cycle
adder steps and a 32-step divide come before it.

Because W is a multiple of 1,000 ms, the phase step is unaffected by the wrap of ``rx_ms``.
For the one pair of ticks that straddles the wrap, ``G - G_prev`` is negative, so the
step keeps its value until the next pair.

An invalid solution leaves the phase and step alone, so the pulse holds its last rate.
The latched phase is the value of the cycle before the stamp, so the phase follows GNSS
time by 1 to 2 core cycles, with a sample's time taken at the edge that registers it (see
Samples and capture). ``pps_out`` rises on the first ``core_clk`` edge at which the phase
has reached the second, so between 1 and 3 core cycles (8.5 to 25.5 ns) after the GNSS
second, one cycle more when the block flag's crossing takes it an edge late, plus the
pad-to-pad delay from ``core_clk`` to ``pps_out``, which the board calibrates. With
``fe_clk`` off nominal by a few ppm, the pulse edge stays within 50 ns of the GNSS second
from the second valid solution on.

APB and the core handshake
==========================

The APB slave answers addresses below ``0x010`` in its own domain, with no wait state.
Every other address goes through the handshake:

#. In the access phase the slave holds address, direction and write data, and raises
   ``request``. ``apb_pready`` stays low.
#. The core sees ``request`` through two flops, performs the access, registers the read
   data and raises ``acknowledge``. It commits a register write only if ``request`` is
   still high when it raises ``acknowledge``; a RAM command or FIFO fetch that it has
   begun runs to its end whatever ``request`` does.
#. The slave sees ``acknowledge`` through two flops, ends the transfer with the read data,
   and drops ``request``. It raises no new request until it sees ``acknowledge`` low.
#. The core drops ``acknowledge`` when it sees ``request`` low. It abandons a request
   whose line falls before its acknowledge rises, once a RAM command or fetch that it
   has begun has ended.

The slave loads address, direction and write data as it raises ``request``, and they stay
until the next request rises.

A request cut by ``apb_presetn`` can still be committed, because the core sees it for up to
three more cycles, and its acknowledge then ends within four ``core_clk`` cycles of the cut.
We handle this in two ways:

- The acknowledge synchroniser in the APB domain is cleared by the core reset state, not by
  ``apb_presetn``, so it keeps following the acknowledge through the APB reset.
- The slave raises no request on the first two ``apb_pclk`` edges after ``apb_presetn``
  rises. By then the late acknowledge is either gone or at the synchroniser's output, where
  it holds off the next request.

A reset of the APB side alone, of any length, therefore cannot turn a late acknowledge into
the answer to a new request. This needs the four ``core_clk`` cycles to end before the
second edge after the release, at least 64 ns after it, so the ``core_clk`` period must
stay below 16 ns.

FIFO pops
---------

Reading the FIFO's first data byte copies the head entry into a holding register, which
serves the other three bytes. Completing the read of the last byte on the APB side flips
the pop toggle, a flop in the APB domain that only the core reset clears. The core pops
the head when it sees the toggle change, once for each fetch: a pop with no fetch since
the last one, or after a fetch from an empty FIFO, does nothing. A read of the last byte cut off by
``apb_presetn`` before it completed does not pop, and one that completed pops exactly
once.

Memory BIST
===========

One controller on ``core_clk`` tests the eight macros through their BIST ports, one after
the other, with a March C- sequence (up: write 0; up: read 0, write 1; up: read 1, write
0; down: read 0, write 1; down: read 1, write 0; down: read 0). A 0 is written as
``0x55`` bytes and a 1 as ``0xAA`` bytes, so every word holds ``0x55`` bytes afterwards.
It reports busy, done, and a pass bit per macro. BIST destroys the
macros' contents, and the host runs it with every channel disabled and ticks stopped.

Scan
====

Every flop is on one of eight chains, shifting on ``core_clk`` at 25 MHz with
``test_mode`` = 1 and ``scan_en`` = 1. Chain ``i`` enters at ``apb_pwdata[i]`` and leaves at
``apb_prdata[i]``, which ``test_mode`` switches from the read data to the chain outputs.
The clock gates' test enable is ``scan_en``, so every gate is open while the chains shift.

A capture cycle has ``scan_en`` = 0 with ``test_mode`` still 1. Every register then loads
its functional input on ``core_clk``, the clock gates follow their functional enables,
and the paths between the functional clock domains are ordinary single-cycle paths. The
``shift`` mode times both kinds of cycle at 40 ns, against the tester timing of
"Loches-GTR interface", section "Scan test".

The reset synchronisers and the region reset stages sit on the chains too, and
``test_mode`` bypasses them, so a shifted pattern never reaches a region's reset.

Budgets
=======

The sizes and margins below are derived from the plan's figures; the measured values are
in the README and runs/.

Block schedule
--------------

A block has six rounds of 1,024 cycles and at most 16 swap cycles a lane per round
boundary (six loads and four stores, rounded up to the plan's 16), plus 9 cycles of
pipeline, one of them the state RAM's command register::

    6 x (1024 + 16 x LANES + 9) = 6,774 cycles at 6 lanes, 6,966 at 8, 7,158 at 10

against 7,351 cycles per block period (1,024 / 16.368 MHz x 117.5 MHz), so the ring keeps
577 cycles of slack at 6 lanes and 193 at 10.

Tick to solution
----------------

The block before the tick starts at most 13 core cycles after the edge that presents the
tick sample at the pins (see Block schedule), and its last measurement is stored within
one block schedule of that. The solver is serial by nature, since each pass needs the
mean of the pass before. It spends 8 cycles a channel in the load pass and 3 in each
statistic pass through one shared multiplier, with two 32-cycle divides after each pass.
With three exclusions::

    solver:            20 x CHANNELS + 307 = 1,027 cycles at 36 channels, 1,507 at 60
    tick to readable:  13 (block start) + 6,774 + 1,027 = 7,814 cycles at 6 lanes

against 2,350 and 9,987 cycles (85 us).

The 85 us read is counted from the programmed time as well as from the tick sample. Since
the tick sample is never after the programmed time, the solution is readable within
7,814 cycles of the programmed time too, and up to 7,351 cycles (one block) earlier than
that. With the tick on the first block at or after the programmed time, the wait for the
boundary could add up to one block and reach about 15,100 cycles.

Loop engine
-----------

Each dump needs a filter-word read (two cycles to the registered output), a few cycles of
arithmetic, and writes that are queued behind the swap; the plan's limit is
7,351 / CHANNELS = 204 cycles at 6 lanes and 122 at 10, and the engine needs about 6.

1PPS
----

The path is the ``core_clk`` pad, the clock tree to the ``pps_out`` flop, the flop, and
the 16 mA output pad into 10 pF: about 2 ns of input pad and tree, 0.5 ns of flop and
5.5 ns of pad, so about 8 ns against 12 ns.

Memory BIST
-----------

Each read and each write of the March takes one core cycle, and the ten operations per
word give 10 N cycles for a macro of N words. The controller goes on to the next macro in
the cycle after the last operation, so the macros follow one another without a gap:

===================================== ===== ===========
Macro (``BIST_PASS`` bit)             Words Cycles
===================================== ===== ===========
GPS, BeiDou, GLONASS rings (0 to 2)   512   5,120 each
State RAM (3)                         512   5,120
Loop filter (4)                       64    640
Dump FIFO (5)                         512   5,120
Range table, measurement store (6, 7) 256   2,560 each
All eight                                   31,360
===================================== ===== ===========

Done follows the last read after its two cycles of read latency and a short drain, so the
whole test takes a few cycles more than 31,360, which is 267 us at 117.5 MHz.

Area, core and die
------------------

============================ ===================================== =====================================
Item                         Plan                                  Run R31 (sign-off's placement check)
============================ ===================================== =====================================
Eight SRAM macros            0.732 mm2                             0.732 mm2
Standard cells               about 32,000, 0.6 to 0.85 mm2         53,508 after synthesis; 1.128 mm2
                                                                   placed, with scan, the clock trees,
                                                                   repair and taps, fill left out
Core at 56% utilisation      2.4 to 2.8 mm2 (1.55 to 1.68 mm a     1,734.2 x 1,735.0 um (3.009 mm2) at
                             side)                                 61.8%
Die, core + 690 um           2.24 to 2.37 mm a side                2,426 um a side, the locked outline
============================ ===================================== =====================================

The longest pad edge (19 pads) needs 19 x 80 + 2 x 180 + 2 x 140 = 2,160 um, so the die
is set by the core. The core was sized for 56% of the placed netlist; the clock trees,
their balance cells and the hold and setup repair in both modes add about three points
after placement (60.3% after the tree, 61.7% at global route, 61.8% final in R31), so the
utilisation target is missed and stays listed in the README. The flow of commit 50b98fe
shares tie cells among up to eight nearby loads, merges sibling leaf buffers and repairs
the registers for hold at 0.1 ns instead of 0.2 ns; run R33 routed it at 1,076,217 um2 of
cells, 60.10%, and run R34 took it through the ECO and sign-off at 1,076,980 um2, 60.12%
(sign-off's figure). Run R35 (commit b62480e, from an empty folder) ended at 1,076,743
um2 of cells, 60.12% with the memories. Run R36, the signed-off run of the current RTL
(commit 72cd7fa, from an empty folder), ends at 1,081,511 um2 of cells, 60.27% with the
memories (sign-off's figure): 57.3% placed, 59.3% after the tree and 60.2% at global
route.

Power and IR
------------

The straps are sized at 1.25 times the workload's peak power so that current density
stays under 70% of 60% of the technology LEF's DC limit in every ring, strap and via.
Static drop is held to 2% at 1.25 times peak power, which is 1.6% at the workload's own
power, the limit that sign-off applies.
