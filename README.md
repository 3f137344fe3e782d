# Loches-GTR

Loches-GTR is a multi-GNSS timing baseband for outdoor base-station radios. It takes
2-bit I/Q samples of GPS/QZSS L1, BeiDou B1I and GLONASS L1OF from an RF front end,
tracks up to 36 satellites in six correlator lanes, and solves the receiver clock at
every tick: a weighted bias and drift, a test statistic and up to three excluded
satellites. A station host reads the solution over APB3; the chip drives a 1PPS pulse
and an interrupt. The target is IHP SG13G2 at 117.5 MHz with a pad ring, eight SRAM
macros, seal ring and fill. The plan called for 48 channels; its own rule set the lane
count to six once the first synthesis counted the cells (see the specification).

![routed chip](runs/images/r34_eco.png)

*Routed chip after the ECO, run R34 (commit 9ac867d on R33's layout): every memory on a core edge with its pins
facing inward (rings west, loop filter and range table north, dump FIFO and measurement
store east, state RAM south), six lane fences in the centre, 61 pads and the bond pads
around them.*

**Status: not signed off; release 1.1 is the design of commit 68bfbba** (release 1.0,
commit 2bf64df, with the hand-off timing views written without the board's driver).

R31 ([runs/r31_final_run.rst](runs/r31_final_run.rst)) is one uninterrupted `make
signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 2bf64df with an empty build
folder. Its `signoff run` ended `SIGNOFF OPEN` with 27 checks passed: every check on the
design passes (timing on extracted parasitics in both modes at every corner, with setup
+0.283 ns and hold +0.017 ns at worst; clock pin slew, worst 129 ps at the typical corner;
electrical, routing, DRC, LVS, antennas, parasitics, logic, bench), and the one open row
is the 1PPS output bound that a sign-off port entry cannot state (a `tool:` row). Of the
own checks of the same `make signoff` (`8 passed, 1 failed`), every one passes but the
target script on utilisation (61.8% against 56% +/- 3, missed by three attempts); the
trunk width passes on all 1,510 trunk nets.

R32 ([runs/r32_views_run.rst](runs/r32_views_run.rst)) is `make signoff
SIGNOFF_ARGS=--record` in a clean checkout of commit 68bfbba with R31's stages up to the
ECO in its build folder (their keys are unchanged). It wrote the final views and GDS
again and ran sign-off and the own checks: its layout is R31's, every sign-off figure and
own-check summary equals R31's, signoff ended `SIGNOFF OPEN` with the same 27 checks
passed, and the own checks ended `9 passed, 1 failed` (the clock report added,
utilisation failed). The release runs on R31's results (release 1.0) and on R32's
(release 1.1) each ended `SIGNOFF FAIL` with 28 checks passed and the 1PPS row failed,
since under `--release` an open row fails. So the chip is not signed off.

R33 ([runs/r33_area_run.rst](runs/r33_area_run.rst)) is the fourth attempt at the
utilisation target, and its flow is commit 50b98fe (699d2f0 with the shared tie nets
renamed): tie cells shared by up to eight nearby loads, sibling leaf buffers merged,
split hold margins (0.1 ns on the registers, 0.2 ns on memory inputs, APB registers and
ports, from R31's measured losses) and the output loads given again in the flow's
four-scene sessions. Its `make signoff` in a clean checkout of 50b98fe with an empty
build folder routed clean (0 router violations, antenna rounds 88, 6, 0) with 1,076,217
um2 of cells, 60.10% (R31 61.83%); on the extraction setup read +0.262 ns and hold
missed by 0.004 ns at two scan links in `shift` at the fast corner, so the ECO stage
repaired them (31 hold cells) and its held-net route stalled at 38 markers, where the
run was stopped. It did not reach the final stage, the GDS or sign-off.

R34 ([runs/r34_eco_run.rst](runs/r34_eco_run.rst)) is `make signoff
SIGNOFF_ARGS=--record` in a clean checkout of commit 9ac867d with R33's stages up to the
detailed route in its build folder (their keys are unchanged). Commit 9ac867d makes the
ECO route the whole block again from its guides after its repair, as the detailed-route
stage does, in place of the held-net route, which never cleared its markers and, run to
its end on R33's database, crashed the router. R34's ECO repaired R33's two scan links
(31 hold cells) and routed clean (0 markers; antenna rounds 31, 5, 0). Its sign-off
ended `SIGNOFF FAIL loches (not signed off): 26 passed; failed: clocks; open: sdc`:
timing passes on the extraction in both modes at every corner with setup +0.338 ns and
hold +0.046 ns, and routing, DRC, LVS, antennas, IR and the rest pass at 60.12%
utilisation (R31 61.83%), but two clock pins of one leaf net read 164.87 ps at the
typical corner (limit 150). That net, 1,212 um wide, was built by the clock slew mends,
which put one buffer at the centre of all of a net's slow pins. Commit 026ed85 gives
each group of nearby slow pins its own buffer; judged at global route in a scratch
folder from R33's placement, no clock pin is over the bound and timing holds, but that
flow has not been routed or signed off. The own checks of R34 ended `8 passed, 2 failed`
(sign-off, and utilisation in the target script).

## Targets and results

Figures marked R31 come from `make signoff SIGNOFF_ARGS=--record` in a clean checkout of
commit 2bf64df with an empty build folder
([runs/r31_final_run.rst](runs/r31_final_run.rst)); sign-off figures are signoff's own,
flow figures the stage summaries. R32 (commit 68bfbba, on R31's layout) gave the same
figure in every row; the timing-views row is R32's. Rows marked R34 are from R34's `make
signoff` (commit 9ac867d on R33's layout, [runs/r34_eco_run.rst](runs/r34_eco_run.rst)),
the flow after both releases, which is not signed off. Earlier runs are in
[runs/](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner | 8.51 ns | WNS +0.283 ns (sign-off, extracted; no ECO change) | R31 |
| Hold, every corner and mode | 0 | met everywhere; worst +0.017 ns, shift mode at the fast corner | R31 |
| Core clock setup and hold, flow after the releases | 8.51 ns; 0 | setup WNS +0.338 ns, hold +0.046 ns (sign-off, extracted, both modes, every corner) | R34 |
| Setup and hold at global route, both modes, sign-off's RC scale | 8.51 ns and 40 ns; 0 | func setup +0.320 ns slow; hold +0.095 ns fast, +0.205 ns slow; shift hold +0.006 ns fast, +0.000 ns slow; overflow 0 | R31 |
| Clock pin slew, typical corner | 150 ps | every pin within; worst 129 ps (sign-off's clocks check passes) | R31 |
| Clock pin slew, typical corner, flow after the releases | 150 ps | **missed**: 2 of 8,915 pins over, worst 164.87 ps, one leaf net 1,212 um wide that the slew mends built; commit 026ed85 removes the cause (global route only, scratch) | R34 |
| Clock trunk rule | every trunk net | 1,510 of 1,510 clean | R31, `make trunk-width` |
| Detailed route | 0 | 0 router violations; antenna nets 81, 8, 0 over the repair rounds | R31 |
| Routing, DRC, LVS | clean | clean (sign-off) | R31 |
| ECO route | converges, clean | 0 markers after a full route from the guides (1 h 13 min), antenna rounds 31, 5, 0; routing, DRC and LVS clean at sign-off | R34 |
| Electrical | Liberty | no pin over (sign-off) | R31 |
| Peak power (sustained workload), slow corner | -- | 27.0 mW (sign-off's power check) | R31 |
| Static IR drop at the workload's power | 1.6% | VDD 0.238%, VSS 0.272% (2.94 mV); sign-off's ir check passes | R31 |
| Static IR drop at 1.25 x peak power | 2% | VDD 0.298%, VSS 0.340% (3.67 mV) | R31, `make ir-report` |
| Supply current density at 1.25 x peak power | 70% of 60% of the LEF limit | worst 0.334 of that bar (VSS Metal1 rails) | R31, `make em-report` |
| 1PPS pad to pad, slow corner | 12 ns | 7.97 ns late, 6.76 ns early (extracted) | R31, `make targets-final` |
| 1PPS pad to pad, typical and fast corners | -- (board calibrates) | 4.90 ns, 3.35 ns (late) | R31, `make pps-corners` |
| Timing views | one session a corner; no board driver in the arcs | R31's views carried the board's `sg13g2_buf_4` (clock-tree arcs up to 0.363 ns longer at the slow corner); R32's are written without it, summaries unchanged | R32, `make compare-views` |
| Memory BIST on the final netlist | 10 N cycles a macro, 31,360 in all | every macro passes in exactly 10 N cycles | R31, `make bist-final` |
| Block schedule | 7,351 cycles | 6,560 | bench `workload`; R31 |
| Solver, three exclusions | 2,350 cycles | 1,027 (36 channels) | bench `workload`; R31 |
| Tick sample to solution | 9,987 cycles | 7,612 | bench `workload`; R31 |
| Programmed time to solution | 9,987 cycles | every tick checked in every run; 711 at most in `workload` | bench |
| Die, core | locked outline, die at most 5,886,000 um2 | 2,426 x 2,426 um die (5,885,476 um2), 1,734.2 x 1,735.0 um core | R31 |
| Utilisation | 56% +/- 3 | 60.3% after the tree, 61.7% at global route, 61.8% final (the target script); sign-off's cell area 1,128,319 um2 and utilisation 61.83% | R31 |
| Utilisation, flow of commit 50b98fe | 56% +/- 3 | 57.3% placed, 59.3% after the tree, 60.0% at global route, 60.10% routed (1,076,217 um2, counted as sign-off's placement figures count it) | R33 |
| Utilisation, final, flow after the releases | 56% +/- 3 | **missed**: sign-off's cell area 1,076,980 um2, 60.12% with the memories (the target script: 60.1%) | R34 |
| Pads per edge | W17 S13 E19 N19 | W17 S13 E19 N19 | R31 |
| Scan chains | 8 | 8 chains, 8,915 scan flops; the shift simulation passes on the final netlist | R31 |
| Coverage | 90% lines and branches | 99.6% and 99.3%; sign-off's coverage check passes | `make bench` at 13f36be; R31 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20; sign-off's mutants check passes | `make bench` at 13f36be; R31 |

## Sign-off

`signoff run signoff/loches.toml --record` (signoff 1.6d), inside R31's `make signoff`,
ended `SIGNOFF OPEN loches (not signed off): 27 passed; open: sdc`.

| Result | Checks |
|---|---|
| PASS (27) | design, size, placement, bench, structure, antenna, crossings, grid, parasitics, electrical, slack, corners, equiv, coverage, exceptions, constrained, clocks, macros, routing, power, rtl, ir, gatesim, mutants, lvs, drc, goals |
| OPEN (pending row) | sdc: the 1PPS output bound (`tool:`) |
| not applicable | rebuilt, frozen, levels, faults; record (its figures written to [runs/signoff.csv](runs/signoff.csv)); lock in the clean checkout, which has no lock folder beside it |

The own checks of the same run: scan shift on the final netlist, four-state, EM report,
IR report, BIST on the final netlist, trunk width and 1PPS at every corner passed; the
target script failed on utilisation (61.8%). `make signoff` ended `8 passed, 1 failed`
after 5 h 59 min (18:33 to 00:32 UTC), from an empty build folder.

R32's sign-off step (commit 68bfbba, the same signoff 1.6d) ended with the same line and
the same checks; its `make signoff` ended `9 passed, 1 failed` (the clock report added,
utilisation failed).

R34's sign-off step (commit 9ac867d on R33's layout, signoff 1.6d) ended `SIGNOFF FAIL
loches (not signed off): 26 passed; failed: clocks; open: sdc`: every check that R31
passed passes again but clocks, where 2 of 8,915 clock pins read 164.87 ps at the typical
corner against 150 ps. `--record` wrote R34's figures to [runs/signoff.csv](runs/signoff.csv)
(setup +0.338 ns, hold +0.046 ns, cell area 1,076,980 um2, 26.68 mW, 4,387,430 um of
wire); R31's figures are in its record. Its `make signoff` ended `8 passed, 2 failed`
(sign-off, and utilisation at 60.1% in the target script) after 3 h 35 min.

## Release

Release 1.1 is the design of commit 68bfbba (git tag `release-1.1`): release 1.0's RTL,
constraints and flow, with the final stage writing each corner's Liberty view without the
board's driving cell, which release 1.0's views counted into every input and clock arc (up
to 0.363 ns at the slow corner). R32 built it: `make signoff` in a clean checkout of
68bfbba with R31's stages up to the ECO in the build folder, so its layout is R31's. Its
release run, `signoff run signoff/loches.toml --release --out <own folder> -j 3`
(signoff 1.6d) on R32's results, started once the flow had written them and run beside
the make's own sign-off step (02:43 to 04:53 UTC), ended `SIGNOFF FAIL loches (not
signed off): 28 passed; failed: sdc`, with the record check passing 18 of 18 figures
against R31's. The failed item is the 1PPS output bound, which stands in
[signoff/pending](signoff/pending) as a `tool:` row and which an open row cannot pass
under `--release`; the target script measures the bound instead (7.97 ns against 12 ns).
The release's DRC ran without the kit's extra decks, which signoff leaves out of a release
over 10,000 cells; R32's own sign-off step runs them. Release 1.1 is therefore not signed
off; the open items are listed below.

Release 1.0 is the design of commit 2bf64df (git tag `release-1.0`), built by R31 from an
empty folder; its release run on R31's results (22:34 to 23:50 UTC, `-j 6`) ended the same
way, `SIGNOFF FAIL loches (not signed off): 28 passed; failed: sdc`. Its timing views
carry the board's driver; use release 1.1's.

Later commits up to 8325076 add records, documents, the views comparison and an ECO
trial hook, and change no flow stage's result. Commits 699d2f0 and 50b98fe change
placement, the clock tree, global route and the four-scene sessions (R33), commit 9ac867d
the ECO's route (R34), and commit 026ed85 the clock slew mends of the tree and
global-route steps (not yet run past global route), and commit b62480e the form of the
1PPS constraint (the same required times); the RTL is that of both releases.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review table in [doc/](doc/).
- Full RTL of every unit (one module per file) in [rtl/](rtl/), lint-clean.
- Self-checking top-level testbench with a bit-accurate reference model
  ([tb/](tb/), [model/](model/)): every run passes in `signoff run --only bench`, with line
  and branch coverage of 99.6% and 99.3% (`signoff --only coverage`, in CI).
- Mutant check: 28 of 30 caught over all modules and 17 of 20 in control logic (limits
  26 and 14). The survivors are listed below.
- Constraints for the `func` and `shift` modes ([constraints/](constraints/)), and the
  flow from synthesis to a filled GDS with seal ring ([flow/](flow/)).
- Own checks, each seen to fail on a bad input (table below).
- In R31, from an empty folder: every sign-off check on the design passes: timing on
  extracted parasitics in both modes at every corner, clock pin slew, routing, DRC, LVS,
  antennas, parasitics, electrical, logic (equivalence, RTL match, structure, crossings,
  gate-level simulation), placement, grid, IR, power and macros; the only open row is
  the 1PPS `tool:` row. The own checks pass but for utilisation (below), trunk width
  included (closed by commit 7ad963d; R30 had 3 offenders).
- The release runs of release 1.0 on R31's results and of release 1.1 on R32's (see
  Release).
- Timing views written one corner a session and without the board's driver (R32); the
  writer leaves the constraints' derates out of the arcs (probe in the R32 record).
- Each clock's insertion delay and skew, in the specification and in the R31 record
  (`make clock-report`).
- The ECO's route (commit 9ac867d, R34): after its repair the ECO routes the whole block
  again from the guides, as the detailed-route stage does. R34's ECO routed clean
  (0 markers) and passed sign-off's routing, DRC and LVS; it costs a detailed route
  (the stage took 1 h 49 min).

What the closure changed (R23 to R31):
- All timing and electrical repair at global route, in `func` and `shift` at the slow
  and fast corners, at sign-off's RC scale (capacitance times 1.12 slow, 0.88 fast), with
  a hold margin of 0.2 ns and a setup margin of 0.4 ns; buffers at every memory input
  driven from over 200 um.
- Wire estimates from per-layer figures fitted to the kit's extraction
  ([flow/wire_rc.tcl](flow/wire_rc.tcl), generated by
  [scripts/fit_wire_rc.py](scripts/fit_wire_rc.py) from R27's routed database): global
  route read +0.320 ns and the extraction +0.088 ns in R28 (+0.224 ns in R30, +0.283 ns in R31), where the platform's figures
  had read -0.048 and -0.854 ns in R26.
- The clock tree balanced to its free registers, memories clocked at least 0.65 ns ahead
  of their writers (review R13), fanout 8, clock-pin slew checked on placement estimates
  and again on the global routes before the final repair pass (R30 and R31: 5 nets over 0.2 ns
  slow, 2 drivers made larger, 5 buffers; worst pin 129 ps typical after routing, where
  R28 had 8 pins at 173 to 244 ps), the trunk rule on every trunk net the tree step
  builds and on the nets that the global-route slew step buffers.
- Antennas repaired in up to four rounds after the detailed route (R31: 81, 8, 0).
- The ECO only for a residue on extracted parasitics, with no electrical repair; R28, R30 and
  R31 had none, and the ECO kept the routed database; R34's ECO repaired R33's residue
  and routed the block again.
- Port pins on the pad cells' Metal5 pad pins, pad straps split at 30 um, fill cut from
  the gaps between routed wires, memory output registers at their pins, `test_mode`
  buffered; `shift` mode with `scan_en` free.

Open (each in [signoff/pending](signoff/pending) with its figure and cause, where
signoff has a row for it):
- Clock pin slew in the flow after the releases: R34 failed sign-off's clocks check on
  2 of 8,915 pins (164.87 ps at the typical corner, limit 150), both on one leaf net
  1,212 um wide that the slew mends built by putting one buffer at the centre of all of
  a net's slow pins. Commit 026ed85 gives each group of nearby slow pins its own buffer;
  at global route in a scratch folder no clock pin is over the bound, but it has not
  been routed or signed off. The next step is a full `make signoff` from an empty
  folder with it (about 5 h 45 min plus the ECO's 1 h 49 min when there is a residue).
- The scan links keep a hold margin of 0.05 ns before routing, where R31's measurement
  (`make hold-loss`) shows them losing up to 0.10 ns at the fast corner; R33 missed on
  two of them. The ECO now repairs such a residue (R34), at the cost of a second
  detailed route. A margin of 0.1 ns, judged at global route in a scratch folder, added
  708 hold cells (0.39 points of utilisation), so the margin stays at 0.05 ns.
- Utilisation 61.8% against 56% +/- 3 at the locked outline, missed by three attempts
  (R20, R23, R25) and by R26, R28, R30, R31 and R32 (61.8%): the tree, its balance cells
  and the hold and setup repair of both modes add about three points after placement.
  The fourth attempt, R33 (commits 699d2f0 and 50b98fe), reads 60.10% on its routed
  database and R34 60.12% final (sign-off's cell area 1,076,980 um2), the best figure;
  what is left over the band is mostly the clock tree, the scan-enable tree and the
  reset trees, which the kit's fanout limit of eight sizes.
- Releases 1.0 and 1.1 are not signed off: each release run fails on the 1PPS row
  alone, which an open row cannot pass under `--release`. From commit b62480e the
  constraints state that bound in a form that sign-off takes (below).
- The flow's own sessions with both modes loaded time every output pad without its
  10 pF load (the pad drives 0 pF there; sign-off, one mode a session, has the load):
  the flow read `shift` setup at +11.48 ns where sign-off reads +4.49 ns on the same
  path. Only the pads' delay depends on that load, and every output path met at
  sign-off. Commit 699d2f0 gives each mode's `set_load` again once the scenes are
  defined, with a scene of that mode as the command scene (set_mode alone does not move
  it); R33's global route then reads `shift` setup +4.45 ns and its extraction +4.60 ns,
  and R34's sign-off passes timing with that flow.
- The 1PPS output bound: both releases wrote it as an output delay of -3.49 ns, which a
  sign-off port entry cannot state (its maximum would lie below its minimum), and kept
  it as a `tool:` row. Commit b62480e writes the same bound as a two-cycle output path
  with 5.02 ns of output delay (2 x 8.51 - 12) and the hold check at the launch edge,
  and gives `pps_out` that port entry. On R34's database the required times at the pad
  are unchanged (11.750 ns setup and 0.050 ns hold, at the slow and fast corners), and
  `signoff run --only sdc` passes 22 of 22 items, `--only exceptions,constrained` passes
  both (the two multicycle lines are the project's to prove: the target script checks
  the required times, and fails on a one-cycle case). Both sdc rows left
  [signoff/pending](signoff/pending); a full sign-off with it is the next run.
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
| Targets | `scripts/check_targets.sh` | 1PPS pad to pad at the slow corner, the 1PPS bound's required times in the constraints (12 ns less the setup uncertainty, hold at the launch edge), utilisation, pads per edge, port-register skew and insertion delay, parasitics on every driven net | a moved pad (`tests/cases/check_targets_moved_pad.tcl`); a net dropped from the SPEF; the pps_out path back to one cycle (`TARGETS_SDC_CASE=tests/cases/check_targets_pps_one_cycle.sdc`: setup required 3.240 ns) |
| Supply density (EM report) | `scripts/check_density.sh` | every ring, strap and via under 70% of 60% of the technology LEF's DC limit at 1.25 times the peak power of signoff's power report, from signoff's current files; table by class in `build/em-report` | one via at twenty times its current (`tests/cases/check_density_hot_via.tcl`); a peak of 200 mW (`tests/cases/peak_power_raised.tcl`) |
| IR report | `scripts/ir_report.sh` | static drop of each rail under 2% at 1.25 times the peak power, fed at the supply pads, with the worst cell, its nearest feed and each pad's current, in `build/ir-report` | a peak of 200 mW (`tests/cases/peak_power_raised.tcl`) |
| BIST on the final netlist | `scripts/bist_final.sh` | BIST started and read over APB at the pins of `final.v` passes every macro within the specification's cycle count | bit 9 of the loop-filter RAM's read data stuck at 1 (`tests/cases/bist_final_stuck_bit.svh`) |
| 1PPS at every corner | `scripts/pps_corners.sh` | the pad-to-pad delay at the slow, typical and fast corners from the final SPEFs and each corner's Liberty, under 12 ns at the slow corner | the 4 mA pad on `pps_out` (`tests/cases/pps_corners_weak_pad.tcl`) |
| Clock report | `scripts/clock_report.sh` | a report with no limit of its own: insertion delay and skew of each clock by sink group (registers without a gate, behind one gate, behind nested gates; memory clock pins), and each memory clock pin's lead over the register that launches its worst hold path, at the slow, typical and fast corners, in `build/clock-report`; it fails where it cannot measure | the fast corner's SPEF missing |
| Trunk width | `scripts/check_trunk_width.sh` | every clock net from pad to the last branch above the leaves carries the double rule, and every routed segment is at twice minimum width | the rule removed from one trunk, or one trunk's wire narrowed (`tests/cases/check_trunk_width_*.tcl`) |
| Hold loss | `scripts/hold_loss.py`, `scripts/hold_loss.tcl` | a report with no limit of its own: hold lost by each class of endpoint (registers, memory inputs, APB registers, scan links) between the placement parasitics of the global-routed database and the routed extraction, in each scene (`make hold-loss`), the measurement behind the hold margins; it fails where it cannot measure | a report with a line it cannot read; a missing routed report; a report without endpoints |
| Views comparison | `scripts/compare_views.py` | a comparison with no limit of its own: the hand-off Liberty views of this build against another build's, table by table at each corner (`make compare-views VIEWS_BEFORE=<results folder>`); it fails where the two views do not have the same tables | a view cut off inside a table; a view with one output arc removed |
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

It builds every stage from synthesis to the filled GDS (about four and a half hours on
eight threads in R26: detailed routing 94 minutes, the ECO 54, sign-off about 80; in
R30, from an empty folder on a machine about twice as slow and fourteen threads, 4 h 50
min: detailed routing with three antenna rounds 102 minutes, sign-off 120; R31, the same
way, 5 h 59 min with detailed routing 155 minutes; R32, with the stages up to the ECO
seeded, 2 h 13 min, of which sign-off 2 h; R34, with the stages up to the detailed route
seeded and an ECO residue, 3 h 35 min: the ECO 1 h 49 min, sign-off 1 h 19 min), runs `signoff run signoff/loches.toml` with every
check, then the own checks on the final database, and ends with `N passed, N failed`.
signoff's verdict is OPEN while each of its failures stands in
[signoff/pending](signoff/pending). `make signoff SIGNOFF_ARGS=--record` also writes the
run's figures to runs/signoff.csv, which later runs are compared with.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`,
`make droute`, `make eco`, `make image-eco` (the picture of the ECO's database), `make final`, `make gds`, `make early`, `make check-floorplan`,
`make targets`, `make scan-sim`, `make fourstate`, `make lint`, `make bench`, and the
hand-off reports on the final database, which `make signoff` also runs: `make em-report`
(also `make density`), `make ir-report`, `make bist-final`, `make pps-corners` and `make
clock-report`. `make
pad-list` writes the table of pads and bond-pad centres, and `make compare-views
VIEWS_BEFORE=<results folder>` compares the timing views with another build's. Their figures on R31 are in the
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
