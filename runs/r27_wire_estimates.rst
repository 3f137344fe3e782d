================================================================
R27: the estimate against the extraction, and the held ECO route
================================================================

R27 is ``make droute`` in the development checkout at commit 876a5ed (R26's flow, ECO
without electrical repair) on eight threads, on a machine that ran every stage about
twice as slowly as R26's (droute 11,407 s against 5,633 s). Its stages up to global route
gave R26's figures to the last digit; the detailed route ended with 0 router violations
and one antenna net (68, 5, 1 over the two repair rounds), as R26's did. Its extraction
at sign-off's RC scale read R26's timing again (setup -0.854 ns at the slow corner, hold
met everywhere, shift hold +0.004 ns at the fast corner).

.. image:: images/r27_droute.png

Where the estimate went wrong
=============================

The routed database before its antenna rounds was extracted (OpenRCX with the kit's
rules, the flow's own extraction, which equalled sign-off's in R25 and R26) and set
against the estimate of the global-route stage (the stage's last
``estimate_parasitics -global_routing``, written as SPEF in a repeat of the stage in a
scratch folder, which gave the same summary to the picosecond). Per net, extracted over
estimated capacitance, for nets by their extracted capacitance::

    ext cap   20+ fF:  4052 nets, median 0.914, 90th percentile 1.223
    ext cap   60+ fF:   940 nets, median 1.080, 90th percentile 1.511
    ext cap  100+ fF:   368 nets, median 1.183, 90th percentile 1.619
    ext cap  200+ fF:    68 nets, median 1.239, 90th percentile 1.767

The worst extracted endpoint, ``u_sequencer/measure_high[27]`` at -0.909 ns, read
+0.710 ns in the stage's estimate: its ``sg13g2_a22oi_1`` drives a net of 421 um, 403 um
of it on Metal5, which the estimate read at 47 fF and the extraction at 108 fF, and its
``sg13g2_nor2_1`` a net of 586 um read at 108 fF and extracted at 157 fF. The repair
before routing saw such paths with slack to spare and left their small cells in place.

A least-squares fit of the extracted capacitance and resistance of 18,524 routed signal
nets of 50 um or more to their length on each layer and their via count
(``scripts/net_layers.tcl``, ``scripts/fit_wire_rc.py``) gave, against the platform's
figures that the flow used::

    layer    fitted fF/um  platform fF/um   fitted ohm/um  platform ohm/um
    Metal2   0.154         0.169            0.44           2.54
    Metal3   0.171         0.183            0.44           1.54
    Metal4   0.169         0.166            0.44           0.63
    Metal5   0.160         0.086            0.44           0.68
    via      --            --               20.1 ohm       2 ohm

The platform's Metal5 capacitance is 54% of the extraction's, and its via resistance a
tenth of the technology LEF's 20 ohm, which the fit finds again. Extracted over fitted
capacitance per net: median 1.043, 10th percentile 0.854, 90th 1.222. The fit is
committed as ``flow/wire_rc.tcl`` (generated), and ``flow/load.tcl`` applies it over the
platform's figures in every estimate, at each corner's RC scale.

On one fresh global route of R27's database in a scratch session, timed once with each
set of figures, the 19 worst extracted setup endpoints (ns)::

    endpoint                                   extracted  platform  fitted
    u_sequencer/measure_high[27]                  -0.909    +0.589   -0.046
    u_sequencer/measure_low[15]                   -0.583    +1.405   +0.710
    g_lane[1].u_lane/store_data[57]               -0.389    +0.328   -0.149
    g_lane[1].u_lane/store_data[54]               -0.376    +0.368   -0.253
    u_sequencer/measure_low[26]                   -0.318    +1.839   +0.354
    u_sequencer/ram_write_data[51]                -0.290    +1.336   +0.836
    u_sequencer/ram_write_data[15]                -0.253    +0.774   +0.687
    (12 more; mean estimate minus extraction over all 19: platform +0.95, fitted +0.37)

The lane store paths now read within 0.3 ns either way; the sequencer's paths still read
0.4 to 1.1 ns better than extracted, where the routed nets run 1.6 times their bounding
box (the ``nor2_1`` net above) and couple to the parallel wires of the sequencer's
broadcast. That residue is what the ECO is for.

A trap met on the way: a scratch session that read the stage's guides back
(``read_guides``) before ``estimate_parasitics -global_routing`` gave 13,906 of 67,530
nets an RC network in separate pieces, so that the timer saw only the driver's piece
(the 421 um net above read 3 fF). The flow's own stages route in the session that
estimates and were checked free of it (0 nets in pieces in the stage's SPEF).

Global route with the fitted figures
====================================

``make groute`` in a scratch folder at commit de01726 (six threads; a stage's result
depends on its thread count, so these figures are for the fitted figures' effect, not
for a later run on eight)::

    stage          func slow setup  hold (func fast)  cell area / utilization
    place          -0.018           -0.281            1,018,123 um2  58.2 %
    cts            +0.010           +0.030            1,081,161 um2  60.3 %
    groute start   -1.067 (TNS -68.7)  -0.044         1,086,764 um2  60.4 %
    groute         -0.001           +0.096            1,124,257 um2  61.7 %
                   shift hold +0.022 slow, +0.006 fast; overflow 0

Against R27 (platform figures): global route starts from a TNS of -68.7 ns instead of
-40.1 ns, since more paths read long, and its repair ends at -0.001 ns for 3,321 um2 more
cell area (0.1 point of utilization).

The fitted figures still read the 19 worst extracted endpoints 0.37 ns better on average,
so setup is now repaired at global route with a margin of 0.4 ns, which hold repair keeps
too (commit f677807). The same scratch folder, global route again (six threads)::

    groute   func slow setup WNS +0.320   hold WNS +0.183
             func fast hold +0.095, shift slow hold +0.022, shift fast hold +0.006
             overflow 0                                     1,125,249 um2  61.7 %

Setup repair resized 147 cells and inserted 79 buffers, and the first hold pass reached
its 0.2 ns margin with 270 hold cells where it had taken 1,687, each time +1.5% of area in
its own report (which cells it chose was not looked at); 505 went on scan links and 5 in
the last pass.
The margin cost 992 um2 of cell area over the fitted figures alone. Whether the
extraction follows is for the next detailed route to show: it is the input of the next
full run.

ECO route with every other net held
===================================

The ECO stage of commit 144a1f6 ran on R27's routed database (eight threads, scratch
session, the fitted wire figures of commit de01726 in its estimates). Its extraction read
R26's residue again (setup -0.854 ns at the slow corner, one antenna net). The repair
resized 4 cells, swapped 1 pin pair and put 69 hold cells on scan links, and the stage
then printed::

    Nets routed again: 151
    Nets over an antenna ratio before the ECO: 1
    Nets over a changed cell, routed again: 502 data nets, 21 clock leaf nets;  clock trunks over one, held: 26
    Nets held while the ECO routes: 66922

A first trial without the nets over changed cells (151 nets routed, 67,445 held) stayed
at 94 markers from the 5th iteration, 75 of them Metal2 shorts between a held wire and a
pin of a new or moved cell under it. With those nets free the router went 3,352, 1,417,
1,291, 222, 130, 117 down to 99, and stayed at 98 from the 13th to the 16th iteration, where the trial was
stopped: 89 Metal2 spacing and 13 short markers, each between a held wire end and a
rerouted net beside a changed cell (for example ``g_lane[0].u_lane/net19644`` ending
0.18 um from the end of ``net17847``, and ``threshold[14]`` against ``u_registers/_0765_``
at a resized cell's pins). Holding a net keeps it whole, but the router cannot make room
by moving it, so the ECO's route stays open in every strategy tried (R23, R25, R26, R27).

A separate check held 2,000 routed nets and released them: every net got its wire back
with the same shapes and no special wire left.
