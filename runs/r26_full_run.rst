=========================================================
R26: the closure changes in one full run, with --record
=========================================================

R26 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 85833bf, one
uninterrupted command on eight flow threads (sign-off at four). It is the first full run
of the closure changes: the RTL after the freeze, the floorplan at the locked outline, the
clock tree balanced to its free registers with the memories early, all repair at global
route in both modes at sign-off's RC scale (slow 1.12, fast 0.88), buffers at far memory
inputs, and the ECO with no clock net held. Its ECO still ran the electrical repair that
commit ba95ac5 later removed (see the R25 record's trials).

Stages
======

Stage times (seconds): place 133, cts 186, groute 463, droute 5,633, eco 3,221, final
8 + 3 x 45, stream 10, fill 65.

The stage summaries read (func slow unless named)::

    place   setup WNS +0.014   hold WNS -0.656 (before the tree)   1,017,699 um2  58.2 %
    cts     setup WNS -0.013   hold WNS +0.045, fast +0.031         1,080,464 um2  60.2 %
    groute  setup WNS -0.048  TNS -0.056   hold WNS +0.126
            func fast hold +0.007, shift slow hold +0.004, shift fast hold +0.006
            overflow 0                                              1,120,936 um2  61.6 %

The tree step printed::

    Latency balance: free registers between 2.857 and 3.209 ns
    Memory clock pins: 19, 8 taken earlier, 5 delay cells
    Clock trunk nets with the double rule: 1564, 48 of them with sinks too

Global route gave 362 memory inputs a buffer at their pin and inserted 1,687 + 367 + 21
hold cells. Its electrical report was empty.

The detailed route ended with 0 router violations; antenna nets went 68, 5, 1 over its
two repair rounds.

ECO
===

The ECO's first timing, on the routed database's extraction at sign-off's RC scale::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow       -0.854     -3.023      0.343      0.000
    shift  slow       11.747      0.000      0.045      0.000
    func   fast        5.018      0.000      0.089      0.000
    shift  fast       16.761      0.000      0.004      0.000

Worst path: the sequencer's ``issue_lane[0]`` through a ``sg13g2_nor2_1`` driving 160 fF
(1.57 ns), a ``sg13g2_buf_1`` at 160 fF and a ``sg13g2_a22oi_1`` at 110 fF (1.42 ns) into
``measure_high[27]``: small cells on long wires that the global-route estimate read
short. The ECO's repair inserted 50 buffers on 41 nets (electrical), resized 5 cells,
swapped 4 pins and took setup to +0.003 ns on those parasitics, then put 69 hold cells
on scan links. 244 nets were routed again; the router reached 0 violations and the
antenna rounds 0 nets. The shape comparison counted 109 leaf nets and 1,506 trunks with
changed shapes. The ECO's own check, extracted again::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow       -0.798     -5.974      0.257      0.000
    shift  slow       11.984      0.000      0.074      0.000
    func   fast        4.857      0.000      0.016      0.000
    shift  fast       16.849      0.000     -0.045     -0.379

with lane 1's store registers (-0.80 ns) and the BIST result register (-0.33 ns) at the
top of the setup list and three scan links into the state RAM command register at
-0.05 ns. As in the R25 trials, one ECO round does not hold its repair through the
reroute.

.. image:: images/r26_droute.png
