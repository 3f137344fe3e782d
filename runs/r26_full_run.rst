=========================================================
R26: the closure changes in one full run, with --record
=========================================================

R26 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 85833bf, one
uninterrupted command on eight flow threads (sign-off at four). It is the first full run
of the closure changes: the RTL after the freeze, the floorplan at the locked outline, the
clock tree balanced to its free registers with the memories early, all repair at global
route in both modes at sign-off's RC scale (slow 1.12, fast 0.88), buffers at far memory
inputs, and the ECO with no clock net held. Its ECO still ran the electrical repair that
commit ba95ac5 later removed (see the R25 record's trials).

Stages
======

Stage times (seconds): place 133, cts 186, groute 463, droute 5,633, eco 3,221, final
8 + 3 x 45, stream 10, fill 65.

The stage summaries read (func slow unless named)::

    place   setup WNS +0.014   hold WNS -0.656 (before the tree)   1,017,699 um2  58.2 %
    cts     setup WNS -0.013   hold WNS +0.045, fast +0.031         1,080,464 um2  60.2 %
    groute  setup WNS -0.048  TNS -0.056   hold WNS +0.126
            func fast hold +0.007, shift slow hold +0.004, shift fast hold +0.006
            overflow 0                                              1,120,936 um2  61.6 %

The tree step printed::

    Latency balance: free registers between 2.857 and 3.209 ns
    Memory clock pins: 19, 8 taken earlier, 5 delay cells
    Clock trunk nets with the double rule: 1564, 48 of them with sinks too

Global route gave 362 memory inputs a buffer at their pin and inserted 1,687 + 367 + 21
hold cells. Its electrical report was empty.

The detailed route ended with 0 router violations; antenna nets went 68, 5, 1 over its
two repair rounds.

ECO
===

The ECO's first timing, on the routed database's extraction at sign-off's RC scale::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow       -0.854     -3.023      0.343      0.000
    shift  slow       11.747      0.000      0.045      0.000
    func   fast        5.018      0.000      0.089      0.000
    shift  fast       16.761      0.000      0.004      0.000

Worst path: the sequencer's ``issue_lane[0]`` through a ``sg13g2_nor2_1`` driving 160 fF
(1.57 ns), a ``sg13g2_buf_1`` at 160 fF and a ``sg13g2_a22oi_1`` at 110 fF (1.42 ns) into
``measure_high[27]``: small cells on long wires that the global-route estimate read
short. The ECO's repair inserted 50 buffers on 41 nets (electrical), resized 5 cells,
swapped 4 pins and took setup to +0.003 ns on those parasitics, then put 69 hold cells
on scan links. 244 nets were routed again; the router reached 0 violations and the
antenna rounds 0 nets. The shape comparison counted 109 leaf nets and 1,506 trunks with
changed shapes. The ECO's own check, extracted again::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow       -0.798     -5.974      0.257      0.000
    shift  slow       11.984      0.000      0.074      0.000
    func   fast        4.857      0.000      0.016      0.000
    shift  fast       16.849      0.000     -0.045     -0.379

with lane 1's store registers (-0.80 ns) and the BIST result register (-0.33 ns) at the
top of the setup list and three scan links into the state RAM command register at
-0.05 ns. As in the R25 trials, one ECO round does not hold its repair through the
reroute.

.. image:: images/r26_droute.png

Sign-off
========

``signoff run signoff/loches.toml --record`` (signoff 1.6d, four cores) inside the run
ended::

    figures: bench_block_cycles=6560 bench_solve_cycles=1027 bench_tick_to_solution_cycles=7612
      synth_cells=53508 die_area_um2=5.8855e+06 core_area_um2=3.0089e+06 cell_area_um2=1.1257e+06
      wire_length_um=4.6254e+06 power_mw=26.404 period_ns=8.51 setup_slack_ns=-0.79843
      hold_slack_ns=-0.045331 timed_endpoints=43447 exceptions=16 excepted_endpoints=114 max_delays_ns=8.51
    SIGNOFF FAIL loches (not signed off): 20 passed; failed: routing, drc, lvs, parasitics, slack,
      clocks, electrical; open: sdc; not applicable: lock, frozen, rebuilt, levels, faults, record

Its failures, abridged::

    routing      opens: 593 of 67708 signal nets open (clock nets); Metal_Spacing Metal2 9, Metal3 3,
                 Metal4 2; Min_Area Metal2 191, Metal3 681, Metal4 203, Metal5 8; Short Metal2 4
                 (inner_core_clk and inner_fe_clk against their pad cells)
    drc          M2.b 10, M2.d 191, M3.b 4, M3.d 681, M4.b 2, M4.d 203, M5.d 8 (the same markers)
    lvs          opens: 593
    parasitics   593 of 67649 loaded nets with no or partial parasitics, at each corner
    slack        setup/func/slow -0.79843 ns (23 endpoints, TNS 5.974);
                 hold/shift/fast -0.045331 ns (18 endpoints, TNS 0.379)
    clocks       slew/func/typ and slew/shift/typ: 188.81 ps at u_core/u_solver/statistic[24] (6 pins)
    electrical   capacitance: fanout24053/X 345.4 fF and 3 more at slow (ECO buffers)

Antenna, grid, IR, power, placement, macros, the logic checks and the bench, coverage,
mutants and goals passed; fill and seal ring are in the GDS that DRC read, and no fill
or pad-strap rule of R23's list (M2.j, M*Fil.h, Slt.c.TM2, TM2.bR) failed. The sign-off
figures were written to ``runs/signoff.csv`` by ``--record``; that file is this run's
output, committed as it was written.

Own checks (``make signoff``'s later steps)::

    scan-sim-final passed, fourstate passed, em-report passed (worst 0.328 of the bar,
    VSS Metal1 rails), ir-report passed (VDD 0.314%, VSS 0.319% at 1.25 x 26.4 mW),
    bist-final passed (BIST_PASS 0xff, 31,360 cycles under test, limit 31,360),
    trunk-width failed (1 of 1,530 trunks without routed wire: net21297),
    targets-final failed (utilization 61.7 %; 1,664 loaded drivers without parasitics),
    pps-corners passed (slow 7.81, typ 4.79, fast 3.27 ns late)
    6 passed, 3 failed; make signoff: 15135.07 s

What it decides
===============

- The closure changes through detailed routing hold: no overflow, hold met in both
  modes at global route, 0 router violations, antenna clean after the ECO, the pad
  straps and fill clean at DRC, IR and EM well inside their bars.
- The ECO's detailed route is the cause of every routing, DRC, LVS and parasitics
  failure: all lie on clock nets, and R25's route before any ECO had none. This is the
  third ECO route strategy to fail (R23 every net free; R25 trials with clock nets
  held; R26 none held).
- A single ECO round does not keep its setup repair through its reroute, and the
  global-route estimate reads the worst nets 0.8 ns short at the slow corner even at
  sign-off's RC scale.
