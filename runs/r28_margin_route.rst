===============================================================
R28: fitted wire figures and the 0.4 ns margin through sign-off
===============================================================

R28 is ``make signoff SIGNOFF_ARGS=--record FLOW_JOBS=14 JOBS=12`` in a clean checkout of
commit c74c35c, whose build folder was seeded with the stages up to global route from a
scratch folder. That folder had built them with the same content keys (synthesis
4781294007a5463a, clock tree 9e929b05d1a5b9f4, global route 4142b344e1738b89, each the key
that commit c74c35c gives) on six threads, so make ran the detailed route, the ECO, the
final views, the GDS, ``signoff run`` and the own checks. It is therefore not the
uninterrupted run from an empty folder that closure asks for; its detailed route and
everything after it ran on fourteen threads, on the machine of R27.

.. image:: images/r28_droute.png

*Detailed route of R28.*

Stages
======

Global route (the seeded stage; fitted wire figures, setup repaired with a 0.4 ns margin,
hold with 0.2 ns, both modes at sign-off's RC scale), from its stage summary::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.320      0.000      0.183      0.000
    shift  slow       11.421      0.000      0.022      0.000
    func   fast        5.082      0.000      0.095      0.000
    shift  fast       16.662      0.000      0.006      0.000
    cell area 1125249 um2, utilization 61.7 %, overflow 0

Its repair: 79 buffers and 147 cells upsized for setup, 270 hold buffers in ``func`` and
505 in ``shift``, then 31 buffers, 27 upsized and 5 hold buffers after the reroute
(``groute: 1334.24 s``).

Detailed route (``droute: 8463.27 s`` on fourteen threads): 0 router violations after
the first route (33,215 markers at its first iteration, 0 at its 17th). Antenna nets
over the four repair rounds of commit c74c35c: 86, 6, 2, 0; each round's route ended
with 0 violations. R26 and R27 had stopped at one net after two rounds.

The ECO stage extracted the routed database at sign-off's RC scale and timed it in both
modes at both corners::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.088      0.000      0.184      0.000
    shift  slow       11.394      0.000      0.054      0.000
    func   fast        5.231      0.000      0.065      0.000
    shift  fast       16.625      0.000      0.023      0.000
    ECO residue: none, the routed database is kept

So the global-route figure of +0.320 ns came to +0.088 ns extracted (R26: -0.048 ns at
global route, -0.854 ns extracted); hold moved by at most 0.04 ns. The final stage's
typical corner read setup +3.586 ns and hold +0.101 ns.

The detailed-route stage's own summary reads hold -0.093 ns (``func`` slow) to -0.170 ns
(``shift`` slow): it comes from ``estimate_parasitics -global_routing`` on the routed
database, which is not an extraction, and the extraction above is what the ECO and
sign-off read.

Sign-off
========

``signoff run signoff/loches.toml --out build/signoff/loches -j 12 --record`` (signoff
1.6d) ended ``SIGNOFF FAIL``, 20 checks passed. Its lines, with the tool's notes left out::

    PASS  design, size, placement, structure, bench, antenna, grid, crossings, corners,
          equiv, coverage, exceptions, constrained, macros, power, rtl, ir, gatesim,
          mutants, goals
    FAIL  parasitics   3 of 6 items passed
    FAIL  electrical   19 of 23 items passed
    FAIL  slack        36 of 38 items passed
    OPEN  clocks       14 of 16 items passed
    OPEN  sdc          21 of 22 items passed
    FAIL  routing      6 of 15 items passed, 1702 s
    FAIL  lvs          29 of 30 items passed, 2862 s
    FAIL  drc          3 of 10 items passed, 5993 s

Every item that failed under parasitics, electrical, slack, routing, lvs and drc reads
'nothing fails under the pending row ...: remove the row': the rows that R26's ECO had
put there (opens, spacing and minimum-area markers, the Metal2 shorts at the clock pads,
the capacitance misses, setup and shift hold) found nothing to fail. The routing, DRC
and LVS checks found no marker, open or mismatch on the design. Figures of the run, as
written to ``runs/signoff.csv``: setup slack +0.08814 ns, hold slack +0.022814 ns, cell
area 1,128,200 um2, wire 4,623,800 um, power 27.038 mW. ``clocks`` failed clock pin
slew at the typical corner in both modes (below), ``sdc`` the 1PPS output bound (the
``tool:`` row). All other rows of signoff/pending were removed after the run.

The own checks of the same ``make signoff``: scan shift on the final netlist, four-state,
EM report, IR report, BIST on the final netlist (every macro within 10 N cycles,
``BIST FINAL PASS``), trunk width (1,506 trunk nets, all clean) and 1PPS at every corner
(slow 7.96 ns late and 6.75 ns early, typical 4.90 and 3.97
ns, fast 3.35 and 2.63 ns, pad to pad) passed; the target script failed on utilisation alone::

    PASS   parasitics             every loaded driver annotated, port nets aside
    PASS   die size               die 2426.0 x 2426.0 um, core 1734.2 x 1735.0 um
    FAIL   utilization            61.8 % of the core, target 56 % within 3 points
    PASS   pads per edge          W17 S13 E19 N19 against W17 S13 E19 N19
    PASS   1PPS pad to pad        7.96 ns, limit 12 ns

IR report at 1.25 times the peak power (27.038 mW, sign-off's power check on the
sustained workload at the slow corner)::

    rail  drop    mV    limit  worst instance                   signoff at the workload's power
    VDD   0.298%  3.22  2.0%   clkbuf_5_7_0_inner_core_clk_regs 0.238% 2.57 mV, limit 1.6%
    VSS   0.340%  3.68  2.0%   clkbuf_0_inner_core_clk_regs     0.272% 2.94 mV, limit 1.6%

EM report at the same power, the worst class of each rail against 70% of 60% of the
technology LEF's limit::

    VDD  Metal1 rails  0.128 mA/um  bar 0.420  ratio 0.305  at (1670.81, 926.10)
    VSS  Metal1 rails  0.140 mA/um  bar 0.420  ratio 0.334  at (2060.57, 1451.52)
    VSS  TopVia2 vias  1.271 mA/cut bar 4.200  ratio 0.303

``make signoff`` ended ``7 passed, 2 failed`` (signoff-run and targets-final) after
4 h 38 min, from 04:47 to 09:25 UTC, with the stages up to global route seeded: detailed
route 2 h 21 min, ECO 3 min, final views and GDS about 25 min, ``signoff run`` 1 h 50 min
(its DRC 100 min), own checks 10 min. An empty folder adds synthesis to global route
(global route alone took 1,334 s on six threads; not timed as a whole here).

Clock pin slew
==============

The only sign-off failure that is not a stale pending row. At the typical corner
(limit 150 ps), traced on the final database with its typical SPEF::

    pin                                              slew     driver distance
    u_solver/alu_y[30]/CLK                           244 ps   314 um
    u_solver/alu_x[34]/CLK, alu_y[34], alu_y[36]     207 ps   46 to 87 um
    u_solver/u_multiplier/operand_tag[1,2,3,5]/CLK   173-174 ps  327 to 357 um

Two leaf nets, each driven by an ``sg13g2_buf_4``: ``clknet_5_5__leaf`` of the solver's
``alu_clock`` (four sinks, one 314 um from its buffer, 185 fF of wire extracted) and
``clknet_4_10_0`` of the multiplier's ``operand_clock`` (four sinks, all 327 to 357 um
away). The clock-tree stage checks clock pin slew on placement estimates (175 ps at the
slow corner), which read these wires at their Steiner length and passed them. A buffer of
its own for every sink farther than twice ``CTS_CLUSTER_DIAMETER`` (120 um) from its
driver, in the same step, was tried at global route in a scratch folder from R28's
placement (six threads): 481 sinks were that far and got 190 buffers, and global route
then read::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.195      0.000      0.303      0.000
    shift  slow       11.276      0.000      0.003      0.000
    func   fast        5.069      0.000      0.095      0.000
    shift  fast       16.622      0.000      0.017      0.000
    cell area 1130611 um2, utilization 61.9 %, overflow 0

Setup fell from +0.320 to +0.195 ns, below the margin that R28 needed to reach +0.088 ns
extracted, for a rule that buffers sixty times the eight pins that failed. It was not
taken; the slew rows stay in signoff/pending with this cause.

On R28's clock-tree database, timed on placement estimates at the slow corner, the
failing pins read 158 to 168 ps at 314 to 357 um from their drivers, while 82 other
sinks over 250 um away and many reading up to 282 ps passed after routing. Neither the
distance nor the estimated slew singles out the failing wires; their routed detours do
(185 fF extracted on ``alu_clock``'s leaf net). A slew check on global-route parasitics,
where the detours first show, is the next step.

ECO route
=========

R28 needed no ECO. The held ECO route of commit 144a1f6 (with the 24-iteration stop of
04eefa6) was run to its end once, on R27's routed database in a scratch folder on six
threads: it stood at 99 markers after its 24 iterations, and then the router crashed
(signal 11 in ``drt::io::Writer::updateDbAccessPoints``, ``dbITerm::setAccessPoint``)
while writing its result back, 3,716 s in. The ECO stage as committed therefore cannot
finish a route with held nets, and a run with a timing residue would stop there.

A scratch probe on the same database held every net but those over 70 cells drawn at
random (758 nets routed again, 66,772 held) and changed no cell at all. The router's
markers went 3,078, 1,371, 1,217, 220, 164, 153, ... 126 over twelve iterations, as in
R27's trial with the ECO's changes (98), and every one of the 133 markers of its eighth
iteration lay between one rerouted and one held net. The markers therefore come from
holding nets as special nets, not from the cells that an ECO changes. A version that
frees the held net of each marker and routes again was drafted in the scratch folder
and not run or committed, since the crash above comes first.
