# Loches-GTR

Loches-GTR is a multi-GNSS timing baseband for outdoor base-station radios. It takes
2-bit I/Q samples of GPS/QZSS L1, BeiDou B1I and GLONASS L1OF from an RF front end,
tracks up to 36 satellites in six correlator lanes, and solves the receiver clock at
every tick: a weighted bias and drift, a test statistic and up to three excluded
satellites. A station host reads the solution over APB3; the chip drives a 1PPS pulse
and an interrupt. The target is IHP SG13G2 at 117.5 MHz with a pad ring, eight SRAM
macros, seal ring and fill.

![placement](runs/images/r01_place_8lanes.png)

*Global placement of the first full run (R01, eight lanes): rings on the west, the solver
RAMs north-west, the dump FIFO north-east, the state RAM south, lane fences in the centre.*

**Status: not signed off.** The RTL, testbench, constraints and the flow through global
placement are in place; clock tree, routing, GDS and the full sign-off run are open.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns | placed WNS -1.39 ns (ideal clocks, before repair) | R01 |
| Block schedule | 7,351 cycles | 6,674 (8 lanes) | bench `workload` |
| Solver, three exclusions | 2,350 cycles | 1,240 (48 channels) | bench `workload` |
| Tick sample to solution | 9,987 cycles | 7,938 (8 lanes) | bench `workload` |
| Utilisation | 56% | 58.0% after placement | R01 |
| 1PPS pad to pad, slow corner | 12 ns | not measured yet | |
| Static IR drop at 1.25 x peak | 2% | not run | |
| Supply current density | 70% of derated | not run | |
| Clock trunks at 2x width and spacing | all trunks | not built | |
| DRC, LVS, antenna | clean | not run | |

The figures come from commit `HEAD` of this README's commit and from the run records in
[runs/](runs/runs.rst).

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review table in [doc/](doc/).
- Full RTL of every unit (one module per file) in [rtl/](rtl/), lint-clean in Verilator.
- Self-checking top-level testbench with a bit-accurate reference model
  ([tb/](tb/), [model/](model/)).
- Constraints for the `func` and `shift` modes ([constraints/](constraints/)) and the flow
  through global placement ([flow/](flow/)).

Open (also listed in [signoff/pending](signoff/pending)):
- Placed timing is not yet within 5% of the period at the slow corner.
- Clock trees, routing, fill, seal ring, GDS and the hand-off views.
- The sign-off run beyond `lock`, `design`, `bench` and the early constraint checks.
- The 1PPS output bound cannot be written as a sign-off port entry (a `tool:` row); the
  project's target script measures it instead.

## Running it

The test command, which CI runs, is:

    make ci

It runs lint, the testbench through `signoff run --only lock,design,bench`, the
four-state simulation, the flow through global placement with its floorplan check, and
`signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make early`,
`make check-floorplan`, `make fourstate`, `make lint`, `make bench`.

`build/` holds every generated file. It may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit as
installed under `$PDK_ROOT` and `$FLOW_HOME/platforms/ihp-sg13g2`. Nothing from the kit
is copied into the repository.
