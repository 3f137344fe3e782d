================================================================
R36: the mended RTL laid out and signed off from an empty folder
================================================================

R36 is one uninterrupted ``make signoff SIGNOFF_ARGS=--record FLOW_JOBS=14 JOBS=12`` in a
clean checkout of commit 72cd7fa with an empty build folder, on the machine of R35
(fifteen cores), from 09:07:59 to 11:38:00 UTC (2 h 30 min). Against R35 (commit b62480e) it
has one change of the RTL, made of four mends, and two changes of the global-route stage:

- commit 502fd4c: the clock solver's load pass takes two half chips off the half-chip
  count, so that its code phase is the prompt's;
- commit d65b0cd: the APB slave raises no request on the first two ``apb_pclk`` edges
  after ``apb_presetn`` rises;
- commit 3bd7207: the tick schedule's start and restart rules (a 13-bit and a 10-bit
  compare and select, and one flop);
- commit 72cd7fa: buffer chain links are removed one a call, and the last hold pass on
  global-route parasitics keeps 0.03 ns.

Each mend's bench case, run before and after it, is in its commit message. ``make bench``
at commit 270bf07 passed every check it runs: 12 runs (31.3 s of simulation), coverage
99.56% of lines and 99.35% of branches, mutants 28 of 30 and 17 of 20 in control logic,
with the same five survivors as before; bench figures unchanged (block schedule 6,560
cycles, solver 1,027, tick sample to solution 7,612).

The global-route stage, judged before the run
=============================================

The new RTL was first taken to global route in scratch folders at seven threads. With
commit 270bf07's flow the stage ended with signal 11 after the setup repair, in
``remove_buffers`` on 32 buffer chain links in one call::

    Buffer chain links removed: 32
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

The same RTL at commit 502fd4c and d65b0cd alone had removed 30 links in one call
without a crash. With one link a call, both scratch folders passed that point (32 of 32)
and reached the end of global route. They differed only in the margin of the last hold
pass on global-route parasitics::

    margin  func setup  func hold slow/fast  shift hold slow/fast  cell area      overflow
    0       +0.314      +0.058 / +0.067      +0.006 / +0.017       1,078,610 um2  0
    0.03    +0.314      +0.058 / +0.067      +0.037 / +0.031       1,078,773 um2  0

Routing took 0.024 ns of hold from a scan link in R33 (+0.020 ns at global route,
-0.004 ns extracted), so a scan link at +0.006 ns was likely to leave an ECO residue and a
second detailed route. The margin of 0.03 ns cost 163 um2 and went into commit 72cd7fa.

Flow
====

Stage times at fourteen threads (``/usr/bin/time`` in the run's log)::

    floorplan 5 s, scan 1 s, grid 8 s, place 158 s, tree 196 s, global route 525 s,
    detailed route 4,074 s, ECO 78 s, final 8 s and the views, fill 47 s, stream 10 s

The stages' summaries::

    stage          mode   corner  setup WNS  hold WNS   cell area      utilisation
    place          func   slow       +0.061    -0.645   992,860 um2    57.3%
    tree           func   slow       -0.018    +0.108   1,052,142 um2  59.3%
                   func   fast       +4.905    +0.030
    global route   func   slow       +0.314    +0.058   1,078,773 um2  60.2%
                   shift  slow       +4.280    +0.037   overflow 0
                   func   fast       +5.128    +0.067
                   shift  fast      +13.438    +0.031

Global route equals the scratch judgement at seven threads. The tree step's clock-pin
slew mends made 7 drivers larger and added 14 buffers, then 5 more; on the global routes
4 nets were over the flow's bound, 3 drivers were made larger and 15 buffers added, and
16 pins were left over that bound (R35: 0). Sign-off's clock slew limit at the typical
corner held them (below). The detailed route ended with 0 router violations; the
antenna rounds found 1 net (1 diode), then none.

The ECO stage extracted the routed database and found no residue, so it kept the routed
database and did not route::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.214      0.000      0.217      0.000
    shift  slow        4.437      0.000      0.157      0.000
    func   fast        5.265      0.000      0.077      0.000
    shift  fast       13.476      0.000      0.000      0.000

The scan link into lane 0's ``carrier_rate[23]`` read +0.031 ns at global route and
+0.0001 ns extracted (a session on ``final.odb`` with ``final_fast.spef`` and the
``shift`` constraints), so routing took 0.031 ns from it, more than from any link of R33
or R35. The margin of 0.03 ns of commit 72cd7fa covered it by 0.0001 ns.

.. image:: images/r36_droute.png

*R36's routed chip (``build/flow/reports/droute.png``; the ECO kept this database).*

Sign-off
========

``signoff run signoff/loches.toml --out build/signoff/loches -j 12 --record`` (signoff
1.6d) inside the run, 10:39 to 11:30 UTC, ended::

    SIGNOFF PASS loches: 28 passed; not applicable: lock, frozen, rebuilt, levels,
      faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    N/A   lock         there is no ../shared/lock, so nothing was compared
    figures: setup_slack_ns=0.2139 hold_slack_ns=0.000137 cell_area_um2=1.0815e+06
      core_area_um2=3.0089e+06 die_area_um2=5.8855e+06 wire_length_um=4.4355e+06
      power_mw=26.686 synth_cells=53501 timed_endpoints=43460 exceptions=18
      excepted_endpoints=116 multicycles=3
    times: routing 1,009 s, lvs 1,687 s, drc 3,046 s

Items from its report (``build/signoff/loches/report.json``), against R35's:

==================================== ================================ ================================
Item                                 R35 (commit b62480e)             R36 (commit 72cd7fa)
==================================== ================================ ================================
setup, func, slow                    +0.358 ns                        +0.214 ns (``issue_lane[1]`` to
                                                                      ``measure_low[30]``)
hold, func, fast                     +0.034 ns                        +0.077 ns (into the GLONASS
                                                                      ring's ``A_DIN[5]``)
hold, shift, fast                    +0.014 ns                        +0.000137 ns (scan link into
                                                                      lane 0's ``carrier_rate[23]``)
recovery, removal                    +3.009 ns, +0.207 ns             +1.716 ns, +0.170 ns
``pps_out`` output setup, slow       +3.442 ns                        +3.264 ns
clock pin slew, typical              115.41 ps                        129.57 ps (0 of 8,918 over)
routing                              0 of 62,751 nets open            0 of 63,043 nets open, 0
                                                                      violations, 0 shorts
DRC, LVS, antennas                   0 markers; 29 of 29; 0 nets      0 markers; 29 of 29; 0 nets
IR at the workload's power           VDD 0.240%, VSS 0.272%           VDD 0.244%, VSS 0.266%
power, slow corner                   26.69 mW                         26.69 mW
cell area, utilisation               1,076,743 um2, 60.12%            1,081,511 um2, 60.27%
synthesized cells                    53,508                           53,501
==================================== ================================ ================================

The worst setup path starts at the sequencer's lane select (``issue_lane``), as R35's
did; none of the five worst setup endpoints of the ECO stage's report lies in the three
mended units. The cell area grew by 4,768 um2 (0.16 points); it was not broken down by
cause.

Own checks
==========

``make signoff`` ended ``9 passed, 1 failed``: scan shift on the final netlist (8 chains,
8,918 of 8,918 scan flops), four-state, EM report (worst 0.341 of the bar, VSS Metal1
rails), IR report (VDD 0.305%, VSS 0.333% at 1.25 times the peak power), BIST on the final
netlist (every macro in 31,360 cycles), trunk width (1,525 of 1,525 trunk nets clean), 1PPS
at every corner (slow 8.19 ns late and 6.92 ns early, typical 5.03 ns, fast 3.42 ns) and the
clock report passed; the target script failed on utilisation alone (60.3% against 56% +/-
3), with the 1PPS pad to pad and the 1PPS bound in the constraints passing.

What was not checked
====================

- The hold margin of the worst scan link is 0.000137 ns. It passes sign-off's bar of 0,
  with nothing to spare; no ECO was run on it, because the flow's ECO routes the whole
  block again (about 70 minutes and a new sign-off).
- The 16 pins over the flow's own clock slew bound on the global routes were not traced
  one by one; sign-off's slew check at the typical corner passes on all 8,918 pins.

Release run
===========

``signoff run signoff/loches.toml --release --out <own folder> -j 10`` (signoff 1.6d) in
R36's checkout on R36's results, with R36's runs/signoff.csv as the record, 11:53 to
12:22 UTC, ended::

    SIGNOFF PASS loches: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed
    note: the kit's extra rules were not run: this is a release of over 10,000 cells

The design of commit 72cd7fa is release 1.3 (git tag ``release-1.3``).
