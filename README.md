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

The last release is 1.1, at commit 0632a8f. It keeps `sge` as released in
1.0 (commit cc5cb6f), rebuilt from the same RTL and settings byte for byte,
and adds the level `sge_1250`, built from the same RTL, bench and
constraints at 800 ps, whose abstract equals `sge`'s. Run 009, `make signoff`
on a clean checkout of that commit, gave SIGNOFF PASS at both levels, and
every own check of both levels passed. The integration notes
(`doc/integration.rst`) give what the top needs to take either grade.

Work toward release 1.2 adds a third level, `sge_eco1`: a functional ECO on
`sge`'s routed database that adds `STATUS.SATURATED` and reads `ID`
0x53474502 (Plan, Functional ECO: level sge_eco1). It is open. In run 010,
on a layout built with the scripts of commit 6f8bafb, the sign-off command passed
every check of `sge_eco1` but the record, which has no row yet, and its
clock insertion delays missed their own target by up to 2.5 ps (Status).
`sge` and `sge_1250` were signed off again in run 010 with their figures of
run 009 to the last digit, so they stay signed off. `make signoff` therefore
ends with `sge_eco1` failing its record check and its own clock insertion
check, which `signoff/pending` lists.

## Targets

Figures come from run 009, the release run at commit 0632a8f, whose record is
in `runs/`. `sge`'s figures are those of release 1.0 (run 006) to the last
digit.

The `sge_eco1` column comes from run 010 (its layout built with the scripts
of commit 6f8bafb, signed off with the configuration of 728a68b), and a dash marks a figure that run 010 did not measure.

| Target | Limit | `sge` (run 009) | `sge_1250` (run 009) | `sge_eco1` (run 010) | Measured by |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps / 800.0 ps, slack at least 0 | +33.1 ps | +16.6 ps | +35.0 ps | sign-off command |
| Hold at SS and FF | slack at least 0 | +5.5 ps (FF) | +4.9 ps (FF) | +5.4 ps (FF) | sign-off command |
| Uncertainty | 28 ps setup, 8 ps hold | in both mode SDCs | in both mode SDCs | in both mode SDCs | sign-off command, sdc check |
| Size | about 44,500 cells as placed (corrected from 48,000 at five rows), at most 89,000 | 44,581 placed, 45,824 routed | 45,682 placed, 47,152 routed | 45,833 routed (18 added, 9 removed) | `make check-size`, sign-off command |
| Outline | die 168.912 by 168.480 um, at most 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | sign-off goal |
| Starting utilization | 46%, nearly square | 46.1%, aspect 1.003 | 46.3%, aspect 1.003 | `sge`'s floorplan | `make check-size` |
| Abstract | the grade's equal to `sge`'s | the reference | equal, but the cell's name | - | `make check-abstracts` |
| SLVT share | at most 35% of cells | 5.2% as placed | 8.0% as placed | - | `make check-size` |
| Static IR drop | at most 2% per rail | 1.42% VDD, 1.24% VSS | 1.17% VDD, 1.11% VSS | 1.42% VDD, 1.24% VSS | sign-off command |
| Idle standard-cell power | at most 15% of full load | 2.21% (0.548 of 24.83 mW) | 2.51% (0.748 of 29.83 mW at 1.25 GHz) | - | `make check-idle-power` |
| Throughput | at least 3.2 indices per cycle | 3.688 | 3.688 | 3.688 | sign-off goal, `make check-idle-power` |
| Frozen layout (ECO) | pins, outline, start placement, clock tree and unchanged wires as in `sge` | n/a | n/a | kept, 24 of 24 items | sign-off frozen check |
| Clock insertion (ECO) | within 1 ps of `sge`'s quoted figures | n/a | n/a | missed: up to 2.5 ps late (8 of 16) | own script |
| Skew bounds (ECO) | no tighter than `sge`'s | n/a | n/a | 57.0 and 90.6 ps at SS, 24.5 and 22.8 ps at FF | `make cross-clock-bounds` |

Power and IR figures rest on the SRAMs' typical-only views and on activity
without delays, so they are estimates.

## Status

Closed: the specification (Plan and Interface, in `doc/`), the review table
with R1 to R32 (Design review), the verification notes, the integration
notes, the reference model, the five-row RTL, the bench and its coverage and
mutants, constraints for both modes and both grades, the flow to GDS with the
hold ECO stage for both levels, the hand-off views of both levels with their
checks against routed timing, and the whole sign-off of `sge` and `sge_1250`
with the own checks (run 009, and the sign-off command again in run 010).

For `sge_eco1`, closed: the specification of the revised block (Interface,
Saturation flag), the model's flag, the RTL patch and the patched bench with
its cases in `eco/`, the patched bench's coverage and mutants, and the ECO
stages from `sge`'s final database to GDS, with the changed nets routed while
every other net is held. In run 010 the sign-off command passed every check
of the level but the record, which has no rows for the level yet.

Open for `sge_eco1`:

* Its clock insertion delays miss their target of 1 ps by up to 2.5 ps (run
  010), listed in `signoff/pending` with the cause found so far.
* `runs/signoff.csv` has no rows for it, so its record check fails. The
  whole run with `--record` in run 010 read a synthesized netlist that a
  scratch build had replaced, failed gate simulation and equivalence on it,
  and its figures were not committed.
* Its other own checks and its hand-off views ran after run 010 on the same
  layout, outside a recorded run: scan shift, four-state runs, size (45,833
  cells, SLVT 7.6%), idle power (2.23%), the abstract (equal to `sge`'s), the
  skew bounds and the hand-off check passed, and the floorplan check failed
  on chains of 1,203 to 1,205 flops, listed in `signoff/pending`. `make
  signoff` from a clean checkout was not run, so release 1.2 is not made.
* The leaf choice rests on clock arrivals alone, and the rerouted nets'
  coupling to held clock nets is not controlled (run 010).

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
own checks' failing cases ran beside the release run, not in it (run 009).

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
