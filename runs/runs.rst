====
Runs
====

Each row is one flow run that decided something; its record is beside this file. Slack
is at the slow corner (setup) and the fast corner (hold), in ns.

==== ====================== ================ ===== ===== ====== ========= ===== =====================
Run  Stage reached          Clocks           WNS   TNS   Hold   Overflow  DRC   Cell area / util
==== ====================== ================ ===== ===== ====== ========= ===== =====================
R01  global placement       ideal, no repair -1.39 -52.4 -0.28  --        --    58.0%
R02  global placement       ideal, no repair -1.06 -79.7 -0.28  --        --    57.9%
R04  global placement       ideal, repaired  -0.34 -4.95 -0.28  --        --    994,500 um2 / 57.9%
R05  clock tree             propagated       -0.74 -70.1 -0.004 --        --    1,110,730 um2 / 61.8%
R05b clock tree             propagated       -0.53 -5.59 -0.120 --        --    1,082,769 um2 / 60.8%
R05c clock tree             propagated       -0.47 -5.49 -0.092 --        --    1,088,549 um2 / 61.0%
R07  global placement       ideal, repaired  -0.33 -0.34 -0.29  --        --    1,001,442 um2 / 57.6%
R06  global route (stopped) propagated       --    --    --     not       --    --
                                                                converged
R08  clock tree             propagated       +0.12 0.00  +0.029 --        --    1,094,646 um2 / 60.7%
R12  global route probe     propagated       --    --    --     318       --    --
R18  clock tree             propagated       -0.09 -0.49 +0.030 --        --    1,104,997 um2 / 61.1%
R20  global route           propagated       -0.11 -0.55 +0.011 0         --    1,108,856 um2 / 61.2%
R21  detailed route         propagated       --    --    --     0         --    --
     (trial, stopped)
R22  ECO and views (trial)  extracted        -1.01 -22.8 -0.247 0         1,208 1,122,107 um2 / 61.6%
R23  sign-off, clean        extracted        -1.11 -26.4 -0.234 0         1,229 1,122,446 um2 / 61.6%
     checkout
R24  clock tree             propagated       +0.00 0.00  +0.031 --        --    1,072,630 um2 / 60.0%
R24  global route           propagated       -0.08 -0.41 +0.022 0         --    1,075,083 um2 / 60.1%
R25  clock tree             propagated       +0.02 0.00  +0.030 --        --    1,076,090 um2 / 60.1%
R25  global route, both     propagated       -0.02 -0.03 +0.006 0         --    1,113,784 um2 / 61.3%
     modes repaired
R25  detailed route         estimated        -0.11 -0.13 -0.216 0         0     --
R25  ECO (stopped in its    extracted        -0.46 -1.50 +0.046 0         --    --
     route), before repair
R26  sign-off, clean        extracted        -0.80 -5.97 -0.045 0         1,099 1,125,660 um2 / 61.7%
     checkout                                            shift
R27  detailed route         extracted        -0.85 -3.02 +0.004 0         0     1,120,936 um2 / 61.6%
R27  global route, fitted   propagated       -0.00 -0.00 +0.006 0         --    1,124,257 um2 / 61.7%
     wire figures
R27  global route, fitted   propagated       +0.32 0.00  +0.006 0         --    1,125,249 um2 / 61.7%
     figures, 0.4 ns margin
R28  sign-off, stages to    extracted        +0.09 0.00  +0.023 0         0     1,128,200 um2 / 61.8%
     global route seeded                                 shift
R28  global route, far-sink propagated       +0.20 0.00  +0.017 0         --    1,130,611 um2 / 61.9%
     clock buffers (trial)
R30  global route, clock    propagated       +0.32 0.00  +0.006 0         --    1,125,353 um2 / 61.7%
     slew step (scratch)
R30  sign-off, empty folder extracted        +0.22 0.00  +0.023 0         0     1,128,200 um2 / 61.8%
                                                         shift
R31  sign-off, empty folder extracted        +0.28 0.00  +0.017 0         0     1,128,319 um2 / 61.8%
     and release run                                     shift
R32  views and sign-off,    extracted        +0.28 0.00  +0.017 0         0     1,128,319 um2 / 61.8%
     R31's stages seeded                                 shift
R33  clock tree, shared     propagated       +0.01 0.00  +0.030 --        --    1,051,846 um2 / 59.3%
     ties, leaf merge
R33  global route, A: hold  propagated       +0.17 0.00  +0.018 0         --    1,094,863 um2 / 60.7%
     margin 0.2 ns                                       shift
R33  global route, B: hold  propagated       +0.40 0.00  +0.020 0         --    1,072,387 um2 / 60.0%
     margin 0.1 ns                                       shift
R33  global route, C: split propagated       +0.38 0.00  +0.020 0         --    1,073,316 um2 / 60.0%
     hold margins                                        shift
R33  ECO, empty folder      extracted        +0.26 0.00  -0.004 0         0     1,076,217 um2 / 60.1%
     (route stalled),                                    shift
     before its repair
R34  sign-off, R33's stages extracted        +0.34 0.00  +0.046 0         0     1,076,980 um2 / 60.1%
     seeded, ECO full route
R34  global route, slew     propagated       +0.33 0.00  +0.019 0         --    1,073,869 um2 / 60.0%
     mends by pin groups                                 shift
     (scratch)
R34  global route, scan     propagated       +0.36 0.00  +0.036 0         --    1,085,512 um2 / 60.4%
     hold margin 0.1 ns
     (scratch)
R35  global route, empty    propagated       +0.33 0.00  +0.019 0         --    1,073,869 um2 / 60.0%
     folder                                              shift
R35  sign-off, empty folder extracted        +0.36 0.00  +0.014 0         0     1,076,743 um2 / 60.1%
     (SIGNOFF PASS)                                      shift
R36  global route, scratch, propagated       +0.31 0.00  +0.006 0         --    1,078,610 um2 / 60.2%
     last hold margin 0                                  shift
R36  global route, empty    propagated       +0.31 0.00  +0.031 0         --    1,078,773 um2 / 60.2%
     folder, margin 0.03                                 shift
R36  sign-off, empty folder extracted        +0.21 0.00  +0.000 0         0     1,081,511 um2 / 60.3%
     (SIGNOFF PASS)                                      shift
==== ====================== ================ ===== ===== ====== ========= ===== =====================

- R01: `first placement of the full RTL, 8 lanes <r01_first_placement.rst>`_
- R02 to R04: `six lanes, and the swap bus out of the lanes <r02_six_lanes.rst>`_
- R05, R06: `clock tree, and global route <r05_clock_tree_and_global_route.rst>`_
- R07: the retimed solver and time pulse (commit 9459789) placed from a clean checkout by
  ``make ci``: two endpoints fail, both on the sequencer's lane multiplexer into
  ``ram_write_data`` (-0.33 and -0.01 ns); the solver and pulse paths are gone from the
  list.

.. image:: images/r07_place_retimed.png

- R08 to R20: `memories on the core edges, global route clean <r08_memories_on_edges.rst>`_,
  from the flow of commit 31d773d.

- R21 and R22: `detailed routing and the first ECO <r21_detailed_route.rst>`_, from the
  R20 global route.
- R23: `the first full run to sign-off <r23_full_run.rst>`_, ``make signoff`` in a clean
  checkout.
- R24: `the clock tree, balanced to its registers <r24_clock_tree.rst>`_, from R23's
  placement.
- R25: `the closure changes through detailed route <r25_closure_route.rst>`_, in the
  development checkout at commit 13f36be.
- R26: `the closure changes in one full run, with --record <r26_full_run.rst>`_,
  ``make signoff`` in a clean checkout of commit 85833bf.
- R27: `why global route read 0.85 ns better than the extraction, and the ECO route with
  every other net held <r27_wire_estimates.rst>`_, in the development checkout at commit
  876a5ed (route) and de01726 (global route with fitted wire figures).
- R28: `the fitted wire figures and the 0.4 ns margin through detailed route and sign-off,
  with no ECO residue <r28_margin_route.rst>`_, ``make signoff`` in a clean checkout of
  commit c74c35c with the stages up to global route seeded from a scratch folder.

.. image:: images/r28_droute.png

- R30: `the run from an empty folder, clock slew closed <r30_final_run.rst>`_, one
  uninterrupted ``make signoff`` in a clean checkout of commit 6749b2d, with the clock
  slew step of commit 5525832 judged first at global route in a scratch folder.

.. image:: images/r30_droute.png

- R31: `the run from an empty folder, and the release run <r31_final_run.rst>`_, one
  uninterrupted ``make signoff`` in a clean checkout of commit 2bf64df (the trunk-rule fix
  of commit 7ad963d), and ``signoff run --release`` on its results.

.. image:: images/r31_droute.png

- R32: `the timing views without the board's driver, and release 1.1
  <r32_views_run.rst>`_, ``make signoff`` in a clean checkout of commit 68bfbba with R31's
  stages up to the ECO in its build folder (same keys), and ``signoff run --release`` on
  its results; the layout is R31's.
- R33: `utilisation at its causes: shared tie cells, merged leaves and split hold
  margins <r33_area_run.rst>`_, three variants to global route in scratch folders (C became
  commit 699d2f0), then ``make signoff`` from an empty folder at commit 50b98fe, which
  stopped in the ECO's route.
- R34: `the ECO routes the whole block again, and sign-off <r34_eco_run.rst>`_, ``make
  signoff`` in a clean checkout of commit 9ac867d with R33's stages up to the detailed
  route in its build folder (same keys); sign-off failed on clock pin slew at one net,
  whose cause commit 026ed85 removes (judged at global route in a scratch folder).

.. image:: images/r34_eco.png

- R35: `the run from an empty folder that signoff passes <r35_final_run.rst>`_, one
  uninterrupted ``make signoff`` in a clean checkout of commit b62480e (the clock slew
  mends by pin groups of commit 026ed85 and the 1PPS bound as a two-cycle output path):
  ``SIGNOFF PASS``, 28 checks passed.

.. image:: images/r35_droute.png

- R36: `the mended RTL laid out and signed off from an empty folder <r36_final_run.rst>`_,
  one uninterrupted ``make signoff`` in a clean checkout of commit 72cd7fa (the solver,
  APB and tick-schedule mends, buffer chain links removed one a call, a last hold margin
  of 0.03 ns at global route, judged first in two scratch folders): ``SIGNOFF PASS``, 28
  checks passed, hold +0.000137 ns on one scan link.

.. image:: images/r36_droute.png

R22, R23, R26, R28, R30, R31, R32, R34, R35 and R36 take setup (slow corner), hold (fast corner) and DRC (the kit deck's markers)
from signoff; the others come from the flow's own reports.

R01 to R04 come from commit 2166b99's flow on the RTL before the solver and time-pulse
retiming; R05 to R06 from the clock-tree and global-route scripts of the same commit and
the experiments beside it.
