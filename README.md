# Mandaue-SGE

Mandaue-SGE is the sparse-gradient training engine of an edge-AI processor, an
INT8 gather-and-MAC block that computes weight gradients during the backward
pass and spends no cycle on positions that the ReLU mask has zeroed. A mask
compressor turns mask words into position lists, a scheduler grants each of
four operand banks one word address a cycle, a crossbar gathers each row's
8-byte window, and five rows of eight MAC lanes accumulate exact 32-bit sums
that write-back saturates into a partial-sum bank. Tiles arrive on a 128-bit
AXI4-Stream input, results leave on a 128-bit AXI4-Stream output, and a
32-bit AXI4-Lite port at half the core clock configures the job. The block,
`sge`, is closed flat on ASAP7 at 1.06 GHz with eight SRAM macros.

![Placement by unit, release 1.0](doc/sge_units.png)

The picture is the placement of release 1.0 by unit (`make picture`): MAC
rows 0 to 4 in red, orange, magenta, pink and yellow, the spine and crossbar
in cyan, the scheduler in blue, write-back in green and ingress in brown,
with the macros named and the supply mesh left out. Rows 0 and 1 stand north
of the operand-bank cluster and rows 2 to 4 south of it.

This is release 1.0 of the block, the hand-off to chip integration, at
commit cc5cb6f. The release is signed off at five MAC rows: run 006 gave
SIGNOFF PASS from `make signoff` on a clean checkout of that commit, and
every own check passed.
The block is flat, so its own timing is the flat timing. Figures that rest on
the SRAMs' timing or power are estimates, because their views are typical
only. The integration notes (`doc/integration.rst`) give what the top needs.

The RTL freeze of run 003 (four rows, commit 2547543) was reopened, because a
review of the size against the requirements' sizing rule set ROWS to 5 (Design
review, R15). The RTL is frozen again at commit 128bb1e, with a die of 168.912
by 168.480 um and a core of 164.592 by 164.160 um, which the flow settings now
fix. The four-row figures stay in `runs/` as history.

## Targets

Figures come from run 006, the whole sign-off of release 1.0 at commit
cc5cb6f, whose record is in `runs/`.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps, slack at least 0 | +33.1 ps | sign-off command |
| Hold at SS and FF | slack at least 0 | +5.5 ps (FF) | sign-off command |
| Uncertainty | 28 ps setup, 8 ps hold | in both mode SDCs, judged by the sdc check | sign-off command |
| Size | about 44,500 cells as placed (corrected from 48,000 at five rows) | 41,702 synthesized, 44,581 placed, 45,824 routed | `make check-size`, sign-off command |
| Starting utilization | 46%, nearly square | 46.1%, aspect 1.003 | `make check-size` |
| SLVT share | at most 35% of cells | 5.2% as placed | `make check-size` |
| Static IR drop | at most 2% per rail | 1.42% VDD, 1.24% VSS | sign-off command |
| Idle standard-cell power | at most 15% of full load | 2.21% (0.548 of 24.83 mW at TT, router-extracted wires, zero-delay activity of the routed netlist, estimate) | `make check-idle-power` |
| Throughput | at least 3.2 indices per cycle | 3.688 on the bench workload, RTL and routed netlist alike (bound 3.70 for any number of rows) | sign-off goal, `make check-idle-power` |

## Status

Closed: the specification (Plan and Interface, in `doc/`), the review table
with R1 to R20 (Design review), the verification notes (Verification), the
integration notes (Integration), the reference model, the five-row RTL, the
bench (twelve runs and checkers bound to the SRAM and clock-gate pins),
coverage (100% of lines and branches) and mutants (29 of 30 and 19 of 20),
constraints for both modes, the flow to GDS with the hold ECO stage, the
hand-off views with their check against routed timing at both corners, and
the whole sign-off with the own checks. No miss stands in `signoff/pending`.

Open: two surviving mutants that no input or port can show are listed with
their reasons in Verification, Mutants. The sign-off's release bars count the
bench alone, which catches 26 of 30 mutants, exactly the bar. The project's
equivalence proof of the placed netlist takes unknown values of the RTL as
don't care, since the scheduler reads an unknown value only from pointer
states that nothing reaches (Tools, Notes on the tools). The kit has one set
of RC rules, so the SS and FF parasitics are identical, and no antenna rules
or SRAM layouts, so the GDS holds the SRAMs as empty cells.

## Use

The flow needs the installed tools that `tools/` lists with their versions
(synthesis, place and route, simulation and equivalence), OpenROAD and
KLayout, and the sign-off command `signoff`, which is the project's sign-off.
`build/` may be a link to a folder elsewhere.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model tests, sign-off function checks, flow to placement, equivalence, floorplan check, early sign-off |
| `make bench`, `make bench-sim` | The bench in the two-state and four-state simulators |
| `make place` | Synthesis, floorplan, scan, grid and placement |
| `make picture` | The placement picture by unit, `doc/sge_units.png` |
| `make equivalence` | Placed netlist against the RTL |
| `make layout`, `make handoff` | The flow to GDS with the hold ECO, then the hand-off views in `build/handoff` |
| `make signoff` | Layout, hand-off views, the sign-off command and the own checks |
| `signoff run signoff/sge.toml` | The sign-off command alone, on the built layout |
