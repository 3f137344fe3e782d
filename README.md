# Loches-GTR

Loches-GTR is a multi-GNSS timing baseband for outdoor base-station radios. It takes
2-bit I/Q samples of GPS/QZSS L1, BeiDou B1I and GLONASS L1OF from an RF front end,
tracks up to 36 satellites in six correlator lanes, and solves the receiver clock at
every tick: a weighted bias and drift, a test statistic and up to three excluded
satellites. A station host reads the solution over APB3; the chip drives a 1PPS pulse
and an interrupt. The target is IHP SG13G2 at 117.5 MHz with a pad ring, eight SRAM
macros, seal ring and fill. The plan called for 48 channels; its own rule set the lane
count to six once the first synthesis counted the cells (see the specification).

![routed chip](runs/images/r36_droute.png)

*Routed chip, run R36 (commit 72cd7fa, signed off): every memory on a core edge with its pins
facing inward (rings west, loop filter and range table north, dump FIFO and measurement
store east, state RAM south), six lane fences in the centre, 61 pads and the bond pads
around them.*

**Status: signed off at commit 72cd7fa (run R36, `SIGNOFF PASS`), with the worst hold
slack at +0.000137 ns on one scan link; utilisation, the project's own target, stays open
at 60.27% against 56% +/- 3.** Commit 72cd7fa holds the RTL that mends four faults of
release 1.2. Release 1.3 (git tag `release-1.3`) is that design, and its release run
ended `SIGNOFF PASS` (see Release). Release 1.2 (commit b62480e, R35) is signed off too
but carries the four faults; releases 1.0 and 1.1 are not signed off.

R36 ([runs/r36_final_run.rst](runs/r36_final_run.rst)) is one uninterrupted `make signoff
SIGNOFF_ARGS=--record FLOW_JOBS=14 JOBS=12` in a clean checkout of commit 72cd7fa with an
empty build folder (2 h 30 min). Its `signoff run` ended `SIGNOFF PASS loches: 28
passed`: timing on extracted parasitics in both modes at every corner (setup +0.214 ns;
hold +0.000137 ns at worst, a scan link in `shift` mode at the fast corner, and +0.077 ns
in `func`), clock pin slew (worst 129.6 ps at the typical corner, limit 150), electrical,
routing, DRC, LVS, antennas, IR, power, parasitics, logic, bench, coverage and mutants,
with the 1PPS bound checked by sdc and no pending row under any sign-off check. Of the
own checks of the same `make signoff` (`9 passed, 1 failed`), every one passes but the
target script on utilisation (60.3%, missed by four attempts; below). Against R35 it has
the RTL mends and one change of the global-route stage (commit 72cd7fa): buffer chain
links are removed one a call, since 32 in one call crashed the stage on the new netlist,
and the last hold pass on global-route parasitics keeps 0.03 ns, which raised the scan
links from +0.006 to +0.037 ns there for 163 um2. Routing then took 0.031 ns from one of
them, so its margin at sign-off is a tenth of a picosecond.

Earlier runs, each with its record in [runs/](runs/runs.rst):
- R35 (commit b62480e, release 1.2) signed off release 1.2's RTL (setup +0.358 ns, hold
  +0.014 ns, 60.12%), with the clock slew mends by pin groups (commit 026ed85) and the
  1PPS bound as a two-cycle output path (commit b62480e), which releases 1.0 and 1.1 had
  kept as a `tool:` row.
- R31 (commit 2bf64df, release 1.0) and R32 (commit 68bfbba, release 1.1, on R31's
  layout) passed every sign-off check on the design but the 1PPS row, at 61.83%
  utilisation (setup +0.283 ns, hold +0.017 ns).
- R33 (commit 50b98fe) was the fourth attempt at utilisation: tie cells shared by up to
  eight loads, sibling leaf buffers merged, split hold margins and the output loads given
  again in the flow's four-scene sessions; 60.10% routed, and a 0.004 ns hold residue on
  two scan links whose ECO route stalled.
- R34 (commit 9ac867d on R33's layout) routed the ECO again from its guides (0 markers)
  and failed only the clock pin slew (164.87 ps at two pins), the cause that commit
  026ed85 removes.

## Targets and results

Figures marked R36 come from `make signoff SIGNOFF_ARGS=--record` in a clean checkout of
commit 72cd7fa with an empty build folder
([runs/r36_final_run.rst](runs/r36_final_run.rst)); sign-off figures are signoff's own
(also in [runs/signoff.csv](runs/signoff.csv)), flow figures the stage summaries. The
timing-views row is R32's (commit 68bfbba), whose view writer R36 runs unchanged. Earlier
runs are in [runs/](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner | 8.51 ns | WNS +0.214 ns (sign-off, extracted) | R36 |
| Hold, every corner and mode | 0 | met everywhere; worst +0.000137 ns, shift mode at the fast corner (a scan link); func +0.077 ns at the fast corner | R36 |
| Recovery and removal | 0 | +1.716 ns and +0.170 ns at worst | R36 |
| Setup and hold at global route, both modes, sign-off's RC scale | 8.51 ns and 40 ns; 0 | func setup +0.314 ns slow; hold +0.067 ns fast, +0.058 ns slow; shift hold +0.031 ns fast, +0.037 ns slow; overflow 0 | R36 |
| Clock pin slew, typical corner | 150 ps | 0 of 8,918 pins over; worst 129.57 ps (sign-off's clocks check) | R36 |
| Clock trunk rule | every trunk net | 1,525 of 1,525 clean | R36, `make trunk-width` |
| Detailed route | 0 | 0 router violations; antenna nets 1, 0 over the repair rounds; no ECO residue | R36 |
| Routing, DRC, LVS | clean | 0 of 63,043 signal nets open, 0 DRC markers, LVS 29 of 29 items (sign-off) | R36 |
| ECO route | converges, clean | 0 markers after a full route from the guides (1 h 13 min), antenna rounds 31, 5, 0; routing, DRC and LVS clean at sign-off | R34 |
| Electrical | Liberty | no pin over (sign-off) | R36 |
| Peak power (sustained workload), slow corner | -- | 26.69 mW (sign-off's power check) | R36 |
| Static IR drop at the workload's power | 1.6% | VDD 0.244%, VSS 0.266% (2.88 mV); sign-off's ir check passes | R36 |
| Static IR drop at 1.25 x peak power | 2% | VDD 0.305%, VSS 0.333% (3.60 mV) | R36, `make ir-report` |
| Supply current density at 1.25 x peak power | 70% of 60% of the LEF limit | worst 0.341 of that bar (VSS Metal1 rails) | R36, `make em-report` |
| 1PPS pad to pad, slow corner | 12 ns | 8.19 ns late, 6.92 ns early (extracted); sign-off's output setup +3.264 ns on the same bound | R36, `make targets-final`, `make pps-corners` |
| 1PPS pad to pad, typical and fast corners | -- (board calibrates) | 5.03 ns, 3.42 ns (late) | R36, `make pps-corners` |
| Timing views | one session a corner; no board driver in the arcs | R31's views carried the board's `sg13g2_buf_4` (clock-tree arcs up to 0.363 ns longer at the slow corner); R32's are written without it, summaries unchanged | R32, `make compare-views` |
| Memory BIST on the final netlist | 10 N cycles a macro, 31,360 in all | every macro passes in exactly 10 N cycles | R36, `make bist-final` |
| Block schedule | 7,351 cycles | 6,560 | bench `workload`; R36 |
| Solver, three exclusions | 2,350 cycles | 1,027 (36 channels) | bench `workload`; R36 |
| Tick sample to solution | 9,987 cycles | 7,612 | bench `workload`; R36 |
| Programmed time to solution | 9,987 cycles | every tick checked in every run; 711 at most in `workload` | bench |
| Die, core | locked outline, die at most 5,886,000 um2 | 2,426 x 2,426 um die (5,885,476 um2), 1,734.2 x 1,735.0 um core | R36 |
| Utilisation | 56% +/- 3 | **missed**: 57.3% placed, 59.3% after the tree, 60.2% at global route; sign-off's cell area 1,081,511 um2, 60.27% with the memories (the target script: 60.3%); the best figure of the four attempts is R35's 60.12% on release 1.2's RTL (R31 61.83%) | R36 |
| Pads per edge | W17 S13 E19 N19 | W17 S13 E19 N19 | R36 |
| Scan chains | 8 | 8 chains, 8,918 scan flops; the shift simulation passes on the final netlist | R36 |
| Coverage | 90% lines and branches | 99.6% and 99.3%; sign-off's coverage check passes | `make bench` at 270bf07; R36 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20; sign-off's mutants check passes | `make bench` at 270bf07; R36 |

## Sign-off

`signoff run signoff/loches.toml --out build/signoff/loches -j 12 --record` (signoff
1.6d), inside R36's `make signoff` (10:39 to 11:30 UTC), ended `SIGNOFF PASS loches: 28
passed; not applicable: lock, frozen, rebuilt, levels, faults, record`.

| Result | Checks |
|---|---|
| PASS (28) | design, size, placement, structure, bench, antenna, grid, crossings, parasitics, electrical, slack, corners, equiv, coverage, constrained, clocks, exceptions, sdc, macros, routing, power, rtl, ir, gatesim, mutants, lvs, drc, goals |
| not applicable | rebuilt, frozen, levels, faults; record (its figures written to [runs/signoff.csv](runs/signoff.csv)); lock in the clean checkout, which has no lock folder beside it |

[signoff/pending](signoff/pending) holds no row under a sign-off check; its one row is
the project's own utilisation target. The exceptions check names the two multicycle
lines of the 1PPS bound as the project's to prove: the proof is in
[constraints/func.sdc](constraints/func.sdc) and the R35 record, and the target script
checks the required times on every database.

The own checks of the same run: scan shift on the final netlist, four-state, EM report,
IR report, BIST on the final netlist, trunk width, 1PPS at every corner and the clock
report passed; the target script failed on utilisation alone (60.3%). `make signoff`
ended `9 passed, 1 failed` after 2 h 30 min (09:07 to 11:38 UTC), from an empty build
folder.

R35, on release 1.2's RTL, ended the same way (`SIGNOFF PASS`, 28 checks; own checks 9 of
10). Before it: R31's and R32's sign-off steps ended `SIGNOFF OPEN ... 27 passed; open: sdc`
(the 1PPS row), and R34's `SIGNOFF FAIL ... 26 passed; failed: clocks; open: sdc`; their
figures are in their records.

## Release

Release 1.3 is the design of commit 72cd7fa (git tag `release-1.3`), built by R36 from an
empty folder: release 1.2 with the four RTL mends (commits 502fd4c, d65b0cd and 3bd7207)
and the global-route change of commit 72cd7fa. Its release run, `signoff run
signoff/loches.toml --release --out <own folder> -j 10` (signoff 1.6d) in R36's checkout
on R36's results, with R36's runs/signoff.csv as the record to compare (11:53 to 12:22
UTC), ended `SIGNOFF PASS loches: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults`, the record check passing 19 of 19 figures. Its DRC ran without the
kit's extra rules, which signoff leaves out of a release over 10,000 cells ("the kit's
extra rules were not run"); R36's own sign-off step ran them and passed. **Release 1.3 is
signed off.** Its worst hold slack is +0.000137 ns on one scan link (`shift`, fast
corner), which meets the bar of 0 with nothing to spare.

Release 1.2 is the design of commit b62480e (git tag `release-1.2`), built by R35 from
an empty folder: release 1.1's RTL, with the flow after it (commits 699d2f0, 50b98fe,
9ac867d and 026ed85) and the 1PPS bound as a two-cycle output path. Its release run,
`signoff run signoff/loches.toml --release --out <own folder> -j 10` (signoff 1.6d) in
R35's checkout on R35's results, with R35's runs/signoff.csv as the record to compare
(23:12 to 23:56 UTC), ended `SIGNOFF PASS loches: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults`, the record check passing 19 of 19 figures. Its DRC ran
without the kit's extra rules, which signoff leaves out of a release over 10,000 cells
("the kit's extra rules were not run"); R35's own sign-off step ran them and passed.
**Release 1.2 is signed off.** Its timing views are written one corner a session and
without the board's driver, as in release 1.1.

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

The design of commit 72cd7fa, built by R36, is signed off (see Sign-off): release 1.2
with commits 502fd4c, d65b0cd and 3bd7207, which change the RTL, and commit 72cd7fa, which
changes the global-route stage. The commits after 72cd7fa change the testbench's form
(shared tasks in place of copies, every run passing as before), documents and records.

Later commits up to 8325076 add records, documents, the views comparison and an ECO
trial hook, and change no flow stage's result. Commits 699d2f0 and 50b98fe change
placement, the clock tree, global route and the four-scene sessions (R33), commit 9ac867d
the ECO's route (R34), and commit 026ed85 the clock slew mends of the tree and
global-route steps, and commit b62480e the form of the 1PPS constraint (the same required
times); R35 ran them all. Up to commit ee30a7a the RTL is that of releases 1.0 to 1.2.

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
- The four RTL mends after release 1.2 (see below), each with a bench case that fails
  before it and passes after.
- Sign-off (R36, commit 72cd7fa, from an empty folder): `SIGNOFF PASS`, 28 checks:
  timing on extracted parasitics in both modes at every corner, clock pin slew, routing,
  DRC, LVS, antennas, parasitics, electrical, logic (equivalence, RTL match, structure,
  crossings, gate-level simulation), placement, grid, IR, power, macros, the constraints
  (the 1PPS bound included) and the bench, coverage and mutants. The own checks pass but
  for utilisation (below). R35 signed off release 1.2 the same way.
- The global-route stage (commit 72cd7fa, R36): buffer chain links removed one a call,
  and a last hold pass on global-route parasitics that keeps 0.03 ns.
- Clock pin slew (commit 026ed85, R35): the slew mends of the tree and global-route
  steps give each group of nearby slow pins its own buffer; worst pin 115 ps at the
  typical corner, where R34 had two pins at 164.87 ps.
- The 1PPS output bound (commit b62480e, R35): both releases wrote it as an output delay
  of -3.49 ns, which a sign-off port entry cannot state (its maximum would lie below its
  minimum), and kept it as a `tool:` row. It is now a two-cycle output path with 5.02 ns
  of output delay (2 x 8.51 - 12) and the hold check at the launch edge, with a `pps_out`
  port entry. On R34's database the required times at the pad are the same in both
  forms (11.750 ns setup, 0.050 ns hold, at the slow and fast corners); the target
  script checks them on every database and fails on a one-cycle case.
- Release 1.3 (commit 72cd7fa): its release run on R36's results ended `SIGNOFF PASS`,
  29 checks (see Release). Release 1.2 (commit b62480e) ended the same way on R35's; the
  release runs of releases 1.0 and 1.1 are described there too.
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
signoff or the project's checks have a row for it):
- Utilisation 60.27% against 56% +/- 3 at the locked outline (R36, sign-off's cell area
  1,081,511 um2; the target script fails on it), missed by three attempts (R20, R23, R25)
  and by R26 to R32 (61.8%): the tree, its balance cells and the hold and setup repair of
  both modes add about three points after placement. The fourth attempt, R33 (commits
  699d2f0 and 50b98fe), brought it to 60.10% routed; R34 and R35 (60.12%, the best
  figure) hold it, and R36 on the mended RTL reads 60.27%. What is left over the band is
  mostly the clock tree, the scan-enable tree and the reset trees, which the kit's fanout
  limit of eight sizes.
- The scan links keep a hold margin of 0.05 ns on placement parasitics and 0.03 ns in the
  last pass on global routes, where R31's measurement (`make hold-loss`) shows them
  losing up to 0.10 ns at the fast corner. R33 missed on two of them by 0.004 ns; R35
  held them by 0.014 ns, and R36 holds the worst by 0.000137 ns (routing took 0.031 ns
  from it), the chip's worst hold slack. The ECO repairs such a residue (R34), at the
  cost of a second detailed route. A margin of 0.1 ns on placement parasitics, judged at
  global route in a scratch folder, added 708 hold cells (0.39 points of utilisation).
- Releases 1.0 and 1.1 are not signed off: each release run fails on the 1PPS row
  alone, which an open row cannot pass under `--release`.
- The flow's own sessions with both modes loaded time every output pad without its
  10 pF load (the pad drives 0 pF there; sign-off, one mode a session, has the load):
  the flow read `shift` setup at +11.48 ns where sign-off reads +4.49 ns on the same
  path. Only the pads' delay depends on that load, and every output path met at
  sign-off. Commit 699d2f0 gives each mode's `set_load` again once the scenes are
  defined, with a scene of that mode as the command scene (set_mode alone does not move
  it); R33's global route then reads `shift` setup +4.45 ns and its extraction +4.60 ns,
  and R34's sign-off passes timing with that flow.
- The receiver-time wrap and the programmed-time bound are covered by the tick-schedule
  bench; the top-level bench does not reach the wrap, since signoff's bench may not
  preset the counter inside the chip.
- The APB slave's hold-off after `apb_presetn` rises is a fixed two `apb_pclk` edges, so
  it needs the `core_clk` period below 16 ns (the specification states the bound). A
  handshake without that bound would have to keep the request up through an APB reset.
- No bench case makes the solver load a measurement whose half-chip count is 0 or 1,
  where the two half chips taken off wrap to the end of the code period. Every solution
  is compared with the model, but nothing forces that case.
- A 1 ms start of ticks late in a millisecond takes its first tick a period later than
  the one the block under way would allow, because the sequencer picks the block before a
  tick as that block starts (specification, "Starting and stopping ticks").
- `TICK_PERIOD` is written a byte at a time, so a period of 256 ms or more written from
  zero starts with the low byte's value for its first period.
- A ring overrun stops a swap under way at once, so a channel of the round being swapped
  out may keep words from two blocks and track half a chip off; the host reloads its
  active channels after an overrun (specification, "Block schedule"). An overrun needs
  `core_clk` far below its rating against `fe_clk`.
- The 1PPS edge comes 1 to 3 core cycles after the GNSS second before the pad-to-pad
  delay. The cycles vary with the phase of `core_clk` against `fe_clk` at the tick and
  against the second, so a spread of two core cycles (17 ns), three when the block
  flag's crossing resolves late, stays after the board's calibration (specification,
  "Time pulse").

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
| Tick schedule | `scripts/tick_schedule.sh` | tick blocks, `NEXT_TICK_BLOCK` and the receiver time of each tick, for 1 ms ticks at all 64 positions in the block and for 1 ms, 3 ms and 1 s ticks across the wrap of the ms count; 5,250 writes of `P` (starts, stops, restarts and changes, between blocks and within them), each started schedule's first tick at the `NEXT_TICK_BLOCK` read after the write (Verilator, `make tick-sim`) | the earlier rules (`tests/cases/tick_schedule_previous_rules.sv`) |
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

`make bench` at commit 270bf07 catches the same 28 of the 30 mutants drawn over all modules and 17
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

One fault outside the draw has its own check. The fe_ppm run reads `PULSE_SECONDS` before
any solution (0), between the first steer and the GNSS second (all ones, since the steer
moves the phase back across zero to GNSS time) and after the GNSS second (0). With the
condition that steps the seconds count in `time_pulse` inverted, so that the count steps on
every cycle but a wrap, all three checks fail (commit f92c107, run by hand on a copy of the
RTL); the unchanged RTL passes them.

## Running it

The test command, which CI runs, is:

    make ci

It runs lint, the testbench, coverage and mutant checks through `signoff run --only
lock,design,bench,mutants,coverage`, the four-state simulation, the flow through global
placement with its floorplan check, `signoff run --early` on the placed database, and the
scan shift simulation. It ends with a line `N passed, N failed`.

The full run is:

    make signoff

It builds every stage from synthesis to the filled GDS (R36, from an empty folder at
fourteen threads on fifteen cores: 2 h 30 min, of which global route 9 minutes,
detailed routing with its antenna rounds 68 minutes and sign-off 51; R35 took 3 h 59 min
the same way; an ECO residue adds a second detailed route, 1 h 49 min in R34), runs `signoff run signoff/loches.toml` with every check, then the own checks
on the final database, and ends with `N passed, N failed`. signoff's verdict would be
OPEN while each of its failures stands in [signoff/pending](signoff/pending); R36's is
PASS. `make signoff SIGNOFF_ARGS=--record` also writes the
run's figures to runs/signoff.csv, which later runs are compared with.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`,
`make droute`, `make eco`, `make image-eco` (the picture of the ECO's database), `make final`, `make gds`, `make early`, `make check-floorplan`,
`make targets`, `make scan-sim`, `make fourstate`, `make lint`, `make bench`, and the
hand-off reports on the final database, which `make signoff` also runs: `make em-report`
(also `make density`), `make ir-report`, `make bist-final`, `make pps-corners` and `make
clock-report`. `make
pad-list` writes the table of pads and bond-pad centres, and `make compare-views
VIEWS_BEFORE=<results folder>` compares the timing views with another build's. Their figures on R35 are in the
integration notes (the pad list's and the views comparison's on R31 and R32). Each flow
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
