=======================================================
R31: the run from an empty folder, and the release run
=======================================================

R31 is ``make signoff SIGNOFF_ARGS=--record FLOW_JOBS=14 JOBS=12`` in a clean checkout of
commit 2bf64df, with an empty build folder, run as one command from 18:33 to 00:32 UTC (5 h 59 min) on
the machine of R28 and R30 (fifteen cores). Commit 2bf64df carries the trunk-rule fix of
commit 7ad963d: the global-route clock slew step gives the trunk rule to the nets on which
it puts a buffer, before its incremental route. Nothing else in the flow or the design
changed since R30 (commit 6749b2d).

The release run, ``signoff run signoff/loches.toml --release --out <own folder> -j 6``, was
started at 22:34 UTC in the same checkout on R31's results, once the flow had written its
filled GDS (22:16) and while ``make signoff``'s own sign-off step (started 22:17) ran; the
two runs read the same files and wrote to folders of their own.

.. image:: images/r31_droute.png

*Detailed route of R31.*

Stages
======

Stage times from the flow's logs (fourteen threads): synthesis 2 min, floorplan, scan and
grid under 1 min, placement 387 s, clock tree 438 s, global route 1,894 s, detailed route
9,308 s (R30: 6,103 s, with the same three antenna rounds), ECO 188 s, final views at
three corners 7 min, GDS stream 26 s, fill 123 s. The flow ended at 22:16, 3 h 43 min after
the start (R30: 2 h 35 min); the longer detailed route is most of the difference.

Clock tree and the start of global route equal R30's to the last figure::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.010      0.000      0.109      0.000
    func   fast        4.802      0.000      0.030      0.000
    cell area 1081161 um2, utilization 60.3 %

Global route at its end, equal to R30's summary line for line::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.320      0.000      0.205      0.000
    shift  slow       11.421      0.000      0.000      0.000
    func   fast        5.082      0.000      0.095      0.000
    shift  fast       16.662      0.000      0.006      0.000
    cell area 1125353 um2, utilization 61.7 %, overflow 0

Its repair, as in R30: 46 buffers for slew and capacitance, 79 buffers and 147 cells
upsized for setup, 270 hold buffers in ``func`` and 505 in ``shift``; the clock slew step
(``5 nets over, 2 drivers made larger, 5 buffers added``); 31 buffers, 27 upsized and 3
hold buffers in the final pass. The step now reports ``Clock trunk nets with the double
rule: 1508, 44 of them with sinks too`` after the buffers (1,506 before them).

Detailed route: 33,320 markers at the first iteration, 0 router violations after it.
Antenna nets over the repair rounds: 81, 8, 0 (R30: 77, 5, 0).

The ECO stage extracted the routed database at sign-off's RC scale and timed it in both
modes at both corners::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.283      0.000      0.293      0.000
    shift  slow       11.477      0.000      0.055      0.000
    func   fast        5.242      0.000      0.060      0.000
    shift  fast       16.637      0.000      0.017      0.000
    ECO residue: none, the routed database is kept

Setup came out +0.283 ns extracted (R30: +0.224 ns from the same global route); hold is
+0.017 ns at worst, in ``shift`` at the fast corner (R30: +0.023 ns).

Sign-off
========

``signoff run signoff/loches.toml --out build/signoff/loches -j 12 --record`` (signoff
1.6d), started at 22:17 UTC, ended at 00:17 ``SIGNOFF OPEN loches (not signed off): 27
passed; open: sdc; not applicable: lock, frozen, rebuilt, levels, faults, record``::

    PASS  design, size, placement, bench, structure, antenna, crossings, grid, parasitics,
          electrical, slack, corners, equiv, coverage, exceptions, constrained, clocks,
          macros, routing, power, rtl, ir, gatesim, mutants, lvs, drc, goals
    OPEN  sdc          21 of 22 items passed
          fail output_delay/func: pps_out: no [[timing.port]] gives output_ns (the SDC
          has [0, -3.49] ns against the pin edge at slow_1p08V_125C) [open: tool: ...]
    N/A   lock (no lock folder beside the clean checkout), frozen, rebuilt, levels,
          faults, record (figures written to runs/signoff.csv)
    times: slack 249 s, clocks 416 s, routing 1562 s, lvs 3069 s, drc 7238 s

Every check on the design passed: timing on extracted parasitics in both modes at every
corner (setup +0.28309 ns, hold +0.017242 ns), clock pin slew (worst 128.9 ps typical at
``ram_write_data[20]``, none of 8,915 pins over 150 ps), electrical, routing (0 router
violations, 4,622,489 um of wire), DRC with the kit's extra decks (7,238 s), LVS,
antennas, parasitics, the logic checks and the bench. The one open item is the ``tool:``
row for the 1PPS output bound. Figures written to ``runs/signoff.csv``: cell area
1,128,319 um2, power 27.043 mW, 53,508 cells after synthesis, 43,447 timed endpoints.

Release run
===========

``signoff run signoff/loches.toml --release --out <own folder> -j 6`` (signoff 1.6d) ran
from 22:34 to 23:50 UTC and ended ``SIGNOFF FAIL loches (not signed off): 28 passed;
failed: sdc; not applicable: lock, frozen, rebuilt, levels, faults``. Under ``--release``
an open item fails, and the one failure is the 1PPS output bound, the ``tool:`` row of
signoff/pending::

    PASS  design, size, structure, placement, bench, antenna, crossings, equiv, parasitics,
          electrical, slack, corners, grid, exceptions, clocks, constrained, coverage,
          routing, drc, rtl, power, macros, lvs, ir, gatesim, mutants, goals, record
    FAIL  sdc          21 of 22 items passed
          fail output_delay/func: pps_out: no [[timing.port]] gives output_ns (the SDC
          has [0, -3.49] ns against the pin edge at slow_1p08V_125C) [open: tool: ...]
    N/A   lock (no lock folder beside the clean checkout), frozen, rebuilt, levels, faults
    figures: setup_slack_ns=0.28309 hold_slack_ns=0.017242 cell_area_um2=1.1283e+06
          wire_length_um=4.6225e+06 power_mw=27.043 synth_cells=53508 timed_endpoints=43447
    times: slack 621 s, routing 1519 s, drc 2966 s, lvs 3837 s, mutants 4550 s

Its DRC notes ``the kit's extra rules were not run: this is a release of over 10,000
cells``: under ``--release`` signoff leaves the kit's extra rule decks out on its own, so
the release's DRC ran the main decks and density (2,966 s), where the ordinary run adds
the extra decks (R30: 7,133 s with them). The record check compared the run's 18 main
figures with runs/signoff.csv as committed (R30's) and found each within 2%.

Own checks
==========

``make signoff`` ended ``8 passed, 1 failed`` at 00:32 UTC. Passed: the sign-off step
(it passes on ``SIGNOFF OPEN``, whose only open row is a ``tool:`` row), scan shift on the
final netlist, four-state, EM report, IR report, BIST on the final netlist, trunk width
and 1PPS at every corner. Failed: the target script, on utilisation alone.

Trunk width, closed by commit 7ad963d (R30: 3 offenders)::

    core_clk   1508 trunk nets,     0 offenders,  2024 leaf nets
    fe_clk       29 trunk nets,     0 offenders,    18 leaf nets
    apb_pclk      7 trunk nets,     0 offenders,    16 leaf nets
    1510 trunk nets in all, 1510 with routed wires, 1510 clean, 0 offenders
    check_trunk_width: passed

The target script::

    PASS   parasitics             every loaded driver annotated, port nets aside
    PASS   die size               die 2426.0 x 2426.0 um, core 1734.2 x 1735.0 um
    FAIL   utilization            61.8 % of the core, target 56 % within 3 points
    PASS   pads per edge          W17 S13 E19 N19 against W17 S13 E19 N19
    PASS   1PPS pad to pad        7.97 ns, limit 12 ns
    FIGURE port register clocks   apb_pclk 56 registers, insertion 1.056 to 1.095 ns,
           skew 40 ps; core_clk 1 registers, insertion 2.585 ns; fe_clk 12 registers,
           insertion 1.506 to 1.550 ns, skew 44 ps

1PPS pad to pad at every corner, late and early: slow 7.97 and 6.76 ns, typical 4.90 and
3.97 ns, fast 3.35 and 2.64 ns (``u_core/u_pulse/pps_out`` launches).

BIST on the final netlist: ``BIST FINAL PASS``, ``BIST_PASS`` 0xff, every macro in exactly
its cycle count, 31,360 cycles under test, done seen 31,464 core cycles after the start.

IR report at 1.25 times the peak power (27.0435 mW, sign-off's power check on the
sustained workload at the slow corner), equal to R30's::

    rail  drop    mV    limit  worst instance                   signoff at the workload's power
    VDD   0.298%  3.22  2.0%   clkbuf_5_7_0_inner_core_clk_regs 0.238% 2.57 mV, limit 1.6%
    VSS   0.340%  3.67  2.0%   clkbuf_0_inner_core_clk_regs     0.272% 2.94 mV, limit 1.6%
    pad currents: VDD 30.805 mA in all, 4.216 to 8.310 mA a pad

EM report at the same power, the worst class of each rail against 70% of 60% of the
technology LEF's limit, equal to R30's::

    VDD  Metal1 rails  0.128 mA/um  bar 0.420  ratio 0.305  at (1670.81, 926.10)
    VSS  Metal1 rails  0.140 mA/um  bar 0.420  ratio 0.334  at (2060.57, 1451.52)
    VSS  TopVia2 vias  1.271 mA/cut bar 4.200  ratio 0.303

Clock insertion delay and skew
==============================

``make clock-report`` (commit 977fb95, added after R31 started, so not a step of R31's
``make signoff``) run on R31's final database and SPEFs, ``func`` mode; insertion delay is
the latest arrival at a sink less the arrival at the clock's pad pin, in ns::

    corner clock     sinks                   count   first    last    mean    skew
    slow   core_clk  registers                8773   2.083   3.343   2.724   1.260
    slow   core_clk  registers_ungated        1559   2.519   2.964   2.738   0.445
    slow   core_clk  registers_one_gate       7160   2.083   3.188   2.717   1.105
    slow   core_clk  registers_nested_gates     54   3.277   3.343   3.314   0.066
    slow   core_clk  memory                     19   1.180   2.332   1.817   1.152
    slow   fe_clk    registers                  82   1.484   1.550   1.513   0.066
    slow   fe_clk    memory                      3   0.878   0.908   0.888   0.030
    slow   apb_pclk  registers                  60   1.056   1.095   1.071   0.040
    typ    core_clk  registers                8773   1.314   2.080   1.712   0.766
    typ    core_clk  memory                     19   0.727   1.466   1.149   0.740
    typ    fe_clk    registers                  82   0.923   0.962   0.941   0.039
    typ    apb_pclk  registers                  60   0.650   0.675   0.660   0.024
    fast   core_clk  registers                8773   0.881   1.358   1.140   0.477
    fast   core_clk  memory                     19   0.467   0.978   0.767   0.511
    fast   fe_clk    registers                  82   0.609   0.633   0.621   0.024
    fast   apb_pclk  registers                  60   0.420   0.436   0.426   0.016

Memory clock pins (functional ports), with the lead over the register that launches the
worst hold path into the pins that the clock pin captures, and that hold slack, in ns::

    corner pin                                   insertion    lead    hold
    slow   u_sequencer/u_state_ram/A_CLK             1.180   1.575   0.660
    slow   u_solver/u_measure_ram/A_CLK              2.306   0.433   0.516
    slow   u_solver/u_range_ram/A_CLK                1.768   0.953   0.530
    slow   u_loop/u_fifo_ram/A_CLK                   2.288   0.374   0.505
    slow   u_loop/u_filter_ram/A_CLK                 2.147   0.515   0.546
    fast   u_sequencer/u_state_ram/A_CLK             0.467   0.694   0.306
    fast   u_solver/u_measure_ram/A_CLK              0.951   0.185   0.166
    fast   u_solver/u_range_ram/A_CLK                0.761   0.382   0.163
    fast   u_loop/u_fifo_ram/A_CLK                   0.974   0.121   0.122
    fast   u_loop/u_filter_ram/A_CLK                 0.907   0.201   0.177
    fast   u_capture/u_ring_*/B_CLK                  0.469-0.823  0.315-0.670  0.221-0.584
    fast   u_capture/u_ring_*/A_CLK (fe_clk)         0.349-0.359  0.263-0.269  0.183-0.333

The lead here is measured on the final database between latest arrivals and against the
register of the worst hold path; the tree step's 0.65 ns (slow corner) is set on placement
estimates against the earliest register that drives the memory, so the two differ. Every
memory input meets hold at every corner (sign-off's slack check). The full table is in
``build/clock-report/clock_report.txt``; the specification's clock tree section carries
these figures.
