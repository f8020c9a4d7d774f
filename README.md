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
`sge_low_power` lays the revised function out again in `sge`'s place with
finer clock gates, a clock tree built for power and a recovery stage, and
draws 10.3% less standard-cell power than `sge_eco1`.

![Placement by unit, release 1.0](doc/sge_units.png)

The picture is the placement of release 1.0 by unit (`make picture`): MAC
rows 0 to 4 in red, orange, magenta, pink and yellow, the spine and crossbar
in cyan, the scheduler in blue, write-back in green and ingress in brown,
with the macros named and the supply mesh left out. Rows 0 and 1 stand north
of the operand-bank cluster and rows 2 to 4 south of it.

The last release is 1.6, at commit 00e1e84, with eight levels (`sge`,
`sge_1250`, `sge_eco1`, `sge_1250_eco1`, `sge_compact`, `sge_spare`,
`sge_spare_eco1` and `sge_low_power`). Run 023, `make signoff` on a clean
checkout of 00e1e84, gave SIGNOFF PASS at all eight with every own check, and
the seven levels of release 1.5 kept their final DEF and GDS to the byte.
`sge_low_power` (Plan, Power recovery: level sge_low_power) draws 21.71 mW
against the goal of 22.27 mW. Commits after the release add the gate enable
check and the idle check's fix (run 024), the limits of `sge_wide_feed`, and
changes to records, documents and comments. No RTL, layout script or
constraint changed, so the layout figures still stand. The plan, interface,
integration and verification notes are in `doc/`, and the integration notes
give what the top needs to take any level.

## Targets

Figures come from run 023, the release run at commit 00e1e84, whose record
is in `runs/`, and the idle figures from run 024, the idle check with
propagated clocks on that build at commit 29ae21c. Each level's layout and
sign-off figures are those of its first release to the last digit: `sge`'s
of release 1.0 (run 006), `sge_1250`'s of release 1.1 (run 009),
`sge_eco1`'s of release 1.2 (run 011), `sge_1250_eco1`'s of run 013,
`sge_compact`'s of run 015, `sge_spare`'s of run 017, `sge_spare_eco1`'s of
run 018 and `sge_low_power`'s of run 022.

| Target | Limit | `sge` | `sge_1250` | `sge_eco1` | `sge_1250_eco1` | `sge_compact` | `sge_spare` | `sge_spare_eco1` | `sge_low_power` | Measured by |
|---|---|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps / 800.0 ps, slack at least 0 | +33.1 ps | +16.6 ps | +32.1 ps | +16.6 ps | +22.6 ps | +16.1 ps | +16.1 ps | +7.3 ps | sign-off command |
| Hold at SS and FF | slack at least 0 | +5.5 ps (FF) | +4.9 ps (FF) | +5.4 ps (FF) | +4.0 ps (FF) | +5.5 ps (FF) | +6.4 ps (FF) | +6.4 ps (FF) | +4.8 ps (FF) | sign-off command |
| Uncertainty | 28 ps setup, 8 ps hold | in both mode SDCs | in both mode SDCs | in both mode SDCs | in both mode SDCs | in both mode SDCs | in both mode SDCs | in both mode SDCs | in both mode SDCs | sign-off command, sdc check |
| Size | about 44,500 cells as placed (corrected from 48,000 at five rows), at most 89,000 | 44,581 placed, 45,824 routed | 45,682 placed, 47,152 routed | 45,833 routed (18 added, 9 removed) | 47,164 routed (21 added, 9 removed) | 44,617 placed, 46,100 routed | 45,572 placed, 47,048 routed, 912 of them spares | 47,048 routed (none added or removed) | 44,939 placed, 46,495 routed | `make check-size`, sign-off command |
| Outline | die 168.912 by 168.480 um, at most 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | 148.608 by 149.040 um, 22,148.5 um2, goal at most 22,213 um2 | 28,458.3 um2 | 28,458.3 um2 | 28,458.3 um2 | sign-off goal |
| Starting utilization | 46%, nearly square | 46.1%, aspect 1.003 | 46.3%, aspect 1.003 | 46.1%, `sge`'s floorplan | 46.3%, `sge_1250`'s floorplan | 59.8% (60%, at least 59.5%), aspect 0.997 | 46.1%, aspect 1.003 | 46.1%, `sge_spare`'s floorplan | 46.2%, `sge`'s floorplan and pins | `make check-size` |
| Abstract | the grade's and the spare base's equal to `sge`'s, each ECO's to its start level's | the reference | equal, but the cell's name | equal, but the cell's name | equal to `sge_1250`'s, but the cell's name | own size, `sge`'s pin edges, layers and order | equal, but the cell's name | equal to `sge_spare`'s, but the cell's name | equal, but the cell's name | `make check-abstracts`, `make check-abstract-edges` |
| SLVT share | at most 35% of cells | 5.2% as placed | 8.0% as placed | 7.6% as routed | 11.7% as routed | 6.4% as placed | 4.7% as placed | 5.8% as routed | 4.8% as placed, 4.1% as routed | `make check-size` |
| Static IR drop | at most 2% per rail | 1.42% VDD, 1.24% VSS | 1.17% VDD, 1.11% VSS | 1.42% VDD, 1.24% VSS | 1.17% VDD, 1.11% VSS | 0.70% VDD, 0.66% VSS | 1.08% VDD, 1.09% VSS | 1.08% VDD, 1.09% VSS | 1.15% VDD, 1.14% VSS | sign-off command |
| Idle standard-cell power | at most 15% of full load | 2.20% (0.540 of 24.59 mW) | 2.49% (0.738 of 29.64 mW at 1.25 GHz) | 2.21% (0.544 of 24.60 mW) | 2.50% (0.741 of 29.65 mW at 1.25 GHz) | 2.26% (0.558 of 24.67 mW) | 3.49% (0.884 of 25.32 mW) | 3.50% (0.886 of 25.32 mW) | 2.52% (0.557 of 22.08 mW) | `make check-idle-power` |
| Standard-cell power on the workload at TT | `sge_low_power` at most 22.27 mW, 92% of `sge_eco1`'s | 24.20 mW | 29.20 mW at 1.25 GHz | 24.21 mW | 29.21 mW at 1.25 GHz | 24.28 mW | 24.92 mW | 24.92 mW | 21.71 mW | sign-off goal |
| Throughput | at least 3.2 indices per cycle | 3.688 | 3.688 | 3.688 | 3.688 | 3.688 | 3.688 | 3.688 | 3.688 | sign-off goal, `make check-idle-power` |
| Spare cells | every site within 20 um of a cluster, inputs tied, flops in the chains on free clocks | n/a | n/a | n/a | n/a | n/a | 75 clusters, 912 cells, 100.9 um2, worst site 19.5 um | 49 spares and one buffer used, 12 masks (M2 to M7, V1 to V6) | n/a | `make check-floorplan`, `make check-spares-final`, run record |
| Frozen layout (ECO) | pins, outline, start placement, clock tree and unchanged wires as in the start level; no cell added at the metal-only ECO | n/a | n/a | kept, 24 of 24 items | kept, 24 of 24 items | n/a | n/a | kept, 25 of 25 items, no cell added, removed, resized or moved | n/a | sign-off frozen check |
| Clock insertion (ECO) | within 1 ps of the start level's quoted figures | n/a | n/a | all 16 within 0.33 ps | all 16 within 0.31 ps | all 16 within 0.1 ps of its own rows | all 16 within 0.05 ps of its own rows | all 16 within 0.28 ps | all 16 within 0.05 ps of its own rows | `make check-clock-insertion` |
| Skew bounds | no tighter than the level's or the start level's quoted bounds in the integration notes | 56.9 and 90.0 ps, 24.5 and 21.2 ps | 49.6 and 69.5 ps, 17.9 and 23.5 ps | 57.0 and 90.8 ps, 24.6 and 21.3 ps | 51.0 and 69.7 ps, 18.0 and 23.6 ps | 57.3 and 67.9 ps, 20.1 and 18.6 ps, its own rows | 67.9 and 69.6 ps, 28.7 and 23.6 ps, its own rows | 70.9 and 70.8 ps, 28.7 and 24.0 ps | 81.0 and 84.0 ps, 34.7 and 25.7 ps, its own rows | `make check-cross-clock-bounds` |

Power and IR figures rest on the SRAMs' typical-only views and on activity
without delays, so they are estimates.

## Status

Closed: the specification (Plan and Interface, in `doc/`), the review table
with R1 to R50 (Design review), the verification and integration notes, the
reference model, the RTL, the bench with its coverage and mutants, the
constraints of both modes and grades, the flow to GDS, the ECO, spare and
power recovery stages, the hand-off views, and the whole sign-off of the
eight levels of release 1.6 with every own check (run 023).

Open: no target is unmet. The limits of `sge_wide_feed`, a derivative with a
wider gradient port, stand in `signoff/` as specified, but the level is not
built and no configuration reads them. The open items and known weaknesses of
each level are written in the integration notes, under Open items, one section a level:

- `sge`, `sge_1250` and every level built from them: Open items, `sge` and
  every level built from it
- `sge_eco1`: Open items, `sge_eco1` (run 011)
- `sge_1250_eco1`: Open items, `sge_1250_eco1` (run 013)
- `sge_compact`: Open items, `sge_compact` (runs 015 and 019)
- `sge_spare`: Open items, `sge_spare` (run 017)
- `sge_spare_eco1`: Open items, `sge_spare_eco1` (run 018)
- `sge_low_power`: Open items, `sge_low_power` (runs 021 to 024)

## Use

The flow needs the installed tools that `tools/` lists with their versions
(synthesis, place and route, simulation and equivalence), OpenROAD and
KLayout, and the sign-off command `signoff`, which is the project's sign-off.
`build/` may be a link to a folder elsewhere. Every target works on `sge`,
on the grade with `LEVEL=sge_1250`, on the ECOs with `LEVEL=sge_eco1` and
`LEVEL=sge_1250_eco1`, on the derivative with `LEVEL=sge_compact`, on the
base with spare cells with `LEVEL=sge_spare` and on its metal-only ECO with
`LEVEL=sge_spare_eco1` and on the power recovery level with
`LEVEL=sge_low_power`, except `make signoff` and `make handoff`, which run
all eight. `make signoff` ends by comparing the eight released levels' final
DEF and GDS with their release 1.6 checksums (`make check-released`). At an ECO level, `make layout` applies the patches in `eco/` to
the level's copy, builds its start level's layout if needed, and runs the
ECO stages on it.

| Command | Does |
|---|---|---|
| `bash .ci/run` | The test command: model tests, the patched copies, compared with `sge_eco1`'s where they apply the same patches, then side by side the sign-off function checks of `sge`, `sge_eco1` and `sge_low_power`, the register activity report's failing cases, `sge_low_power`'s gate enable check and its failing cases, `sge` to placement with equivalence, floorplan check and early sign-off, the grade, `sge_compact`, `sge_spare` and `sge_low_power` to placement with their floorplan checks and early sign-off, and early sign-off on the ECO levels' synthesis |
| `make LEVEL=sge_low_power check-gate-enables` | Each of the level's finer clock gates held to its row of the clock gating table in the patched bench |
| `make register-activity` | Each RTL register vector's clock, gate, data enable, and clocked, enable-low and changed cycles on the workload |
| `python3 scripts/power_breakdown.py LABEL=RUN[=NETLIST] ...` | Standard-cell power of sign-off runs by group, unit and threshold voltage |
| `make bench`, `make bench-sim` | The bench in the two-state and four-state simulators |
| `make place` | Synthesis, floorplan, scan, grid and placement |
| `make picture` | The placement picture by unit, `doc/LEVEL_units.png` |
| `make equivalence` | Placed netlist against the RTL |
| `make layout` | The flow to GDS with the hold ECO and, at `sge_low_power`, the recovery stage, or at an ECO level the ECO stages to GDS |
| `make handoff` | Every level's hand-off views in `build/handoff`, checked against routed timing |
| `make signoff` | Every level: layout, hand-off views, the sign-off command and the own checks |
| `make slack-screen`, `make row-wires`, `make cross-clock-bounds` | Reports on a stage's layout: endpoints below the grade's screens, each MAC row's wires and slack, the skew that the top may allow between the clocks |
| `make LEVEL=sge_spare_eco1 spare-trial` | The metal-only ECO's binding tried on `sge_spare`'s placed database, with the spares needed against those in reach by type |
| `python3 scripts/mask_changes.py START.def RESULT.def --lef TECH.lef` | The shapes changed on each layer between two layouts, the masks of a metal-only fix |
| `signoff run signoff/sge.toml` | The sign-off command alone, on the built layout (`signoff/sge_1250.toml` for the grade, `signoff/sge_eco1.toml` and `signoff/sge_1250_eco1.toml` for the ECOs, `signoff/sge_compact.toml` for the derivative, `signoff/sge_spare.toml` and `signoff/sge_spare_eco1.toml` for the base with spare cells and its metal-only ECO, `signoff/sge_low_power.toml` for the power recovery level) |
