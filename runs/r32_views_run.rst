==================================================================
R32: the timing views without the board's driver, and release 1.1
==================================================================

R32 is ``make signoff SIGNOFF_ARGS=--record FLOW_JOBS=14 JOBS=12`` in a clean checkout of
commit 68bfbba, run as one command from 02:28:45 to 04:42:11 UTC (2 h 13 min) on the
machine of R31 (fifteen cores). Its build folder was seeded with a copy of R31's build
folder (commit 2bf64df). Between the two commits no input of synthesis, floorplan, scan,
grid, placement, clock tree, global route, detailed route or ECO changed, so those stages
kept their keys and make did not run them again. Commit 68bfbba changes the final stage
(``flow/final.tcl``), so make wrote the final database, netlists, abstract, SDC, SPEFs and
timing views again, then the GDS, and then ran the sign-off step and the own checks.

The release run, ``signoff run signoff/loches.toml --release --out <own folder> -j 3``, was
started at 02:43 UTC in the same checkout on R32's results, once the flow had written its
filled GDS (02:40), beside ``make signoff``'s own sign-off step.

The layout is R31's: R32's DEF and netlist equal R31's once their dates are taken out,
and the filled GDS has the same size to the byte (163,256,944). The picture is R31's
(``images/r31_droute.png``).

What changed
============

The timing-model writer counts an input's driving cell into every arc from that input.
The constraints give every input the board's ``sg13g2_buf_4``, so R31's views (release
1.0) carried that buffer in every clock-tree, clock-to-output, setup and hold arc, and a
level above that puts its own driver at the pins would count it twice. From commit
68bfbba each corner's view session reads a copy of the functional constraints without the
``set_driving_cell`` line, writes the view, then applies the line again and reads the
SPEF again before it writes the corner's summary and path reports. The session stops with
an error if the constraints have no such line.

Before the change, the same views were written in scratch sessions on R31's final
database, with and without the driver: the sessions with it gave R31's views table for
table, and those without it gave the views that R32's make then wrote.

Final stage
===========

Stage times (fourteen threads): final database and views 22 s, then one session a corner
for the SPEF and the view, 149 s slow, 167 s typical, 177 s fast; GDS stream 24 s, fill
137 s. The corner summaries equal R31's::

    setup WNS slow 0.283 ns     hold WNS slow 0.293 ns
    setup WNS typ 3.575 ns      hold WNS typ 0.152 ns
    setup WNS fast 5.242 ns     hold WNS fast 0.060 ns

The views, R31's against R32's (``scripts/compare_views.py``, the same comparison as
``make compare-views VIEWS_BEFORE=<R31's results>``), largest change of each kind in ns::

    == slow
    timing type            tables  moved largest ns  at
    hold_rising                67     56      0.057  apb_paddr[1] from apb_pclk rise_constraint
    max_clock_tree_path         6      6      0.363  fe_clk from - cell_fall
    min_clock_tree_path         6      6      0.304  fe_clk from - cell_fall
    rising_edge                48     24      0.303  apb_prdata[0] from apb_pclk cell_fall
    setup_rising               69     69      0.119  fe_bds_q[0] from fe_clk fall_constraint
    == typ
    max_clock_tree_path         6      6      0.235  apb_pclk from - cell_fall
    rising_edge                48     24      0.183  apb_prdata[0] from apb_pclk cell_fall
    setup_rising               69     69      0.085  apb_pwdata[1] from apb_pclk fall_constraint
    == fast
    max_clock_tree_path         6      6      0.174  core_clk from - cell_fall
    rising_edge                48     24      0.117  pps_out from core_clk cell_fall
    setup_rising               69     69      0.077  apb_paddr[6] from apb_pclk fall_constraint

The 24 clock-to-output tables that did not move are the output transitions, which do not
depend on the clock's driver. At the slow corner the ``core_clk`` clock tree reads 1.106 to
3.166 ns (R31: 1.353 to 3.467 ns), and ``pps_out`` rises 7.406 ns after ``core_clk`` at
9 pF (R31: 7.707 ns). The arc order inside one pin (``core_rst_n``'s two setup arcs)
came out differently in two sessions on the same database; the tables are equal.

The comparison script was seen to fail twice: on a view cut off in the middle of a table
(``values that cannot be read``) and on a view with ``pps_out``'s arc removed (``only in
the first view``, exit status 1).

Derates: the slow view written from R32's database with the constraints' derates unset
(``unset_timing_derate`` before the SPEF was read, in a scratch session) equals R32's slow
view table for table, so the writer leaves the 5% derates out of the arcs.

Sign-off
========

``signoff run signoff/loches.toml --out build/signoff/loches -j 12 --record`` (signoff
1.6d) ended ``SIGNOFF OPEN loches (not signed off): 27 passed; open: sdc; not applicable:
lock, frozen, rebuilt, levels, faults, record``, the same checks as R31's::

    PASS  design, size, structure, placement, bench, antenna, grid, parasitics, electrical,
          slack, crossings, equiv, corners, coverage, exceptions, constrained, clocks,
          macros, routing, power, rtl, gatesim, ir, mutants, lvs, drc, goals
    OPEN  sdc          21 of 22 items passed
          fail output_delay/func: pps_out: no [[timing.port]] gives output_ns (the SDC
          has [0, -3.49] ns against the pin edge at slow_1p08V_125C) [open: tool: ...]
    times: slack 247 s, clocks 389 s, routing 1245 s, lvs 2843 s, drc 6278 s

The figures that ``--record`` wrote to ``runs/signoff.csv`` equal R31's, figure for
figure, so the file is unchanged (setup +0.28309 ns, hold +0.017242 ns, cell area
1,128,319 um2, power 27.043 mW).

Own checks
==========

``make signoff`` ended ``9 passed, 1 failed``: the sign-off step, scan shift on the final
netlist, four-state, EM report, IR report, BIST on the final netlist, trunk width, 1PPS at
every corner and the clock report passed (the clock report is a step of ``make signoff``
since commit 977fb95, so R31's make did not run it); the target script failed on
utilisation alone (61.8%). The IR, EM, 1PPS, trunk-width, target and BIST summaries
equal R31's file for file, and the clock report equals the one run on R31's database but
for the database path in its heading.

Release run
===========

``signoff run signoff/loches.toml --release --out <own folder> -j 3`` (signoff 1.6d) ran
from 02:43:41 to 04:53:43 UTC and ended ``SIGNOFF FAIL loches (not signed off): 28
passed; failed: sdc; not applicable: lock, frozen, rebuilt, levels, faults``. Under
``--release`` an open item fails, and the one failure is the 1PPS output bound, the
``tool:`` row of signoff/pending::

    PASS  design, size, structure, crossings, antenna, placement, equiv, parasitics,
          electrical, slack, corners, grid, bench, routing, power, coverage, ir,
          constrained, clocks, exceptions, drc, macros, rtl, lvs, gatesim, mutants, goals,
          record (18 of 18 figures within 2% of runs/signoff.csv, R31's)
    FAIL  sdc          21 of 22 items passed
    times: slack 1772 s, drc 3922 s, lvs 5353 s, gatesim 7044 s, mutants 7789 s

Its DRC notes ``the kit's extra rules were not run: this is a release of over 10,000
cells``, as in R31's release run; R32's own sign-off step ran them (6,278 s). The run's
times are longer than R31's release run (76 min at ``-j 6``) because it had three jobs
beside the make's twelve.

Release 1.1 is therefore the design of commit 68bfbba, not signed off, with the same open
rows as release 1.0.

Flow timing of the output ports
===============================

signoff's ``shift`` setup at the slow corner (+4.49 ns, R31 and R32) and the flow's for
the same mode at its ECO stage (+11.48 ns) differ by 6.99 ns on the same path, from
``u_core/u_solver/u_range_ram/read_data[7]`` through the scan-out mux to
``apb_prdata[3]``. In scratch sessions on R31's routed database:

- The flow's session with both modes and both corners loaded (``load_modes`` in
  ``flow/load.tcl``, which reads each mode's constraints with ``read_sdc -mode``) shows the
  pad ``u_pad_apb_prdata_3`` driving 0 pF: the pad takes 3.20 ns, where sign-off's session,
  one mode and one corner, has it drive the constraints' 10 pF in 10.19 ns.
- ``set_load 10.0 [all_outputs]`` given again in each mode after the four scenes were read
  gave +4.4865 ns in ``shift`` at the slow corner, sign-off's figure.
- The board's driving cell does reach the four-scene session: the input path from
  ``apb_pwdata[0]`` reads the same slews and delays there as in a session of one corner.

So the flow has timed every output port without its 10 pF load in both modes since the
four-scene sessions were introduced. Only the pad's own delay depends on that load, so the
repair upstream of the pads saw the same loads as sign-off; the output paths had margin
at sign-off in every run since (R31: ``pps_out`` 7.97 ns against 12 ns). The fix, the
load given again in each mode in ``load_modes``, changes the key of every stage from the
floorplan on and needs a full run; it is listed as open.

ECO route trials
================

No run since R27 left an ECO residue, so the ECO's repair and held-net route had not run
since R27's trial. Commit 4387bd2 adds a trial hook to ``flow/eco.tcl``: ``ECO_TRIAL=1``
counts a routed database as residue, and ``ECO_FREE_MARGIN`` widens the window (1 um by
default) of nets rerouted around changed cells. Each trial ran on a copy of R31's routed
database and extracted parasitics, with ``ECO_HOLD_MARGIN=0.1`` (the stage's own margin
is 0.05 ns and R31's worst hold 0.017 ns): the repair found 588 endpoints under the margin
and inserted 55 hold buffers, and 585 cells were new, resized or moved after
legalisation. Trial C ran as scratch scripts beside the flow (the stage up to its route, then a
session that reads the patched DEF, holds the same nets and routes); none of the trials
changed the flow's stages or R32.

====== ============================== ============ ============= ===================================
Trial  Route                          Nets routed  Nets held     Router markers by iteration
====== ============================== ============ ============= ===================================
A      the stage as committed: held   4,468        63,929        13,240, 6,077, 5,641, 1,066, 735 ...
       nets made special in the                                  554 after 24; then signal 11 in
       flow's session (four threads)                             ``updateDbAccessPoints`` while the
                                                                 router wrote its result back
B      as A, window 5 um              9,100        58,127        19,008, 8,710, 8,108, 1,453, 948,
                                                                 863, 808, 779 (stopped)
C      as A, but the route in a       4,479        63,929        23,839, 10,896, 10,045, 1,524, 773
       session read from the                                     ... 555 after 24; written back
       patched DEF (eight threads)                               without a crash; 46 nets over an
                                                                 antenna ratio, stopped in the
                                                                 first antenna round
====== ============================== ============ ============= ===================================

Trial A repeats R27's trial: the route settles at some 550 markers and the router then
crashes while it writes its result to the database. In its 20th-iteration report every
marker lies between a held net and a rerouted one (480 Metal2 spacing, 90 shorts), and the
median marker lies 12 um from the nearest changed cell, so most are at the far pins and
along the paths of the rerouted nets rather than at the new cells. Widening the window
(B) frees more nets but leaves more markers; reading the design from DEF (C) removes the crash but not the markers, which settle
where A's did (555 against 554).
A route that lets the router move the nets around the rerouted ones, with only the clock
trunks held, is the next step; the ECO's route stays open.
