# Afton-CRE

Afton-CRE is the residue-checked collective reduction engine of a switch die.
Two 512-bit contribution streams from the crossbar are aligned by slot word
and added, as INT32, INT64 or Q16.16 elements, into partial sums held in SRAM
by four 128-bit lanes. Every sum is checked with mod-3 and mod-15 residues
before it is written back; a mismatch replays the update, and a bad stored
word poisons its group. A slot controller keeps the children's arrival
bitmaps and drains each completed group as 512-bit result flits under credit
flow control. Software configures the 32 groups over AHB-Lite.

The design is built in ASAP7 at 1.125 GHz as a top level, `afton_cre`, with
two hardened partitions: the lane `cre_lane`, placed four times, and the slot
controller `cre_slot_ctrl`. It holds 38 SRAM macros.

![Routed top level: four lanes in a row, the controller above the monitor keep-out, with the top's M6 and M7](doc/images/afton_cre.png)

The picture is the routed top of run `eco_layout` with its M6 and M7 shown,
drawn by `make readme-picture`. The lane and the controller are in
`doc/images/cre_lane.png` and `doc/images/cre_slot_ctrl.png` (`make picture`).

## Status

The figures below come from commit `5bf8568`, run `eco_layout`
(`runs/eco_layout.rst`), unless another run is named beside them.

The RTL is frozen at commit `4ffb7ab`. A later RTL change needs a reason from
a report, a review or a failing test.

Signed off: `cre_lane` and `cre_slot_ctrl` each give SIGNOFF PASS.

Open:

* `afton_cre` gives SIGNOFF OPEN, with every check passed but `drc`. Its DRC
  finds 2,533 `M4.W.3` markers, all on the M4 supply bars of the memories
  nested in the partitions, which sign-off excuses where the memories are
  placed but not one level down. The item stands in `signoff/pending` as a
  fault of the command. Until the command is mended, `make check-nested-bars`
  stands in for it: it fails unless every marker of the rule lies inside a
  nested memory.
* Flat timing passes on every path, but 59 port bits take more than their
  budget outside their partition (up to 12.7 ps of hold at lane 0's
  `res_data`, 9.1 ps of setup at the controller's `scan_out[0]`), so
  `make flat-timing` fails. The item stands in `signoff/pending`.
* The lane's and the controller's global routes ended with some overflow (103
  and 14), which the detailed router resolved.

Known weaknesses of the testbench, found by mutants that survive: at the lane,
a stored-residue compare stuck at 0 (`cre_lane_check.sv:23`), and `p1_enter`
stuck at 1 and `p1_bad` stuck at 0; at the controller, bit 7 of the bridge's
held write data inverted at its flop, which cancels out before the write is
applied, bit 5 of the completion count, which the sixteen-word groups never
reach, and the bridge's `alive` stuck at 1, which only removes wait states.
The four-state bench rests on the simulator's X propagation, which is
optimistic at `if` and `case`, so an unknown control output can be missed
there. DRC runs on a sample of each die's windows.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with extracted parasitics | 888.8 ps, slack at least 0 | +16.6 ps lane, +40.3 ps controller, +13.9 ps top | `eco_layout` |
| Hold at FF | slack at least 0 | +1.6 ps lane, +17.4 ps controller, +15.2 ps top | `eco_layout` |
| Flat timing, both levels, SS and FF, both modes | slack at least 0 | setup +11.4 ps, hold +1.5 ps | `eco_layout`, `runs/flat_timing.rst` |
| Sixteen aligned 512-byte contributions accepted | at most 64 cycles | 64 cycles | bench `test=workload` |
| Reduction of that group, to the last result flit | (recorded) | 101 cycles | bench `test=workload` |
| Lane utilization | 52% | 51.6% placed | `eco_layout` |
| Controller utilization | 54% | 54.5% placed | `eco_layout` |
| SLVT share (lane, controller, top) | at most 25% | 1.25%, 0.15%, 0.0% routed | `eco_layout` |
| Cells (top own, lane, controller, total) | about 14,000, 21,000, 18,000, 116,000 | 13,196, 9,804, 14,144, 66,556 at synthesis | `eco_layout` |
| `GROUPS` | 8 to 32, controller nearest 18,000 cells | 32 | `first_synthesis` |
| Outlines | die twice as wide as high | top 419.04 x 209.52 um, lane 79.488 x 165.24 um, controller 80.352 x 98.82 um | `eco_layout` |
| Static IR drop | 1.5% top, 1.0% partitions | 1.29% top, 0.52% lane, 0.13% controller (estimates) | `eco_layout` |
| Power, workload activity | (recorded) | 259.6 mW top, 60.3 mW a lane, 14.2 mW controller (estimates) | `eco_layout` |
| South pins to lane ports | at most 3 cycles | 3 cycles | `make latency` |
| Lane `res_` register to north pins | at most 3 cycles | 1 cycle | `make latency` |
| Lane port to checked write, without replay | at most 9 cycles | 8 cycles | `make latency` |
| Mutants caught (top, controller, lane) | 85% of all, 70% of control | 28/30 and 19/20, 28/30 and 19/20, 29/30 and 18/20 | `eco_layout` |
| Coverage of the RTL | 90% of lines and branches | 99.6% of lines, 99.2% of branches (top bench over every level) | `eco_layout` |
| Scan chains | 16 at the top, one clock and level each | 16, every chain shifts | `make scan-shift` |

Outline areas: top 87,797 um2, lane 13,135 um2, controller 7,940 um2. The
cell estimates of the plan were larger than the RTL needs; the counts are
recorded in `runs/first_synthesis.rst`. Figures that touch the SRAMs are
estimates, since their views are typical only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cre_pkg.sv` holds the shared sizes |
| `tb/` | the self-checking top testbench, unit testbenches of the lane and controller, and the SRAM simulation models |
| `model/` | the Python reference model and its case generator, and the Murphi models |
| `tests/` | generated cases, the SRAM wrapper, latency, four-state and scan-shift benches, and the own checks |
| `constraints/` | SDC for each level, with a file for each sign-off mode |
| `flow/` | floorplan, power grid, scan, ECO, abstract and picture scripts, the placed-design check and flat timing |
| `signoff/` | sign-off configuration of each level with the locked limits, the pending list and the feed points of the top |
| `designs/` | design descriptions read by sign-off |
| `doc/` | the plan (specification), the interface, the design review and the layout pictures |
| `runs/` | the run table, a record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; its README gives versions and which tool runs each step |

## Using it

The project needs the tools listed in `tools/README.rst`, OpenROAD-flow-scripts
with its ASAP7 platform, Verilator, KLayout's Python module and the
`signoff` command, which is the project's sign-off. `make help` lists the
targets.

The test command, which CI runs, is

    make ci

It runs the testbench under sign-off at every level, the SRAM, latency and
`GROUPS` benches, coverage, mutants and the four-state bench, places the lane
and proves its placed netlist equal to the RTL, places the controller and the
top (which builds the partitions to GDS for their views), runs the early
sign-off checks of every level, the project's own check of the placed designs
against the floorplan and scan targets, the SLVT share and the scan shift.

`make signoff` builds every level to GDS (`make layout`), runs the whole
sign-off of each level and then the project's own checks, flat timing last.
`make own-faults` shows each own check failing on a bad input: a placed DEF
broken one rule at a time, a lane made SLVT, an `M4.W.3` marker moved off its
memory, a scan input tied low, one more
stage on the way to the lanes (`tests/latency/faults/late_update.patch`) and
missing, cut or swapped parasitics for flat timing.
`make views` gathers each level's GDS, LEF, Liberty at three corners, routed
netlist, SPEF and SDC in `build/views`. `make model` runs the Murphi models
(outside CI).
