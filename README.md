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

The last release is 1.2, at commit 4b997c8. It holds three levels. `sge`
is the 1.06 GHz block as released in 1.0 (commit cc5cb6f), rebuilt from the
same RTL and settings byte for byte. `sge_1250` is its 1.25 GHz grade from
release 1.1, built from the same RTL, bench and constraints at 800 ps.
`sge_eco1` is a functional ECO on `sge`'s routed database that adds
`STATUS.SATURATED` and reads `ID` 0x53474502 (Plan, Functional ECO: level
sge_eco1), keeping `sge`'s pins, placement, clock tree and every unchanged
wire. Run 012, `make signoff` on a clean checkout of that commit, gave
SIGNOFF PASS at all three levels, and every own check of each level passed.
The integration notes (`doc/integration.rst`) give what the top needs to
take any of the three.

## Targets

Figures come from run 012, the release run at commit 4b997c8, whose record is
in `runs/`. `sge`'s figures are those of release 1.0 (run 006) and
`sge_1250`'s those of release 1.1 (run 009), to the last digit.

| Target | Limit | `sge` | `sge_1250` | `sge_eco1` | Measured by |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps / 800.0 ps, slack at least 0 | +33.1 ps | +16.6 ps | +32.1 ps | sign-off command |
| Hold at SS and FF | slack at least 0 | +5.5 ps (FF) | +4.9 ps (FF) | +5.4 ps (FF) | sign-off command |
| Uncertainty | 28 ps setup, 8 ps hold | in both mode SDCs | in both mode SDCs | in both mode SDCs | sign-off command, sdc check |
| Size | about 44,500 cells as placed (corrected from 48,000 at five rows), at most 89,000 | 44,581 placed, 45,824 routed | 45,682 placed, 47,152 routed | 45,833 routed (18 added, 9 removed) | `make check-size`, sign-off command |
| Outline | die 168.912 by 168.480 um, at most 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | sign-off goal |
| Starting utilization | 46%, nearly square | 46.1%, aspect 1.003 | 46.3%, aspect 1.003 | 46.1%, `sge`'s floorplan | `make check-size` |
| Abstract | the grade's and the ECO's equal to `sge`'s | the reference | equal, but the cell's name | equal, but the cell's name | `make check-abstracts` |
| SLVT share | at most 35% of cells | 5.2% as placed | 8.0% as placed | 7.6% as routed | `make check-size` |
| Static IR drop | at most 2% per rail | 1.42% VDD, 1.24% VSS | 1.17% VDD, 1.11% VSS | 1.42% VDD, 1.24% VSS | sign-off command |
| Idle standard-cell power | at most 15% of full load | 2.21% (0.548 of 24.83 mW) | 2.51% (0.748 of 29.83 mW at 1.25 GHz) | 2.22% (0.553 of 24.84 mW) | `make check-idle-power` |
| Throughput | at least 3.2 indices per cycle | 3.688 | 3.688 | 3.688 | sign-off goal, `make check-idle-power` |
| Frozen layout (ECO) | pins, outline, start placement, clock tree and unchanged wires as in `sge` | n/a | n/a | kept, 24 of 24 items | sign-off frozen check |
| Clock insertion (ECO) | within 1 ps of `sge`'s quoted figures | n/a | n/a | all 16 within 0.33 ps | `make check-clock-insertion` |
| Skew bounds (ECO) | no tighter than `sge`'s (56.9 and 89.9 ps at SS, 24.4 and 21.2 ps at FF) | n/a | n/a | 57.0 and 90.8 ps at SS, 24.6 and 21.3 ps at FF | `make check-cross-clock-bounds` |

Power and IR figures rest on the SRAMs' typical-only views and on activity
without delays, so they are estimates.

## Status

Closed: the specification (Plan and Interface, in `doc/`), the review table
with R1 to R32 (Design review), the verification notes, the integration
notes, the reference model, the five-row RTL, the bench and its coverage and
mutants, constraints for both modes and both grades, the flow to GDS with the
hold ECO stage for `sge` and `sge_1250`, the functional ECO `sge_eco1` with
its RTL and bench patches in `eco/`, the hand-off views of the three levels
with their checks against routed timing, and the whole sign-off of the three
levels with every own check (run 012).

Open for `sge_eco1`: the leaf choice keeps 1.0 ps from each clock's latest
register and from the skew bounds' paths, a margin taken from the shifts
seen in runs 010 and 011 rather than derived for any patch, and the new
flop's own clock wire is estimated from its distance alone (run 011).
`job_saturated` sits between two flops of different clock branches in chain
4, since no chain of 1,203 flops holds two neighbouring ungated `clk` flops.
The changed nets' coupling to unchanged data nets cost the worst setup path
1 ps against `sge` (+32.1 against +33.1 ps).

Open from earlier releases: two surviving mutants that no input or port can
show are listed with their reasons in Verification, Mutants. The sign-off's
release bars count the bench alone, which catches 26 of 30 mutants, exactly
the bar. The project's equivalence proof of the placed netlist takes unknown
values of the RTL as don't care (Tools, Notes on the tools). The kit has one
set of RC rules, so the SS and FF parasitics are identical, and no antenna
rules or SRAM layouts, so the GDS holds the SRAMs as empty cells. The grade's
drop was estimated on its first routed layout, since the sign-off's power
needs routed wires, and not on its first placement (run 007). The gain of a
stripe for each MAC row rests on one placement of each kind (run 008). The
own checks' failing cases run beside the release run, not in it (runs 009
and 012).

## Use

The flow needs the installed tools that `tools/` lists with their versions
(synthesis, place and route, simulation and equivalence), OpenROAD and
KLayout, and the sign-off command `signoff`, which is the project's sign-off.
`build/` may be a link to a folder elsewhere. Every target works on `sge`,
on the grade with `LEVEL=sge_1250` and on the ECO with `LEVEL=sge_eco1`,
except `make signoff` and `make handoff`, which run all three. At
`sge_eco1`, `make layout` applies the patches in `eco/` to a copy, builds
`sge`'s layout if needed, and runs the ECO stages on it.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model tests, sign-off function checks, `sge` to placement with equivalence, floorplan check and early sign-off, the grade to placement with its floorplan check and early sign-off, and the ECO's patch, function checks and early sign-off on its patched synthesis |
| `make bench`, `make bench-sim` | The bench in the two-state and four-state simulators |
| `make place` | Synthesis, floorplan, scan, grid and placement |
| `make picture` | The placement picture by unit, `doc/sge_units.png` |
| `make equivalence` | Placed netlist against the RTL |
| `make layout` | The flow to GDS with the hold ECO, or at `sge_eco1` the ECO stages to GDS |
| `make handoff` | Every level's hand-off views in `build/handoff`, checked against routed timing |
| `make signoff` | Every level: layout, hand-off views, the sign-off command and the own checks |
| `make slack-screen`, `make row-wires`, `make cross-clock-bounds` | Reports on a stage's layout: endpoints below the grade's screens, each MAC row's wires and slack, the skew that the top may allow between the clocks |
| `signoff run signoff/sge.toml` | The sign-off command alone, on the built layout (`signoff/sge_1250.toml` for the grade, `signoff/sge_eco1.toml` for the ECO) |
