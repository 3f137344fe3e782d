======================================================
R33: utilisation at its causes, judged at global route
======================================================

R33 is the fourth attempt at the utilisation target (56% +/- 3 at the locked outline,
R31 61.8%). It takes area at three causes that R31's database shows, and it carries the
fix of the flow's four-scene sessions that timed every output pad at 0 pF. Three variants
were run from synthesis to global route in scratch build folders on the machine of R31
(fifteen cores); the one chosen became commit 699d2f0. The continuation of that global
route through detailed routing was stopped after 50 minutes: the scan simulation of CI
found that each shared tie cell and its net had one name, which is invalid Verilog
(Verilator: ``Instance has the same name as variable``). Commit 50b98fe names the nets
``<cell>_out``, and R33 proper is ``make signoff SIGNOFF_ARGS=--record FLOW_JOBS=14
JOBS=12`` in a clean checkout of 50b98fe with an empty build folder, started at 09:10 UTC.

Utilisation here is the flow's and the target script's: the cells and the memories over
the core area (3,008,837 um2, the memories 731,100 um2 of it), the figure that sign-off
gave as 61.83% on R31. 59% is therefore a cell area of 1,044,100 um2.

Where R31's area went
=====================

Cell area by kind in R31's databases (``openroad`` on ``5_place.odb``, ``6_cts.odb`` and
``7_groute.odb``, cells counted by master and by the name that each step gives)::

    stage        cell area   step in area
    placement    1,018,123   tie cells 4,281 (4,116 tie-high, 29,872 um2), one a load
    clock tree   1,081,161   +63,038: tree buffers 3,186 (57,086 um2), hold cells 213
    global route 1,125,353   +44,192: hold cells 2,195 more (35,844 um2), memory input
                             buffers 386 (5,603 um2), setup and slew repair

- Tie cells. The floorplan gives every constant input a tie cell of its own, so each
  drives one load. 3,308 of the tie-high cells hold the reset pin of a register without a
  reset (every flip-flop of the kit has one) and 29 a register's data input; 779 tie-high
  and 108 tie-low cells tie memory pins, and 85 tie-low cells gate inputs.
- Leaf buffers. The tree builder halves a branch's region until fewer than eight sinks
  are left, so a region of exactly eight ends in two leaves of four: 1,228 of R31's 2,176
  leaf buffers drove four sinks.
- Hold cells. The first hold pass before routing, at 0.2 ns on placement parasitics,
  started from a worst slack of -0.027 ns and added 1.5% of the area: nearly all of it is
  the margin. ``make hold-loss`` on R31's database (placement parasitics of the global
  route against the routed extraction, every endpoint under 0.35 ns)::

      scene       class     endpoints  median     p99     max  routed worst
      fast        register       3422  +0.000  +0.040  +0.080        +0.140
      fast        memory          252  +0.020  +0.150  +0.170        +0.120
      fast        apb              38  +0.020  +0.160  +0.160        +0.060
      fast_shift  register       3459  +0.000  +0.040  +0.080        +0.140
      fast_shift  memory          252  +0.020  +0.150  +0.170        +0.120
      fast_shift  scan           8617  +0.000  +0.040  +0.100        +0.020
      slow        none              0  (no endpoint under 0.35 ns)
      slow_shift  scan            752  -0.010  +0.060  +0.210        +0.060

  The registers lose 0.08 ns at most; the memory inputs and the APB clock's registers
  lose up to 0.17 ns, and those set the 0.2 ns margin. The comment in
  ``flow/groute.tcl`` quotes the first probe, which sorted the APB registers by hierarchy
  (3,413 registers and 47 APB endpoints); the committed script sorts them by path group.

What changed (commit 699d2f0)
=============================

- Tie cells (``flow/place.tcl``): once global placement and the scan stitching are done,
  the loads of each kind of tie within a 50 um square (``TIE_GROUP_SPAN``) share one tie
  cell, up to eight loads (``TIE_MAX_LOADS``, the kit's default fanout limit), the tie at
  the centre of its loads. ``Tie cells sg13g2_tiehi: 4116 with 4116 loads, shared by
  708``; tie-low 165 to 42. The largest tie net spans 145 um (half perimeter).
- Leaf merge (``flow/cts.tcl``): right after the builder, leaves driven by one net are
  merged while their sinks stay within eight and within a 60 um box
  (``CTS_CLUSTER_DIAMETER``): ``243 leaf buffers merged into their siblings below 665
  nets``. Most sibling leaves of four stand about 100 um apart, since gated registers
  spread over several hundred micrometres, so the box keeps the rest apart.
- Hold margins (``flow/groute.tcl``, ``REGISTER_HOLD_MARGIN``): the memory inputs, the
  APB registers and the ports keep 0.2 ns in a first pass; the other registers' inputs
  (28,355 pins) get 0.1 ns in a second; the scan links keep 0.05 ns in the last. The
  exceptions that keep one class out of a pass are given in both modes, with a scene of
  each mode as the command scene, since ``set_false_path`` otherwise lands only in the
  mode read last.
- Output loads (``flow/load.tcl``): after the four scenes are defined, each mode's
  ``set_load`` lines are given again with one of its scenes as the command scene. On R31's
  routed database the flow then reads ``shift`` setup at the slow corner as +4.4865 ns,
  sign-off's figure (R32's record), and every output pad at 10 pF in all four scenes.

The three variants
==================

A: ties, leaf merge and output loads, hold margin 0.2 ns everywhere. B: A with 0.1 ns
everywhere. C: A with the split margins. Placement and the tree are common to the three
(placement at six threads, the tree at eight; global route at eight, six and four)::

    stage          R31                 A, B, C
    placement      1,018,123  58.2%      992,497  57.3%   func slow -0.018, as R31
    clock tree     1,081,161  60.3%    1,051,846  59.3%   setup +0.010, hold +0.102 slow

    global route   cell area   util   func setup  func hold   shift hold  overflow
    R31            1,125,353   61.7%    +0.320      +0.095      +0.006       0
    A              1,094,863   60.7%    +0.173      +0.088      +0.018       0
    B              1,072,387   60.0%    +0.401      +0.024      +0.020       0
    C              1,073,316   60.0%    +0.384      +0.062      +0.020       0

(setup at the slow corner, hold at the fast corner, in ns.) Hold cells at global route:
R31 2,408 (39,322 um2), A 2,281 (37,248 um2), C 984 (16,068 um2). Tree buffers: R31
3,186 (57,105 um2), A to C 2,947 (53,626 um2). The latency balance took 47 more delay
cells than in R31 (228 against 181), since merged leaves change the branches' arrivals.
With the output loads given, ``shift`` setup at global route reads +4.45 ns (R31's flow
read +11.42 ns).

C was chosen: it keeps 0.2 ns where R31 measured losses up to 0.17 ns, and costs 929 um2
more than B. Its global route has no overflow and no incremental route ended congested.

What limits the figure
======================

C's 60.0% at global route is 1.0 point over the band's top. The largest items left are
set by the kit's fanout limit of eight: the clock tree's 2,947 buffers for some 9,000
sinks, most behind 127 clock gates whose registers spread over several hundred
micrometres, the scan-enable tree (1,605 buffers for 8,915 scan flops) and the reset
trees (about 920 buffers). Inner tree buffers that drive two leaves are the larger
``sg13g2_buf_8`` (700 of them); making them smaller is not tried here.

R33 from an empty folder
========================

``make signoff SIGNOFF_ARGS=--record FLOW_JOBS=14 JOBS=12`` in a clean checkout of commit
50b98fe with an empty build folder, started at 09:10 UTC. Stage times (fourteen threads):
placement 339 s, clock tree 353 s, global route 1,415 s, detailed route 8,103 s. The
placement, tree and global-route summaries equal variant C's line for line (C ran them at
six, eight and four threads)::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.384      0.000      0.011      0.000
    shift  slow        4.452      0.000      0.003      0.000
    func   fast        5.130      0.000      0.062      0.000
    shift  fast       13.498      0.000      0.020      0.000
    cell area 1073316 um2, utilization 60.0 %, overflow 0

Detailed route: 34,401 markers at the first iteration (R31 33,320), 0 router violations
after the 13th; antenna nets over the repair rounds 88, 6, 0 (R31: 81, 8, 0).

.. image:: images/r33_droute.png

*Detailed route of R33.*

Routed cell area, counted as sign-off's placement figures count it (core cells without
fillers, antenna diodes included; the same count gives R31's final database sign-off's
1,128,319 um2): 1,076,217 um2 in 62,822 cells, 60.10% with the memories, against R31's
1,128,319 um2 in 67,992 cells, 61.83%.

The ECO stage extracted the routed database at sign-off's RC scale and timed it::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.262      0.000      0.175      0.000
    shift  slow        4.595      0.000      0.086      0.000
    func   fast        5.230      0.000      0.055      0.000
    shift  fast       13.489      0.000     -0.004     -0.008
    ECO residue: timing missed in at least one mode or corner, or an antenna ratio broken

Setup is +0.262 ns (R31 +0.283), ``func`` hold +0.055 ns at the fast corner (R31
+0.060), and ``shift`` hold misses by 0.004 ns at two scan links (worst
``u_core/g_lane[0].u_lane/g_accumulator[4].total[2]$_DFF_PN0_/SCD``; R31 +0.017 ns). The
registers repaired at 0.1 ns all met: the miss is in the class whose margin did not
change, the scan links at 0.05 ns, which R31's measurement shows losing up to 0.10 ns.

The ECO then repaired hold at its 0.05 ns margin (31 hold buffers, all on scan links,
``Nets routed again: 62``; 230 data nets and 13 clock leaf nets over changed cells routed
again, 24 trunks held, 62,384 nets held) and routed: 1,393 markers after its first
iteration, 86 after the fourth, 48 after the fifth, then 38 after each of the last six.
This is the open ECO item: the held-net route does not converge. The run was stopped at
12:25 UTC in the ECO's 16th route iteration, so R33 did not reach the final stage, the
GDS or sign-off, and gives no sign-off figure.

What R33 decides
================

- The three causes taken out give 52,102 um2 and 1.73 points: 61.83% to 60.10% on the
  routed database, with setup within 0.02 ns of R31's on the extraction. The target's top
  (59%) is 1.1 points away; the pending row keeps the target open with 60.1% as its best
  figure.
- A scratch probe on R33's tree (inner ``sg13g2_buf_8`` that drive one or two tree
  buffers made ``sg13g2_buf_4``: 833 cells, about 7,600 um2) moved the slow-corner setup
  from +0.010 to -0.401 ns and hold from +0.102 to -0.386 ns on placement parasitics,
  since the branches it slows are not balanced again: that saving needs the latency
  balance after it, and is not in the flow.
- The scan links need a margin from their own measured loss (up to 0.10 ns at the fast
  corner in R31) or a working ECO route; R33 meets neither.
