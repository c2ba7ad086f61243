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

The picture is the routed top of run `release_1.8` with its M6 and M7 shown,
drawn by `make readme-picture`. The lane and the controller are in
`doc/images/cre_lane.png` and `doc/images/cre_slot_ctrl.png` (`make picture`),
the top's clock trees in `doc/images/afton_cre_clock.png`
(`make clock-picture`), and each level with its spare cells marked in
`doc/images/cre_lane_spares.png`, `doc/images/cre_slot_ctrl_spares.png` and
`doc/images/afton_cre_spares.png` (`make spare-pictures`).

## Status

Release 1.8 is commit `9a0d42d` (run `release_1.8`, `runs/release_1.8.rst`):
release 1.7 with `ID` 0x4352_4505. The controller is laid out again; the
lane's layout is release 1.7's.

* `ID` reads 0x4352_4505. The version changes with every release that
  changes what software sees, and release 1.7 did: a word that fails its
  check stays bad until an update that finds no arrival for it writes it
  afresh, so `CNT_POISON` and `ERR_STATUS` bit 2 count every update and
  drain that finds it, one for each bad lane, and its flit is poisoned at
  every timing (interface document, sections Registers and Result stream).
* Test: the top bench's run `poison` has the case "ID of the release that
  keeps a bad word bad" (an injected word between two children's updates:
  `CNT_POISON` rises by 2 and `ID` reads 0x4352_4505). With the version of
  0x04 it fails on `ID`, as does the run `registers`. The controller's own
  bench, the four-state bench and `make version-ties` read the new value.
* The lane's own bench is `tb/lane/cre_lane_tb.sv` as it stands: its model
  keeps a bad word bad until a first update, and its directed scenario
  `kept_bad` covers updates that drop both operands over a bad word,
  forwarding chains from a found-bad and from an injected word at every
  distance, and first updates over a bad word. `make lane-bench` runs it at
  three seeds in CI, `make signoff` and `make own-faults`; `make
  lane-bench-faults` fails it on a copy of the lane whose forwarded sums do
  not carry a bad word. It fails on release 1.6's lane at cycle 1193.

Run `release_1.8` built commit `9a0d42d` from a clean clone with an empty
`build/`: `make -j2 layout`, `make signoff SIGNOFF_FLAGS=--record` (exit 0)
and `signoff run signoff/NAME.toml --release` at each level, each with its
own `--out`, then `make views`, `make cell-counts`, the pictures and `make
own-faults` (exit 0).

* Signed off: the lane `cre_lane` and the controller `cre_slot_ctrl`, each
  SIGNOFF PASS in `make signoff` and under the release bars. The lane's
  routed layout is release 1.7's (its DEF byte for byte), and both
  partitions' LEF files and the top's 1,722 pins are release 1.7's.
* Not signed off: the top `afton_cre`. `make signoff` gives SIGNOFF OPEN,
  with every check passed but `drc`, and the release bars give SIGNOFF FAIL
  on that open item alone, as in releases 1.0 to 1.7. Its DRC finds 2,362
  `M4.W.3` markers, all on the M4 supply bars of the memories nested in the
  partitions, which sign-off excuses where the memories are placed but not
  one level down. The item stands in `signoff/pending` as a fault of the
  command. Until the command is mended, `make check-nested-bars` stands in
  for it: it fails unless every marker lies inside a nested memory, and it
  passes on run `release_1.8`.
* Every own check passes: the placed-design check, SLVT, channels, the
  nested-memory check, the four-state bench, scan shift through every chain
  of the routed netlists, latency, flat timing with every partition port
  within budget, the clock arrival check, the spares' check, the version
  ties, the controller's own bench and the lane's own bench.
* Misses of this run: sign-off's top mutant 14 survives (below); the top's
  clock power, 1.448 mW, stays above its 1.254 mW target; the global route
  ends with 2 tracks over on M3 in the lane and now 9 in the controller (on
  M2, M4 and M5; none in release 1.7), though detailed routing left no
  violation at any level.

Earlier releases:

* Release 1.7 is commit `f075733` (run `release_1.7`,
  `runs/release_1.7.rst`): release 1.6 with bad words kept bad in the lane;
  `ID` 0x4352_4504, so it can't be told from release 1.6 by its registers,
  and its lane bench ran as a patched copy of an earlier locked bench. The
  lane and the controller were signed off; the top stood OPEN on the
  `M4.W.3` tool row alone.
* Release 1.6 is commit `27b406e` (run `release_1.6`,
  `runs/release_1.6.rst`): a new base that holds release 1.5's change in its
  sources and mends three faults seen at the ports (drain and close under
  dropped traffic, pairing, flags of no round); `ID` 0x4352_4504. The lane
  and the controller were signed off; the top stood OPEN on the `M4.W.3`
  tool row alone.
* Release 1.5 is commit `d241085` (run `release_1.5_2`,
  `runs/release_1.5.rst`, `runs/eco_1.5.rst`): release 1.4 with `ERR_STATUS`
  bit 11 made as a metal-only change on the routed controller's spares. The
  patched controller was signed off; the top with it stood OPEN on the
  `M4.W.3` tool row alone. It missed the per-port table of flat timing
  (`ctl_drain_clear` 2.2 ps over its hold budget at SS) and the aim of
  changing M1 to M3 alone. Its build path stays in the tree, outside the
  build and CI: `eco/` (the RTL, model and bench patches, `eco.mk` and the
  two sign-off configurations in `eco/signoff/`), `tools/eco_synthesis.mk`,
  `tools/spare_map.sh`, `tools/cone_proof.sh` and the stage scripts
  `flow/scripts/eco_*`. They run at `d241085`: check it out into a clean
  folder with an empty `build/`, then `make -j2 layout` rebuilds release 1.4
  and runs the change, `make signoff` signs off both, `signoff run` with
  `--release` judges `cre_lane`, `cre_slot_ctrl_eco` and `afton_cre_eco`,
  and `make views` gathers its views.
* Release 1.4 is commit `760fe06` (run `release_1.4`,
  `runs/release_1.4.rst`, `runs/spares.rst`): release 1.3's change in the
  sources, spare cells and a metal-programmable version at every level.
* Release 1.3 is commit `599934e` (run `release_1.3`,
  `runs/release_1.3.rst`, `runs/eco.rst`): release 1.2 with a functional ECO
  on the routed controller. It builds at its commit: check out `599934e`
  into a clean folder with an empty `build/`, then `make -j2 layout`
  rebuilds release 1.2 and runs the ECO, `make signoff` signs off both, and
  `signoff run` with `--release` judges `cre_lane`, `cre_slot_ctrl_eco` and
  `afton_cre_eco`; `make views` gathers its views.
* Release 1.2 is commit `6ec8dce` (run `release_1.2`,
  `runs/release_1.2.rst`; the top's clock distribution, `runs/clock.rst`).
* Release 1.1 is commit `7aaa111` (run `release_1.1`, `runs/release_1.1.rst`).
* Release 1.0 is commit `b14a462` (run `release_1.0`, `runs/release_1.0.rst`).

The commits after release 1.8's commit change only documents and run records.

The RTL was frozen at commit `4ffb7ab`. The changes that followed are listed
in the plan's section Changes after the freeze: the controller's scan ports
widen from two to four (commit `9a5e27a`), release 1.3's change, the version
wrapper of release 1.4, release 1.5's change, the mends of releases 1.6
and 1.7 and the version of release 1.8.

Known misses and weaknesses of release 1.8:

* `CNT_POISON` counts every update and drain that finds a bad word, so one
  corrupted word read by several retries counts several times.
* A drain or clear waits after its start for the writes of the updates
  issued before it, up to about ten cycles while traffic flows.
* The pairing rule asks that at most the other head be older than a head,
  which also keeps apart two heads that could pair safely when a flit of
  another child waits behind one of them. No figure of the workload changed
  (sixteen contributions accepted in 64 cycles, the reduction done in 101,
  as before).
* The metal-only stage of release 1.5 ran on release 1.4's layout. This base
  keeps spares and version ties the same way, but no metal-only change has
  been tried on it.
* Reach is measured to any spare cell, not to a flop of a register's own
  clock or a gate of a needed kind; only the controller's bridge group has
  `hclk` flops, and a group holds one or two buffers and delay cells.
* The spares raise the routed utilization to 52.6% in the lane (52.4%
  without them) and 56.9% in the controller (56.2%), against the
  specification's 52% and 54%; the placed-design check, which judges the
  placed figure within 2 points, passes (design review M5). The controller
  places at 55.4%; the first form of the flag mend, with two bits for each
  sequence number, placed at 56.05% and failed the check
  (`runs/release_1.6.rst`).
* The requirements ask that every cell serve the function; the spares and
  the open version ties serve later metal-only changes (design review M6).
* The lane keeps a reach of 27 um, since at 25 um its tree came out
  balanced with the memories late and took 840 to 850 hold buffers; why the
  groups changed the tree builder's choice was not traced
  (`runs/spares.rst`).
* Repair resizes some spare flops, since flops are not dont_touch.
* The cycles in which a set and a clear of bit 10 or of bit 11 meet are
  checked by the controller's own bench (`make unit-bench`, in CI and `make
  signoff`), not by the top bench that sign-off runs.
* The dropped-traffic tests of the top bench hold a flit every cycle to the
  order of the result flits only, since drains take issue slots, and some
  drop counts of the close under retries are ranges, since the cycle in
  which the close lands is not fixed (`runs/release_1.6.rst`).

Known misses of release 1.2 that remain, each with its reason in
`runs/clock.rst`:

* The top's clock power under the workload rose from 1.254 to 1.410 mW. All
  of the distribution above the clock gates (trunk, column buffers, heads
  and the delay chains that wait for the lanes' trees) toggles every cycle.
  A trial with delay cells in the chains drew less but put lane 3 45 ps
  after the top at FF, and was dropped.
* The balance reads the slow corner alone. At FF lane 3's registers came
  37.1 ps after the top's, inside the 40 ps allowed; from release 1.4
  `make check-clock-arrival` judges that figure (lane 3 at +35.7 ps in run
  `release_1.8`, 4.3 ps inside the bound).
* The derates' cost on the partition crossings fell by a third only between
  the controller and the top's registers and on hold between the lanes and
  the top's registers. The controller and lanes 2 and 3 part at the `clk`
  port, and the top's registers are grouped by where they stand, so some
  registers of a lane that stand in another lane's column part from it high
  in the trunk.
* The delay behind a clock gate is 110.8 to 136.4 ps at SS, against about
  110 ps planned.

Known weaknesses of the testbench, found by mutants that survive:

* lane 96, `p1_enter` stuck at 1: both slot banks are read and the P1
  registers loaded in every idle cycle, but every user of that read is
  enabled only by an operation that entered P1, so only the memories' idle
  pins change;
* controller 3, bit 7 of the bridge's held write data inverted at its flop:
  the bit toggles while it is held and is read only in the cycle in which
  the write is applied, when it is right again. An equivalence proof against
  the frozen RTL stayed undecided;
* controller 27, bit 5 of the completion count: a group holds at most 16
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
  valid bit;
* top 14, the clock of lane 0's result gate inverted: the wrong capture
  shows only when two drain words reach lane 0 in consecutive cycles, which
  needs a lane hold that begins right after a drain word issues. The replay
  case reached it until release 1.5. Since a drain now waits for the writes
  of the updates issued before its start, their replays end before its
  first word. A corrupted update that goes out in a drain's free cycle meets
  the bank rule seven slots later, so the drain word there slips by a cycle
  and the replay's hold starts two cycles after a drain word, not one; a hold
  right after a drain word needs an update issued outside the drain's free
  cycles, which the wait keeps ahead of the first word. Trials with the
  other group's corrupted update 4 to 47 cycles later on words 0 to 3, with
  replays in the traffic around the drain, and with a credit stall did not
  reach two drain words in consecutive cycles, or were refused by the
  reference model as timing-dependent. No better test was found; this is a
  miss (`runs/release_1.6.rst`).

No equivalence proof is committed for any survivor.

The four-state bench rests on the simulator's X propagation, which is
optimistic at `if` and `case`, so an unknown control output can be missed
there. DRC runs on a sample of each die's windows. The memories have no
layout, so DRC and LVS never saw inside them.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with extracted parasitics | 888.8 ps, slack at least 0 | +21.7 ps lane, +38.8 ps controller, +35.4 ps top (release 1.7: +21.7, +28.9, +39.2) | `release_1.8` |
| Hold at FF | slack at least 0 | +5.0 ps lane, +7.8 ps controller, +11.0 ps top (+5.0, +8.9, +11.0) | `release_1.8` |
| Spare cells at every level: reach, share, the controller's reserve | no placed register farther than 30 um from a spare group; 1% to 3% of the placed cell area; release 1.3's change twice over (74 gates of its kinds, 4 flops) | farthest 22.0 um lane, 22.8 um controller, 24.7 um top; 1.85%, 1.79%, 1.84%; reserve covered | `release_1.8` (`make check-spares`) |
| Version byte set by metal | each bit's net moves to the other tie of its pair | each of the 8 moves reads `ID` with exactly that bit changed in the routed controller (0x4352_4505 unmoved); the check fails on a folded netlist | `release_1.8` (`make version-ties`) |
| Metal-only change of release 1.5: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most the plan's bound, 97 | 0, 0, 0, 0; 96 | `release_1.5_2`, `runs/eco_1.5.rst` |
| ECO of release 1.3: cells moved, cells added, nets rerouted | at most 0, 100 and 300 | 0, 39 (28 removed), 298 | `release_1.3`, `runs/eco.rst` |
| Flat timing, both levels, SS and FF, both modes | slack at least 0, every port copy within budget | setup +21.4 ps, hold +5.0 ps, no port bit over budget; least margins 8.6 ps hold at `u_slot_ctrl/ctl_drain_clear` (FF), 55.5 ps setup at `u_slot_ctrl/ctl_drain_valid` (SS) (release 1.7: 4.2 ps hold at `u_lane1/scan_out[2]`) | `release_1.8`, `runs/flat_timing_1.8.rst` |
| Hold buffers (top, lane, controller) | top at most 6,548, port-or-partition D class below 3,410 | 2,748 (2,314 port or partition D, 90 SI hop, 344 other), 202, 143; release 1.7: 2,687 (2,363), 202, 170 | `release_1.8` (`make cell-counts`) |
| Top's `clk` built by the project's script above the taps | the tree builder's own tree over the whole net not used | trunk, taps and heads by `flow/scripts/top_clock.tcl`; the tree builder builds only below the heads | `release_1.2` |
| Top's mean `clk` arrival at SS | at most 420 ps by flat timing (521.8 ps in release 1.1) | 384.8 ps at SS, 216.9 ps at FF | `release_1.8` (`make check-clock-arrival`) |
| Partitions against the top, port registers against the mean | each partition within 40 ps at SS and FF, port registers within 30 ps | lanes -12.4 to +28.0 ps at SS and +2.1 to +35.7 ps at FF, controller +5.0 and +3.8 ps; port registers within 28.1 ps by sign-off (19.6 ps in release 1.7) | `release_1.8` (`make check-clock-arrival`) |
| Derates' cost on the partition crossings | at least a third lower at both corners, by class | met between the controller and the top's registers (setup 40.5 to 25.4 ps of clock share) and on hold between the lanes and the top's registers (23.4 to 15.9); not met on setup into and out of the lanes, nor between the controller and the lanes | `release_1.2`, `runs/clock.rst` |
| Top's clock power under the workload | below 1.254 mW | 1.448 mW, not met (1.407 in release 1.7, 1.483 in release 1.6, 1.410 in releases 1.2 and 1.3) | `release_1.8` |
| Logic power under the workload (clock, sequential, combinational) | lower than release 1.0 at every level | top 3.869 mW (1.448, 1.902, 0.520; 4.016 in release 1.0), lane 3.188 mW (0.955, 1.385, 0.848; 3.241), controller 4.382 mW (1.654, 2.536, 0.192; 4.386) | `release_1.8` |
| Sixteen aligned 512-byte contributions accepted | at most 64 cycles | 64 cycles | bench `test=workload` |
| Reduction of that group, to the last result flit | (recorded) | 101 cycles | bench `test=workload` |
| Lane utilization | 52% | 52.4% routed with spares, 52.2% without | `release_1.8` |
| Controller utilization | 54% | 57.2% routed with spares, 56.5% without; 55.6% placed | `release_1.8` |
| SLVT share (lane, controller, top) | at most 25% | 1.49%, 0.12%, 0.08% routed | `release_1.8` |
| Cells (top own, lane, controller, total) | about 14,000, 21,000, 18,000, 116,000 placed | 19,944, 12,110, 16,298, 84,682 placed without spares, and 540, 320, 479 spare cells (2,299 over all levels); 13,243, 9,796, 14,278, 66,705 at synthesis | `release_1.8` (`make cell-counts`) |
| `GROUPS` | 8 to 32, controller nearest 18,000 cells | 32 | `first_synthesis` |
| Outlines | die twice as wide as high | top 419.04 x 209.52 um, lane 79.488 x 165.24 um, controller 80.352 x 98.82 um | `release_1.8` |
| Global-route overflow before detailed routing | none | by the global route's final congestion report: 2 tracks over on M3 in the lane, not met; 9 in the controller (2 on M2, 6 on M4, 1 on M5; none in release 1.7), not met; none at the top; 0 violations after detailed routing at every level | `release_1.8` |
| Static IR drop | 1.5% top, 1.0% partitions | 1.29% top, 0.49% lane, 0.14% controller (estimates) | `release_1.8` |
| Power, workload activity | (recorded) | 259.0 mW top, 60.2 mW a lane, 14.3 mW controller (estimates) | `release_1.8` |
| South pins to lane ports | at most 3 cycles | 3 cycles | `make latency` |
| Lane `res_` register to north pins | at most 3 cycles | 1 cycle | `make latency` |
| Lane port to checked write, without replay | at most 9 cycles | 8 cycles | `make latency` |
| Mutants caught (top, controller, lane) | 85% of all, 70% of control | 28/30 (one more proved equivalent) and 19/20, 28/30 and 19/20, 30/30 and 19/20 | `release_1.8` |
| Coverage of the RTL | 90% of lines and branches | 99.8% of lines, 99.5% of branches (top bench over every level) | `release_1.8` |
| Scan chains | 16 at the top, one clock and level each, longest within 1.25 times the mean | 16, every chain shifts through the routed netlists, longest 1,489 flops, 1.11 times the mean, spare flops included | `release_1.8`, `make scan-shift` |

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
| `tests/` | generated cases, the SRAM wrapper, latency, four-state, scan-shift and version-tie benches, the controller's and the lane's fault patches, the tie cell models of the own simulations, and the own checks |
| `constraints/` | SDC for each level, with a file for each sign-off mode, and the partitions' port budgets in `budgets/` |
| `flow/` | floorplan, power grid, scan, spare cells, timing ECO, functional ECO (release 1.3's stage), the metal-only stage of release 1.5 (`scripts/eco_*`, outside the build), abstract, spare list and picture scripts, the placed-design check and flat timing |
| `eco/` | release 1.5's patches, make include and sign-off configurations, outside the build and CI; they run at commit `d241085` |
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

It runs the testbench under sign-off at every level, the controller's own
bench and the lane's own bench (three seeds), the SRAM, latency and `GROUPS` benches, coverage, mutants and the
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
fixed number of threads. Releases 1.3 and 1.5 are rebuilt at their own
commits (section Status).

`make signoff` builds every level to GDS (`make layout`), runs the whole
sign-off of each level and then the project's own checks, flat timing and
the clock arrival check last but for the spares' check, the version ties and
the controller's and the lane's own benches. `make own-faults` shows each own check failing
on a bad input: a placed DEF broken one rule at a time, a lane made SLVT, an
`M4.W.3` marker moved off its memory or an `M4.S.2` marker outside every
memory, a scan input tied low, one more stage on the way to the lanes
(`tests/latency/faults/late_update.patch`), missing, cut or swapped
parasitics for flat timing, a partition's arrival moved and flat timing's
summaries missing or cut for the clock arrival check, spare layouts with a
group moved, an input untied, the reserve short, a flop off its chain, a
line cut or the layout missing, a controller netlist whose version is
folded into the read logic, and a controller whose clear of bit 10 or of
bit 11 wins over a set (`tests/ctrl/faults/clear_wins.patch` and
`clear_wins_bit11.patch`), and a lane whose forwarded sums do not carry a
bad word (`tests/lane/faults/unchecked_forward.patch`).
`make views` gathers each level's GDS, LEF, Liberty at three corners, routed
netlist, SPEF for each corner, SDC for each mode and the list of its spare
cells in `build/views` (`doc/integration.rst` lists them). `make
cell-counts` counts each routed level's placed cells, its spare cells and
its hold buffers by class, and gives utilization with and without the
spares. `make model` runs the
Murphi models
(outside CI).
