==============================
Loches-GTR integration notes
==============================

Loches-GTR is delivered as one flat chip with its pad ring, seal ring and fill. These
notes cover what the board, the front end, the tester and the host software must do for
the timing and the solution to hold. Figures come from R36, one uninterrupted ``make
signoff`` from a clean checkout of commit 72cd7fa with an empty build folder, and from the
hand-off reports that ``make signoff`` runs on its final database (``make em-report``,
``make ir-report``, ``make bist-final`` and ``make pps-corners``), unless a run is named.
R36's sign-off ended ``SIGNOFF PASS``: every check passed, timing met in both modes at
every corner on extracted parasitics (setup +0.214 ns at the slow corner, hold
+0.000137 ns worst). Utilisation, the project's own target, stays open (60.27% against
56% +/- 3).
The timing views are written as in release 1.1 (see Timing views). The README lists each
open item with its cause.

Pads
====

The die is 2,426 um square with 68 pads: 52 signal pads, five core supply pairs and three
I/O supply pairs. Each pad cell has a 70 um bond pad outside it, between the pad row and
the seal ring. Centres are in um from the die's lower left corner. The table is written by
``make pad-list`` from R31's final database (the same table as R30's).

===== ================= ======================= ====================== ====== ======
Edge  Pin               Cell                    Instance               x (um) y (um)
===== ================= ======================= ====================== ====== ======
west  ``fe_glo_q[1]``   ``sg13g2_IOPadIn``      ``u_pad_fe_glo_q_1``   105.0  373.0
west  ``fe_glo_q[0]``   ``sg13g2_IOPadIn``      ``u_pad_fe_glo_q_0``   105.0  478.0
west  ``fe_glo_i[1]``   ``sg13g2_IOPadIn``      ``u_pad_fe_glo_i_1``   105.0  583.0
west  ``fe_glo_i[0]``   ``sg13g2_IOPadIn``      ``u_pad_fe_glo_i_0``   105.0  688.0
west  ``IOVDD``         ``sg13g2_IOPadIOVdd``   ``u_pad_iovdd_west``   105.0  793.0
west  ``VDD``           ``sg13g2_IOPadVdd``     ``u_pad_vdd_west``     105.0  898.0
west  ``fe_bds_q[1]``   ``sg13g2_IOPadIn``      ``u_pad_fe_bds_q_1``   105.0  1003.0
west  ``fe_bds_q[0]``   ``sg13g2_IOPadIn``      ``u_pad_fe_bds_q_0``   105.0  1108.0
west  ``fe_clk``        ``sg13g2_IOPadIn``      ``u_pad_fe_clk``       105.0  1213.0
west  ``fe_bds_i[1]``   ``sg13g2_IOPadIn``      ``u_pad_fe_bds_i_1``   105.0  1318.0
west  ``fe_bds_i[0]``   ``sg13g2_IOPadIn``      ``u_pad_fe_bds_i_0``   105.0  1423.0
west  ``VSS``           ``sg13g2_IOPadVss``     ``u_pad_vss_west``     105.0  1528.0
west  ``IOVSS``         ``sg13g2_IOPadIOVss``   ``u_pad_iovss_west``   105.0  1633.0
west  ``fe_gps_q[1]``   ``sg13g2_IOPadIn``      ``u_pad_fe_gps_q_1``   105.0  1738.0
west  ``fe_gps_q[0]``   ``sg13g2_IOPadIn``      ``u_pad_fe_gps_q_0``   105.0  1843.0
west  ``fe_gps_i[1]``   ``sg13g2_IOPadIn``      ``u_pad_fe_gps_i_1``   105.0  1948.0
west  ``fe_gps_i[0]``   ``sg13g2_IOPadIn``      ``u_pad_fe_gps_i_0``   105.0  2053.0
south ``scan_en``       ``sg13g2_IOPadIn``      ``u_pad_scan_en``      401.0  105.0
south ``test_mode``     ``sg13g2_IOPadIn``      ``u_pad_test_mode``    563.0  105.0
south ``VDD``           ``sg13g2_IOPadVdd``     ``u_pad_vdd_south0``   725.0  105.0
south ``VSS``           ``sg13g2_IOPadVss``     ``u_pad_vss_south0``   887.0  105.0
south ``IOVDD``         ``sg13g2_IOPadIOVdd``   ``u_pad_iovdd_south0`` 1049.0 105.0
south ``IOVSS``         ``sg13g2_IOPadIOVss``   ``u_pad_iovss_south0`` 1211.0 105.0
south ``IOVDD``         ``sg13g2_IOPadIOVdd``   ``u_pad_iovdd_south1`` 1373.0 105.0
south ``IOVSS``         ``sg13g2_IOPadIOVss``   ``u_pad_iovss_south1`` 1535.0 105.0
south ``VDD``           ``sg13g2_IOPadVdd``     ``u_pad_vdd_south1``   1665.0 105.0
south ``VSS``           ``sg13g2_IOPadVss``     ``u_pad_vss_south1``   1763.0 105.0
south ``core_rst_n``    ``sg13g2_IOPadIn``      ``u_pad_core_rst_n``   1861.0 105.0
south ``core_clk``      ``sg13g2_IOPadIn``      ``u_pad_core_clk``     1959.0 105.0
south ``pps_out``       ``sg13g2_IOPadOut16mA`` ``u_pad_pps_out``      2057.0 105.0
east  ``apb_paddr[9]``  ``sg13g2_IOPadIn``      ``u_pad_apb_paddr_9``  2321.0 367.0
east  ``apb_paddr[8]``  ``sg13g2_IOPadIn``      ``u_pad_apb_paddr_8``  2321.0 461.0
east  ``apb_paddr[7]``  ``sg13g2_IOPadIn``      ``u_pad_apb_paddr_7``  2321.0 555.0
east  ``apb_paddr[6]``  ``sg13g2_IOPadIn``      ``u_pad_apb_paddr_6``  2321.0 649.0
east  ``apb_paddr[5]``  ``sg13g2_IOPadIn``      ``u_pad_apb_paddr_5``  2321.0 743.0
east  ``apb_paddr[4]``  ``sg13g2_IOPadIn``      ``u_pad_apb_paddr_4``  2321.0 837.0
east  ``apb_paddr[3]``  ``sg13g2_IOPadIn``      ``u_pad_apb_paddr_3``  2321.0 931.0
east  ``apb_paddr[2]``  ``sg13g2_IOPadIn``      ``u_pad_apb_paddr_2``  2321.0 1025.0
east  ``apb_paddr[1]``  ``sg13g2_IOPadIn``      ``u_pad_apb_paddr_1``  2321.0 1119.0
east  ``apb_paddr[0]``  ``sg13g2_IOPadIn``      ``u_pad_apb_paddr_0``  2321.0 1213.0
east  ``VDD``           ``sg13g2_IOPadVdd``     ``u_pad_vdd_east``     2321.0 1307.0
east  ``VSS``           ``sg13g2_IOPadVss``     ``u_pad_vss_east``     2321.0 1401.0
east  ``apb_presetn``   ``sg13g2_IOPadIn``      ``u_pad_apb_presetn``  2321.0 1495.0
east  ``apb_pclk``      ``sg13g2_IOPadIn``      ``u_pad_apb_pclk``     2321.0 1589.0
east  ``apb_psel``      ``sg13g2_IOPadIn``      ``u_pad_apb_psel``     2321.0 1683.0
east  ``apb_penable``   ``sg13g2_IOPadIn``      ``u_pad_apb_penable``  2321.0 1777.0
east  ``apb_pwrite``    ``sg13g2_IOPadIn``      ``u_pad_apb_pwrite``   2321.0 1871.0
east  ``apb_pready``    ``sg13g2_IOPadOut4mA``  ``u_pad_apb_pready``   2321.0 1965.0
east  ``apb_pslverr``   ``sg13g2_IOPadOut4mA``  ``u_pad_apb_pslverr``  2321.0 2059.0
north ``apb_pwdata[0]`` ``sg13g2_IOPadIn``      ``u_pad_apb_pwdata_0`` 367.0  2321.0
north ``apb_pwdata[1]`` ``sg13g2_IOPadIn``      ``u_pad_apb_pwdata_1`` 461.0  2321.0
north ``apb_pwdata[2]`` ``sg13g2_IOPadIn``      ``u_pad_apb_pwdata_2`` 555.0  2321.0
north ``apb_pwdata[3]`` ``sg13g2_IOPadIn``      ``u_pad_apb_pwdata_3`` 649.0  2321.0
north ``apb_pwdata[4]`` ``sg13g2_IOPadIn``      ``u_pad_apb_pwdata_4`` 743.0  2321.0
north ``apb_pwdata[5]`` ``sg13g2_IOPadIn``      ``u_pad_apb_pwdata_5`` 837.0  2321.0
north ``apb_pwdata[6]`` ``sg13g2_IOPadIn``      ``u_pad_apb_pwdata_6`` 931.0  2321.0
north ``apb_pwdata[7]`` ``sg13g2_IOPadIn``      ``u_pad_apb_pwdata_7`` 1025.0 2321.0
north ``VDD``           ``sg13g2_IOPadVdd``     ``u_pad_vdd_north``    1119.0 2321.0
north ``VSS``           ``sg13g2_IOPadVss``     ``u_pad_vss_north``    1213.0 2321.0
north ``apb_prdata[0]`` ``sg13g2_IOPadOut4mA``  ``u_pad_apb_prdata_0`` 1307.0 2321.0
north ``apb_prdata[1]`` ``sg13g2_IOPadOut4mA``  ``u_pad_apb_prdata_1`` 1401.0 2321.0
north ``apb_prdata[2]`` ``sg13g2_IOPadOut4mA``  ``u_pad_apb_prdata_2`` 1495.0 2321.0
north ``apb_prdata[3]`` ``sg13g2_IOPadOut4mA``  ``u_pad_apb_prdata_3`` 1589.0 2321.0
north ``apb_prdata[4]`` ``sg13g2_IOPadOut4mA``  ``u_pad_apb_prdata_4`` 1683.0 2321.0
north ``apb_prdata[5]`` ``sg13g2_IOPadOut4mA``  ``u_pad_apb_prdata_5`` 1777.0 2321.0
north ``apb_prdata[6]`` ``sg13g2_IOPadOut4mA``  ``u_pad_apb_prdata_6`` 1871.0 2321.0
north ``apb_prdata[7]`` ``sg13g2_IOPadOut4mA``  ``u_pad_apb_prdata_7`` 1965.0 2321.0
north ``irq``           ``sg13g2_IOPadOut4mA``  ``u_pad_irq``          2059.0 2321.0
===== ================= ======================= ====================== ====== ======

Supplies
========

The core supply (``VDD``, ``VSS``) is 1.2 V nominal and 1.08 V at the slow corner, where
power and drop are judged. The pad ring has its own I/O supply (``IOVDD``, ``IOVSS``) of
3.3 V nominal. The five core pairs feed the core ring, one pair on each edge and a second
pair on the south edge.

The peak power is the testbench's sustained workload (every channel tracking, the solver
taking three exclusions each tick, and the host draining the dump FIFO). signoff's power
check on R36 reads 26.69 mW for it (run ``test=workload``, mode ``func``, slow corner, on
the extracted final netlist). The pad cells are left out of the core grid's analysis.

At 1.25 times the peak (33.36 mW, 30.4 mA a rail) the grid draws these currents through
the core supply pads (``make ir-report``, R36):

============ ============ ========= ============ ============ =========
``VDD`` pad  Instance     mA        ``VSS`` pad  Instance     mA
============ ============ ========= ============ ============ =========
west         vdd_west     4.15      west         vss_west     4.51
south, 0     vdd_south0   5.96      south, 0     vss_south0   7.15
south, 1     vdd_south1   6.69      south, 1     vss_south1   6.14
east         vdd_east     5.38      east         vss_east     5.45
north        vdd_north    8.21      north        vss_north    7.14
all                       30.39     all                       30.39
============ ============ ========= ============ ============ =========

The I/O supply carries the output pads' switching into the board's loads, which depends on
the host's traffic and the board, so no figure is given for it.

Static IR drop
--------------

The final database is analysed with OpenROAD's ``analyze_power_grid`` on each rail, fed
at the supply pads' pin shapes (TopMetal2 for ``VDD``, TopMetal1 for ``VSS``), with the
technology LEF's resistances and each instance's power from signoff's power check scaled
to 1.25 times the peak. Bond wires and the package are not included. The limit is 2% at
1.25 times the peak, and signoff holds 1.6% at the workload's own power.

==== ================== ===================================== ============== ==========================
Rail Drop at 1.25 x     Worst logic cell                      Nearest feed   signoff at the workload
==== ================== ===================================== ============== ==========================
VDD  0.305% (3.30 mV)   ``clkbuf_regs_0_core_clk``            ``vdd_east``   0.244% (2.64 mV)
                        (1334, 1146)
VSS  0.333% (3.60 mV)   lane 3's ``hold22850``                ``vss_east``   0.266% (2.88 mV)
                        (1327, 1149)
==== ================== ===================================== ============== ==========================

Both worst cells lie near the core's centre, about 800 um from the east supply pads.

Current density
---------------

Every ring, strap and via of both rails is judged at 1.25 times the peak against 70% of
60% of the technology LEF's ``DCCURRENTDENSITY AVERAGE``, from the currents of signoff's
own grid analysis (``make em-report``). The worst item of each class on R36 with a ratio of
0.04 or more, worst first (the via stacks from Metal1 to Metal5 read 0.029 at most):

========================= ===================== ============ ========= =====
Class                     Worst item at (um)    Density      Bar       Ratio
========================= ===================== ============ ========= =====
VSS Metal1 rails          (2067.8, 1451.5)      0.143 mA/um  0.420     0.341
VSS TopVia2 vias          (1181.1, 2087.3)      1.255 mA/cut 4.200     0.299
VDD Metal1 rails          (776.0, 941.2)        0.108 mA/um  0.420     0.258
VDD TopVia2 vias          (331.6, 918.0)        0.982 mA/cut 4.200     0.234
VSS TopMetal1 ring        (339.6, 1563.3)       0.903 mA/um  6.300     0.143
VDD TopMetal1 ring        (331.6, 918.0)        0.831 mA/um  6.300     0.132
VDD TopMetal2 ring        (1075.1, 2096.3)      0.773 mA/um  6.720     0.115
VDD TopVia1 vias          (1077.9, 2073.1)      0.062 mA/cut 0.588     0.105
VSS Metal5 straps         (1191.3, 2068.9)      0.086 mA/um  0.840     0.103
VSS TopVia1 vias          (888.8, 352.8)        0.060 mA/cut 0.588     0.102
VSS TopMetal2 ring        (1253.1, 2088.3)      0.668 mA/um  6.720     0.099
VDD Metal5 straps         (1600.1, 362.8)       0.074 mA/um  0.840     0.088
VSS TopMetal1 straps      (888.9, 342.3)        0.391 mA/um  6.300     0.062
VDD TopMetal1 straps      (1077.9, 2073.1)      0.362 mA/um  6.300     0.057
VDD TopMetal2 straps      (2060.7, 1306.4)      0.361 mA/um  6.720     0.054
VSS TopMetal2 straps      (2022.9, 1419.8)      0.326 mA/um  6.720     0.049
========================= ===================== ============ ========= =====

The full table, with the via landings and ring vias, is in ``build/em-report``.

Board and front end
===================

- ``core_clk`` comes from the station's synthesizer, locked to its OCXO, at 117.5 MHz.
  The solver does not measure the core clock's frequency error directly. The time pulse
  takes its rate from two consecutive ticks, so the OCXO's short-term stability over one
  tick period sets how far the pulse can wander between solutions.
- ``fe_clk`` is the front end's forwarded sample clock at 16.368 MHz. It need not share a
  reference with ``core_clk``. Its offset from nominal appears in the solved bias and drift
  and is removed from the pulse by the tick's core-clock stamp.
- Every output pad is timed into 10 pF. ``pps_out`` uses the 16 mA pad, the others the
  4 mA pad.

The constraints assume this board:

================================ ====================================================
Pins                             Assumed
================================ ====================================================
every input                      driven with the strength of the kit's
                                 ``sg13g2_buf_4``
every output                     10 pF
``fe_*`` samples                 valid 24 ns after the ``fe_clk`` rising edge at the
                                 latest, held 2 ns past the next rising edge
APB inputs                       valid 16 ns after the ``apb_pclk`` rising edge
APB outputs and ``irq``          valid 20 ns after the ``apb_pclk`` rising edge
``apb_presetn``                  released 0 to 16 ns after an ``apb_pclk`` rising edge
``core_rst_n``                   asynchronous
``scan_en``, ``test_mode``       static in functional use (both 0)
================================ ====================================================

Resets
======

Each domain has its own reset, and either can be asserted alone.

- ``core_rst_n`` resets the core and, through a synchroniser on ``fe_clk``, the
  front-end domain. It asserts asynchronously. Its release passes two flops on
  ``core_clk`` and two on ``fe_clk``, so both clocks must run while it rises. It must
  stay low for at least four ``apb_pclk`` cycles, so that the APB side sees every core
  reset and ends a waiting transfer with ``apb_pslverr``.
- ``apb_presetn`` resets the APB slave, ``IRQ_ENABLE`` and the request side of the
  handshake. The host releases it synchronously to ``apb_pclk``, and the slave accepts a
  setup phase in the cycle after release. It needs no minimum low time. The slave raises
  its first request to the core on the third ``apb_pclk`` edge after the release at the
  earliest, so an access right after the release takes two more wait states. The core keeps
  tracking through it.
- After ``core_rst_n`` rises, the host reads ``CORE_STATE`` until bit 0 is 0 before it
  touches a core register. An access to a core register before then ends with
  ``apb_pslverr`` and a write is dropped.

At power-up, hold both resets low until the supplies and all three clocks are stable,
release ``apb_presetn``, then ``core_rst_n``, and poll ``CORE_STATE``. In test mode the
synchronisers are bypassed, and the tester holds both resets released while it shifts.

1PPS calibration
================

The 1PPS edge follows GNSS time by the pad-to-pad delay from the ``core_clk`` input to the
``pps_out`` output plus 1 to 3 core cycles ("Loches-GTR specification", section "Time
pulse"), which vary with the phase of ``core_clk`` against ``fe_clk`` at the tick and
against the second. The board calibrates the delay and the cycles' mean once. Only the
slow corner has a limit (12 ns). ``make pps-corners`` measures every corner
on R36's final database with that corner's Liberty and SPEF, the 10 pF load and the 5%
derate:

====== =============== ================ =========
Corner Late (derated)  Early (derated)  Limit
====== =============== ================ =========
slow   8.19 ns         6.92 ns          12 ns
typ    5.03 ns         4.07 ns          --
fast   3.42 ns         2.70 ns          --
====== =============== ================ =========

The kit's extraction rules hold one nominal model, so the three SPEFs carry the same
wires, and the corners differ by their cells and pads.

Timing views
============

``make signoff`` writes one Liberty view of the chip for each corner (``final_slow.lib``,
``final_typ.lib`` and ``final_fast.lib`` in the flow's results folder), each in an
OpenROAD session of its own that loads only that corner's libraries and SPEF, in the
functional mode. With several corners in one session the fast view would take the slow
corner's delays on its clock paths and hide hold misses at the next level.

From commit 68bfbba (run R32) the views are written from the functional constraints
without the board's driving cell. The timing-model writer counts an input's driving
cell into every arc from that input, so a level above that puts its own driver at the
pins would count the board's ``sg13g2_buf_4`` twice. Each arc of a view therefore starts
at the pin with no driver in front of it. The output arcs are tables over the load (1 to
15 pF); the setup, hold and clock-tree arcs are single values. The constraints' 5% early and
late derates are not in the arcs: the slow view written from R32's database with the
derates unset was the same, table for table, so a level above applies its own derates to
the views.

``make compare-views VIEWS_BEFORE=<results folder>`` compares the views arc by arc. R31's
views (release 1.0), written with the driver, against R32's, written without it from the
same routed database (largest change of each kind, ns):

====================== ======= ======= =======
Arc                    slow    typ     fast
====================== ======= ======= =======
clock tree, late       0.363   0.235   0.174
clock tree, early      0.304   0.202   0.151
clock to output        0.303   0.183   0.117
setup                  0.119   0.085   0.077
hold                   0.057   0.034   0.035
====================== ======= ======= =======

At the slow corner the ``core_clk`` clock tree reads 1.106 to 3.166 ns in R32's view
against 1.353 to 3.467 ns in R31's, and ``pps_out`` rises 7.406 ns after ``core_clk`` at
9 pF against 7.707 ns. The 1PPS figures above and the clock report count from the board's
driver, as sign-off does; the views count from the pin.

Host software
=============

A channel is started as follows:

#. Write the channel's words 0 to 5 through ``RAM_ADDRESS``, ``RAM_DATA`` and
   ``RAM_COMMAND`` while it is disabled: rates, phases and code state for the first sample
   of the chosen start block, and the start block in word 3.
#. Write its loop-filter word (integrators equal to the initial rates).
#. Arm it with ``CHANNEL_COMMAND``. Read ``BLOCK_NUMBER`` first and choose a start block
   far enough ahead to cover the software's latency; a ``missed`` interrupt reports one
   that had passed.

For each tick, the host writes the predicted code phases, code rates and weights of one
epoch of the range table, its tag (the tick block's low 16 bits, from
``NEXT_TICK_BLOCK``), and sets its ready flag. After it starts or restarts ticks, the
host takes the first tag from ``NEXT_TICK_BLOCK`` rather than counting ``P`` from the
current block, because a 1 ms start late in a millisecond takes its first tick a period
later. A stopped schedule's last tick may still be solved with the tag it already had. Before the first tick it writes
``BIAS_PREDICTED`` to within 0.5 ms of the true bias. The servo reads the solution 85 us
after the tick, starting with ``SOLUTION_STATUS``, which snapshots the rest.

The dump FIFO holds 512 prompt dumps, about 14 ms at 36 channels. The host drains it
on the ``fifo_data`` interrupt.

Test
====

Scan
----

Scan uses ``test_mode`` = 1 and ``scan_en`` = 1 to shift, with ``core_clk`` at 25 MHz
and both resets released. The eight chains run from ``apb_pwdata[i]`` to
``apb_prdata[i]`` and hold 1,114 or 1,115 flops each on R36, so a load or unload takes
1,115 shift cycles (44.6 us). The tester changes its inputs between 10 ns and 16 ns
after a ``core_clk`` rising edge at the pins and strobes the outputs 20 ns after it. The
scan shift simulation passes on R36's final netlist. Capture cycles (``scan_en`` = 0 in
test mode) are timed with the shift cycles in the ``shift`` mode at 40 ns on ``core_clk``
(R36, sign-off's slack check on extracted parasitics: output setup +4.44 ns at the slow
corner, hold +0.000137 ns at the fast corner; the flow's ECO-stage timing reads the same
+4.44 ns since it gives each mode's output loads in its own scenes), so a tester may
capture at 25 MHz.

Memory BIST
-----------

BIST runs in functional mode (``test_mode`` = 0, ``scan_en`` = 0) with ``core_clk`` at
117.5 MHz, both resets released, every channel disabled and ticks stopped (the state
after reset). It destroys the contents of the RAMs.

#. Write ``0x01`` to ``BIST_CONTROL`` (``0x0B0``).
#. Read ``BIST_CONTROL`` until bit 1 (done) is set and bit 0 (busy) is clear, or wait for
   the ``bist_done`` interrupt.
#. Read ``BIST_PASS`` (``0x0B1``): ``0xFF`` passes every macro, and a 0 bit names a
   failed one (bit order as in the interface document).

On a tester the APB pins take the functional APB timing above, at ``apb_pclk`` of
25 MHz. ``make bist-final`` runs these steps at the pins of R36's final netlist, with the
kit's SRAM models and cell models from the kit's Liberty, without delays (so it checks the
netlist's function and connections, and timing stays with sign-off). Each macro was
tested for exactly the specification's cycle count:

=================== ======= ===========================
Macro               Result  Core cycles under test
=================== ======= ===========================
GPS ring            pass    5,120
BeiDou ring         pass    5,120
GLONASS ring        pass    5,120
State RAM           pass    5,120
Loop filter         pass    640
Dump FIFO           pass    5,120
Range table         pass    2,560
Measurement store   pass    2,560
=================== ======= ===========================

``BIST_PASS`` read ``0xFF``, and done was seen 31,464 core cycles after the start write
began (the host polled every ten APB cycles), against 31,360 cycles of March
operations. With bit 9 of the loop-filter RAM's read data held at 1, the same run on
R31's netlist read ``BIST_PASS`` as ``0xEF``, so that macro alone fails.

Open items
==========

The design of commit 72cd7fa is signed off (R36) and is release 1.3, whose release run on
R36's results ended ``SIGNOFF PASS``. The design of commit b62480e
(R35) is release 1.2, whose release run on R35's results ended ``SIGNOFF PASS``; its RTL
has the four faults that commit 72cd7fa mends. Releases 1.0 (commit 2bf64df, run R31)
and 1.1 (commit 68bfbba, run R32, on R31's layout) are not: in both, the 1PPS output bound
was an output delay of -3.49 ns, which a sign-off port entry cannot state (its maximum
would lie below its minimum), so the ``sdc`` check kept it open and their release runs
failed on it alone. From commit b62480e the constraints write the same bound as a
two-cycle output path with 5.02 ns of output delay, and the sign-off configuration gives
``pps_out`` that entry; the required times at the pad are the same (11.750 ns setup,
0.050 ns hold, on R34's database at the slow and fast corners), and the target script
checks them on every database. These items stand:

- Utilisation is 60.27% against the target of 56% +/- 3 at the locked outline (R36): the
  clock trees, their balance cells and the hold and setup repair of both modes add about
  three points after placement. Four attempts missed it; R33's brought it from 61.8% to
  60.1%.
- The worst scan link holds by 0.000137 ns at the fast corner in ``shift`` (R36), the
  chip's worst hold slack; R35 held by 0.014 ns and R33 missed on two links by 0.004 ns.
  The ECO stage repairs such a residue and then routes the whole block again from its
  guides (commit 9ac867d; R34 routed clean that way, with routing, DRC and LVS passing at
  sign-off), at the cost of a second detailed route.
