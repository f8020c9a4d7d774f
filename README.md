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

![Routed layout, run 003](doc/sge_layout.png)

The picture is the routed layout of run 003 (`make final`, clock nets and the
M8 and M9 mesh drawn), with the mask and gradient banks west, the operand-bank
cluster at the centre and the partial-sum bank east.

The block is signed off: run 003 gave SIGNOFF PASS from the sign-off command
and every own check passed. The block is flat, so its own timing is the flat
timing. Figures that rest on the SRAMs' timing or power are estimates, because
their views are typical only. The RTL is frozen at commit 2547543, with a die
of 160.704 by 159.84 um and a core of 156.384 by 155.52 um.

## Targets

Figures come from run 003 at commit 0e00e7e (`runs/003_grid_and_signoff_pass.rst`).

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps, slack at least 0 | +28.4 ps | sign-off command |
| Hold at SS and FF | slack at least 0 | +9.6 ps (FF), +32.1 ps (SS) | sign-off command |
| Uncertainty | 28 ps setup, 8 ps hold | in both mode SDCs, judged by the sdc check | sign-off command |
| Size | about 36,000 cells as placed (corrected from 48,000) | 33,789 synthesized, 36,038 placed, 39,773 routed | `make check-size`, sign-off command |
| Starting utilization | 46%, nearly square | 46.2%, aspect 1.005 | `make check-size` |
| SLVT share | at most 35% of cells | 5.6% | `make check-size` |
| Static IR drop | at most 2% per rail | 0.95% VDD, 1.13% VSS | sign-off command |
| Idle standard-cell power | at most 15% of full load | 2.98% (0.648 of 21.75 mW at TT, router-extracted wires, zero-delay activity) | `make check-idle-power` |
| Throughput | at least 3.2 indices per cycle | 3.682 on the bench workload | sign-off goal |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), integration notes (`doc/integration.rst`),
verification notes (`doc/verification.rst`), the reference model, the RTL,
the bench (eleven runs), coverage (100% of lines and branches) and mutants,
constraints for both modes, the flow to GDS, the hand-off views and the whole
sign-off with the own checks. No miss stands in `signoff/pending`, so nothing is listed
as missed.

Open: six surviving mutants that no port can show are listed with their
reasons in `doc/verification.rst`. The kit has no antenna rules and no SRAM
layouts, so the GDS holds the SRAMs as empty cells.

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
| `make layout`, `make handoff` | The flow to GDS, then the hand-off views in `build/handoff` |
| `make signoff` | Layout, hand-off views, the sign-off command and the own checks |
| `signoff run signoff/sge.toml` | The sign-off command alone, on the built layout |
