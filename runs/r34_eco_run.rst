===========================================================
R34: the ECO routes the whole block again, and sign-off
===========================================================

R34 is ``make signoff SIGNOFF_ARGS=--record FLOW_JOBS=14 JOBS=12`` in a clean checkout of
commit 9ac867d, run as one command from 14:15:21 UTC on the machine of R31 (fifteen
cores). Its build folder was seeded with a copy of R33's flow folder (R33: ``make
signoff`` from an empty folder in a clean checkout of commit 50b98fe, stopped in the ECO's
route). Between the two commits no input of synthesis, floorplan, scan, grid, placement,
clock tree, global route or detailed route changed (the commits between them change
records, documents and the specification's text), so those stages kept their keys and
make did not run them again. Commit 9ac867d changes the ECO stage, so make ran the ECO,
the final stage, the GDS, the sign-off step and the own checks. R34 is therefore the flow
of commits 699d2f0 and 50b98fe up to the detailed route (R33's layout) with the new ECO
route after it.

The held-net route run to its end
=================================

R33's routed database missed hold by 0.004 ns at two scan links (``shift``, fast corner),
and its ECO route, which holds every net that the ECO leaves alone as a special net,
stood at 38 markers when R33 was stopped. In a scratch folder, on a copy of R33's routed
database and at fourteen threads, the same route was run to its end: 40 markers after
its 24 iterations (1,038 s), and then the router crashed while writing its result back
(signal 11 in ``drt::io::Writer::updateDbAccessPoints``, ``odb::dbITerm::setAccessPoint``),
as it had on R27's database in R28's trial. A version that frees the held nets near each
marker and routes again was written in the same scratch folder; since that crash comes
before it, it was not run.

A second scratch trial made no net special: every other net stayed routed and free, and
only the changed cells' nets and the nets over the changed cells lost their wires. The
router then assigned tracks to every net again (195,862 vertical wires) and stood at
9,965, 8,617 and 8,520 markers after its first three iterations (about four minutes
each). It was stopped there: R23 and R26 show that a partial route with free neighbours
leaves clock trunks open (654 and 593 clock nets at sign-off).

What changed (commit 9ac867d)
=============================

The ECO now routes the whole block again from its guides, as the detailed-route stage
does. The repair and the legalisation are unchanged; the changed cells' nets get guides
from the incremental global route; then every signal net's wires are destroyed (the
stage stops if a routed net has no guide to be routed from) and the router runs on an
empty block, followed by the detailed-route stage's antenna rounds, up to four. The
stage summary counts the changed cells' nets and the destroyed wires. The cost is a full
detailed route.

ECO stage
=========

The extraction of R33's routed database gave R33's table (setup +0.262 ns, hold -0.004
ns at two scan links). The repair at the 0.05 ns margin inserted 31 hold buffers, all on
scan links; 62 nets had a changed cell, and the wires of 62,627 signal nets were
destroyed. The route::

    router markers    33,979  11,909  10,913  898  142  65  50  48  48, then 2 for
                      thirteen iterations, 0 after the 23rd
    route             1 h 13 min 29 s at fourteen threads (R33's detailed route 1 h 29 min)
    antenna rounds    31 nets over a ratio (route 1,169 ... 0 markers), then 5 (346 ... 0),
                      then none
    stage             6,545 s, 8.4 GB

The two markers that stood were Metal2 spacing on one net (``u_core/u_solver/_1477_``). The ECO's own extraction and timing of the
result, both modes at both corners::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.338      0.000      0.113      0.000
    shift  slow        4.703      0.000      0.100      0.000
    func   fast        5.247      0.000      0.046      0.000
    shift  fast       13.539      0.000      0.046      0.000

The new route gained 0.076 ns of setup over R33's (+0.262 ns), and hold in ``shift`` at
the fast corner went from -0.004 to +0.046 ns. The final stage's corner sessions read
setup +0.338, +3.597 and +5.247 ns and hold +0.113, +0.079 and +0.046 ns at the slow,
typical and fast corners.

Final cells (``openroad`` on ``final.odb``, cells in the core without fillers, antenna
diodes included, and the memories, over the core): 62,900 cells, 1,076,979 um2,
60.12%, against R33's routed 62,822 cells and 60.10%; the 78 more cells are the 31 hold
buffers and 47 antenna diodes of the ECO's rounds.

.. image:: images/r34_eco.png

*R34's routed chip after the ECO (``make image-eco``).*

Sign-off
========

``signoff run signoff/loches.toml --record`` (signoff 1.6d, twelve jobs) inside the run,
16:17 to 17:36 UTC, ended::

    SIGNOFF FAIL loches (not signed off): 26 passed; failed: clocks; open: sdc;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  design, size, placement, structure, bench, antenna, grid, parasitics,
          electrical, crossings, slack, corners, equiv, coverage, macros, constrained,
          exceptions, routing, rtl, power, gatesim, ir, mutants, lvs, drc, goals
    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 164.87 ps (at most 150),
            u_core/u_sequencer/ram_address[1]$_DFF_P_/CLK; 2 of 8915 pins over
          fail slew/shift/typ_1p20V_25C: the same pin
    OPEN  sdc          21 of 22 items passed (the 1PPS output bound, the tool: row)
    figures: setup_slack_ns=0.33774 hold_slack_ns=0.045637 cell_area_um2=1.077e+06
      core_area_um2=3.0089e+06 die_area_um2=5.8855e+06 wire_length_um=4.3874e+06
      power_mw=26.684 synth_cells=53508 timed_endpoints=43447
    times: routing 1,116 s, lvs 2,596 s, drc 4,770 s

Routing, DRC and LVS pass on the ECO's full route: the clock trunks that R23's and R26's
partial routes left open are whole. Setup is +0.338 ns (R31 +0.283) and hold +0.046 ns
(R31 +0.017) on sign-off's extraction; sign-off's cell area is 1,076,980 um2, 60.12% of
the core with the memories (R31 1,128,319 um2, 61.83%). The sdc row is the 1PPS bound
that a port entry cannot state, tried again here with signoff 1.6d: the same line.

The clocks failure
==================

Both pins over the limit are on one leaf net, ``u_core/u_sequencer/net22982``: an
``sg13g2_buf_8`` (``clock_slew22983``) at (1227, 885) um drives five registers from
(1131, 1538) to (1372, 578) um, 1,212 um wide (half perimeter of the driver and the
sinks), 0.207 pF of wire. On R33's routed database before the ECO the same pin read
155.6 ps at the typical corner on the nominal extraction, so the failure comes from the
tree, not from the ECO's route. In R33's databases:

- the tree step's slew mend had put one buffer (``clock_slew21431``) at the centre of
  all the slow pins of a gated net whose registers lie far apart, and the global-route
  step's mend then put another (``clock_slew22983``) at the centre of the pins still
  over, which were as far apart;
- on the global routes the net read 0.107 pF of wire and 0.151 ns at the slow corner,
  under the mend's 0.2 ns bound, so nothing flagged it before routing;
- five clock nets of that making were 790 to 1,212 um wide, the widest leaf nets of the
  chip (the tree builder's own leaves reach 716 um).

Commit 026ed85 groups the slow pins of a net by place, a ``CTS_CLUSTER_DIAMETER`` square
and at most eight pins a group, and gives each group its own buffer at its centre, in
both mends. In a scratch folder from R33's placement (tree and global route at three
threads), the tree step's mend added 31 buffers (8 before), no clock net was over 716 um,
and the global-route check found no clock pin over its bound (R33: 5 nets over, 20 pins
left over after its mend)::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.328      0.000      0.032      0.000
    shift  slow        4.416      0.000      0.019      0.000
    func   fast        5.089      0.000      0.068      0.000
    shift  fast       13.504      0.000      0.019      0.000
    cell area 1073869 um2, utilization 60.0 %, overflow 0

(R33: setup +0.384 ns, hold +0.003 ns at worst, 1,073,316 um2.) That flow has not been
routed or signed off.

Scan-link hold margin at global route (scratch)
===============================================

The scan links keep 0.05 ns of hold margin before routing (``SCAN_HOLD_MARGIN``), where
R31's measurement shows them losing up to 0.10 ns, and R33 missed on two of them. From
the same scratch tree of commit 026ed85, global route was run again with
``SCAN_HOLD_MARGIN=0.1`` (ten threads)::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.364      0.000      0.036      0.000
    shift  slow        4.395      0.000      0.036      0.000
    func   fast        5.095      0.000      0.065      0.000
    shift  fast       13.493      0.000      0.064      0.000
    cell area 1085512 um2, utilization 60.4 %, overflow 0

The scan pass put in 1,164 hold cells (456 at 0.05 ns), 11,643 um2 and 0.39 points more.
Since the ECO now repairs a residue on the scan links (at the cost of a second detailed
route), and utilisation is already over its band, the margin stays at 0.05 ns.

Own checks
==========

``make signoff`` ended ``8 passed, 2 failed`` at 17:50:37 UTC (3 h 35 min): the sign-off
step failed (clocks) and the target script failed on utilisation alone (60.1%); scan
shift on the final netlist, four-state, EM report (worst 0.311 of the bar, VSS Metal1
rails), IR report (VDD 0.293%, VSS 0.339% at 1.25 x 26.68 mW), BIST on the final netlist,
trunk width (1,562 of 1,562 trunk nets clean), 1PPS at every corner (slow 7.98 ns late,
6.72 ns early; typical 4.89 ns; fast 3.32 ns) and the clock report passed.

What R34 decides
================

- The ECO's route is closed: a full route from the guides after the repair converges
  (0 markers) and passes routing, DRC and LVS, at the cost of a detailed route (the ECO
  stage took 1 h 49 min).
- The flow of commits 699d2f0 and 50b98fe holds timing at sign-off with more margin
  than R31's (setup +0.338 ns, hold +0.046 ns) at 60.12% utilisation, 1.7 points below
  R31.
- It is not signed off: the clock pin slew fails on one net that the slew mends built.
  Commit 026ed85 removes that net's cause; the next run is a full ``make signoff`` from
  an empty folder with it.
