==============================================
R24: the clock tree, balanced to its registers
==============================================

R24 rebuilt the clock trees on R23's placed database with the reworked tree step and took
the result through global routing. The ``core_clk`` registers now see their clock about
3.0 ns after the pad at the slow corner instead of 4.4 ns, the memories are clocked before
the registers around them, and the tree step adds 67,700 um2 instead of 100,100 um2.

Both stages ran by hand on four threads from the R23 ``5_place.odb``, so the flow's content
keys were not used. Figures at the tree stage use placement parasitics, each corner read
in a session of its own; figures at global route come from the stage summary.

Cause of the 4.4 ns
===================

The builder put the 123 clock gates of the core on one tree with the memory clock pins,
clustered four at a time over up to 1,569 um, so every gate saw its clock at 2.2 to 2.5 ns.
Below each gate it built a tree of its own over registers spread as far as 400 x 950 um,
another 0.5 to 1.5 ns. The solver's multiplier and divider gates sit behind the solver's
own gate and added a third stage. Before any balancing the sinks came out as follows
(slow corner, builder alone):

============================================ ====== ==============
Sinks                                         Count Arrival (ns)
============================================ ====== ==============
registers without a clock gate                1,526 2.97 to 3.27
registers behind one clock gate               6,852 2.87 to 4.21
registers behind the solver's nested gates      292 4.12 to 4.67
memory clock pins on ``core_clk``                19 2.41 to 3.29
============================================ ====== ==============

The old latency balance delayed every branch to the latest of these, the multiplier's
registers at 4.67 ns, with 791 delay cells, and the memories came out with the rest.

What the tree step does now
===========================

- Each clock gate is placed at the centre of its loads before the tree is built, and the
  builder keeps it there.
- Leaf buffers are ``sg13g2_buf_4`` where the clock pin slew allows (2,022 of them), and the
  builder's dummy loads are left out.
- The target is the latest arrival among the registers that no gate serves (3.06 ns in
  the tree step's own two-corner session). A gated branch that ends earlier gets delay
  cells at its gate's clock pin (154, plus 58 below the solver's gate); one that ends
  later takes its gate's clock from an earlier net of the tree near the gate (4 gates).
- Each memory is clocked at least ``CTS_MEMORY_LEAD`` (0.65 ns at the slow corner) before
  the earliest ``core_clk`` register that drives it, and earlier still where its write
  paths have more setup slack than its read paths (8 clock pins moved, 6 delay cells).
- Tree nets over eight loads are split, and clock pins over 175 ps at the slow corner get
  a larger driver or a buffer of their own.
- The trunk rule goes on every clock net that drives a tree cell, a clock gate or a clock
  mux, sinks or not, and on the new trunks again at the end of the step.

Memory input hold
=================

At the fast corner a memory input needs up to 0.36 ns of hold (``A_DIN`` and ``A_BM`` at
a slow data slew, 0.34 ns on ``A_WEN`` and ``A_MEN``), plus 0.05 ns of uncertainty and the
flow's margin of 0.03 ns, against a clock-to-output of 0.14 ns for the launching
``sg13g2_sdfrbpq_1``. A memory's clock must therefore reach it 0.30 ns before the launching
register's clock at the fast corner. Insertion delay at the slow corner is about 2.2 times
that at the fast corner, which makes 0.66 ns. At the slow corner itself the need is
0.85 + 0.05 - 0.26 = 0.64 ns on ``A_WEN``. ``CTS_MEMORY_LEAD`` is 0.65 ns.

Figures
=======

Arrival of the rising ``core_clk`` edge (latest path), in ns:

=============================== ============= ============= ============ ============
Sinks                           R23 slow      R24 slow      R23 fast     R24 fast
=============================== ============= ============= ============ ============
registers without a clock gate  4.41 to 4.73  2.89 to 3.37  1.96 to 2.12 1.32 to 1.56
registers behind one gate       4.32 to 5.20  2.83 to 3.83  1.91 to 2.31 1.28 to 1.71
registers behind nested gates   4.46 to 4.59  4.08 to 4.80  1.98 to 2.04 1.82 to 2.15
memory clock pins               4.08 to 4.63  1.47 to 2.93  1.81 to 2.05 0.66 to 1.33
``fe_clk`` registers            1.80 to 1.85  1.83 to 1.92  0.76 to 0.79 0.78 to 0.82
``apb_pclk`` registers          1.46 to 1.47  1.48 to 1.50  0.64 to 0.65 0.65 to 0.66
=============================== ============= ============= ============ ============

Memory clock pins against the registers that write them (slow corner, tree stage):

========================== ========= ========= ============ ============ ===========
Memory                     R23 clock R24 clock Input hold   Write setup  Read setup
                                               fast, R24    slow, R24    slow, R24
========================== ========= ========= ============ ============ ===========
state RAM                  4.54      1.52      +0.323       +2.457       +2.388
measurement store          4.62      1.47      +0.543       +0.167       +3.295
range table                4.63      2.20      +0.043       +3.068       +2.970
loop-filter RAM (gated)    4.42      2.93      +0.047       +2.575       +2.440
dump FIFO (gated)          4.54      2.63      +0.111       +3.492       +1.445
rings, port B (3)          4.08-4.49 2.22-2.36 +0.220       +5.047       +1.553
========================== ========= ========= ============ ============ ===========

The worst read path into a register went from +0.521 ns (R23, ``u_ring_gps``) to +1.445 ns.

==================================== =================== ===================
Item                                 R23                 R24
==================================== =================== ===================
Tree stage setup WNS / TNS (slow)    -0.093 / -0.494     +0.003 / 0.000
Tree stage hold WNS (slow / fast)    +0.034 / +0.030     +0.126 / +0.031
Global route setup WNS / TNS (slow)  -0.112 / -0.550     -0.079 / -0.414
Global route hold WNS (slow / fast)  +0.037 / +0.011     +0.082 / +0.022
Global route overflow                0                   0
Utilisation after tree / groute      61.1% / 61.2%       60.0% / 60.1%
Largest tree fanout                  16 (2 nets over 8)  8
Clock pin slew, typical corner       199 ps (23 over     135 ps (none over
                                     150 ps)             150 ps)
Trunk nets with the rule             2,171 of 2,172      1,655 of 1,655
                                     (the mixed net      (58 with sinks)
                                     without)
==================================== =================== ===================

Area that the tree step adds to the placed 1,004,905 um2, in um2:

================================ ================= =================
Cells                            R23               R24
================================ ================= =================
tree buffers                     78,427 (3,325)    60,073 (3,318)
builder's dummy loads            5,084 (577)       --
balance delay cells              7,660 (791)       2,045 (217)
fanout and slew buffers          --                236 (10)
setup repair and resizing        190               299
hold repair                      8,753 (536)       5,126 (314)
total                            100,091           67,724
================================ ================= =================

Global routing added 3,860 um2 to R23 and 2,453 um2 to R24.

Open
====

- The solver's nested gates stay late: their 292 registers see the clock 0.7 to 1.4 ns
  after the latest free register, and the solver gate's own registers up to 0.5 ns after. No
  net of the tree near the solver is early enough for them. The cure is one gating level
  there, with the multiplier and divider gates clocked from ``core_clk`` and the solver's
  enable folded into theirs.
- The measurement store's address comes from those late registers, so its write setup is
  the tightest memory figure (+0.167 ns at the tree stage).
- The range table and the rings found no earlier net within 600 um and kept the builder's
  clock; their input hold is met all the same.
- The clock gates' enables now meet a clock at 2.2 to 2.5 ns. The enable of
  ``u_worst_gate`` is among the five worst endpoints at global route (-0.05 ns); the worst
  are the time pulse's ``pulse_seconds`` registers (-0.08 ns).
- Tree buffers are still 60,100 um2, most of it ``sg13g2_buf_8`` inside the trees below
  the gates. Utilisation after global route is 60.1% against 56% +/- 3.
- ``scripts/check_trunk_width.tcl`` on the tree database finds every one of the 1,655
  trunk nets with the rule (R23's finds ``clknet_leaf_0_inner_core_clk`` without it), and
  fails as it must, since a database before detailed routing has no wires to measure.
  Slew and fanout were read at the tree stage only. Neither the detailed route nor
  sign-off was run.
- In shift mode (``core_clk`` through the clock muxes onto the ``fe_clk`` and ``apb_pclk``
  trees, which it reaches at 2.9 to 3.7 ns slow against 4.3 to 5.4 ns on R23) the scan
  inputs that fail hold before the ECO are 193 at the slow corner (worst -1.33 ns, into
  the multiplier's late registers) and 290 at the fast corner (worst -0.63 ns), against
  132 (-0.73 ns) and 417 (-0.35 ns) on R23's tree. The ECO's scan delay cells were not
  run on R24.
