=====================================
R23: the first full run to sign-off
=====================================

R23 is ``make signoff`` in a clean checkout. The flow ran to the detailed route under
commit 9683172 (``make eco``, stopped once the detailed-route stage had finished), and
``make signoff`` then carried on under commit 86461bf, whose stage inputs up to the
detailed route are the same, through the ECO, the views, the GDS, the sign-off run and
the own checks. Every stage used eight threads.

Stages
======

================ ======== ==========================================================
Stage            Time     Result
================ ======== ==========================================================
synth            1 min    52,871 cells, 2.54 mm2 with the memories
floorplan to pdn 15 s     die 2,426 x 2,426 um, core 1,734.2 x 1,735.0 um
place            5 min
cts              3 min    setup -0.093 ns, hold +0.030 ns fast (placement parasitics)
groute           12 min   setup -0.112 ns, hold +0.011 ns fast, overflow 0
droute           94 min   0 router markers; antenna nets 82, 11, then 3
eco              87 min   437 failing scan inputs, 116 after one round, none after two;
                          553 delay cells; trunk rule on one more net; 1,184 nets routed
                          again; 0 router markers
final            3 min    database, DEF, netlists, abstract, SDC, SPEF and Liberty a corner
gds              2 min    seal ring, stream, tiled fill
================ ======== ==========================================================

Timing of the final database, extracted by the flow in one session a corner:

====== ============ ============
Corner Setup WNS    Hold WNS
====== ============ ============
slow   -0.487 ns    -0.514 ns
typ    +2.819 ns    -0.307 ns
fast   +4.689 ns    -0.215 ns
====== ============ ============

Sign-off
========

``signoff run signoff/loches.toml`` ended ``SIGNOFF FAIL`` with 19 checks passed, after
about 53 minutes with eight jobs, most of it the DRC (3,146 s). ``make signoff`` took
2 h 27 min from the ECO on:

=========== ============================================================================
Check       R23
=========== ============================================================================
slack       setup -1.109 ns slow (``ram_write_data``); hold -0.234 ns fast, -0.481 ns
            slow (measurement-store data inputs, scan links); recovery -0.428 ns
routing     654 open nets, 1,202 spacing and minimum-area markers on the clock trunks,
            4 shorts at the clock pads, 52 ports on TopMetal2
lvs         654 opens, 1 short
parasitics  654 nets partly annotated, at every corner
drc         1,229 markers: Metal2 to Metal5 minimum area and spacing on the trunks, fill
            density in the core, two TopMetal2 rules on the south pad straps
electrical  ``test_mode`` pad output slew 2.0 ns, dump FIFO outputs at 89 fF, lane 3
            dump-clock buffers at fanout 16
clocks      three clock pins at 187 ps (typical corner)
antenna     one clock leaf net
ir          0.31% drop (limit 1.6%); grid passes, fed at the supply pads
power       30.3 mW for the workload at the slow corner
=========== ============================================================================

The own checks: scan shift and four-state passed; the trunk-width check failed on three
trunks that have no wires after the ECO; the target script failed on utilisation (61.6%)
and on drivers without parasitics, and measured 1PPS pad to pad at 8.82 ns. The density
step named a file that does not exist; run afterwards on the same folder (``make
density``), it passed with the worst item at 0.56 of the bar (Metal1 rails).

Causes
======

- The ECO's incremental detailed route opened the clock trunks. The routed database
  before the ECO passes signoff's routing check apart from the port layer (no open, no
  rule marker, no short; ``signoff run --only routing`` on ``8_route.odb``). After the
  ECO, 647 clock nets with the double-width rule are in two pieces, and the same nets
  carry the new minimum-area and spacing markers. The router rips up neighbours of the
  changed nets and did not rejoin the trunks it touched, though it reported no marker.
- The ECO's timing repair read the parasitics extracted before the ECO, and its new cells
  had none (EST-0027), so hold at the measurement store's data inputs and setup on the
  sequencer's ``ram_write_data`` came out worse than before it. The store's clock arrives
  4.4 ns after the pad at the slow corner, behind the tree's balancing delay cells, so its
  inputs need over 2 ns of hold.
- The ports sit on the bond pads, on TopMetal2, so the routing check counts 52 signal
  nets above Metal5.

Not run
=======

A second ECO round on parasitics extracted after the first, and a route that keeps the
trunks out of the ECO, were not run in this session.
