================================================================
R08 to R20: memories on the core edges, global route clean
================================================================

These runs took the retimed RTL (R07) through the clock tree and into global routing. The
stacked memories of the first floorplan could not be routed; with every memory on a core
edge, R20 routes globally with no overflow and setup 0.11 ns short at the slow corner.

Figures
=======

==== ====== ====== ===== ========= ======== ===== ========================================
Run  Stage  WNS    TNS   Hold fast Overflow Util  Change
==== ====== ====== ===== ========= ======== ===== ========================================
R08  cts    +0.116 0.00  +0.029    --       60.7% hold repair after setup repair and
                                                  legalisation
R09  groute --     --    --        2,388    --    3-iteration probe on R08
R09c groute --     --    --        2,880    --    as R09, trunk rule off every net
R11  groute --     --    --        12,062   --    250 um stack channels as logic bands
R12  groute --     --    --        318      --    every memory on a core edge, pins inward
R15  groute --     --    --        167      --    only clock cells join fences
R18  cts    -0.093 -0.49 +0.030    --       61.1% fences inclusive after placement
R18  groute -0.901 -35.3 -0.140    0        61.1% full global route, 21 iterations
R20  groute -0.112 -0.55 +0.011    0        61.2% repair with routed parasitics, final
                                                  scripts
==== ====== ====== ===== ========= ======== ===== ========================================

Causes and fixes
================

- The hold lost in R05 came from repairing hold before the rebuffer chains were removed
  and the cells legalised. R08 repairs setup, legalises, then repairs hold and legalises
  again: hold met at both corners.
- Global routing overflowed in every floorplan that stacked the memories: a macro blocks
  Metal1 to Metal4, so every vertical wire between the lanes and the north-west logic had
  to go round the stack. Taking the double-width rule off every trunk made it worse
  (R09c, 2,880), so the trunk rule was not the cause. R12 put every memory on a core
  edge with its pins facing inward (loop filter and range table north, dump FIFO and
  measurement store east, rings west, state RAM south), and the overflow fell to 318,
  then to 0 once only clock cells joined the lane fences and the fences became inclusive
  after placement.
- R18's full global route read -0.90 ns with routed parasitics; repair on those
  parasitics with an incremental route after each step (R19, R20) brought it to
  -0.112 ns. The failing endpoints are the solver's worst-channel clock-gate enable
  (-0.11 ns), ``pulse_seconds`` (-0.08 ns) and ``measure_block`` (-0.05 ns).
- 1PPS pad to pad at the slow corner read 9.67 ns after global routing, against 12 ns.

Not run
=======

Detailed routing was not started: the router's pin access refuses the pad-ring ports,
which have a pin on every side of the pad (DRT-0302), and must be handled first. Hold in
``shift`` mode is not repaired, since every repair step reads only the ``func``
constraints. The trunk-width check on routed trunks has not run. In R12 and R15 one
lane's cells moved 50 to 80 um in legalisation while the fences were exclusive; making
them inclusive removed the symptom, and its root cause is not known.

.. image:: images/r20_groute.png
