==================================================================
R35: the run from an empty folder that signoff passes
==================================================================

R35 is one uninterrupted ``make signoff SIGNOFF_ARGS=--record FLOW_JOBS=14 JOBS=12`` in a
clean checkout of commit b62480e with an empty build folder, on the machine of R31
(fifteen cores), from 19:13:42 to 23:12:22 UTC (3 h 59 min). Its flow is R34's with two
changes since then:

- commit 026ed85: the tree step's and global route's clock slew mends give each group of
  nearby slow pins (a ``CTS_CLUSTER_DIAMETER`` square, at most eight pins) its own buffer,
  in place of one buffer at the centre of all of a net's slow pins, which had built R34's
  1,212 um leaf net and its two pins over the clock slew limit;
- commit b62480e: the 1PPS bound (under 12 ns from the ``core_clk`` pad to the ``pps_out``
  pad) is written as a two-cycle output path with 5.02 ns of output delay (2 x 8.51 - 12)
  and the hold check at the launch edge, in place of a one-cycle output delay of
  -3.49 ns, and the sign-off configuration gives ``pps_out`` that port entry. The required
  times at the pad are the same in both forms (below).

A first start of the same command at commit 55fb70c (without b62480e) was stopped after
21 minutes, in global route, once the new form of the 1PPS bound had passed signoff's
``sdc`` check on R34's database; its results were discarded.

The 1PPS bound in a form sign-off takes
=======================================

With a one-cycle output delay of -3.49 ns, a port entry would need a maximum below its
minimum (``output_ns = [0.0, -3.49]``), which signoff refuses ("it takes two numbers,
[min, max]"); without an entry its ``sdc`` check reads "no [[timing.port]] gives
output_ns", so every run up to R34 kept the item open as a ``tool:`` row. Written as a
two-cycle path, the output delay is 5.02 ns and the entry ``output_ns = [0.0, 5.02]`` is
an ordinary one. On R34's final database, ``openroad`` with each corner's Liberty and SPEF
(``scripts/corner_session.tcl``) gave the same report for both forms::

    form                     corner  setup required  setup slack  hold required  hold slack
    one cycle, -3.49 ns      slow        11.750          3.470        0.050          6.891
    two cycles, 5.02 ns      slow        11.750          3.470        0.050          6.891
    one cycle, -3.49 ns      fast        11.750          8.309        0.050          2.639
    two cycles, 5.02 ns      fast        11.750          8.309        0.050          2.639

In a scratch copy of R34's tree with the new form, signoff 1.6d passed ``--only sdc``
(22 of 22 items, 440 s) and ``--only exceptions,constrained`` (3 of 3 and 19 of 19, 508
s); its ``--early`` run on R35's placement passed sdc, exceptions and constrained. The
exceptions check names the two multicycle lines as the project's to prove. The proof is
the arithmetic above (2 x 8.51 - 5.02 = 12.00 = 8.51 + 3.49 for setup; the hold check
back at the launch edge with the same 0 ns), and the target script now checks it on every
database: the setup required time at the ``pps_out`` pad must be 11.750 ns (12 ns less
``core_clk``'s 0.25 ns setup uncertainty) and the hold required time 0.050 ns. On R34's
database with ``TARGETS_SDC_CASE=tests/cases/check_targets_pps_one_cycle.sdc`` (the path
back to one cycle with the 5.02 ns delay kept) it fails: setup required 3.240 ns, hold
required -8.460 ns.

Flow
====

Stage times at fourteen threads (``/usr/bin/time`` in the run's log)::

    floorplan 9 s, scan 2 s, grid 19 s, place 296 s, tree 374 s, global route 1,275 s,
    detailed route 5,943 s, ECO 121 s, final 15 s and the views, fill 96 s, stream 19 s

The stages' summaries::

    stage          mode   corner  setup WNS  hold WNS   cell area      utilisation
    place          func   slow       -0.018    -0.657   992,497 um2    57.3%
    tree           func   slow       +0.009    +0.080   1,052,367 um2  59.3%
                   func   fast       +4.804    +0.030
    global route   func   slow       +0.328    +0.032   1,073,869 um2  60.0%
                   shift  slow       +4.416    +0.019   overflow 0
                   func   fast       +5.089    +0.068
                   shift  fast      +13.504    +0.019

The tree and global route equal the scratch judgement of commit 026ed85 from R33's
placement in R34 (setup +0.328 ns, hold +0.019 ns, 1,073,869 um2, overflow 0). The tree
step's clock-pin slew mends made 19 drivers larger and added 31 buffers, then 5 more; on
the global routes no clock net was over its bound (0 pins left over), and 1,569 clock
trunk nets carry the double rule. The detailed route ended with 0 router violations; the
antenna rounds found 84 nets, then 3, then none (123 and 3 diodes).

The ECO stage extracted the routed database and found no residue, so it kept the routed
database and did not route::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.358      0.000      0.124      0.000
    shift  slow        4.679      0.000      0.097      0.000
    func   fast        5.187      0.000      0.034      0.000
    shift  fast       13.511      0.000      0.014      0.000

The scan links, which R33 missed by 0.004 ns at the same margin of 0.05 ns, hold by
0.014 ns here. The final stage's corner sessions read setup +0.358, +3.631 and +5.187 ns
and hold +0.124, +0.072 and +0.034 ns at the slow, typical and fast corners.

.. image:: images/r35_droute.png

*R35's routed chip (``build/flow/reports/droute.png``; the ECO kept this database).*

Sign-off
========

``signoff run signoff/loches.toml --out build/signoff/loches -j 12 --record`` (signoff
1.6d) inside the run, 21:43 to 23:00 UTC, ended::

    SIGNOFF PASS loches: 28 passed; not applicable: lock, frozen, rebuilt, levels,
      faults, record
    PASS  design, size, placement, structure, bench, antenna, grid, crossings,
          parasitics, electrical, slack, corners, equiv, coverage, constrained, clocks,
          exceptions, sdc, macros, routing, power, rtl, ir, gatesim, mutants, lvs, drc,
          goals
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    N/A   lock         there is no ../shared/lock, so nothing was compared
    figures: setup_slack_ns=0.35751 hold_slack_ns=0.014268 cell_area_um2=1.0767e+06
      core_area_um2=3.0089e+06 die_area_um2=5.8855e+06 wire_length_um=4.3803e+06
      power_mw=26.686 synth_cells=53508 timed_endpoints=43447 exceptions=18
      excepted_endpoints=116 multicycles=3
    times: routing 1,224 s, lvs 2,023 s, drc 4,687 s

Items from its report (``build/signoff/loches/report.json``):

- slack: setup +0.358 ns (``func``, slow: ``issue_lane[0]`` to ``ram_write_data[10]``),
  hold +0.014 ns (``shift``, fast: a scan link into lane 5's ``carrier_rate[24]``), +0.034
  ns in ``func`` (fast, into the measurement store's ``A_DIN[0]``); recovery +3.009 ns and
  removal +0.207 ns at worst; ``pps_out`` output setup +3.442 ns at the slow corner.
- clocks: 0 of 8,915 clock pins over 150 ps at the typical corner, worst 115.41 ps (R34
  164.87 ps); port-register skew within its bound at every corner.
- routing: 0 of 62,751 signal nets open, 0 violations, 0 shorts; DRC 0 markers (863 rules
  and density); LVS 29 of 29 items; antennas 0 nets.
- IR at the workload's power: VDD 0.240%, VSS 0.272% (limit 1.6%); power 26.69 mW at the
  slow corner.
- cell area 1,076,743 um2, utilisation 60.12% with the memories (R34 1,076,980 um2).

Own checks
==========

``make signoff`` ended ``9 passed, 1 failed``: scan shift on the final netlist (8 chains,
8,915 of 8,915 scan flops), four-state, EM report (worst 0.317 of the bar, VDD Metal1
rails), IR report (VDD 0.299%, VSS 0.340% at 1.25 times the peak power), BIST on the
final netlist (every macro in 31,360 cycles), trunk width (1,569 of 1,569 trunk nets
clean), 1PPS at every corner (slow 8.01 ns late and 6.78 ns early, typical 4.92 ns, fast
3.35 ns) and the clock report passed; the target script failed on utilisation alone
(60.1% against 56% +/- 3), with the 1PPS pad to pad at 8.01 ns and the 1PPS bound in the
constraints passing.

Release run
===========

``signoff run signoff/loches.toml --release --out <own folder> -j 10`` (signoff 1.6d) in
R35's checkout on R35's results, with R35's runs/signoff.csv as the record, 23:12 to
23:56 UTC, ended::

    SIGNOFF PASS loches: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed
    PASS  drc          3 of 3 items passed, 2,608 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

R35's own sign-off step ran the extra rules, and they passed. Commit b62480e is tagged
``release-1.2``.

What R35 decides
================

- The chip is signed off at commit b62480e: ``SIGNOFF PASS`` from an empty build folder,
  every sign-off check passed in both modes and at every corner, with no pending row
  under any sign-off check; its release run passed too (release 1.2).
- The clock slew mends by pin groups (commit 026ed85) close the clock pin slew with
  35 ps to spare, at no cost in area against R34.
- Utilisation stays over its band (60.12% against 56% +/- 3), the project's own target,
  missed by four attempts.
