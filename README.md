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
`sge`, is closed flat on ASAP7 at 1.06 GHz with eight SRAM macros, and its
grade `sge_1250` is closed at 1.25 GHz in the same outline and pins.

![Placement by unit, release 1.0](doc/sge_units.png)

The picture is the placement of release 1.0 by unit (`make picture`): MAC
rows 0 to 4 in red, orange, magenta, pink and yellow, the spine and crossbar
in cyan, the scheduler in blue, write-back in green and ingress in brown,
with the macros named and the supply mesh left out. Rows 0 and 1 stand north
of the operand-bank cluster and rows 2 to 4 south of it.

This is release 1.1, at commit 0632a8f. It keeps `sge` as released in 1.0
(commit cc5cb6f), rebuilt from the same RTL and settings byte for byte, and
adds the level `sge_1250`, built from the same RTL, bench and constraints at
800 ps, whose abstract equals `sge`'s. Run 009, `make signoff` on a clean
checkout of that commit, gave SIGNOFF PASS at both levels, and every own
check of both levels passed. The RTL has not changed since release 1.0. Later
commits add records and pictures only. The integration notes (`doc/integration.rst`) give what the top
needs to take either grade.

## Targets

Figures come from run 009, the release run at commit 0632a8f, whose record is
in `runs/`. `sge`'s figures are those of release 1.0 (run 006) to the last
digit.

| Target | Limit | `sge` (run 009) | `sge_1250` (run 009) | Measured by |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps / 800.0 ps, slack at least 0 | +33.1 ps | +16.6 ps | sign-off command |
| Hold at SS and FF | slack at least 0 | +5.5 ps (FF) | +4.9 ps (FF) | sign-off command |
| Uncertainty | 28 ps setup, 8 ps hold | in both mode SDCs | in both mode SDCs | sign-off command, sdc check |
| Size | about 44,500 cells as placed (corrected from 48,000 at five rows), at most 89,000 | 44,581 placed, 45,824 routed | 45,682 placed, 47,152 routed | `make check-size`, sign-off command |
| Outline | die 168.912 by 168.480 um, at most 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | sign-off goal |
| Starting utilization | 46%, nearly square | 46.1%, aspect 1.003 | 46.3%, aspect 1.003 | `make check-size` |
| Abstract | the grade's equal to `sge`'s | the reference | equal, but the cell's name | `make check-abstracts` |
| SLVT share | at most 35% of cells | 5.2% as placed | 8.0% as placed | `make check-size` |
| Static IR drop | at most 2% per rail | 1.42% VDD, 1.24% VSS | 1.17% VDD, 1.11% VSS | sign-off command |
| Idle standard-cell power | at most 15% of full load | 2.21% (0.548 of 24.83 mW) | 2.51% (0.748 of 29.83 mW at 1.25 GHz) | `make check-idle-power` |
| Throughput | at least 3.2 indices per cycle | 3.688 | 3.688 | sign-off goal, `make check-idle-power` |

Power and IR figures rest on the SRAMs' typical-only views and on activity
without delays, so they are estimates.

## Status

Closed: the specification (Plan and Interface, in `doc/`), the review table
with R1 to R27 (Design review), the verification notes, the integration
notes, the reference model, the five-row RTL, the bench and its coverage and
mutants, constraints for both modes and both grades, the flow to GDS with the
hold ECO stage for both levels, the hand-off views of both levels with their
checks against routed timing, and the whole sign-off of both levels with the
own checks. No miss stands in `signoff/pending`.

Open: two surviving mutants that no input or port can show are listed with
their reasons in Verification, Mutants. The sign-off's release bars count the
bench alone, which catches 26 of 30 mutants, exactly the bar. They passed at
both levels on the release layouts, in runs beside the release run (run
009). The project's equivalence proof of the placed netlist takes unknown
values of the RTL as don't care (Tools, Notes on the tools). The kit has one
set of RC rules, so the SS and FF parasitics are identical, and no antenna
rules or SRAM layouts, so the GDS holds the SRAMs as empty cells. The grade's
drop was estimated on its first routed layout, since the sign-off's power
needs routed wires, and not on its first placement (run 007). The gain of a
stripe for each MAC row rests on one placement of each kind (run 008). The
own checks' failing cases ran beside the release run, not in it (run 009).

## Use

The flow needs the installed tools that `tools/` lists with their versions
(synthesis, place and route, simulation and equivalence), OpenROAD and
KLayout, and the sign-off command `signoff`, which is the project's sign-off.
`build/` may be a link to a folder elsewhere. Every target works on `sge`,
or on the grade with `LEVEL=sge_1250`, except `make signoff` and `make
handoff`, which run both.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model tests, sign-off function checks, `sge` to placement with equivalence, floorplan check and early sign-off, and the grade to placement with its floorplan check and early sign-off |
| `make bench`, `make bench-sim` | The bench in the two-state and four-state simulators |
| `make place` | Synthesis, floorplan, scan, grid and placement |
| `make picture` | The placement picture by unit, `doc/sge_units.png` |
| `make equivalence` | Placed netlist against the RTL |
| `make layout` | The flow to GDS with the hold ECO |
| `make handoff` | Both levels' hand-off views in `build/handoff`, checked against routed timing |
| `make signoff` | Both levels: layout, hand-off views, the sign-off command and the own checks |
| `make slack-screen`, `make row-wires`, `make cross-clock-bounds` | Reports on a stage's layout: endpoints below the grade's screens, each MAC row's wires and slack, the skew that the top may allow between the clocks |
| `signoff run signoff/sge.toml` | The sign-off command alone, on the built layout (`signoff/sge_1250.toml` for the grade) |
