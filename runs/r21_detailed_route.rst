===============================================
R21 and R22: detailed routing and the first ECO
===============================================

Both runs start from the R20 global route (commit 31d773d's flow) and try the detailed-route
and ECO stages before the full run from a clean checkout. They ran beside other work on the
machine, so their times are upper bounds.

Figures
=======

==== ================================ ========= ========== ==================================
Run  Step                             Time      Violations Result
==== ================================ ========= ========== ==================================
R21  detailed route, 8 threads        71 min    0          stopped in the antenna round
R22  detailed route, 8 threads        57 min    0          84 antenna nets left
R22  two antenna rounds, routed again 39 min    0          5 antenna nets left
R22  extracted timing, func mode      --        --         setup -0.107 ns slow, hold
                                                           -0.100 ns fast, -0.159 ns slow
R22  shift-mode scan links            --        --         389 scan inputs short of hold,
                                                           139 after one delay cell, 0 after two
R22  ECO: 528 delay cells, repair,    78 min    0          antenna nets 28, then 1, then 0
     incremental route
R22  extracted timing after the ECO   --        --         setup -0.41 ns slow; hold -0.24 ns
                                                           fast, -0.59 ns slow
==== ================================ ========= ========== ==================================

The router's first pass left 34,780 markers, mostly Metal2 spacing and shorts, and
converged to none by the 13th pass (12,851, 11,982, then under 4,000 from the third pass).

Causes and fixes
================

- The pad ring's ports had a pin on the pad cell's own pad pin and another on the bond
  pad, and the detailed router takes one pin a port (DRT-0302). The floorplan now leaves
  the port on the bond pad alone, where ``place_bondpad`` puts it.
- R21 placed filler before routing, so the diodes of the post-route antenna repair found
  no room (DPL-0036) and the stage stopped after 71 minutes of routing without writing its
  database. The stage now writes the database right after routing, and places filler
  last.
- With the antenna ratios met exactly on the global routes, 84 nets broke them again on
  the detailed wires, with or without a 20% margin in the repair; two rounds of repair and
  routing left five. The ECO stage repairs those once the filler is out.
- Extracted, the routed design misses hold by up to 0.10 ns at the fast corner, almost all
  at memory inputs (state RAM address, FIFO and store write data), and setup by 0.11 ns at
  the slow corner. Global-route parasitics had shown setup -0.11 ns and hold met. The ECO
  stage repairs both on the extracted parasitics.
- In shift mode 389 chain links miss hold (worst -0.81 ns slow, -0.38 ns fast, measured
  on R20), between registers on different branches of the core and front-end trees. The
  ECO puts a delay cell at each failing scan input, in rounds.
- The ECO's repair did not hold: extracted again after it, setup fell to -0.41 ns (the
  sequencer's ``ram_write_data``, the lane multiplexer path of R07) and hold to -0.24 ns
  fast and -0.59 ns slow at the measurement store's data inputs, whose clock arrives
  4.4 ns after the pad at the slow corner behind the tree's balancing delay cells. The
  repair ran on the routed parasitics of the design before the ECO, and the cells it
  added had none (EST-0027: wire-load models), so it judged the new paths with the wrong
  wires. A second round on parasitics extracted after the ECO was not run.
- The trunk-width check found one trunk without the double rule: the core_clk leaf net
  that drives the BeiDou ring's clock and also the fe_clk multiplexer, which makes it a
  trunk in test mode. The tree step skips any net with sinks; the ECO gives it the rule
  and routes it again. The tree step itself still has the gap.

Not run
=======

R21 and R22 were not taken through the GDS or signoff; the full run (R23) was.
