# Loches-GTR

Loches-GTR is a multi-GNSS timing baseband for outdoor base-station radios. It takes
2-bit I/Q samples of GPS/QZSS L1, BeiDou B1I and GLONASS L1OF from an RF front end,
tracks up to 36 satellites in six correlator lanes, and solves the receiver clock at
every tick: a weighted bias and drift, a test statistic and up to three excluded
satellites. A station host reads the solution over APB3; the chip drives a 1PPS pulse
and an interrupt. The target is IHP SG13G2 at 117.5 MHz with a pad ring, eight SRAM
macros, seal ring and fill. The plan called for 48 channels; its own rule set the lane
count to six once the first synthesis counted the cells (see the specification).

![routed chip](runs/images/r23_droute.png)

*Detailed route, run R23 from a clean checkout: every memory on a core edge with its pins
facing inward (rings west, loop filter and range table north, dump FIFO and measurement
store east, state RAM south), six lane fences in the centre, 61 pads and the bond pads
around them. The clock nets alone are in [runs/images/r23_droute_clock.png](runs/images/r23_droute_clock.png).*

**Status: not signed off.** The first full run from a clean checkout (R23) built the
routed, filled GDS with seal ring and ran every sign-off check: 19 checks passed, and
routing, antenna, DRC, LVS, parasitics, slack, clocks, electrical and record failed,
most of them from the ECO's incremental route, which opened 654 clock trunks. The flow
has since been changed at each cause (below), and run R25 took those changes through
detailed routing: setup -0.019 ns at the slow corner and hold met in both modes at both
corners at global route, no overflow, and a detailed route with no router violation that
signoff's routing check finds clean (no open, no short, no net above Metal5). The ECO,
views and sign-off of that route have not run yet, so the other R23 failures stay listed
in [signoff/pending](signoff/pending).

## Targets and results

Routed and sign-off figures come from run R23: `make signoff` in a clean checkout of commit
86461bf (the flow through detailed routing ran first with `make eco` at commit 9683172,
whose stage inputs are the same, and the ECO, views, GDS and sign-off at 86461bf), on the
RTL and flow before the closure changes. R25 figures come from the flow through detailed
route at commit 13f36be. Bench figures come from `make bench` at commit 13f36be, which
also gave coverage and mutants. Run records are in [runs/](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner | 8.51 ns | WNS -1.11 ns, 59 endpoints, TNS -26.4 ns (sign-off) | R23 |
| Hold, every corner and mode | 0 | -0.23 ns fast, -0.48 ns slow (sign-off) | R23 |
| Setup before the ECO, global route | 8.51 ns | WNS -0.11 ns, hold +0.011 ns fast | R23 (same as R20) |
| Setup and hold at global route, both modes | 8.51 ns and 40 ns; 0 | func setup -0.019 ns slow; hold +0.006 ns fast, +0.155 ns slow; shift hold +0.007 ns fast, +0.036 ns slow; overflow 0 | R25 |
| core_clk insertion, free registers | -- | 2.77 to 3.05 ns slow (R23: 4.41 to 4.73) | R25 |
| Detailed-route markers before the ECO | 0 | 0 (router), and signoff's routing check clean apart from the port layer | R23 |
| Detailed route, closure changes | 0 | 0 router violations; signoff's routing check clean, port layer included; 1 antenna net | R25 |
| Peak power (sustained workload), slow corner | -- | 30.3 mW | R23 |
| Static IR drop at the workload's power | 1.6% | 0.31% (3.4 mV) | R23 |
| Static IR drop at 1.25 x peak power | 2% | VDD 0.36%, VSS 0.39% (4.2 mV) | R23, `make ir-report` |
| Supply current density at 1.25 x peak power | 0.42 of the LEF limit | worst 0.56 of the bar (VSS Metal1 rails) | R23, `make em-report` |
| Clock trunks at 2x width and spacing | every trunk | 2,169 of 2,172 clean, 3 left without wires by the ECO | R23 |
| 1PPS pad to pad, slow corner | 12 ns | 8.82 ns (extracted) | R23 |
| 1PPS pad to pad, typical and fast corners | -- (board calibrates) | 5.47 ns, 3.78 ns | R23, `make pps-corners` |
| Memory BIST on the final netlist | 10 N cycles a macro, 31,360 in all | every macro passes in exactly 10 N cycles | R23, `make bist-final` |
| Block schedule | 7,351 cycles | 6,560 | bench `workload` |
| Solver, three exclusions | 2,350 cycles | 1,027 (36 channels) | bench `workload` |
| Tick sample to solution | 9,987 cycles | 7,612 | bench `workload` |
| Programmed time to solution | 9,987 cycles | every tick checked in every run; 711 at most in `workload` | bench |
| Die, core | locked outline, die at most 5,886,000 um2 | 2,426 x 2,426 um die (5,885,476 um2), 1,734.2 x 1,735.0 um core | R23, R25 |
| Utilisation | 56% +/- 3 | 61.6% (cells 1,122,446 um2 and memories over the core); 58.1% placed, 61.3% at global route | R23; R25 |
| Pads per edge | W17 S13 E19 N19 | W17 S13 E19 N19 | R23 |
| Scan chains | 8 | 8 of 1,101 to 1,102 flops; the shift simulation passes on the final netlist | R23 |
| Coverage | 90% lines and branches | 99.6% and 99.3% | `make bench` at 13f36be |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | `make bench` at 13f36be |
| DRC, LVS, antenna | clean | 1,229 DRC markers, 654 opens and 1 short, 1 antenna net | R23 |

## Sign-off

`signoff run signoff/loches.toml` (signoff 1.6d) on R23 ended `SIGNOFF FAIL` with
19 checks passed. It read the pending list of its commit, which held only the 1PPS row.
Every item that it failed is now listed in [signoff/pending](signoff/pending) with its
figure and cause.

| Result | Checks |
|---|---|
| PASS | design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners, constrained, exceptions, goals |
| FAIL | routing, antenna, drc, lvs, parasitics, slack, clocks, electrical, record |
| OPEN (pending row starting `tool:`) | sdc: the 1PPS output bound |
| not applicable | frozen, rebuilt, levels, faults; lock in the release checkout, which has no lock folder beside it (R22, run in the development checkout, compared it: PASS) |

The own checks in the same run: scan shift and four-state passed; trunk width failed (3
trunks without wires after the ECO); targets failed on utilisation and on 1,723 drivers
without parasitics (the open trunks); the supply-density step named a missing file and
did not run, and `make density` on the same sign-off folder then passed.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review table in [doc/](doc/).
- Full RTL of every unit (one module per file) in [rtl/](rtl/), lint-clean.
- Self-checking top-level testbench with a bit-accurate reference model
  ([tb/](tb/), [model/](model/)): ten runs pass in `signoff run --only bench`, with line
  and branch coverage of 99.6% and 99.3% (`signoff --only coverage`, in CI).
- Mutant check: 28 of 30 caught over all modules and 17 of 20 in control logic (limits
  26 and 14). The survivors are listed below.
- Constraints for the `func` and `shift` modes ([constraints/](constraints/)), and the
  flow from synthesis to a filled GDS with seal ring ([flow/](flow/)): floorplan with pad
  ring and lane fences, power grid joined to the supply pads, scan insertion and
  stitching, clock trees with a double-width rule on the trunks, global and detailed
  routing, an ECO stage on the routed parasitics, the views and the GDS.
- Own checks, each seen to fail on a bad input (table below).
- Power grid joined to every core supply pad; signoff's grid and IR checks pass (R23).

Changed at the cause since R23, through global route in R25, not yet through a full run:
- All timing repair now runs at global route, on its parasitics, in `func` and `shift` at
  the slow and fast corners, with a hold margin of 0.2 ns taken from R23's difference
  between global-route and extracted hold. The ECO stage repairs only what misses on the
  extracted parasitics, holds every clock net as a special net while it routes, and is
  extracted and timed again.
- The clock tree balances `core_clk` to its free registers (2.8 to 3.1 ns, from 4.4 to
  4.7 ns), clocks every memory at least 0.65 ns ahead of its writers (review R13), keeps
  every tree fanout at 8 or less and clock-pin slew within 150 ps, and gives the trunk rule
  to every trunk net, mixed nets included.
- Port pins on the pad cells' Metal5 pad pins, pad straps split at 30 um, fill cut from
  the gaps between routed wires, memory output registers placed at their macros'
  pins, and `test_mode` buffered by repair.
- The `shift` mode leaves `scan_en` free, so capture cycles are timed with shift; review
  case C5 closes with a full run's slack.

Open (each failing sign-off item stands in [signoff/pending](signoff/pending) with its
R23 figure):
- LVS, parasitics, DRC and antenna after the ECO, slack, clocks and electrical: R23's
  failures, each with its cause and the change above that answers it. They close only
  with a full run. R25's detailed route leaves one antenna net after its two repair
  rounds. On the flow's own extraction of that route, hold is met in both modes at both
  corners (+0.046 ns fast in func, +0.021 ns in shift) and setup misses by 0.46 ns at the
  slow corner.
- The ECO stage: its repair took setup to +0.083 ns on that extraction. Its detailed
  route first stopped with DRT-0218 on the 1,002 clock nets that it holds as special nets;
  their guides are now dropped, and the route then ran, but stayed at 85 to 88
  violations from its 10th to its 16th iteration and had not finished in R25. Whether the
  held clock shapes leave the rerouted nets room is open.
- Utilisation: 61.6% in R23 and 61.3% at global route in R25 against 56% +/- 3, at the
  locked outline. Placement reaches 58.1%; the tree adds 2 points and hold repair in both
  modes another 1.2.
- Two measurement-store BIST pins over their slew limit at global route in R25.
- No recorded baseline of the figures yet (the record check); a run with `--record`
  sets it.
- The 1PPS output bound cannot be written as a sign-off port entry (a `tool:` row, tried
  again with signoff 1.6d); the target script measures it instead.
- The receiver-time wrap and the programmed-time bound are covered by the tick-schedule
  bench; the top-level bench does not reach the wrap, since signoff's bench may not
  preset the counter inside the chip.

## RTL freeze

The RTL was frozen at commit e55e504. The first full run and the review of the closure
changes (R10 to R14) then called for these changes, each with its reason and bench runs
in its commit:
- The tick falls on the block that contains its programmed time (review R10), and the
  receiver time's ms count wraps at 4,294,967,000, a whole second (review C6).
- The state RAM's whole command is registered at the macro (review R11).
- The core reset leaves the synchroniser through one kept stage per region, bypassed in
  test mode (review R12).
- The time pulse's phase accumulator is a carry-select adder, and the solver's multiplier
  takes the free clock, which removes a second gating level.

## Own checks

These cover what `signoff` does not measure. `make signoff` runs all of them after the
sign-off run; `make ci` runs the four-state run, the floorplan check and the scan shift on the
placed database.

| Check | Script | Holds | Seen to fail on |
|---|---|---|---|
| Four-state run | `scripts/fourstate.sh` | no unknown control output after reset (Icarus), and every region's reset released on one core_clk cycle, one after the synchroniser | an undriven reset; lane 3's reset released a cycle late (`FOURSTATE_CASE=tests/cases/fourstate_late_region.sv`) |
| Tick schedule | `scripts/tick_schedule.sh` | tick blocks, `NEXT_TICK_BLOCK` and the receiver time of each tick, for 1 ms ticks at all 64 positions in the block and for 1 ms, 3 ms and 1 s ticks across the wrap of the ms count (Verilator, `make tick-sim`) | the earlier rules (`tests/cases/tick_schedule_previous_rules.sv`) |
| Scan shift | `scripts/scan_shift.sh` | a pattern shifts through all 8 chains of the netlist | a bypassed scan flop (`tests/cases/scan_shift_broken_chain.tcl`) |
| Floorplan | `scripts/check_floorplan.tcl` | pad sides and counts, memory placement, supplies | a turned ring (`tests/cases/check_floorplan_turned_ring.tcl`) |
| Targets | `scripts/check_targets.sh` | 1PPS pad to pad at the slow corner, utilisation, pads per edge, port-register skew and insertion delay, parasitics on every driven net | a moved pad (`tests/cases/check_targets_moved_pad.tcl`); a net dropped from the SPEF |
| Supply density (EM report) | `scripts/check_density.sh` | every ring, strap and via under 70% of 60% of the technology LEF's DC limit at 1.25 times the peak power of signoff's power report, from signoff's current files; table by class in `build/em-report` | one via at twenty times its current (`tests/cases/check_density_hot_via.tcl`); a peak of 200 mW (`tests/cases/peak_power_raised.tcl`) |
| IR report | `scripts/ir_report.sh` | static drop of each rail under 2% at 1.25 times the peak power, fed at the supply pads, with the worst cell, its nearest feed and each pad's current, in `build/ir-report` | a peak of 200 mW (`tests/cases/peak_power_raised.tcl`) |
| BIST on the final netlist | `scripts/bist_final.sh` | BIST started and read over APB at the pins of `final.v` passes every macro within the specification's cycle count | bit 9 of the loop-filter RAM's read data stuck at 1 (`tests/cases/bist_final_stuck_bit.svh`) |
| 1PPS at every corner | `scripts/pps_corners.sh` | the pad-to-pad delay at the slow, typical and fast corners from the final SPEFs and each corner's Liberty, under 12 ns at the slow corner | the 4 mA pad on `pps_out` (`tests/cases/pps_corners_weak_pad.tcl`) |
| Trunk width | `scripts/check_trunk_width.sh` | every clock net from pad to the last branch above the leaves carries the double rule, and every routed segment is at twice minimum width | the rule removed from one trunk, or one trunk's wire narrowed (`tests/cases/check_trunk_width_*.tcl`) |
| GDS stream | `flow/stream.py` | every cell has a layout and every via is kept | a cell without a layout (`tests/cases/stream_cell_without_layout.tcl`) |

The trunk-width check lets a narrow segment stand only where the router tapers a trunk
into a pin, within 5 um of the pin, and prints how many it let through.

## Surviving mutants

`make bench` at commit 758bff6 catches 28 of the 30 mutants drawn over all modules and 17
of the 20 in control logic. Two survivors of the draw before it now fail a run:

- The loop engine's `push_pending` stuck at 0, which loses a FIFO push that meets a
  refill of the head. The epochs run keeps a backlog in the FIFO and lands one pop in
  each swap window while every lane dumps, and the lost entry shows against the model.
- The front-end reset bypass in test mode stuck off. The scan_reset run releases
  `core_rst_n` in test mode and finds sample 0 two samples late.

No test at the pins can show the five that remain:

- `scan_en` pad stuck at 0. In the RTL the pin only opens the clock gates, and any
  pattern with `scan_en` high shifts the netlist's chains, which the RTL does not have.
  No outcome at the pins then holds for both, and every run must pass on both. The scan
  shift simulation on the placed netlist exercises the pin.
- BeiDou ring BIST write enable stuck at 1. Each read of the March also writes the value
  that the read expects to the same address. A fault-free macro already holds it, so
  the compares, `BIST_PASS` and the contents afterwards are unchanged.
- Lane 1's dump clock-gate enable with its valid term stuck at 1. The code epoch is
  registered in the same stage as the product's valid bit, so the epoch flag is never
  set without a valid product. The mutant is equivalent, but its proof does not finish
  in time.
- Bit 1 of the FIFO fetch wait count inverted. The count runs 7, 4, 5, 6, 3, 0, so a
  fetch waits six cycles instead of eight. The head reaches the holding register within
  three cycles of a pop, and a pop reaches the core at least a cycle before the next
  fetch can (in the bench's slowest case the holding register loads one cycle after the
  fetch).
- Lane 0's `idle` flop without its reset. The flop reloads on every edge from the lane's
  valid flags, which are reset. Outside test mode the region reset is released on a
  clock edge, which already loads the flop from those flags. In test mode a reset pulse
  can fall between two edges, and `idle` then stays low until the next one. In that
  cycle the store register behind its clock gate holds the reset state either way, and
  the sequencer reads the flag only in drain states that it does not reach.

## Running it

The test command, which CI runs, is:

    make ci

It runs lint, the testbench, coverage and mutant checks through `signoff run --only
lock,design,bench,mutants,coverage`, the four-state simulation, the flow through global
placement with its floorplan check, `signoff run --early` on the placed database, and the
scan shift simulation. It ends with a line `N passed, N failed`.

The full run is:

    make signoff

It builds every stage from synthesis to the filled GDS (about three hours on eight
threads, half of it detailed routing), runs `signoff run signoff/loches.toml` with every
check, then the own checks on the final database, and ends with `N passed, N failed`.
signoff's verdict is OPEN while each of its failures stands in
[signoff/pending](signoff/pending).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`,
`make droute`, `make eco`, `make final`, `make gds`, `make early`, `make check-floorplan`,
`make targets`, `make scan-sim`, `make fourstate`, `make lint`, `make bench`, and the
hand-off reports on the final database, which `make signoff` also runs: `make em-report`
(also `make density`), `make ir-report`, `make bist-final` and `make pps-corners`. `make
pad-list` writes the table of pads and bond-pad centres. Their figures on R23 are in the
integration notes. Each flow
stage saves a database under `build/flow/results` and reruns only when the content of its
inputs changes. The hand-off views are `build/flow/results/final.gds`, `final.lef`,
`final_{slow,typ,fast}.lib`, `final.v`, `final_pg.v`, `final_{slow,typ,fast}.spef` and
`final.sdc`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit as
installed under `$PDK_ROOT` and `$FLOW_HOME/platforms/ihp-sg13g2`. Nothing from the kit
is copied into the repository.
