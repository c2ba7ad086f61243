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

The picture is the routed top of run `release_1.4` with its M6 and M7 shown,
drawn by `make readme-picture`. The lane and the controller are in
`doc/images/cre_lane.png` and `doc/images/cre_slot_ctrl.png` (`make picture`),
the top's clock trees in `doc/images/afton_cre_clock.png`
(`make clock-picture`), and each level with its spare cells marked in
`doc/images/cre_lane_spares.png`, `doc/images/cre_slot_ctrl_spares.png` and
`doc/images/afton_cre_spares.png` (`make spare-pictures`).

## Status

Release 1.5 is commit `d241085` (run `release_1.5_2`, `runs/release_1.5.rst`,
`runs/eco_1.5.rst`): release 1.4 with `ERR_STATUS` bit 11
(`counter_saturated`), its enable in `IRQ_ENABLE` and `ID` 0x4352_4503, made
as a metal-only change on the routed controller's spares (plan, section
Design for ECO, Metal-only change of release 1.5; interface document,
section Registers). The sources stay release 1.4's; `eco/` holds the RTL,
model and bench patches, and `make layout` rebuilds release 1.4 and runs the
change. A first run of the release at `f936837` (run `release_1.5`) failed
the top on the controller's timing view; the stage's estimate was mended
(trial `eco_t24`) and the release run again.

* Signed off: the patched controller, `cre_slot_ctrl_eco`, SIGNOFF PASS and
  PASS under the release bars, `frozen` (every cell, filler and tap in
  place; ports, pins, outline, base layers and clock tree unchanged), `equiv`
  and `rtl` against the patched RTL included; no cell added, removed, moved
  or resized, 96 nets rerouted against the plan's bound of 97. `cre_lane`
  PASS.
* Open: the top with the patched controller, `afton_cre_eco`, SIGNOFF OPEN
  on the `M4.W.3` tool row alone, as release 1.4's top (tried again with
  signoff 1.6d in run `release_1.5_2` and once more after it, runs
  `drc_retry_top` and `drc_retry_eco`: 2,362 markers each;
  `make check-nested-bars-eco` stands in); under the release
  bars it fails on that row alone (30 passed).
* Miss: `make flat-timing-eco` fails on one port bit. Flat timing of the die
  passes at SS and FF in both modes (setup +24.8 ps, hold +4.9 ps), but the
  per-port table puts `ctl_drain_clear` 2.2 ps over its hold budget at SS,
  because the change moved the controller's clock arrivals enough that the
  budgets' reference register changed to one that shares more of its tree
  with the port's register; the port's flat hold slack is 81.2 ps in both
  runs (`runs/release_1.5.rst`). The check stays as it is.
* The change took 36 kit gates and 2 kit flops, no reserve cell. Its masks
  are M1 to M5 and V1 to V4 (`runs/eco_1.5_masks.rst`, `make eco-masks`);
  the aim of M1 to M3 was not met: the counter bits that the new logic reads
  run on M4 and M5, and their branches leave from there (three attempts,
  `runs/eco_1.5.rst`). The controller's LEF is unchanged pin for pin; its
  Liberty views are new.
* The stage (`flow/scripts/eco_spare_stage.tcl`, `eco_patch.py --spares`)
  matches nets by structure against release 1.4's synthesis, proves every
  leaf and changed register input with eqcheck (`tools/cone_proof.sh`) and
  takes its counterexamples as patterns, puts each mending term on the net
  with the most slack, maps the new logic onto the free spares' kinds by the
  leaves' arrival times, and chooses spares and flops by an estimate of the
  paths from the cells' Liberty tables (`eco_delay.py`). It routes the
  changed nets in a session where every other net is held as special
  wiring.
* Tests of the change: the top bench's run `counter_saturated` and the
  controller's own bench (`make eco-bench`, `make eco-unit-bench`, both in
  CI; `make eco-unit-bench-faults` fails the unit bench on a clear that
  wins); `make version-ties-eco` reads 0x4352_4503 and 0x4352_4502 with bit
  0 moved back; `make scan-shift-eco`, `make check-spares-eco` and `make
  check-nested-bars-eco` pass.
* Release 1.4 stays signed off by `signoff/cre_slot_ctrl.toml` and
  `signoff/afton_cre.toml`, rebuilt in run `release_1.5_2`: `cre_slot_ctrl`
  PASS, `afton_cre` OPEN on the `M4.W.3` tool row.

Release 1.5's figures (run `release_1.5_2`; release 1.4 in brackets):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Patched controller: setup at SS, hold at FF | slack at least 0 | +36.7 ps (+39.3), +5.1 ps (+5.7) | `release_1.5_2` |
| Metal-only change: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most the plan's bound, 97 | 0, 0, 0, 0; 96 | `release_1.5_2` |
| Base layers | unchanged | every base layer the same; 8 of 32 layers differ, M1 to M5 and V1 to V4 | `release_1.5_2` (`make eco-masks`) |
| Layers of the change | aim M1 to M3 with their vias | M1 to M5 with V1 to V4, not met | `release_1.5_2`, `runs/eco_1.5.rst` |
| `ID` | 0x4352_4503, set by metal | 0x4352_4503 from the routed controller; 0x4352_4502 with bit 0 moved back | `release_1.5_2` (`make version-ties-eco`) |
| Flat timing with the patched controller, SS and FF, both modes | slack at least 0, every port copy within budget | setup +24.8 ps, hold +4.9 ps; `ctl_drain_clear` 2.2 ps over its hold budget at SS, not met | `release_1.5_2`, `runs/flat_timing_1.5.rst` |
| Top with the patched controller | SIGNOFF OPEN on the `M4.W.3` tool row alone | OPEN on the tool row alone | `release_1.5_2` |
| Spares left | reach and reserve kept | 36 gates and 2 flops used; free spares within 23.5 um of every register, 1.67%, reserve covered | `release_1.5_2` (`make check-spares-eco`) |
| Power (controller, top) | (recorded) | 14.422 mW (14.420), 259.4 mW (259.4) | `release_1.5_2` |

Release 1.4 is commit `760fe06`: a new base that holds release 1.3's
change in its sources and carries spare cells and a metal-programmable
version at every level, laid out again and closed at every level.

* Release 1.3's change (`ERR_STATUS` bit 10 `result_overflow`, its enable
  in `IRQ_ENABLE` and `ID` 0x4352_4502) is in the RTL, the reference model
  and the testbench; `tb/` and `tests/cases` equal the locked bench. Its
  reason, the interface's change of release 1.3, stands in the plan's
  section Changes after the freeze. The two registers of bit 10 are scan
  flops on the controller's chains (`u_regs.error_status[10]` and
  `u_regs.irq_enable[10]` in `scan_chains.txt` of run `release_1.4`), and
  read data bit 10 is synthesized with the rest.
* The low byte of `ID`, the version, comes from `rtl/cre_version.sv`: each
  bit is driven by its own tie cell with a tie cell of the other polarity
  beside it, both kept through synthesis and layout. `make version-ties`
  moves each bit's net to its other tie in the routed controller and reads
  the new `ID` over the bus (interface document, section Registers).
* Spare gates and scan flops stand in groups within 30 um of every
  register at every level (plan, section Design for ECO): a kit of 15 gates
  and 2 flops for the changes a block usually sees, and in the controller a
  reserve that builds release 1.3's change twice over (74 gates, 4 flops).
  Inputs and D pins are tied low, gates are dont_touch, and the flops take
  the ungated clock (`hclk` by the bridge) and stand on the scan chains.
  `make check-spares` measures them, `make views` lists them, and
  `make spare-pictures` draws them.
* The balance's fallback takes out the new chain cell, and `make
  check-clock-arrival` judges the partitions' mean arrival against the top's
  at SS and FF (`runs/clock.rst`).
* Each hop from a partition's `scan_out` pin to the top's first flop of its
  chain passes a delay cell: a first candidate (commit `f098d8f`, run
  `release_1.4_candidate`) failed flat timing on the hold budget of
  `u_lane1/scan_out[2]` at SS by 6.1 ps, with +138.1 ps of flat slack. A
  second (commit `f1f943b`, run `release_1.4_candidate2`) failed the top's
  sign-off on `contrib0_valid`, which global placement's kept repairs had
  left meeting logic with no buffer; the top now buffers such a port before
  detailed placement (`runs/release_1.4.rst`).

The figures below come from run `release_1.4` (`runs/release_1.4.rst`,
`runs/spares.rst`): a clean checkout with an empty `build/`, built by
`make -j2 layout` and `make signoff SIGNOFF_FLAGS=--record`, judged by
`signoff run signoff/NAME.toml --release` for `cre_lane`, `cre_slot_ctrl`
and `afton_cre`, each with its own `--out`, with `make views` for the
hand-off views.

Earlier releases:

* Release 1.4 is commit `760fe06` (run `release_1.4`, above). Its sources
  are the current ones: `make layout` builds it before the change, `make
  signoff` signs it off with `signoff/cre_lane.toml`,
  `signoff/cre_slot_ctrl.toml` and `signoff/afton_cre.toml`, and `make
  views-release-1.4` gathers its views.

* Release 1.3 is commit `599934e` (run `release_1.3`,
  `runs/release_1.3.rst`, `runs/eco.rst`): release 1.2 with a functional ECO
  on the routed controller. Its ECO build path left the tree with release
  1.4. It builds at its commit: check out `599934e` into a clean folder with
  an empty `build/`, then `make -j2 layout` rebuilds release 1.2 and runs
  the ECO, `make signoff` signs off both, and `signoff run` with
  `--release` judges `cre_lane`, `cre_slot_ctrl_eco` and `afton_cre_eco`;
  `make views` gathers its views.
* Release 1.2 is commit `6ec8dce` (run `release_1.2`,
  `runs/release_1.2.rst`; the top's clock distribution, `runs/clock.rst`).
* Release 1.1 is commit `7aaa111` (run `release_1.1`, `runs/release_1.1.rst`).
* Release 1.0 is commit `b14a462` (run `release_1.0`, `runs/release_1.0.rst`).

The commits after release 1.5's commit change only documents and run records.

The RTL was frozen at commit `4ffb7ab`. The changes that followed are listed
in the plan's section Changes after the freeze: the controller's scan ports
widen from two to four (commit `9a5e27a`), release 1.3's change, and the
version wrapper of release 1.4.

Signed off: the lane `cre_lane` and the controller `cre_slot_ctrl` each give
SIGNOFF PASS in `make signoff` and under the release bars. Every own check
passes: the placed-design check, SLVT, channels, the nested-memory check,
the four-state bench, scan shift through every chain of the routed
netlists, latency, flat timing with every partition port within budget, the
clock arrival check, the spares' check, the version ties and the
controller's own bench.

Not signed off: the top `afton_cre`. `make signoff` gives SIGNOFF OPEN, with
every check passed but `drc`, and the release bars give SIGNOFF FAIL on
that open item alone, as in releases 1.0 to 1.3. Its DRC finds 2,362
`M4.W.3` markers, all on the M4 supply bars of the memories nested in the
partitions, which sign-off excuses where the memories are placed but not
one level down. The item stands in `signoff/pending` as a fault of the
command, tried again with signoff 1.6d. Until the command is mended,
`make check-nested-bars` stands in for it: it fails unless every marker
lies inside a nested memory, and it passes on run `release_1.4`.

Known misses and weaknesses of release 1.4:

* No metal-only change has been made on the spares yet. The ECO stage of
  release 1.3 adds, places, removes and refills cells, and needs a
  spare-mapping mode before it can make one (design review M1, M2). Only
  the version change is exercised, by simulation (`make version-ties`).
* Reach is measured to any spare cell, not to a flop of a register's own
  clock or a gate of a needed kind; only the controller's bridge group has
  `hclk` flops, and a group holds one or two buffers and delay cells.
* The spares raise the routed utilization to 52.6% in the lane (52.4%
  without them) and 57.0% in the controller (56.3%), against the
  specification's 52% and 54%; the placed-design check, which judges the
  placed figure within 2 points, passes (design review M5).
* The requirements ask that every cell serve the function; the spares and
  the eight open version ties serve later metal-only changes (design review
  M6).
* The lane keeps a reach of 27 um, since at 25 um its tree came out
  balanced with the memories late and took 840 to 850 hold buffers; why the
  groups changed the tree builder's choice was not traced
  (`runs/spares.rst`). Its farthest register is 27.4 um from a group.
* Repair resizes some spare flops, since flops are not dont_touch.
* The cycle in which a set and a clear of bit 10 meet is checked by the
  controller's own bench (`make unit-bench`, in CI and `make signoff`), not
  by the top bench that sign-off runs.

Release 1.3's misses that this base closes: the two registers of bit 10
are on the scan chains (review K3), and read data bit 10 is no longer a
copied cone; both are seen in run `release_1.4`.

Known misses of release 1.2 that remain, each with its reason in
`runs/clock.rst`:

* The top's clock power under the workload rose from 1.254 to 1.410 mW. All
  of the distribution above the clock gates (trunk, column buffers, heads
  and the delay chains that wait for the lanes' trees) toggles every cycle.
  A trial with delay cells in the chains drew less but put lane 3 45 ps
  after the top at FF, and was dropped.
* The balance reads the slow corner alone. At FF lane 3's registers came
  37.1 ps after the top's, inside the 40 ps allowed; from release 1.4
  `make check-clock-arrival` judges that figure (lane 3 at +31.9 ps in run
  `release_1.4`).
* The derates' cost on the partition crossings fell by a third only between
  the controller and the top's registers and on hold between the lanes and
  the top's registers. The controller and lanes 2 and 3 part at the `clk`
  port, and the top's registers are grouped by where they stand, so some
  registers of a lane that stand in another lane's column part from it high
  in the trunk.
* The delay behind a clock gate is 110.8 to 136.4 ps at SS, against about
  110 ps planned.
* The lane's and the controller's logic power, 3.248 and 4.483 mW in
  release 1.4, are not lower than release 1.0's 3.241 and 4.386 mW; the
  spare flops' clock pins add to both (`runs/release_1.4.rst`).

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
| Core clock, setup at SS with extracted parasitics | 888.8 ps, slack at least 0 | +24.8 ps lane, +39.3 ps controller, +44.5 ps top (release 1.3: +25.1, +29.6, +42.0) | `release_1.4` |
| Hold at FF | slack at least 0 | +4.9 ps lane, +5.7 ps controller, +9.8 ps top (+4.1, +5.9, +11.2) | `release_1.4` |
| Spare cells at every level: reach, share, the controller's reserve | no placed register farther than 30 um from a spare group; 1% to 3% of the placed cell area; release 1.3's change twice over (74 gates of its kinds, 4 flops) | farthest 27.4 um lane, 23.5 um controller, 25.7 um top; 1.82%, 1.80%, 1.77%; reserve covered | `release_1.4` (`make check-spares`) |
| Version byte set by metal | each bit's net moves to the other tie of its pair | each of the 8 moves reads `ID` with exactly that bit changed in the routed controller; the check fails on a folded netlist | `release_1.4` (`make version-ties`) |
| ECO of release 1.3: cells moved, cells added, nets rerouted | at most 0, 100 and 300 | 0, 39 (28 removed), 298 | `release_1.3`, `runs/eco.rst` |
| Flat timing, both levels, SS and FF, both modes | slack at least 0, every port copy within budget | setup +24.8 ps, hold +4.9 ps, no port bit over budget; least margins 10.7 ps hold at `u_slot_ctrl/ctl_drain_clear`, 62.6 ps setup at `u_lane2/scan_in[2]` (release 1.3: +23.1 ps, +4.7 ps) | `release_1.4`, `runs/flat_timing_1.4.rst` |
| Hold buffers (top, lane, controller) | top at most 6,548, port-or-partition D class below 3,410 | 3,003 (2,760 port or partition D, 99 SI hop, 144 other), 247, 139; release 1.3: 2,887 (2,472), 162, 139 | `release_1.4` (`make cell-counts`) |
| Top's `clk` built by the project's script above the taps | the tree builder's own tree over the whole net not used | trunk, taps and heads by `flow/scripts/top_clock.tcl`; the tree builder builds only below the heads | `release_1.2` |
| Top's mean `clk` arrival at SS | at most 420 ps by flat timing (521.8 ps in release 1.1) | 403.6 ps at SS, 225.8 ps at FF | `release_1.4` (`make check-clock-arrival`) |
| Partitions against the top, port registers against the mean | each partition within 40 ps at SS and FF, port registers within 30 ps | lanes -8.3 to +28.3 ps at SS and +1.3 to +31.9 ps at FF, controller +6.0 and +4.3 ps; port registers within 22.3 ps by sign-off | `release_1.4` (`make check-clock-arrival`) |
| Derates' cost on the partition crossings | at least a third lower at both corners, by class | met between the controller and the top's registers (setup 40.5 to 25.4 ps of clock share) and on hold between the lanes and the top's registers (23.4 to 15.9); not met on setup into and out of the lanes, nor between the controller and the lanes | `release_1.2`, `runs/clock.rst` |
| Top's clock power under the workload | below 1.254 mW | 1.504 mW, not met (1.410 in releases 1.2 and 1.3) | `release_1.4` |
| Logic power under the workload (clock, sequential, combinational) | lower than release 1.0 at every level | top 3.913 mW (1.504, 1.889, 0.521; 4.016 in release 1.0), lane 3.248 mW (0.978, 1.415, 0.855; 3.241, not lower), controller 4.483 mW (1.772, 2.532, 0.179; 4.386, not lower) | `release_1.4` |
| Sixteen aligned 512-byte contributions accepted | at most 64 cycles | 64 cycles | bench `test=workload` |
| Reduction of that group, to the last result flit | (recorded) | 101 cycles | bench `test=workload` |
| Lane utilization | 52% | 52.6% routed with spares, 52.4% without | `release_1.4` |
| Controller utilization | 54% | 57.0% routed with spares, 56.3% without | `release_1.4` |
| SLVT share (lane, controller, top) | at most 25% | 1.07%, 0.02%, 0.05% routed | `release_1.4` |
| Cells (top own, lane, controller, total) | about 14,000, 21,000, 18,000, 116,000 placed | 20,212, 12,259, 16,261, 85,509 placed without spares, and 520, 320, 479 spare cells (2,279 over all levels); 13,183, 9,804, 14,020, 66,419 at synthesis | `release_1.4` (`make cell-counts`) |
| `GROUPS` | 8 to 32, controller nearest 18,000 cells | 32 | `first_synthesis` |
| Outlines | die twice as wide as high | top 419.04 x 209.52 um, lane 79.488 x 165.24 um, controller 80.352 x 98.82 um | `release_1.4` |
| Global-route overflow before detailed routing | none | by the global route's last report: 8 tracks over the adjusted capacity on 8 edges in the lane, none in the controller or at the top (0 violations after detailed routing at every level) | `release_1.4` |
| Static IR drop | 1.5% top, 1.0% partitions | 1.29% top, 0.49% lane, 0.10% controller (estimates) | `release_1.4` |
| Power, workload activity | (recorded) | 259.4 mW top, 60.3 mW a lane, 14.4 mW controller (estimates) | `release_1.4` |
| South pins to lane ports | at most 3 cycles | 3 cycles | `make latency` |
| Lane `res_` register to north pins | at most 3 cycles | 1 cycle | `make latency` |
| Lane port to checked write, without replay | at most 9 cycles | 8 cycles | `make latency` |
| Mutants caught (top, controller, lane) | 85% of all, 70% of control | 29/30 and 19/20, 28/30 and 19/20, 30/30 and 19/20 on the folded design | `release_1.4` |
| Coverage of the RTL | 90% of lines and branches | 99.6% of lines, 99.2% of branches (top bench over every level) | `release_1.4` |
| Scan chains | 16 at the top, one clock and level each, longest within 1.25 times the mean | 16, every chain shifts through the routed netlists, longest 1,464 flops, 1.10 times the mean, spare flops and bit 10's registers included | `release_1.4`, `make scan-shift` |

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
| `tests/` | generated cases, the SRAM wrapper, latency, four-state, scan-shift and version-tie benches, the controller's fault patch, the tie cell models of the own simulations, and the own checks |
| `constraints/` | SDC for each level, with a file for each sign-off mode, and the partitions' port budgets in `budgets/` |
| `flow/` | floorplan, power grid, scan, spare cells, timing ECO, functional ECO (release 1.3's stage), abstract, spare list and picture scripts, the placed-design check and flat timing |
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

It runs the testbench under sign-off at every level and the controller's own
bench, the SRAM, latency and `GROUPS` benches, coverage, mutants and the
four-state bench, places the lane and proves its placed netlist equal to the
RTL, places the controller and the top (which builds the partitions to GDS
for their views), runs the early sign-off checks of every level, the
project's own check of the placed designs against the floorplan and scan
targets, the SLVT share, the scan shift and the spares' check on the placed
layouts.

A release is rebuilt from a clean checkout of its commit with an empty
`build/` by `make -j2 layout`, `make signoff SIGNOFF_FLAGS=--record` and
`signoff run signoff/NAME.toml --release --out build/signoff/release/NAME`
for `cre_lane`, `cre_slot_ctrl` and `afton_cre`, then `make views` for the
hand-off views. The routed DEFs repeat exactly, since every stage runs on a
fixed number of threads. Release 1.3 is rebuilt at its own commit (section
Status).

`make signoff` builds every level to GDS (`make layout`), runs the whole
sign-off of each level and then the project's own checks, flat timing and
the clock arrival check last but for the spares' check, the version ties and
the controller's own bench. `make own-faults` shows each own check failing
on a bad input: a placed DEF broken one rule at a time, a lane made SLVT, an
`M4.W.3` marker moved off its memory or an `M4.S.2` marker outside every
memory, a scan input tied low, one more stage on the way to the lanes
(`tests/latency/faults/late_update.patch`), missing, cut or swapped
parasitics for flat timing, a partition's arrival moved and flat timing's
summaries missing or cut for the clock arrival check, spare layouts with a
group moved, an input untied, the reserve short, a flop off its chain, a
line cut or the layout missing, a controller netlist whose version is
folded into the read logic, and a controller whose clear of bit 10 wins
over a set (`tests/ctrl/faults/clear_wins.patch`).
`make views` gathers each level's GDS, LEF, Liberty at three corners, routed
netlist, SPEF for each corner, SDC for each mode and the list of its spare
cells in `build/views` (`doc/integration.rst` lists them). `make
cell-counts` counts each routed level's placed cells, its spare cells and
its hold buffers by class, and gives utilization with and without the
spares. `make model` runs the
Murphi models
(outside CI).
