# Mandaue-SGE

Mandaue-SGE is the sparse-gradient training engine of an edge-AI processor: an
INT8 gather-and-MAC block that computes weight gradients during the backward
pass and spends no cycle on positions that the ReLU mask has zeroed. A mask
compressor turns mask words into position lists, a scheduler grants each of
four operand banks one word address a cycle, a crossbar gathers each row's
8-byte window, and four rows of eight MAC lanes accumulate exact 32-bit sums
that write-back saturates into a partial-sum bank. Tiles arrive on a 128-bit
AXI4-Stream input, results leave on a 128-bit AXI4-Stream output, and a
32-bit AXI4-Lite port at half the core clock configures the job. The block,
`sge`, is closed flat on ASAP7 at 1.06 GHz with eight SRAM macros.

![Placed layout, run 001](doc/sge_placed.png)

The picture is the placed layout of run 001 (`make picture`, reduced), with
the mask and gradient banks west, the operand-bank cluster at the centre and
the partial-sum bank east. The design is not signed off: it has not yet been
routed.

## Targets

Figures come from commit e9ffc4e (run 001 in `runs/`) unless the row says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps, slack at least 0 | +24.1 ps after placement, ideal clocks | run 001, flow timer |
| Hold at SS and FF | slack at least 0 | not measured: no clock tree yet | |
| Uncertainty | 28 ps setup, 8 ps hold | in both mode SDCs | `constraints/` |
| Size | about 36,000 cells as placed (corrected from 48,000) | 33,737 synthesized, 35,863 placed | run 001 |
| Starting utilization | 46%, nearly square | 46.2%, aspect 1.005 | run 001, `make check-floorplan` |
| SLVT share | at most 35% of cells | 6.5% placed | run 001 |
| Static IR drop | at most 2% per rail | not measured: no routed layout yet | |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| Throughput | at least 3.2 indices per cycle | 3.682 on the bench workload | `signoff run --only bench`, commit 9f5553a |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model, the full RTL, the bench
(eleven runs, passing in the two-state and four-state simulators and from
random start states), coverage and the mutant bars of the sign-off command,
constraints for both modes, and the flow to a placed database whose netlist
is proved equal to the RTL.

Open: clock tree, routing, GDS and the whole sign-off run; the project's own
checks of scan shift, four-state outputs after reset, idle power and size;
surviving mutants that need better tests.

## Use

The flow needs the installed tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence), OpenROAD and KLayout, and the
sign-off command `signoff`, which is the project's sign-off. `build/` may be
a link to a folder elsewhere.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model tests, sign-off function checks, flow to placement, equivalence, floorplan check, early sign-off |
| `make bench`, `make bench-sim` | The bench in the two-state and four-state simulators |
| `make place` | Synthesis, floorplan, scan, grid and placement |
| `make equivalence` | Placed netlist against the RTL |
| `signoff run signoff/sge.toml` | The whole sign-off (needs a routed layout) |
