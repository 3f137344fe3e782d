===============================================
R01: first placement of the full RTL, 8 lanes
===============================================

The first run of the complete RTL through synthesis, floorplan, scan swap, power grid and
timing-driven global placement, at ``LANES`` = 8. Clocks are ideal and no timing repair
had run. It decided the lane count and gave the first list of long paths.

Figures
=======

=========================== ===========================================
Item                        Value
=========================== ===========================================
Cells after synthesis       60,051 (flow's synthesis, with clock gates)
Flip-flops                  9,349 (8 chains of 1,151 to 1,152)
Core / die                  1,773.1 x 1,772.8 um / 2,464 um
Utilisation after placement 58.0%
Setup WNS / TNS (slow)      -1.39 ns / -52.4 ns
Hold WNS (fast)             -0.28 ns
=========================== ===========================================

From ``place_setup.txt``::

    u_core/u_sequencer/ram_write_data[56]$_DFF_P_/D     7.78    9.17   -1.39 (VIOLATED)
    u_core/u_sequencer/ram_write_data[8]$_DFF_P_/D      7.78    8.81   -1.02 (VIOLATED)
    u_core/u_solver/u_divider/remainder[4]$_DFF_P_/D    7.89    8.84   -0.95 (VIOLATED)
    u_core/u_solver/u_divider/quotient[25]$_DFF_P_/D    7.89    8.84   -0.94 (VIOLATED)

Diagnosis
=========

- The design is 1.9 times the plan's 32,000 cells. A lane is 3,206 cells against the
  plan's 2,500, the solver 10,575 against 5,000 and the loop engine 6,742 against 3,000.
  The plan's rule sets ``LANES`` within 6 to 10 to come nearest to 32,000, so the next
  runs use six lanes (about 53,600 cells, 36 channels).
- The worst paths are RTL depth, not placement: the state-RAM write-data multiplexer in
  the sequencer (all lanes' store words, the host and the loop engine into one register)
  and the solver divider's subtract-and-select. Both are listed for pipelining.
- The south-east and south-west corners of the core stay nearly empty, since the clock
  entry and time pulse are small.

.. image:: images/r01_place_8lanes.png
