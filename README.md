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

The picture is the routed top of run `release_1.2` with its M6 and M7 shown
(release 1.3 keeps the top's layout),
drawn by `make readme-picture`. The lane and the controller are in
`doc/images/cre_lane.png` and `doc/images/cre_slot_ctrl.png` (`make picture`),
the top's clock trees in `doc/images/afton_cre_clock.png`
(`make clock-picture`), and the patched controller of release 1.3 with the
ECO's cells marked in `doc/images/cre_slot_ctrl_eco.png` (`make eco-picture`).

## Status

This is release 1.3, commit `599934e`: release 1.2 with a functional ECO in
the slot controller, which adds `ERR_STATUS` bit 10 (`result_overflow`), its
enable in `IRQ_ENABLE` and the identifier 0x4352_4502 (`doc/interface.rst`,
section Registers). The released RTL, constraints and layout scripts are
those of release 1.2, and `make` rebuilds release 1.2 first. The change is a
set of patches in `eco/`, applied to a copy under `build/eco`, and a
scripted stage on the routed controller of release 1.2
(`flow/scripts/eco_stage.tcl`, the plan's section ECO of release 1.3). The
stage mends three registers' inputs with a gate or two and copies read data
bit 10's cone from the resynthesized netlist: 37 cells and 2 flops added, 28
removed, none moved, 298 nets rerouted. The lanes and the top's own layout
are unchanged; the top's GDS and timing views are assembled again with the
patched controller. The figures below come from run `release_1.3`
(`runs/release_1.3.rst`, `runs/eco.rst`): a clean checkout with an empty
`build/`, built by `make -j2 layout` and `make signoff SIGNOFF_FLAGS=--record`,
judged by `signoff run signoff/NAME.toml --release` for `cre_slot_ctrl_eco`,
`afton_cre_eco` and `cre_lane`, with `make views` for the hand-off views.

Earlier releases: release 1.2 is commit `6ec8dce` (run `release_1.2`,
`runs/release_1.2.rst`; the top's clock distribution, `runs/clock.rst`),
release 1.1 is commit `7aaa111` (run `release_1.1`, `runs/release_1.1.rst`)
and release 1.0 is commit `b14a462` (run `release_1.0`,
`runs/release_1.0.rst`). Later commits change only documents and run
records.

The RTL was frozen at commit `4ffb7ab`. One change followed, for the scan
plan: the controller's scan ports widen from two to four (commit `9a5e27a`).
The ECO of release 1.3 changes the RTL only through `eco/rtl.patch`.

Signed off: the patched controller `cre_slot_ctrl_eco` and the lane
`cre_lane` each give SIGNOFF PASS, under the release bars too, and so does
release 1.2's `cre_slot_ctrl`, rebuilt. The patched controller's `equiv`
passes against its resynthesized netlist and `rtl` against the patched RTL,
and its `[frozen]` table holds the base's ports, pins, pin order, outline,
placement and clock tree but for the listed cells. Every own check passes,
flat timing with the patched controller included, with no partition port
over budget at either corner in either mode.

Not signed off: `afton_cre_eco`, the top with the patched controller, and
release 1.2's `afton_cre`. `make signoff` gives SIGNOFF OPEN for both, with
every check passed but `drc`, and the release bars give SIGNOFF FAIL on that
open item alone, as in releases 1.0 to 1.2. Its DRC finds 2,236 `M4.W.3`
markers, all on the M4 supply bars of the memories nested in the
partitions, which sign-off excuses where the memories are placed but not one
level down. The item stands in `signoff/pending` as a fault of the command,
tried again with signoff 1.6d. Until the command is mended,
`make check-nested-bars` and `make check-nested-bars-eco` stand in for it:
they fail unless every marker lies inside a nested memory, and they pass on
run `release_1.3`. The top's `[frozen]` table holds all of its ports,
netlist, clock tree, placement, base layers, pins, pin order, outline and
the wires on every layer.

Known misses of release 1.3:

* The two new flops of bit 10 are on no scan chain, so their logic is not
  observed in scan test (design review K3).
* Read data bit 10 is copied from the new netlist, not mended at its
  register, which costs 25 cells, removes 28 and reroutes about 100 more
  nets; the bound on rerouted nets is met with 2 to spare.
* The cycle in which a set and a clear of bit 10 meet is checked by the
  controller's own bench (`make eco-unit-bench`, in CI and `make signoff`),
  not by the top bench that sign-off runs.

Known misses of release 1.2, each with its reason in `runs/clock.rst`:

* The top's clock power under the workload rose from 1.254 to 1.410 mW. All
  of the distribution above the clock gates (trunk, column buffers, heads
  and the delay chains that wait for the lanes' trees) toggles every cycle.
  A trial with delay cells in the chains drew less but put lane 3 45 ps
  after the top at FF, and was dropped.
* The balance reads the slow corner alone. At FF lane 3's registers come
  37.1 ps after the top's, inside the 40 ps allowed, and no own check judges
  that figure.
* The derates' cost on the partition crossings fell by a third only between
  the controller and the top's registers and on hold between the lanes and
  the top's registers. The controller and lanes 2 and 3 part at the `clk`
  port, and the top's registers are grouped by where they stand, so some
  registers of a lane that stand in another lane's column part from it high
  in the trunk.
* The delay behind a clock gate is 110.8 to 136.4 ps at SS, against about
  110 ps planned.
* The lanes' and the controller's trees are as in release 1.0; the
  controller's logic power is 4.388 mW against 4.386 mW in release 1.0.
* The balance's fallback, when one more chain cell does not help, takes out
  the oldest cell of the chain rather than the new one; found in a trial
  after the release commit and not mended.

Known weaknesses of the testbench, found by mutants that survive:

* lane 95, `p1_enter` stuck at 1: both slot banks are read and the P1
  registers loaded in every idle cycle, but every user of that read is
  enabled only by an operation that entered P1, so only the memories' idle
  pins change;
* controller 3, bit 7 of the bridge's held write data inverted at its flop:
  the bit toggles while it is held and is read only in the cycle in which
  the write is applied, when it is right again. An equivalence proof against
  the frozen RTL stayed undecided;
* controller 26, bit 5 of the completion count: a group holds at most 16
  words, each completed once a round, so no count reaches it;
* controller 99, the bridge's `alive` stuck at 1: it only removes wait
  states from the first access after a bus reset, and no document fixes
  their number;
* top 20, the bridge's capture enable without its request term: the execute
  address, write bit and data reload in every idle cycle, but they are read
  only in the execute and apply states, which are entered only through the
  idle cycle with a request, where both designs capture the same values;
* top 100, the load enable of the last replay queue entry stuck at 1: the
  entry reloads every cycle, but it is read only at the edge after a squash,
  when it holds the same value in both designs, since only a squash sets its
  valid bit.

No equivalence proof is committed for any survivor. The replay case that
kills top mutant 14 (the clock of lane 0's result gate inverted) reaches two
drains in consecutive cycles only through the exact cycle timing of a lane
hold, so a later timing change can let it pass without reaching that case.

The four-state bench rests on the simulator's X propagation, which is
optimistic at `if` and `case`, so an unknown control output can be missed
there. DRC runs on a sample of each die's windows. The memories have no
layout, so DRC and LVS never saw inside them.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with extracted parasitics | 888.8 ps, slack at least 0 | +25.1 ps lane, +29.6 ps patched controller (+38.5 ps in release 1.2), +42.0 ps top | `release_1.3` |
| Hold at FF | slack at least 0 | +4.1 ps lane, +5.9 ps patched controller (+6.3 ps), +11.2 ps top | `release_1.3` |
| ECO of release 1.3: cells moved, cells added, nets rerouted | at most 0, 100 and 300 | 0, 39 (28 removed), 298 | `release_1.3`, `runs/eco.rst` |
| ECO: the patched controller against its resynthesized netlist and the patched RTL | `equiv` and `rtl` pass | both pass; `[frozen]` holds ports, pins, pin order, outline, placement and clock tree but for the listed cells | `release_1.3` |
| ECO: the top with the patched controller | frozen in full, same verdict as release 1.2 | every `[frozen]` item passes, wires of every layer included; OPEN on the `M4.W.3` tool row alone, 2,236 markers | `release_1.3` |
| ECO: the patch's own worst paths | (recorded) | setup +29.6 ps at SS into `u_bridge_core.read_data[1]` by sign-off; hold +47.5 ps at FF into `read_data[10]` by `make eco-paths` | `release_1.3`, `runs/eco.rst` |
| Flat timing, both levels, SS and FF, both modes | slack at least 0, every port copy within budget | with the patched controller setup +23.1 ps, hold +4.7 ps, no port bit over budget (release 1.2: +25.1 ps, +4.7 ps) | `release_1.3`, `runs/flat_timing_1.3.rst` |
| Hold buffers (top, lane, controller) | top at most 6,548, port-or-partition D class below 3,410 | 2,887 (2,472 port or partition D, 68 SI hop, 347 other), 162, 139; 4,062 (3,410) in release 1.1 | `release_1.2` (`make cell-counts`) |
| Top's `clk` built by the project's script above the taps | the tree builder's own tree over the whole net not used | trunk, taps and heads by `flow/scripts/top_clock.tcl`; the tree builder builds only below the heads | `release_1.2` |
| Top's mean `clk` arrival at SS | at most 420 ps by flat timing (521.8 ps in release 1.1) | 406.2 ps at SS, 227.1 ps at FF | `release_1.2`, `runs/flat_timing.rst` |
| Partitions against the top, port registers against the mean | each partition within 40 ps, port registers within 30 ps | lanes -13.4 to +28.7 ps at SS and +1.5 to +37.1 ps at FF, controller +4.8 and +5.4 ps; port registers within 21.9 ps by sign-off | `release_1.2` |
| Derates' cost on the partition crossings | at least a third lower at both corners, by class | met between the controller and the top's registers (setup 40.5 to 25.4 ps of clock share) and on hold between the lanes and the top's registers (23.4 to 15.9); not met on setup into and out of the lanes, nor between the controller and the lanes | `release_1.2`, `runs/clock.rst` |
| Top's clock power under the workload | below 1.254 mW | 1.410 mW, not met | `release_1.2` |
| Logic power under the workload (clock, sequential, combinational) | lower than release 1.0 at every level | top 3.762 mW (1.410, 1.818, 0.534; 4.016 in release 1.0), lane 3.129 mW (0.913, 1.369, 0.847; 3.241), controller 4.388 mW (1.747, 2.457, 0.184; 4.386, not lower); patched controller 4.392 mW (1.748, 2.460, 0.184, run `release_1.3`) | `release_1.2` |
| Sixteen aligned 512-byte contributions accepted | at most 64 cycles | 64 cycles | bench `test=workload` |
| Reduction of that group, to the last result flit | (recorded) | 101 cycles | bench `test=workload` |
| Lane utilization | 52% | 52.1% routed | `release_1.2` |
| Controller utilization | 54% | 55.6% routed | `release_1.2` |
| SLVT share (lane, controller, top) | at most 25% | 1.39%, 0.18%, 0.06% routed | `release_1.2` |
| Cells (top own, lane, controller, total) | about 14,000, 21,000, 18,000, 116,000 placed | 20,067, 11,918, 15,892, 83,631 placed with the patched controller (15,881 and 83,620 in release 1.2); 13,207, 9,804, 14,086, 66,509 at synthesis of release 1.2, 13,971 for the patched controller | `release_1.3` (`make eco-cell-counts`) |
| `GROUPS` | 8 to 32, controller nearest 18,000 cells | 32 | `first_synthesis` |
| Outlines | die twice as wide as high | top 419.04 x 209.52 um, lane 79.488 x 165.24 um, controller 80.352 x 98.82 um | `release_1.2` |
| Global-route overflow before detailed routing | none | by the global route's last report: 1 track over the adjusted capacity on 1 edge at the top, 4 tracks on 4 edges in the lane and 3 on 3 edges in the controller, none short of tracks in the partitions (0 violations after detailed routing) | `release_1.2` |
| Static IR drop | 1.5% top, 1.0% partitions | 1.29% top, 0.31% lane, 0.14% controller (estimates) | `release_1.2` |
| Power, workload activity | (recorded) | 258.7 mW top, 60.2 mW a lane, 14.3 mW controller (estimates), unchanged by the patch to 0.1 mW | `release_1.3` |
| South pins to lane ports | at most 3 cycles | 3 cycles | `make latency` |
| Lane `res_` register to north pins | at most 3 cycles | 1 cycle | `make latency` |
| Lane port to checked write, without replay | at most 9 cycles | 8 cycles | `make latency` |
| Mutants caught (top, controller, lane) | 85% of all, 70% of control | 29/30 and 19/20, 28/30 and 19/20, 30/30 and 19/20, the same on the patched designs and bench | `release_1.3` |
| Coverage of the RTL | 90% of lines and branches | 99.6% of lines, 99.2% of branches (top bench over every level), the same with the patch | `release_1.3` |
| Scan chains | 16 at the top, one clock and level each, longest within 1.25 times the mean | 16, every chain shifts through the routed netlists, longest 1,452 flops, 1.10 times the mean | `release_1.2`, `make scan-shift` |

Outline areas: top 87,797 um2, lane 13,135 um2, controller 7,940 um2. The
plan's cell estimates are placed counts. The placed counts above leave out
fill, taps and decaps and include clock, repair and hold buffers. The lane
and the controller need less than planned, since the RTL came out smaller
(`runs/first_synthesis.rst`). The top places half again its estimate, most
of the excess in repair buffers and the hold buffers that its port registers
need under the clock tree's OCV. `make cell-counts` gives the hold buffers
by class: those into a register's D from a port or a partition, those on a
scan hop, and the rest. The plan's corrected sizes are 21,000 for the top,
12,000 for a lane and 16,000 for the controller, about 85,000 in all.
Figures that touch the SRAMs are estimates, since their views are typical
only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cre_pkg.sv` holds the shared sizes |
| `tb/` | the self-checking top testbench, unit testbenches of the lane and controller, and the SRAM simulation models |
| `model/` | the Python reference model and its case generator, and the Murphi models |
| `tests/` | generated cases, the SRAM wrapper, latency, four-state and scan-shift benches, and the own checks |
| `constraints/` | SDC for each level, with a file for each sign-off mode, and the partitions' port budgets in `budgets/` |
| `flow/` | floorplan, power grid, scan, timing ECO, functional ECO, abstract and picture scripts, the placed-design check and flat timing |
| `eco/` | the functional ECO of release 1.3: patches to the RTL, the model and the testbench, the make rules that apply them and run the ECO, and a fault patch for the unit bench |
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

It runs the testbench under sign-off at every level and on the patched
controller of release 1.3 with the controller's own bench, the SRAM, latency and
`GROUPS` benches, coverage, mutants and the four-state bench, places the lane
and proves its placed netlist equal to the RTL, places the controller and the
top (which builds the partitions to GDS for their views), runs the early
sign-off checks of every level, the project's own check of the placed designs
against the floorplan and scan targets, the SLVT share and the scan shift.

A release is rebuilt from a clean checkout of its commit with an empty
`build/` by `make -j2 layout`, `make signoff SIGNOFF_FLAGS=--record` and
`signoff run signoff/NAME.toml --release --out build/signoff-release/NAME`
for `cre_lane`, `cre_slot_ctrl_eco` and `afton_cre_eco` (release 1.2:
`cre_lane`, `cre_slot_ctrl` and `afton_cre`), then `make views` for the
hand-off views. The routed DEFs repeat exactly, since every stage runs on a
fixed number of threads.

The ECO of release 1.3 has targets of its own, which `make layout` and
`make signoff` run: `make eco-source` applies the patches in `eco/` to a
copy under `build/eco/src`, `make eco-synth` synthesizes the patched
controller, `make eco-layout` runs the ECO stage on the routed controller,
writes the patched views and assembles the top again, `make eco-bench` and
`make eco-unit-bench` run the top bench and the controller's own bench on
the patched copy, `make eco-paths` reports the patch's worst paths,
`make eco-picture` draws the controller with the patch's cells marked and
`make eco-cell-counts` counts the cells with it.

`make signoff` builds every level to GDS (`make layout`), runs the whole
sign-off of each level and then the project's own checks, flat timing last.
`make own-faults` shows each own check failing on a bad input: a placed DEF
broken one rule at a time, a lane made SLVT, an `M4.W.3` marker moved off its
memory or an `M4.S.2` marker outside every memory, a scan input tied low, one more
stage on the way to the lanes (`tests/latency/faults/late_update.patch`),
missing, cut or swapped parasitics for flat timing, and a patched controller
whose clear of bit 10 wins over a set (`eco/faults/clear_wins.patch`). The
ECO stage's own check of the patched connectivity fails on the unpatched
controller (`runs/eco.rst`).
`make views` gathers each level's GDS, LEF, Liberty at three corners, routed
netlist, SPEF for each corner and SDC for each mode in `build/views`
(`doc/integration.rst` lists them). `make cell-counts` counts each routed
level's placed cells and its hold buffers by class. `make model` runs the
Murphi models
(outside CI).
