=======================
Loches-GTR interface
=======================

This is what a host, a front end and a board see of Loches-GTR: its ports, its registers
and the outcome of every access. Behaviour behind the registers is in
"Loches-GTR specification".

Ports
=====

================================= === ======== ======== =======================================
Port                              Dir Clock    Pad side Function
================================= === ======== ======== =======================================
``fe_clk``                        in  (clock)  west     forwarded sample clock, 16.368 MHz
``fe_gps_i[1:0]``,                in  fe_clk   west     GPS/QZSS L1 sample, sign and magnitude
``fe_gps_q[1:0]``
``fe_bds_i[1:0]``,                in  fe_clk   west     BeiDou B1I sample
``fe_bds_q[1:0]``
``fe_glo_i[1:0]``,                in  fe_clk   west     GLONASS L1OF sample
``fe_glo_q[1:0]``
``apb_pclk``                      in  (clock)  east     APB clock, 25 MHz
``apb_presetn``                   in  apb_pclk east     APB reset, low active, released
                                                        synchronously
``apb_psel``, ``apb_penable``, in     apb_pclk east     APB3 control
``apb_pwrite``
``apb_paddr[9:0]``                in  apb_pclk east     byte address
``apb_pready``                    out apb_pclk east     transfer done
``apb_pslverr``                   out apb_pclk east     transfer failed (core in reset)
``apb_pwdata[7:0]``               in  apb_pclk north    write data; scan chain inputs
``apb_prdata[7:0]``               out apb_pclk north    read data; scan chain outputs
``irq``                           out apb_pclk north    interrupt, high active
``core_clk``                      in  (clock)  south    core clock, 117.5 MHz; 25 MHz in shift
``core_rst_n``                    in  async    south    core reset, low active
``pps_out``                       out core_clk south    1PPS, high for the first 100 ms of each
                                                        GNSS second (16 mA pad)
``scan_en``                       in  core_clk south    scan shift enable; 0 in functional use
``test_mode``                     in  static   south    0 in functional use
================================= === ======== ======== =======================================

A sample code has the value ``(s[1] ? -1 : +1) * (s[0] ? 3 : 1)``. The front end must
present a sample 24 ns after an ``fe_clk`` rising edge at the latest and hold it 2 ns
after the next. APB inputs arrive at most 16 ns after a ``apb_pclk`` rising edge, and APB
outputs are valid 20 ns after it. Every output drives 10 pF.

Scan test
---------

With ``test_mode`` = 1 every register of the chip is clocked by ``core_clk``: the clock
muxes pass ``core_clk`` in place of ``fe_clk`` and ``apb_pclk``, and the reset
synchronisers pass the reset pins straight through. The tester runs ``core_clk`` at
25 MHz (40 ns). While ``scan_en`` is high every flop shifts along one of eight chains,
in at ``apb_pwdata[i]`` and out at ``apb_prdata[i]``. Between loads the tester drops
``scan_en`` for one or more capture cycles, in which every register takes its functional
input, paths between the functional clock domains included. ``test_mode`` stays high
throughout.

Both resets stay released through shift and capture. With the synchronisers bypassed, a
low reset pin would clear the registers at once and lose the chains' contents.

The test program drives and strobes every pin against the ``core_clk`` rising edge at
the pins, ``scan_en`` included. The constraints of the ``shift`` mode time the chip to
these figures:

========================= ======= =========================================================
Tester event              Time    Reason
========================= ======= =========================================================
Inputs change, earliest   10 ns   well beyond the core clock's insertion delay (3.8 ns at the
                                  slow corner in R23), so no input races the edge that shifts it
Inputs change, latest     16 ns   leaves the other 24 ns of the period to the input paths
                                  into the chain heads and to the ``scan_en`` fanout
Outputs strobed           20 ns   after the chain tails' clock-to-output and the output
                                  pad's delay into 10 pF
========================= ======= =========================================================

Register map
============

Every register is 8 bits wide at a 10-bit byte address. A multi-byte value is
little-endian: the lowest address holds bits ``[7:0]``. Reserved bits read 0 and ignore
writes. Addresses from ``0x100`` up are unmapped: they read 0, ignore writes, never set
``apb_pslverr`` and answer in the access phase's first cycle.

APB domain
----------

These answer in the access phase's first cycle (no wait state), whatever the state of the
core. Their read data is taken at the ``apb_pclk`` edge that ends the setup phase, the
edge at which ``irq`` takes the same ``IRQ_STATUS``.

========= ============== ==== ======================================================
Address   Name           Type Contents
========= ============== ==== ======================================================
``0x000`` ``ID``         RO   ``0x4C``
``0x001`` ``VERSION``    RO   ``0x01``
``0x002`` ``LANES``      RO   lane count (6)
``0x003`` ``CORE_STATE`` RO   bit 0: the core is in reset, as seen in the APB domain
``0x004`` ``IRQ_STATUS`` RO   interrupt sources, as seen in the APB domain (below)
``0x005`` ``IRQ_ENABLE`` RW   a 1 lets the source of the same bit raise ``irq``;
                              reset by ``apb_presetn`` to 0
``0x006`` to ``0x00F``   --   reserved
========= ============== ==== ======================================================

``irq`` is ``IRQ_STATUS & IRQ_ENABLE`` reduced by OR, registered on ``apb_pclk``.

Interrupt sources, one bit each, in ``IRQ_STATUS`` and ``EVENTS``:

=== ================= ===============================================================
Bit Name              Set by
=== ================= ===============================================================
0   ``solution``      a solution was published (valid or not)
1   ``fifo_data``     the dump FIFO is not empty (a level, not sticky, not clearable)
2   ``fifo_overflow`` a dump was dropped at a full FIFO
3   ``overrun``       a ring overrun
4   ``sample_lost``   the sample-clock watchdog fired
5   ``missed``        an armed channel's start block had passed
6   ``bist_done``     the memory BIST finished
=== ================= ===============================================================

Core domain
-----------

Every address from ``0x010`` to ``0x0FF`` goes through the handshake to the core.
An access takes three or four wait states (up to six for ``0x0A0``, whose fetch takes
eight core cycles), longer for a RAM command that waits behind a state swap (about 44 wait
states) or, for the range table and the measurement store, behind the solver's load pass
(about 300 core cycles at 36 channels). An access in the first cycle after
``apb_presetn`` rises takes two more, one in the second cycle one more (see Resets). A RAM
command and the fetch of a ``0x0A0`` read start when the core takes the request and run to
their end even if the request falls; ``RAM_DATA`` takes a read's result only if the
request is still up at that end. Register writes, clears, snapshots and the other commands
take effect when the core raises its acknowledge, and only if the request is still up
then. Unlisted addresses in this range read 0.

Every core register resets to 0, except ``EXCLUDED`` (``0xFF`` in each byte) and
``PULSE_STEP`` (2,395,531,717); ``BIST_PASS`` reads 0 until a BIST has finished.

========= ===================== ==== ==================================================
Address   Name                  Type Contents
========= ===================== ==== ==================================================
``0x010`` ``CONTROL``           RW   bit 0: loop closure enable
``0x011`` ``STATUS``            RO   bit 0 sample clock lost (live), bit 1 overrun
                                     (sticky), bit 2 FIFO overflow (sticky), bit 3 BIST
                                     busy, bit 4 BIST done, bit 5 last solution valid
``0x012`` ``EVENTS``            W1C  sticky interrupt sources (bit 1 reads the FIFO
                                     level and ignores writes); a 1 clears a bit.
                                     Bit 2 shares its flop with ``STATUS`` bit 2 and
                                     bit 3 with ``STATUS`` bit 1. A source that fires
                                     in the cycle of its clearing write stays set
``0x014`` ``TICK_PERIOD``       RW   10 bits over two bytes: ms between ticks, 1 to
                                     1,000; 0 stops ticks (reset). A write from zero
                                     starts ticks as the specification, "Starting and
                                     stopping ticks", gives
``0x018`` ``BLOCK_NUMBER``      RO   32 bits: the block being processed, or the next;
                                     reading ``0x018`` snapshots all four bytes
``0x01C`` ``NEXT_TICK_BLOCK``   RO   32 bits: the next tick block, the block that
                                     contains the programmed time, and after a start
                                     the first tick block of the new schedule (0 with
                                     ticks stopped, also while a stopped schedule's
                                     last tick is still solved); reading ``0x01C``
                                     snapshots all four bytes
``0x020`` ``CARRIER_K1``        RW   5 bits: proportional gain shift
``0x021`` ``CARRIER_K2``        RW   5 bits: integral gain shift
``0x022`` ``CODE_K1``           RW   5 bits
``0x023`` ``CODE_K2``           RW   5 bits
``0x024`` ``CHANNEL_COMMAND``   WO   ``[5:0]`` channel, ``[7:6]``: 1 arm, 2 disable;
                                     other values and channels from 36 up do nothing;
                                     reads 0
``0x028`` ``CHANNEL_ACTIVE``    RO   64 bits, bit ``c`` for channel ``c``
``0x030`` ``CHANNEL_ARMED``     RO   64 bits
``0x038`` ``CHANNEL_MISSED``    W1C  64 bits, sticky
``0x040`` ``RAM_ADDRESS``       RW   10 bits over two bytes; each RAM takes the low
                                     bits it needs
``0x042`` ``RAM_COMMAND``       WO   ``[1:0]`` RAM (0 state, 1 loop filter, 2 range
                                     table, 3 measurement store), bit 2: 1 write,
                                     0 read. The transfer ends once the access is done;
                                     reads 0
``0x048`` ``RAM_DATA``          RW   64 bits: write data, and the result of a read
``0x050`` ``EPOCH_CONTROL``     RW   write: bit 0 or 1 sets the ready flag of epoch 0
                                     or 1, bit 4 or 5 clears it, and a write that sets
                                     and clears one flag clears it; read: bits 0 and 1
                                     are the ready flags
``0x052`` ``EPOCH0_TAG``        RW   16 bits: the tick block (low 16 bits) of epoch 0
``0x054`` ``EPOCH1_TAG``        RW   16 bits
``0x058`` ``BIAS_PREDICTED``    RW   48 bits, 2^-32 ms; the solver rewrites it after
                                     each valid solution
``0x060`` ``THRESHOLD``         RW   32 bits: exclusion threshold ``H``
``0x080`` ``SOLUTION_STATUS``   RO   bit 0 valid, bit 1 no epoch, bits ``[3:2]``
                                     excluded count. Reading it snapshots ``0x080`` to
                                     ``0x09F``
``0x081`` ``SOLUTION_USED``     RO   channels in the final pass
``0x082`` ``BIAS``              RO   48 bits, 2^-32 ms
``0x088`` ``DRIFT``             RO   32 bits, 2^-32 ms per ms
``0x08C`` ``EXCLUDED``          RO   three bytes: excluded channels in order,
                                     ``0xFF`` where none
``0x090`` ``STATISTIC``         RO   64 bits (60 used): ``T`` of the last pass
``0x098`` ``TICK_BLOCK``        RO   32 bits: the tick block of this solution
``0x09C`` ``SOLVE_CYCLES``      RO   16 bits: solver cycles for this solution
``0x0A0`` ``FIFO_DATA``         RO   32 bits: ``{channel[5:0], PI[19:7], PQ[19:7]}``;
                                     see FIFO reads
``0x0A4`` ``FIFO_COUNT``        RO   10 bits: entries in the FIFO
``0x0A8`` ``PULSE_SECONDS``     RO   32 bits; reading ``0x0A8`` snapshots
``0x0AC`` ``PULSE_STEP``        RO   32 bits, 2^-48 ms per core cycle, read live
``0x0B0`` ``BIST_CONTROL``      RW   write bit 0: start, ignored while a BIST runs;
                                     read bit 0 busy, bit 1 done
``0x0B1`` ``BIST_PASS``         RO   a pass bit per macro: 0 to 2 the GPS, BeiDou and
                                     GLONASS rings, 3 state RAM, 4 loop filter, 5 dump
                                     FIFO, 6 range table, 7 measurement store
``0x0B4`` ``BLOCK_CYCLES_MAX``  RW   16 bits: the longest block schedule since reset
                                     or since it was written (a write to either byte
                                     clears it)
``0x0B6`` ``BLOCK_CYCLES_LAST`` RO   16 bits: the last block schedule
========= ===================== ==== ==================================================

FIFO reads
----------

Reading ``0x0A0`` copies the head entry into a holding register that serves ``0x0A0`` to
``0x0A3``. The read of ``0x0A3`` pops the entry when it completes on the APB side. With an
empty FIFO ``0x0A0`` reads 0 and the later pop does nothing. Reading ``0x0A1`` to
``0x0A3`` without ``0x0A0`` returns the holding register as it is, and pops nothing.

RAM commands
------------

A RAM command takes ``RAM_ADDRESS`` (state RAM: ``8 c + w``; loop filter: ``c``; range
table: ``128 e + 2 c + w``; measurement store: ``2 c + w``) and moves 64 bits between the
RAM and ``RAM_DATA``. A write to the measurement store is ignored.

Concurrent requests
===================

============================================= ============================================
Case                                          Outcome
============================================= ============================================
Host and loop engine write a rate word        each writes the whole word; the later one
                                              stays. The order is free
Host writes a filter word while the engine    the order is free; write filter words of
updates it                                    disabled channels
Host RAM command during a state swap          waits for the swap to end, then completes
Host writes word 1, 2, 4 or 5 of an active    the next write-back overwrites it
channel
Host writes word 0 or 3 of an active channel  used from the channel's next round
Host arms or disables a channel in its round  the round's results are not written back,
                                              dumped or measured; arming takes effect at
                                              the next swap-in
Loop-engine push and host pop of the FIFO     both are served; neither is lost
Host writes the epoch that the solver is      the order is free; write the other epoch
reading
Host writes ``BIAS_PREDICTED`` during a solve the order is free; the solver's update after
                                              a valid solution may follow the host's write
Multi-byte read spanning a solution update    one tick's values (snapshot)
Multi-byte write                              each byte takes effect as written
============================================= ============================================

Resets
======

=============================================== ============================================
Case                                            Outcome
=============================================== ============================================
Access to ``0x010`` to ``0x0FF`` while the core ends in its first access cycle with
is in reset (``CORE_STATE`` bit 0 set)          ``apb_pslverr``; a write is dropped; read
                                                data is 0
Transfer waiting when the core enters reset     ends with ``apb_pslverr`` within three
                                                ``apb_pclk`` cycles of the flag
Access right after ``core_rst_n`` rises         ``apb_pslverr`` while ``CORE_STATE`` bit 0
                                                is still set, which lasts two to three
                                                ``apb_pclk`` cycles after the core reset
                                                synchroniser releases (two ``core_clk``
                                                cycles); the core's registers leave reset
                                                one ``core_clk`` cycle after the
                                                synchroniser; then served normally
``apb_presetn`` low during a core access        the request falls; the core drops it, or has
                                                completed it (a write may have been made).
                                                A RAM command or ``0x0A0`` fetch that the
                                                core has begun runs to its end (a RAM write
                                                is made), and the next access waits for it.
                                                The next access is served normally and
                                                returns its own data, for any low time
Access in the first cycle after ``apb_presetn`` accepted and served normally, with two
rises                                           more wait states than usual; if the core is
                                                in reset too, it ends with ``apb_pslverr``
                                                after up to three cycles, once the
                                                reset-state flag has crossed again
FIFO last-byte read cut by ``apb_presetn``      no pop
Core reset during FIFO traffic                  the FIFO empties; the pop toggle clears
``apb_presetn`` alone                           ``IRQ_ENABLE`` clears; the core keeps
                                                tracking, solving and pulsing
``core_rst_n`` alone                            every core register resets; channels are
                                                disabled; ``pps_out`` stays low until the
                                                first valid solution
=============================================== ============================================
