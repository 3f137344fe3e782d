=====================================================
R30: the run from an empty folder, clock slew closed
=====================================================

R30 is ``make signoff SIGNOFF_ARGS=--record FLOW_JOBS=14 JOBS=12`` in a clean checkout of
commit 6749b2d, with an empty build folder, run as one command from 11:49 to 16:39 UTC
on the machine of R28 (fifteen cores). It is the first full run since R23 into which no
earlier stage was seeded. Commit 6749b2d carries the global-route clock slew step of
commit 5525832 (below) and takes the clock slew rows out of signoff/pending. R29, a run
from commit f8bdd3d, started an hour earlier, was stopped in its detailed route once the slew
step had been judged at global route (its global route matched R28's to the last
figure), and one from commit 5525832 was stopped after three minutes, in synthesis, to
take the slew rows out of the pending list first.

.. image:: images/r30_droute.png

*Detailed route of R30.*

Stages
======

Stage times from the flow's logs: synthesis to placement about 15 minutes, clock tree
327 s, global route 1,491 s, detailed route 6,103 s, ECO 150 s, final views at three
corners about 6 min, fill 123 s, GDS stream 24 s (all on fourteen threads).

Clock tree (placement estimates)::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.010      0.000      0.109      0.000
    func   fast        4.802      0.000      0.030      0.000
    cell area 1081161 um2, utilization 60.3 %

Global route, at its start (before repair) and at its end::

    groute_start
    func   slow       -1.067    -68.740     -0.070     -0.070
    shift  slow       11.425      0.000     -0.732    -27.329
    func   fast        4.702      0.000     -0.044     -0.044
    shift  fast       16.662      0.000     -0.246    -15.949
    groute
    func   slow        0.320      0.000      0.205      0.000
    shift  slow       11.421      0.000      0.000      0.000
    func   fast        5.082      0.000      0.095      0.000
    shift  fast       16.662      0.000      0.006      0.000
    cell area 1125353 um2, utilization 61.7 %, overflow 0

Its repair: 46 buffers for slew and capacitance, 79 buffers and 147 cells upsized for
setup, 270 hold buffers in ``func`` and 505 in ``shift``; the clock slew step (``5 nets
over, 2 drivers made larger, 5 buffers added``); then 31 buffers, 27 upsized and 3 hold
buffers in the final pass. Every figure but shift hold at the slow corner (+0.000 ns,
R28 +0.022 ns) and func hold at the slow corner (+0.205, R28 +0.183) equals R28's.

Detailed route: 33,314 markers at the first iteration, 0 router violations after it.
Antenna nets over the repair rounds: 77, 5, 0.

The ECO stage extracted the routed database at sign-off's RC scale and timed it in both
modes at both corners::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.224      0.000      0.292      0.000
    shift  slow       11.472      0.000      0.057      0.000
    func   fast        5.239      0.000      0.053      0.000
    shift  fast       16.634      0.000      0.023      0.000
    ECO residue: none, the routed database is kept

Setup came out +0.224 ns extracted (R28: +0.088 ns from the same +0.320 ns at global
route); the final stage's typical corner read setup +3.539 ns and hold +0.142 ns. The
ECO summary's utilisation of 97.1% counts the filler cells; the target script's figure is
below.

Clock pin slew on the final database with its typical SPEF (every clock input of a
register, gate or memory): the worst pin 129 ps, ``ram_write_data[20]`` on the state
RAM's access clock (R28: 244 ps at ``alu_y[30]``), and no pin over 130 ps. The solver's
``alu_clock`` and operand clock pins, which failed in R28, are no longer among the eight
pins over 120 ps.

Sign-off
========

``signoff run signoff/loches.toml --out build/signoff/loches -j 12 --record`` (signoff
1.6d) ended ``SIGNOFF OPEN loches (not signed off): 27 passed; open: sdc``. Its lines,
with the tool's notes left out::

    PASS  design, size, placement, structure, bench, antenna, crossings, grid, equiv,
          parasitics, electrical, slack, coverage, corners, exceptions, constrained,
          clocks, macros, routing, power, ir, rtl, gatesim, mutants, lvs, drc, goals
    OPEN  sdc          21 of 22 items passed
          fail output_delay/func: pps_out: no [[timing.port]] gives output_ns (the SDC
          has [0, -3.49] ns against the pin edge at slow_1p08V_125C) [open: tool: ...]
    N/A   lock (no lock folder beside the clean checkout), rebuilt, frozen, levels,
          faults, record (16 figures written to runs/signoff.csv)
    times: slack 283 s, clocks 498 s, routing 1121 s, lvs 2730 s, drc 7133 s

Every check on the design passed: timing on extracted parasitics in both modes at every
corner, clock pin slew, electrical, routing, DRC, LVS, antennas, parasitics, the logic
checks and the bench. The one open item is the ``tool:`` row for the 1PPS output bound,
which a sign-off port entry cannot state. Figures of the run, as written to
``runs/signoff.csv``: setup slack +0.22394 ns, hold slack +0.022772 ns, cell area
1,128,200 um2, wire 4,622,210 um, power 27.044 mW, 53,508 cells after synthesis, 43,447
timed endpoints.

Own checks
==========

The own checks of the same ``make signoff``: four-state, EM report, IR report, BIST on
the final netlist (``BIST FINAL PASS``, every macro within its cycle count, 31,360
cycles under test), scan shift on the final netlist and 1PPS at every corner (pad to pad, late and early: slow 7.97 and 6.76 ns, typical 4.91 and 3.98 ns, fast 3.36 and 2.64 ns) passed. Two failed:

- Trunk width: 1,510 trunk nets, 1,507 clean, 3 offenders, exactly the three nets on
  which the global-route slew step put a buffer (the multiplier's operand clock leaf,
  the solver's ``alu_clock`` leaf and the tick schedule's ``net21384``)::

      OFFENDER clknet_4_10_0_u_core\/u_solver\/u_multiplier\/operand_clock: no non-default
        rule; 14 segments under twice minimum width
      OFFENDER u_core/u_sequencer/u_tick_schedule/net21384: no non-default rule; 19
        segments under twice minimum width
      OFFENDER clknet_5_5__leaf_u_core\/u_solver\/alu_clock: no non-default rule; 3
        segments under twice minimum width
      FAIL 3 trunk nets miss the double width and spacing rule

  With a buffer among its loads a leaf net becomes a mixed trunk net, which the trunk
  rule covers, and the step did not give it the rule. A miss of commit 5525832. Commit 7ad963d
  gives those nets the rule in the same step; on R30's tree database its global route
  gave the three nets ``clock_trunk`` and the same stage summary as R30.

- The target script, on utilisation alone::

      PASS   parasitics             every loaded driver annotated, port nets aside
      PASS   die size               die 2426.0 x 2426.0 um, core 1734.2 x 1735.0 um
      FAIL   utilization            61.8 % of the core, target 56 % within 3 points
      PASS   pads per edge          W17 S13 E19 N19 against W17 S13 E19 N19
      PASS   1PPS pad to pad        7.97 ns, limit 12 ns

IR report at 1.25 times the peak power (27.044 mW, sign-off's power check on the
sustained workload at the slow corner)::

    rail  drop    mV    limit  worst instance                   signoff at the workload's power
    VDD   0.298%  3.22  2.0%   clkbuf_5_7_0_inner_core_clk_regs 0.238% 2.57 mV, limit 1.6%
    VSS   0.340%  3.67  2.0%   clkbuf_0_inner_core_clk_regs     0.272% 2.94 mV, limit 1.6%

EM report at the same power, the worst class of each rail against 70% of 60% of the
technology LEF's limit::

    VDD  Metal1 rails  0.128 mA/um  bar 0.420  ratio 0.305  at (1670.81, 926.10)
    VSS  Metal1 rails  0.140 mA/um  bar 0.420  ratio 0.334  at (2060.57, 1451.52)
    VSS  TopVia2 vias  1.271 mA/cut bar 4.200  ratio 0.303

The pad list (``make pad-list`` on R30's final database) equals the integration notes'
table row for row.

``make signoff`` ended ``7 passed, 2 failed`` (trunk-width and targets-final) after 4 h
50 min, from 11:49 to 16:39 UTC; the signoff-run step passes on ``SIGNOFF OPEN``, whose
only open row is a ``tool:`` row. ``signoff run``'s DRC took 7,133 s of its 2 h.

Clock pin slew at global route
==============================

R28's only design failure was clock pin slew at the typical corner: 8 of 8,915 pins at
173 to 244 ps (limit 150) on two solver leaf nets driven by ``sg13g2_buf_4``. Read on
R28's finished global routes (its ``7_groute.odb``, ``estimate_parasitics
-global_routing``, one corner loaded at a time, every ``*/CLK*`` input, 9,043 pins)::

    pin                                              slow      typical
    u_solver/alu_y[30]/CLK                           0.427 ns  0.272 ns
    u_solver/alu_y[36], alu_y[34], alu_x[34]/CLK     0.394     0.227
    u_solver/u_multiplier/operand_tag[1,2,3,5]/CLK   0.326     0.208
    u_sequencer/u_tick_schedule/tick_block[23]/CLK   0.211     0.136
    u_sequencer/ram_write_data[31,33,35]/CLK         0.218     0.126
    pins over 0.175 / 0.2 / 0.22 ns slow: 42 / 12 / 8; over 0.15 ns typical: 8

The same eight pins, and no others, were over the limit on the global routes; the
typical slew was 0.58 to 0.67 times the slow one at every pin. On the first global route
of the same tree database (both modes loaded, before any repair), ``alu_y[30]`` read
0.199 ns at the slow corner and the multiplier's pins under 0.176 ns: the wires grew
during the repairs' incremental routes, so the check belongs after them.

Commit 5525832 adds that check to the global-route step, before its final pass: every
clock net with a pin over 0.2 ns at the slow corner (at most 134 ps typical by the
ratio above) has its ``sg13g2_buf_4`` made a size larger, and the pins still over get an
``sg13g2_buf_8`` of their own at their centre; the final pass then repairs setup and
hold around them. Judged in a scratch folder on the tree database of commit c74c35c (six
threads)::

    Clock pin slew on global routes: 5 nets over, 2 drivers made larger, 5 buffers added,
        16 pins left over
    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.320      0.000      0.205      0.000
    shift  slow       11.421      0.000      0.000      0.000
    func   fast        5.082      0.000      0.095      0.000
    shift  fast       16.662      0.000      0.006      0.000
    utilization 61.7 %, overflow 0

Read again on those finished global routes one corner at a time, as above: the worst
clock pin 0.206 ns slow and 0.126 ns typical (R28: 0.427 and 0.272), 3 pins over 0.2 ns
slow (the tick schedule's ``tick_rx`` registers, 0.205 ns) and none over 0.15 ns
typical. The step's own count of 16 pins left over is read with both modes loaded and
includes the memories' clock pins, which the ``*/CLK*`` reading leaves out (the ring
memories' ``B_CLK`` at 0.218 ns slow on the first global route). A first version that
looked for pins over the bound while buffers were going in read the new nets without a
route, stopped with EST-0104 and was rewritten to find every pin first.
