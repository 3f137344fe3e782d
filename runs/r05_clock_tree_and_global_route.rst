==============================================
R05 and R06: clock tree, and global route
==============================================

R05 built the clock trees on R04's placement, read the SDC again with the tree, and
repaired setup and hold at both corners. R06 tried global routing on it and did not
converge; no overflow, slack or picture came out of it.

====================== =============== ================= ===============
Item                   R05 (builder)   R05b (buf_8 root, R05c (balanced,
                                       latency balance)  later script)
====================== =============== ================= ===============
Setup WNS / TNS (slow) -0.74 / -70.1   -0.53 / -5.59     -0.47 / -5.49
Hold WNS (fast / slow) -0.004 / +0.035 -0.120 / -0.259   -0.092 / -0.147
Cell area              1,110,730 um2   1,082,769 um2     1,088,549 um2
Utilisation            61.8%           60.8%             61.0%
====================== =============== ================= ===============

Causes and fixes
================

- In R05 the registers behind the solver's nested clock gates were clocked up to 1.3 ns
  after the free registers, and the solver's ALU paths lost that much
  (``u_solver/rate_residual[10]``, -0.68 ns before legalisation). R05b balanced the
  ``core_clk`` latency with delay cells at the input of early branches (603 cells, every
  sink within 0.10 ns of 4.01 ns), and the RTL then registered the solver's ALU operands
  and split the time pulse's counters (every path of both units under 4.8 ns
  stand-alone). The flow has not yet run on that RTL.
- Hold repair reached +0.030 ns at both corners and was lost when rebuffer chains were
  removed and the cells legalised afterwards. Hold repair must come after legalisation.

Global route (R06)
==================

- The first attempt stopped at once: the router's pin access refuses the pad ring's
  ports, which have a pin on each side of the pad (DRT-0302 on ``apb_paddr[0]``). Pin
  access was taken out of global routing; detailed routing will meet the same ports.
- With the adjustments Metal2 0.65, Metal3 0.5 and 0.15 above, overflow stayed after 70
  iterations; the router took the double-width rule off one trunk net after another and
  restarted. It was stopped by hand after 19 minutes, and a 10-iteration copy after 8.
- The likely cause is the double-width, double-spacing rule on all 1,903 clock nets that
  the tree step marked, together with the reserve on Metal2 and Metal3 while Metal5 is
  the top signal layer. The next run keeps the leaf and short nets at the default rule
  and tries Metal2 0.5 and Metal3 0.3, judged at global route.
