# Loches-GTR

Loches-GTR is a multi-GNSS timing baseband for outdoor base-station radios. It takes
2-bit I/Q samples of GPS/QZSS L1, BeiDou B1I and GLONASS L1OF from an RF front end,
tracks up to 36 satellites in six correlator lanes, and solves the receiver clock at
every tick: a weighted bias and drift, a test statistic and up to three excluded
satellites. A station host reads the solution over APB3; the chip drives a 1PPS pulse
and an interrupt. The target is IHP SG13G2 at 117.5 MHz with a pad ring, eight SRAM
macros, seal ring and fill. The plan called for 48 channels; its own rule set the lane
count to six once the first synthesis counted the cells (see the specification).

![global route](runs/images/r20_groute.png)

*Global route, run R20: every memory on a core edge with its pins facing inward (rings
west, loop filter and range table north, dump FIFO and measurement store east, state RAM
south), six lane fences in the centre.*

**Status: not signed off.** RTL, testbench, constraints and the flow through global
routing are done: global routing ends with no overflow, setup 0.11 ns short at the slow
corner and hold met. Detailed routing, GDS and the full sign-off run are open.

## Targets and results

Figures come from commit 9459789 (RTL, bench), commit 31d773d (flow) and the runs named; run records are in
[runs/](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed | 8.51 ns (within 5% at placement) | WNS +0.08 ns, ideal clocks | R18 |
| Core clock, slow corner, global route | 8.51 ns | WNS -0.11 ns, TNS -0.55 ns, routed-estimate parasitics | R20 |
| Hold, fast and slow corners, global route | 0 | +0.011 ns fast, +0.037 ns slow | R20 |
| Global-route overflow | 0 | 0 | R20 |
| Block schedule | 7,351 cycles | 6,554 | bench `workload` |
| Solver, three exclusions | 2,350 cycles | 1,027 (36 channels) | bench `workload` |
| Tick sample to solution | 9,987 cycles | 7,604 | bench `workload` |
| Utilisation (core sized at) | 56% | 56% at floorplan, 57.7% placed, 61.2% at global route | R18, R20 |
| Pads per edge | W17 S13 E19 N19 | W17 S13 E19 N19 | `make targets` on R07 |
| 1PPS pad to pad, slow corner | 12 ns | 9.67 ns (global route) | R20 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | `signoff --only mutants`, commit of this README |
| Scan chains | 8 | 8 of 1,076 to 1,077 flops, shift simulation passes | `make scan-sim` on R07 and on CI's placement |
| Static IR drop at 1.25 x peak | 2% | not run | |
| Supply current density | 70% of derated | not run | |
| Clock trunks at 2x width and spacing | all trunks | rule on 2,211 trunk nets, not yet detail-routed or checked | R20 |
| DRC, LVS, antenna | clean | not run | |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review table in [doc/](doc/).
- Full RTL of every unit (one module per file) in [rtl/](rtl/), lint-clean.
- Self-checking top-level testbench with a bit-accurate reference model
  ([tb/](tb/), [model/](model/)): eight runs pass in `signoff run --only bench`.
- Constraints for the `func` and `shift` modes ([constraints/](constraints/)), and the
  flow through clock tree and global route ([flow/](flow/)) with the floorplan check.
- Own checks: four-state run, scan shift through every chain, target script; each was
  seen to fail on a bad input (an undriven reset, a bypassed scan flop, a moved pad).

- Mutant check: 27 of 30 caught over all modules and 17 of 20 in control logic (limits
  26 and 14). The survivors are listed below.

Open (rows in [signoff/pending](signoff/pending) where the sign-off run reports them):
- Detailed routing: the router's pin access refuses the pad-ring ports, which have a
  pin on every side of the pad (DRT-0302). Setup at global route is 0.11 ns short on
  three endpoints (R20). Hold in `shift` mode is not repaired by the flow.
- Routing, fill, seal ring, GDS, hand-off views, power, IR and current-density checks,
  and the full sign-off run.
- The 1PPS output bound cannot be written as a sign-off port entry (a `tool:` row); the
  target script measures it instead.
- The receiver-time millisecond count wraps at 2^32 ms (49.7 days), which is not a
  multiple of 1,000 ms, so the time pulse would step by 296 ms at the wrap. Found by
  reasoning; not yet fixed or tested.

## Surviving mutants

Each is listed, with what would catch it:
- `scan_en` pad stuck at 0 and the front-end reset bypass in test mode stuck off: they
  act only with scan chains, which the RTL does not have; the scan shift simulation on
  the placed netlist exercises both.
- BeiDou ring BIST write enable stuck at 1: a read then writes back the value just read,
  so nothing observable changes.
- Lane 1's dump clock-gate enable, the FIFO RAM's BIST-enable flop without reset, and one
  bit of the FIFO fetch wait counter: none changes an output in a normal run (the epoch
  flag already implies a valid product, the flop affects only clock power, and the wait
  still covers the refill).

## Running it

The test command, which CI runs, is:

    make ci

It runs lint, the testbench and mutant check through `signoff run --only
lock,design,bench,mutants`, the four-state simulation, the flow through global placement
with its floorplan check, `signoff run --early` on the placed database, and the scan
shift simulation. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`,
`make early`, `make check-floorplan`, `make targets`, `make scan-sim`, `make fourstate`,
`make lint`, `make bench`. Each flow stage saves a database under `build/flow/results`
and reruns only when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit as
installed under `$PDK_ROOT` and `$FLOW_HOME/platforms/ihp-sg13g2`. Nothing from the kit
is copied into the repository.
