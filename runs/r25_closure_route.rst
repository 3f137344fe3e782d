===========================================================
R25: the closure changes through detailed route and the ECO
===========================================================

R25 is the first run of the closure changes together: the RTL after the freeze (state RAM
command stage, region reset stages, the tick rule, the receiver-time wrap, the time
pulse's carry-select adder and the multiplier on the free clock), the floorplan at the
locked outline with port pins on the pad cells' Metal5 pins, the split pad straps, the
clock tree balanced to its free registers with the memories clocked early (R24), memory
output registers placed at their pins, and all timing repair before detailed routing in
both modes. It ran ``make -f flow/stages.mk groute`` on eight threads in the development
checkout at commit 13f36be (stage inputs as committed there).

Stage results
=============

The stage summaries read::

    place   func slow  setup WNS -0.049  hold WNS -0.667        cell area 1,015,489 um2  58.1 %
    cts     func slow  setup WNS +0.017  hold WNS +0.044 (fast +0.030)  1,076,090 um2  60.1 %
    groute  func slow  setup WNS -0.019  TNS -0.026  hold WNS +0.155
            func fast                              hold WNS +0.006
            shift slow setup WNS +11.695           hold WNS +0.036
            shift fast                             hold WNS +0.007
            overflow 0, incremental routes ending congested 0   1,113,784 um2  61.3 %

The tree step printed::

    Latency balance: free registers between 2.765 and 3.052 ns
    Latency balance level 0: 127 gates, 6 taken earlier, 186 delay cells
    Memory clock pins: 19, 8 taken earlier, 0 delay cells
    Clock trunk nets with the double rule: 1559, 48 of them with sinks too

Global-route repair inserted 1,647 hold cells on functional and capture paths at the
0.2 ns margin, 553 on scan links at 0.05 ns and 26 in the last pass at zero margin.

======================================== ============== ==============
Figure                                   R23 (groute)   R25 (groute)
======================================== ============== ==============
Setup WNS, func slow                     -0.112 ns      -0.019 ns
Hold WNS, func fast                      +0.011 ns      +0.006 ns
Hold WNS, shift slow / fast              not timed      +0.036 / +0.007 ns
Hold margin taken by repair              0.03 ns        0.2 ns (0.05 scan links)
core_clk free registers, slow            4.41 to 4.73   2.77 to 3.05 ns
Largest tree fanout                      16             8
Overflow                                 0              0
Cell area / utilization                  1,108,856 um2  1,113,784 um2
                                         61.2%          61.3%
======================================== ============== ==============

.. image:: images/r25_groute.png

Diagnosis
=========

- Setup is within 0.02 ns of the clock at global route, with the shift mode timed and its
  hold repaired in the same step. The state RAM's write data is no longer among the
  worst paths.
- Utilization is 61.3% against 56% +/- 3. Placement already reaches 58.1% (repair of
  long nets and fanout), the tree adds 2 points and the hold cells of both modes
  (2,226, most of them at the 0.2 ns margin that the R23 difference between global-route
  and extracted hold asks for) another 1.2 points. It is the third attempt at the area
  (R20 61.2%, R23 61.6%, R25 61.3%) and stays open.
- The global-route electrical report lists two BIST pins of the measurement store over
  their slew limit (0.49 and 0.43 ns against 0.38 ns).

Detailed route
==============

``make -f flow/stages.mk droute`` then ran on the same database (eight threads, about 90
minutes). The router ended with no violation, and the antenna rounds left one net::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 93 net violations.     (first check after routing)
    [INFO ANT-0002] Found 13 net violations.     (after the first repair round)
    [INFO ANT-0002] Found 1 net violations.      (after the second, the last the stage runs)

``signoff run --only routing,antenna`` on the routed database (8_route.odb, before the
ECO) failed only because rows of the pending list had nothing under them::

    fail pending/opens: nothing fails under the pending row loches:routing:opens: remove the row
    fail pending/top_layer: nothing fails under the pending row loches:routing:top_layer: remove the row
    OPEN  antenna      0 of 1 items passed

So the port pins at Metal5 hold (no net above Metal5), and the route has no open, short or
rule marker. The routing rows left the pending list; the antenna row stays with R25's one
net.

The stage's own timing on global-route estimates after routing reads setup -0.113 ns
(func slow) and hold -0.216 ns fast, -0.468 ns slow, on two dump FIFO data inputs
(``A_DIN[8]``, ``A_DIN[31]``) and a few scan links. These are the residue that the ECO
stage repairs on extracted parasitics.

.. image:: images/r25_droute.png

ECO
===

``make -f flow/stages.mk eco`` extracted the routed database (OpenRCX, the flow's own
extraction, not signoff's) and timed it in both modes::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow       -0.461     -1.503      0.262      0.000
    shift  slow       11.994      0.000      0.101      0.000
    func   fast        4.679      0.000      0.046      0.000
    shift  fast       16.598      0.000      0.021      0.000

Hold is met on extracted parasitics in both modes at both corners, which the 0.2 ns
margin of the global-route repair was set for; the setup residue is 0.46 ns at the slow
corner. The first ECO attempt stopped in its repair step::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core/net19722

because every cell driving a clock net had been set dont_touch, clock gates included, and
repair_design then could not buffer the scan enable in front of a gate. Only tree
buffers, inverters and delay cells are held now; gates and muxes stay free and get their
own master back after repair. With that, the repair step took setup from -0.461 to
+0.083 ns with 5 resized cells and 3 pin swaps, and inserted 50 hold cells on scan links
at the ECO's margin. The stage then stopped in detailed routing::

    [ERROR DRT-0218] Guide is not connected to design for net inner_core_clk

on 1,002 clock nets: the ECO holds each clock net as a special net with copies of its
shapes, while the incremental global route still hands the router guides for them. The
ECO now drops the held nets' guides after the incremental global route. With that the
detailed route ran: the router's first iterations read 3,449, then 3,422 violations,
then 121 and 106, and it stayed at 85 to 88 from the 10th to the 16th iteration, where it
was still running when this record was written. The held clock shapes cannot be ripped
up, so the markers that stay are likely between them and the rerouted data nets; the
run left no marker report to confirm it.

The run was stopped there.

Sign-off's timing on R25's route
================================

``signoff run --only slack,electrical,clocks,parasitics`` on R25's 8_route.odb (before any
ECO; signoff's own extraction, four cores) read::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.92095 ns, u_core/u_sequencer/window_step[0]$_DFFE_PN0P_/Q
                  to u_core/g_lane[0].u_lane/store_data[2]$_DFF_PN0_/D; 21 of 9931 endpoints miss, by 5.883 ns in all
          electrical  slew/func/slow: u_core/u_loop/u_fifo_ram/u_macro/A_ADDR[7] 0.6103 ns (at most 0.5952)
                      capacitance/func/slow: u_core/u_sequencer/u_state_ram/read_data[44]$_DFF_P_/Q 316.4 fF (at most 300)
          note: antenna diodes count as capacitance, and not as fanout
    figures: period_ns=8.51 setup_slack_ns=-0.92095 hold_slack_ns=0.009983

Hold, recovery, clock-pin slew, fanout and parasitics passed in both modes at every
corner (their pending rows failed only as "nothing fails under the pending row"). The
worst path runs from the sequencer's broadcast through a ``sg13g2_buf_1`` driving 176 fF
(1.04 ns) and two hold delay cells (1.10 and 0.94 ns) into lane 0's store register.

The flow's extraction had read -0.461 ns on the same route. The difference is the RC
corner: sign-off's slow SPEF carries ``*C_UNIT 1.12 PF`` and its fast one ``0.88 PF``
(resistance as extracted), while the flow estimated and extracted at nominal. Every
estimate and extraction of the flow now takes the same scale (RC_SCALES). With it, the
ECO's first timing of R25's route reads what sign-off read::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow       -0.921     -5.883      0.270      0.000
    shift  slow       11.686      0.000      0.064      0.000
    func   fast        4.859      0.000      0.044      0.000
    shift  fast       16.715      0.000      0.010      0.000

and the same scale applied to R25's global routes reads func slow setup -0.530 ns where
the nominal estimate read -0.019, so the global-route repair had stopped 0.5 ns short of
what sign-off asks.

Trials after R25
================

Each on R25's data in the development checkout, stage scripts as in commit 85833bf
unless said otherwise.

Memory input buffers alone, nominal RC (global route from R25's tree, three threads): every memory signal
input whose driver lies over 200 um away got a buffer at its pin (386 of them). The
global-route electrical report came out empty (R25: two BIST pins at 0.49 and
0.43 ns); setup 0.000, hold +0.009 ns fast, utilization 61.5% (R25 61.3%).

RC scale and memory buffers together (floorplan to global route, four threads)::

    func   slow       -0.048     -0.056      0.126      0.000
    shift  slow       11.521      0.000      0.004      0.000
    func   fast        4.982      0.000      0.007      0.000
    shift  fast       16.632      0.000      0.006      0.000
    cell area 1120936 um2, utilization 61.6 %, overflow 0

ECO route with clock nets held. With every clock net held as a special net the router
stayed at 85 to 88 Metal2 markers (above). Holding only the 1,527 trunks, it stayed at
32 from its 7th to 11th iteration, and was stopped.

ECO route with no clock net held (eight threads, RC scale on): the repair took setup from
-0.921 to +0.004 ns (10 resized cells, 7 pin swaps), put 49 hold cells on scan links and
68 buffers on 65 nets (slew, capacitance, and fanout as OpenROAD counts it with diodes),
and 253 nets were routed again. The router went 11,241, 8,341, 8,293, 348, 26, 10, 2, 2,
0; 24 antenna nets then took one repair round and a route back to 0 violations, with no
antenna net left. The ECO stopped at its trunk comparison, which then compared ordered
shape lists: 1,486 trunks and 98 leaf nets read as changed. The comparison now uses each
net's sorted set of shapes and reports the count instead of stopping; sign-off's routing,
parasitics and LVS checks and the trunk-width check judge the routed trunks.

The ECO's own check of that trial (extracted again, both modes, RC scale on)::

    func   slow       -0.944    -10.503      0.257      0.000
    shift  slow       12.070      0.000      0.017      0.000
    func   fast        4.930      0.000      0.087      0.000
    shift  fast       16.871      0.000     -0.009     -0.009

The new worst path runs through two ``sg13g2_buf_1`` that the ECO's repair_design had
inserted (``fanout22972``, 1.41 ns, and ``fanout22953`` at 0.45 pF and a 2.81 ns slew):
with no parasitics on the nets it creates (EST-0027) it placed them on wire-load
estimates, and most of the 65 nets that it buffered were "fanout" misses of OpenROAD's
count with antenna diodes, which sign-off does not count. The ECO now runs no
electrical repair; the global-route stage does it, at the same RC scale.

ECO without electrical repair, on the same data (six threads): the repair resized 10
cells, swapped 7 pins' inputs and put 12 hold cells on scan links; the route reached 0
violations, the antenna rounds left one net, and the ECO's check read::

    func   slow       -0.381     -0.538      0.246      0.000
    shift  slow       12.073      0.000     -0.096     -0.212
    func   fast        5.008      0.000      0.090      0.000
    shift  fast       16.872      0.000     -0.009     -0.028

Setup recovered from -0.944 to -0.381 ns (measurement-store low word) and the slew
misses left are R25's two ring address pins, which predate the memory input buffers.
The reroute took back 0.38 ns of the repair's +0.004 and 0.10 ns of shift hold on three
scan links into the state RAM address register, so one ECO round does not converge
on this route. Its shape comparison counted 1,477 trunks and 96 leaf nets with changed
shapes, which the sorted comparison does not explain away; whether the router moved
trunk wires or only rewrote them is not settled.

