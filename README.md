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
grade `sge_1250` is closed at 1.25 GHz in the same outline and pins. The
cost-down derivative `sge_compact` is closed at 1.06 GHz in an outline 22.2%
smaller. `sge_spare` lays `sge` out again with clusters of spare cells, and
`sge_spare_eco1` makes a functional change on it in metal only.

![Placement by unit, release 1.0](doc/sge_units.png)

The picture is the placement of release 1.0 by unit (`make picture`): MAC
rows 0 to 4 in red, orange, magenta, pink and yellow, the spine and crossbar
in cyan, the scheduler in blue, write-back in green and ingress in brown,
with the macros named and the supply mesh left out. Rows 0 and 1 stand north
of the operand-bank cluster and rows 2 to 4 south of it.

The last release is 1.5, at commit 67a35cf, with seven levels. `sge` is
the 1.06 GHz block as released in 1.0 (commit cc5cb6f), rebuilt from the
same RTL and settings byte for byte. `sge_1250` is its 1.25 GHz grade from
release 1.1, built from the same RTL, bench and constraints at 800 ps.
`sge_eco1` (release 1.2) and `sge_1250_eco1` (release 1.3) are the same
functional ECO on the routed database of each grade, which adds
`STATUS.SATURATED` and reads `ID` 0x53474502 (Plan, Functional ECO: level
sge_eco1, and Functional ECO of the grade: level sge_1250_eco1), keeping the
start level's pins, placement, clock tree and every unchanged wire.
`sge_compact` (release 1.4) is the cost-down derivative (Plan, Cost-down
derivative: level sge_compact), release 1.2's function laid out anew at
1.06 GHz in a die of 148.608 by 149.040 um. `sge_spare` (release 1.5) is
`sge`'s RTL and floorplan laid out again with 75 clusters of spare cells,
every standard-cell site within 20 um of one, and reads `ID` 0x53474501.
`sge_spare_eco1` (release 1.5) is `sge_eco1`'s change made on `sge_spare`'s
routed database with spare cells alone, so that only M2 to M7 and V1 to V6
change (Plan, Spare cells and a metal-only ECO: levels sge_spare and
sge_spare_eco1). Run 020, `make signoff` on a clean checkout of 67a35cf,
gave SIGNOFF PASS at all seven levels, every own check of each level passed,
and the five earlier levels' final DEF and GDS matched their release 1.4
checksums. The integration notes (`doc/integration.rst`) give what the top
needs to take any of the seven.

## Targets

Figures come from run 020, the release run at commit 67a35cf, whose record
is in `runs/`. Each level's layout and sign-off figures are those of its
first release to the last digit: `sge`'s of release 1.0 (run 006),
`sge_1250`'s of release 1.1 (run 009), `sge_eco1`'s of release 1.2 (run 011),
`sge_1250_eco1`'s of run 013, `sge_compact`'s of run 015, `sge_spare`'s of
run 017 and `sge_spare_eco1`'s of run 018.

| Target | Limit | `sge` | `sge_1250` | `sge_eco1` | `sge_1250_eco1` | `sge_compact` | `sge_spare` | `sge_spare_eco1` | Measured by |
|---|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps / 800.0 ps, slack at least 0 | +33.1 ps | +16.6 ps | +32.1 ps | +16.6 ps | +22.6 ps | +16.1 ps | +16.1 ps | sign-off command |
| Hold at SS and FF | slack at least 0 | +5.5 ps (FF) | +4.9 ps (FF) | +5.4 ps (FF) | +4.0 ps (FF) | +5.5 ps (FF) | +6.4 ps (FF) | +6.4 ps (FF) | sign-off command |
| Uncertainty | 28 ps setup, 8 ps hold | in both mode SDCs | in both mode SDCs | in both mode SDCs | in both mode SDCs | in both mode SDCs | in both mode SDCs | in both mode SDCs | sign-off command, sdc check |
| Size | about 44,500 cells as placed (corrected from 48,000 at five rows), at most 89,000 | 44,581 placed, 45,824 routed | 45,682 placed, 47,152 routed | 45,833 routed (18 added, 9 removed) | 47,164 routed (21 added, 9 removed) | 44,617 placed, 46,100 routed | 45,572 placed, 47,048 routed, 912 of them spares | 47,048 routed (none added or removed) | `make check-size`, sign-off command |
| Outline | die 168.912 by 168.480 um, at most 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | 148.608 by 149.040 um, 22,148.5 um2, goal at most 22,213 um2 | 28,458.3 um2 | 28,458.3 um2 | sign-off goal |
| Starting utilization | 46%, nearly square | 46.1%, aspect 1.003 | 46.3%, aspect 1.003 | 46.1%, `sge`'s floorplan | 46.3%, `sge_1250`'s floorplan | 59.8% (60%, at least 59.5%), aspect 0.997 | 46.1%, aspect 1.003 | 46.1%, `sge_spare`'s floorplan | `make check-size` |
| Abstract | the grade's and the spare base's equal to `sge`'s, each ECO's to its start level's | the reference | equal, but the cell's name | equal, but the cell's name | equal to `sge_1250`'s, but the cell's name | own size, `sge`'s pin edges, layers and order | equal, but the cell's name | equal to `sge_spare`'s, but the cell's name | `make check-abstracts`, `make check-abstract-edges` |
| SLVT share | at most 35% of cells | 5.2% as placed | 8.0% as placed | 7.6% as routed | 11.7% as routed | 6.4% as placed | 4.7% as placed | 5.8% as routed | `make check-size` |
| Static IR drop | at most 2% per rail | 1.42% VDD, 1.24% VSS | 1.17% VDD, 1.11% VSS | 1.42% VDD, 1.24% VSS | 1.17% VDD, 1.11% VSS | 0.70% VDD, 0.66% VSS | 1.08% VDD, 1.09% VSS | 1.08% VDD, 1.09% VSS | sign-off command |
| Idle standard-cell power | at most 15% of full load | 2.21% (0.548 of 24.83 mW) | 2.51% (0.748 of 29.83 mW at 1.25 GHz) | 2.22% (0.553 of 24.84 mW) | 2.52% (0.752 of 29.83 mW at 1.25 GHz) | 2.28% (0.568 of 24.93 mW) | 3.51% (0.897 of 25.56 mW) | 3.52% (0.899 of 25.56 mW) | `make check-idle-power` |
| Throughput | at least 3.2 indices per cycle | 3.688 | 3.688 | 3.688 | 3.688 | 3.688 | 3.688 | 3.688 | sign-off goal, `make check-idle-power` |
| Spare cells | every site within 20 um of a cluster, inputs tied, flops in the chains on free clocks | n/a | n/a | n/a | n/a | n/a | 75 clusters, 912 cells, 100.9 um2, worst site 19.5 um | 49 spares and one buffer used, 12 masks (M2 to M7, V1 to V6) | `make check-floorplan`, `make check-spares-final`, run record |
| Frozen layout (ECO) | pins, outline, start placement, clock tree and unchanged wires as in the start level; no cell added at the metal-only ECO | n/a | n/a | kept, 24 of 24 items | kept, 24 of 24 items | n/a | n/a | kept, 25 of 25 items, no cell added, removed, resized or moved | sign-off frozen check |
| Clock insertion (ECO) | within 1 ps of the start level's quoted figures | n/a | n/a | all 16 within 0.33 ps | all 16 within 0.31 ps | all 16 within 0.1 ps of its own rows | all 16 within 0.05 ps of its own rows | all 16 within 0.28 ps | `make check-clock-insertion` |
| Skew bounds | no tighter than the level's or the start level's quoted bounds (`sge` 56.9 and 89.9 ps at SS, 24.4 and 21.2 ps at FF; `sge_1250` 49.6 and 69.5 ps, 17.9 and 23.5 ps; `sge_spare` 67.9 and 69.6 ps, 28.7 and 23.6 ps) | 56.9 and 90.0 ps, 24.5 and 21.2 ps | 49.6 and 69.5 ps, 17.9 and 23.5 ps | 57.0 and 90.8 ps, 24.6 and 21.3 ps | 51.0 and 69.7 ps, 18.0 and 23.6 ps | 57.3 and 67.9 ps, 20.1 and 18.6 ps, its own rows | 67.9 and 69.6 ps, 28.7 and 23.6 ps, its own rows | 70.9 and 70.8 ps, 28.7 and 24.0 ps | `make check-cross-clock-bounds` |

Power and IR figures rest on the SRAMs' typical-only views and on activity
without delays, so they are estimates.

## Status

Closed: the specification (Plan and Interface, in `doc/`), the review table
with R1 to R44 (Design review), the verification notes, the integration
notes, the reference model, the five-row RTL, the bench and its coverage and
mutants, constraints for both modes and both grades, the flow to GDS with the
hold ECO stage for `sge`, `sge_1250`, `sge_compact` and `sge_spare`, the
functional ECO of each grade with its RTL and bench patches in `eco/`, the
cost-down derivative with its own floorplan, the spare clusters and their
check, the metal-only ECO, the hand-off views of the seven levels with their
checks against routed timing, and the whole sign-off of the seven levels with
every own check (run 020).

Open for `sge_spare`: the stage places 75 clusters, half again the plan's
first estimate of about 50, because the strips that the macros' keep-outs,
the port strips and the pin channels leave take 34 clusters of their own
(run 017). One cluster stands in the psum bank's pin channel, where no other
row is within reach. The tree builder gave `clk` one more level than in
`sge` (680 clock buffers against 561), which put every register about 40 ps
later, took 1,041 hold buffers against 708, and with the always-clocked spare
flops raised the idle power from 2.21% to 3.51%. With the spare flops taken
off the tree the same placement still gave 666 buffers and 11 levels, so
the depth comes from the placement around the clusters, and an earlier
layout of the same spares kept `sge`'s latency (run 017). The cause inside
the tree builder was not traced.

Open for `sge_spare_eco1`: the binding needed a swap step, since the
nearest-first binding on the final database missed one AOI21 by 1.1 um, and
only 8 AOI21 and 9 OAI21 stay within 30 um of the used ones near the register
file. The stage lists, and does not fail on, a spare whose distance on the
final connections exceeds the reach (none did). The leaf guards of
`sge_eco1` only mark a chosen spare flop, since no sink joins a leaf. The
metal-only stages repeat about 100 lines of the functional ECO's scripts
(fan-in and fan-out walks, list reading, padding and routing blocks), since
those scripts stay as released (run 018).

Open for `sge_compact`: the plan asks that no MAC row's longest wire to the
spine or to write-back be longer than in release 1.0. The row-wire report now
measures both levels alike (run 019): every row of `sge_compact` meets the
rule to write-back, and rows 2 and 4 miss it from the spine (124.5 and
116.5 um against 95.1 and 92.6 um). Row 0 to write-back passes only because
the shared buffer tree of its `drain_loaded` flop counts at both levels;
without it row 0 would miss by 11.6 um. Their paths keep about 47 ps of
placed setup slack. Row 4 has 80% of its cells in its band, exactly the
floorplan check's bound. The pin channels were sized from release 1.0's
hold-buffer area and not narrowed to the one SRAM-input hold buffer of the
level's first layout. Trial D (placement density 0.70), which gave shorter
row wires, was not routed. The specification's starting utilization of 46%
binds the released levels; `sge_compact` starts at 60%, as its plan section
sets for the derivative's slot, and its own checks hold it to that. Its
floorplan script repeats about 40 lines of `sge`'s (macro checks, keep-outs,
taps, pin channels and row guides), since `sge`'s script stays as released.
Run 008's choice of band for row 4 rested on the old row-wire report and was
not measured again.

Open for `sge_1250_eco1`: the changed nets' wires on M2 and
M3 beside the grade's `lite_clk` leaves and delay line delayed that tree by
up to 0.31 ps and took the late skew bounds 0.3 ps (SS) and 0.1 ps (FF)
below `sge_1250`'s. The padding stage now holds every end between the
clocks to the start level's bound, which padded two unchanged paths, but the
coupling itself is not kept away (run 013). Its FF hold slack is 0.9 ps
below `sge_1250`'s, because the register that the port budgets count from,
the one nearest the mean clock arrival, moved with the two new flops. The
leaf guards are `sge_eco1`'s, and the shifts seen on the grade's layout, up
to 0.31 ps, stay inside them, but they are not derived for any patch.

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
own checks' failing cases run beside the release run, not in it (runs 009,
012, 014, 016 and 020).

## Use

The flow needs the installed tools that `tools/` lists with their versions
(synthesis, place and route, simulation and equivalence), OpenROAD and
KLayout, and the sign-off command `signoff`, which is the project's sign-off.
`build/` may be a link to a folder elsewhere. Every target works on `sge`,
on the grade with `LEVEL=sge_1250`, on the ECOs with `LEVEL=sge_eco1` and
`LEVEL=sge_1250_eco1`, on the derivative with `LEVEL=sge_compact`, on the
base with spare cells with `LEVEL=sge_spare` and on its metal-only ECO with
`LEVEL=sge_spare_eco1`, except `make signoff` and `make handoff`, which run
all seven. `make signoff` ends by comparing the five released levels' final
DEF and GDS with their release 1.4 checksums (`make check-released`). At an ECO level, `make layout` applies the patches in `eco/` to
the level's copy, builds its start level's layout if needed, and runs the
ECO stages on it.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model tests, sign-off function checks, `sge` to placement with equivalence, floorplan check and early sign-off, the grade to placement with its floorplan check and early sign-off, `sge_eco1`'s patch, function checks and early sign-off on its patched synthesis, the grade's ECO patch, compared with `sge_eco1`'s, and early sign-off on its synthesis at 800 ps, `sge_compact`'s patch, compared with `sge_eco1`'s, the level to placement with its floorplan check and early sign-off, `sge_spare` to placement with its spares, their check and its failing cases and early sign-off, and `sge_spare_eco1`'s patch, compared with `sge_eco1`'s, and early sign-off on its synthesis |
| `make bench`, `make bench-sim` | The bench in the two-state and four-state simulators |
| `make place` | Synthesis, floorplan, scan, grid and placement |
| `make picture` | The placement picture by unit, `doc/LEVEL_units.png` |
| `make equivalence` | Placed netlist against the RTL |
| `make layout` | The flow to GDS with the hold ECO, or at an ECO level the ECO stages to GDS |
| `make handoff` | Every level's hand-off views in `build/handoff`, checked against routed timing |
| `make signoff` | Every level: layout, hand-off views, the sign-off command and the own checks |
| `make slack-screen`, `make row-wires`, `make cross-clock-bounds` | Reports on a stage's layout: endpoints below the grade's screens, each MAC row's wires and slack, the skew that the top may allow between the clocks |
| `make LEVEL=sge_spare_eco1 spare-trial` | The metal-only ECO's binding tried on `sge_spare`'s placed database, with the spares needed against those in reach by type |
| `python3 scripts/mask_changes.py START.def RESULT.def --lef TECH.lef` | The shapes changed on each layer between two layouts, the masks of a metal-only fix |
| `signoff run signoff/sge.toml` | The sign-off command alone, on the built layout (`signoff/sge_1250.toml` for the grade, `signoff/sge_eco1.toml` and `signoff/sge_1250_eco1.toml` for the ECOs, `signoff/sge_compact.toml` for the derivative, `signoff/sge_spare.toml` and `signoff/sge_spare_eco1.toml` for the base with spare cells and its metal-only ECO) |
