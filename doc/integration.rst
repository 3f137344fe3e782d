==============================
Loches-GTR integration notes
==============================

Loches-GTR is delivered as one flat chip with its pad ring, seal ring and fill. These
notes cover what the board, the front end and the host software must do for the timing
and the solution to hold.

Board and front end
===================

- ``core_clk`` comes from the station's synthesizer, locked to its OCXO, at 117.5 MHz.
  The solver does not measure the core clock's frequency error directly. The time pulse
  takes its rate from two consecutive ticks, so the OCXO's short-term stability over one
  tick period sets how far the pulse can wander between solutions.
- ``fe_clk`` is the front end's forwarded sample clock at 16.368 MHz. It need not share a
  reference with ``core_clk``. Its offset from nominal appears in the solved bias and drift
  and is removed from the pulse by the tick's core-clock stamp.
- The front end presents each sample at most 24 ns after the ``fe_clk`` rising edge and
  holds it 2 ns past the next edge. The constraints assume a driver of the strength of
  the kit's four-times buffer on every input.
- ``core_rst_n`` must stay low for at least four ``apb_pclk`` cycles, so that the APB
  side sees every core reset and ends a waiting transfer with ``apb_pslverr``.
- Every output is timed into 10 pF. ``pps_out`` uses the 16 mA pad.
- The 1PPS edge follows GNSS time by the pad-to-pad delay of the ``core_clk`` input to
  the ``pps_out`` output (under 12 ns at the slow corner) plus the one-to-two-cycle
  stamp delay. The board calibrates the sum once.

Host software
=============

A channel is started as follows:

#. Write the channel's words 0 to 5 through ``RAM_ADDRESS``, ``RAM_DATA`` and
   ``RAM_COMMAND`` while it is disabled: rates, phases and code state for the first sample
   of the chosen start block, and the start block in word 3.
#. Write its loop-filter word (integrators equal to the initial rates).
#. Arm it with ``CHANNEL_COMMAND``. Read ``BLOCK_NUMBER`` first and choose a start block
   far enough ahead to cover the software's latency; a ``missed`` interrupt reports one
   that had passed.

For each tick, the host writes the predicted code phases, code rates and weights of one
epoch of the range table, its tag (the tick block's low 16 bits, from
``NEXT_TICK_BLOCK``), and sets its ready flag. Before the first tick it writes
``BIAS_PREDICTED`` to within 0.5 ms of the true bias. The servo reads the solution 85 us
after the tick, starting with ``SOLUTION_STATUS``, which snapshots the rest.

The dump FIFO holds 512 prompt dumps, about 14 ms at 36 channels. The host drains it
on the ``fifo_data`` interrupt.

Test
====

Memory BIST runs from ``BIST_CONTROL`` with all channels disabled and ticks stopped, and
destroys the contents of the RAMs. Scan uses ``test_mode`` = 1, ``scan_en`` as the shift
enable, ``core_clk`` at 25 MHz, and eight chains from ``apb_pwdata`` to ``apb_prdata``.
