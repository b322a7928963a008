# Orchid-PCL

Orchid-PCL is the ACL classification block of a 1.6 Tb/s line card ASIC,
one per 400GbE port. It takes one IPv4 5-tuple key per cycle at 1.06 GHz
(943 ps) on a valid/ready link and returns the tag, a hit flag and the
winning rule's action and index 36 cycles later. A direction table, a
six-stage bidirectional decision-tree pipeline and ten rule stages hold the
ACL in 23 SRAM macros, written over AXI4-Lite as pipeline bubbles and tested
by March C- at core clock. It is built flat in ASAP7, from SystemVerilog to
GDS, with OpenROAD-flow-scripts for synthesis and the project's own Tcl
stages after it.

![Routed layout](doc/layout.png)

The routed block of the margin ECO with the outlines of its 23 macros, drawn
by `flow/layout_picture.py` in run 15.

## Targets and measured results

The table gives each target of the requirements against the newest figure,
with the run that made it. The figures come from run 15 in `runs/`, which
built the clock tree again with the repaired tree stage of commit `805a9c9`
on run 14's placement (same inputs), routed it, applied the margin ECO, and
ran the sign-off command on both databases and the own checks on the ECO's
build. The boundary harness misses its bound. Setup and hold give the base
database's figures beside the ECO's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 key per cycle, 595 Mpps or more | 1.000 keys per cycle, 1,060 Mpps | run 15, `signoff` bench, test=workload |
| Latency, key accepted to result | 18 + 2N = 38 cycles at N = 10 | 36 cycles | run 15, `signoff` bench |
| MBIST, whole run at core clock | 6,000 cycles | 2,564 cycles | run 15, `signoff` bench |
| Testbench on RTL | every run passes | 15 of 15 items, 12 runs | run 15, `signoff` bench |
| Testbench on the synthesized and routed netlists | every run, random and all-ones starts | 24 of 24 items | run 15, `signoff` gatesim |
| Line and branch coverage | 90% | 100% lines, 100% branches | run 15, `signoff` coverage |
| Mutants caught | the check's bars | 93.3% of all (28 of 30), 100% in control, 2 survivors argued in the case README | run 15, `signoff` mutants |
| Equivalence, RTL against netlists | pass | pass (scan_en at 0) | run 15, `signoff` equiv, rtl |
| Setup, every mode, SS | 0 ps, and +10 ps for release 1.1 | +11.4 ps (func), +11.4 ps (mbist), +2,970.0 ps (shift), against +5.5, +5.5 and +2,970.3 ps before the ECO | run 15, `signoff` slack and goals |
| Hold, every mode and corner | 0 ps, and +10 ps at FF for release 1.1 | +11.6 ps (func), +12.3 ps (mbist), +11.6 ps (shift) at FF, against +4.3 ps before the ECO | run 15, `signoff` slack and goals |
| Slew, capacitance, fanout | Liberty's and the SDC's | pass | run 15, `signoff` electrical |
| Clock tree | built, port skew 47 ps on `clk` and 94 ps on `ctl_clk`, clock-pin slew 60 ps at TT | port skew 29.5 ps (`clk`) and 21.8 ps (`ctl_clk`), slew 30.4 ps | run 15, `signoff` clocks |
| Skew, flops and macro clock pins | 80 ps | 65.5 ps SS, 57.6 ps FF (`ctl_clk` 34.9 and 30.7 ps) | run 15, `checks/skew.tcl` |
| Outline, fixed at RTL freeze | 410.40 x 205.20 um | 84,214.08 um2 | run 15, `signoff` goals |
| Routing | no overflow, no violation | overflow 0, 0 violations, 643,600 um | run 15, `signoff` routing |
| Static IR drop per rail | 3% | 1.84% (12.9 mV), fed under assumed 16 um bump pads at 50 um a rail | run 15, `signoff` ir |
| DRC | no rule beyond a stock block's | 0 markers beyond the stock rules, in the 177 of 882 windows that the check read | run 15, `signoff` drc |
| LVS | every pin on its net | passes | run 15, `signoff` lvs |
| Power at the workload | recorded | 191.4 mW, 144.6 mW of it in macros | run 15, `signoff` power |
| SLVT share of cells | 32% | 10.0% | run 15, `checks/vt_share.tcl` |
| Idle cell power against full load | 15% | 5.8% (1.40 against 24.08 mW) | run 15, `checks/idle_power.tcl` |
| Scan chains | 16 of at most 800 flops | 16 of at most 709, every chain shifts | run 15, `checks/scan_chains.py`, `checks/scan_shift.py` |
| Test logic on macro pins | one gate on inputs, none after read data | at most one gate on every input of the 23 macros, none after read data | run 15, `checks/macro_pins.py` |
| Control outputs known after reset | no X | all 12 known, scan_out included | run 15, `checks/xprop.sh` |
| Size, structure, crossings | pass | pass (45,252 cells after synthesis, buffers and ties aside, against a ceiling of 100,000) | run 15, `signoff` |
| Frozen design of the ECO | only swaps and buffers, nothing moved | 276 cells added, 3 resized, 0 moved, 559 nets rerouted | run 15, `signoff` frozen |
| Hand-off views | committed views equal the built ones | LEF and 12 Liberty models equal, boundary paths within 0.1 ps of the flat block | run 15, `make handoff`, `signoff` rebuilt |
| Timing models against the flat block in a harness | 3 ps at every port register | not met: up to +6.4 ps of hold at SS (`axi_wdata[4]`) and -5.8 ps of setup at FF (`axi_wdata[11]`), 300 gaps at SS in func, listed in `signoff/pending` | run 15, `make harness-check` |
| Pin access of the LEF abstract | every pin routed, no violation | 306 of 306 pins routed, 0 violations | run 15, `make harness-route` |

### Size

In runs 14 and 15 the synthesized netlist has 50,123 cells (45,252 with buffers and
ties aside). In run 15 the base routed block has 57,414, the rest coming
from timing repair, the clock tree and hold buffers, and the margin ECO adds
276 hold buffers, for 57,690. The specification estimates about
50,000 cells with 21 macros at the planned eight rule stages, and accepts 6
to 10 stages. `RULE_STAGES` is 10, because ten stages came nearest the
estimate at the first synthesis (run 01: 36,686 cells at eight stages,
39,722 at ten), so the block holds 23 macros, two more 256x256 rule
memories than at eight. The 100,000 cells of the sign-off configuration are
a ceiling of twice the estimate, not the plan.

### Simulation on the routed netlist

The sign-off command's `gatesim` check runs every one of the testbench's 12
runs on the synthesized and on the routed netlist, from three random starts
and from all ones. Two of them exercise MBIST: `mbist_fault` runs March C-
over all 23 macros with a fault planted in turn in a tree, a rule and the
DIT macro, and `mbist_traffic` starts it from the pin in mid-traffic and
checks that keys over the cleared tables read only the DIT. All 24 items
passed in runs 14 and 15 (22 of the 11 runs then in runs 11 to 13). The scan shift script (`checks/scan_shift.py`)
shifts a pattern through each of the 16 chains of the routed netlist in
Icarus, with the cells' own models, and every chain shifted in runs 11 to
15.

## Release 1.0

Version 1.0 of Orchid-PCL is commit `90c1104`, made by run 12 (record in
`runs/`): one `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` from a
fresh clone of that commit, 3 h 18 min from an empty build folder to the
last own check, with SIGNOFF PASS under the release bars and nothing open.
To build it again, run the same command in a clean checkout of the commit.

The deliverables are the files that `make handoff` writes into
`build/handoff/` (integration notes, section 7.1), with their sizes and
SHA-256 digests in run 12's record:

- GDS of the routed block, with the SRAMs as empty references
- the final scan-inserted netlist
- SPEF for the slow and the fast corner
- a stand-alone SDC for each of `func`, `mbist` and `shift`
- the LEF abstract and Liberty models of `func` and `shift` at SS and FF,
  committed in `views/` at that commit
- the chain order of the 16 scan chains

With them go two documents of the repository: the integration notes, and
the interface datasheet, whose section 3 holds the MBIST register map. GDS,
netlist, SPEF and SDC are build results and are not committed.

## Release 1.1

Release 1.1 adds the margin ECO and the table timing models to release 1.0,
and the repairs of the `CTRL` write responses and of the `mbist` and
`shift` constants, and the clock tree repair that meets the skew target
again on the repaired design. Its work so far has landed, and its figures
come from run 15, which built the clock tree and every stage after it
again, applied the ECO, built the views and ran the sign-off command on
both configurations with the own checks beside them. The release itself
waits for the miss in `signoff/pending` and for
one `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` from a clean
checkout of its commit, about four hours, which is not yet run.

- The margin ECO (`eco/`, `make margin-eco`) works on a copy of the base
  routed database, whose RTL and scripts stay as they are. In run 15 it
  added 276 hold buffers in place of fill cells and moved three cells of the
  setup paths to a faster flavour, and rerouted only the 552 nets that it
  touched. `signoff/orchid_pcl_eco.toml` judges it with every limit, a
  `[frozen]` table against the base routed database and the margin goals,
  while `signoff/orchid_pcl.toml` judges the base database.
- The Liberty models are tables over the clock's and the input's
  transition and the load, early and late at each corner, for `func`,
  `mbist` and `shift`, with `max_transition` and `max_capacitance`
  (integration notes, section 7.4).
- The boundary harness (`tests/cases/harness`) times the routed block and
  its models among port registers, written apart from the generators, and
  routes every pin of the LEF abstract from them.
- A `CTRL` write in a core reset, and one that sets `LOOKUP_EN` while
  MBIST is pending or running, get `SLVERR` and change nothing (interface
  datasheet, section 4), tested by the testbench run `ctrl_write`.
- The `mbist` SDC holds every collar on its test side, so it times the
  collar test paths into every macro, and the `shift` SDC holds the flops'
  scan enables and the scan-out gates, so every session that reads it
  clocks the gated registers. The place check in CI judges both.

## Status

Release 1.0 is signed off (run 12). For release 1.1, run 15 (figures of
commit `805a9c9`) gave SIGNOFF PASS on the ECO's configuration (30 checks
passed, frozen, rebuilt and the margin goals among them) and on the base
database's (28 passed). Every own check passed on the ECO's build but the
boundary harness, which stands in `signoff/pending`. The skew check passes
again: 65.5 ps at SS and 57.6 ps at FF against 80 ps, after the clock tree
stage moved stray registers to leaf depth and put every SRAM clock buffer
at its pin (run 15's record, sections 2 and 3). Closed:
the design specification, the interface datasheet, the design review
table, the reference model with its case sets, the RTL of every unit at
full size with `RULE_STAGES` = 10, the testbench with coverage and mutants
in CI, the constraints of the three modes, the flow from RTL to GDS, the
margin ECO with hold and setup above +10 ps in every mode, and the hand-off
views with the integration notes.

Open, and known weaknesses:

- Release 1.1 has no release run yet: one `make signoff NUM_CORES=8
  SIGNOFF_FLAGS=--release` from a clean checkout of its commit, with
  nothing open. Run 15 kept run 14's stages up to placement, whose inputs
  are the same, and is not a run from an empty build folder.
- The Liberty models miss the boundary harness's bound of 3 ps on inputs
  whose port wire inside the block is long. The model gives that wire as
  one lumped pin capacitance, so a top's driver is slower into the model
  than into the wire (in run 15, hold at SS up to 6.4 ps optimistic at
  `axi_wdata[4]` and setup at FF up to 5.8 ps pessimistic at
  `axi_wdata[11]`, 300 gaps over 3 ps at SS in func against 212 in run 14,
  mostly on the AXI4-Lite inputs; run 13 gave 10.8 ps at `key_data[4]`;
  the gaps of runs 14 and 15 are not traced). The integration notes ask the top
  to take the gap as margin or to time those ports flat. The fix at its
  cause is written but has not been run: `make margin-eco ECO_PORTS=yes`
  puts a buffer at the pin of every input (clock aside) whose port net
  carries over 2 fF of wire, in place of fill cells at the core's edge
  (`eco/plan.tcl`, step `ports`). It is off by default, and its effect on
  the harness, on the input paths' setup and on the sign-off is unknown
  until a run.
- The worst hold (+11.6 ps at FF) path ends at an SRAM pin, whose views are
  typical only, so it is an estimate. A macro input takes no buffer,
  because it may have one gate only.
- Two mutants survive the mutants check and are argued in the case README:
  the DIT clock gate's test enable at 1, whose only effect is clock power
  in the DIT registers, and the stage-1 inverted cut's index bit 3.
- The testbench runs at `RULE_STAGES` = 10. The run `ctrl_write` also
  passed at 6 in a scratch copy with the package set to 6, and the other
  runs hold case sets for N = 10 only.
- On release 1.0's routed database, `drt::check_drc` read 217 markers that
  the detailed router (0 violations) and the sign-off routing and DRC
  checks do not report (run 12's record, section 7). Their cause in the
  tool is not traced, and the check was not run on run 15's database.
- The sign-off DRC check reads 177 of of the die's windows, as it
  chooses them; the others were not read.
- The ECO's detailed route walks the whole die in its first pass, however
  few nets it reroutes.

RTL freeze is declared at commit `f64d6c6` (2026-12-20), the RTL of runs 05
to 13, with the outline that 52% starting utilization gave: die 410.40 x
205.20 um, core 406.08 x 200.88 um (`flow/outline.tcl`), held by the
specification's outline goal. Later RTL changes need a reason from a report,
a review or a failing test, written in the commit. The one since is the
`CTRL` repair of commit `7fbafc0`, whose failing cases are in its commit
and in the testbench run `ctrl_write`.

The flat timing script across a hierarchy does not apply: the block is one
flat level.

The IR analysis assumes the line card's bumps (16 um pads at 50 um a rail,
integration notes section 5), and the SRAM timing views are typical only,
so paths through the SRAMs are estimates at SS and FF.

## Use

Tools needed, as installed on the chip machine: `signoff` (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, testbench, coverage, mutants, flow through placement with its checks, and `signoff --early` on the placed database |
| `make model` | Reference model checks and the byte-for-byte check of `tests/cases` |
| `make cases` | Regenerates `tests/cases` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan place place-check` | Flow stages through placement, each rerun only when its inputs change |
| `make final` | Scan chains, clock tree, routing, fill and GDS after placement |
| `make checks` | The project's own checks on the routed build |
| `make checks-selftest` | Each own check on a bad input of its own, which it must fail |
| `make handoff` | Hand-off views of the ECO's routed database in `build/handoff`, and the boundary paths of the flat block against its timing models |
| `make views` | Copies the LEF and Liberty views of `build/handoff` into `views/` |
| `make handoff-selftest` | The boundary comparison on two bad models, which it must fail |
| `make margin-eco` | The margin ECO of release 1.1 on a copy of the base routed database, to its final views and GDS in `build/eco/final` |
| `make margin-report` | Endpoints under +10 ps and the worst paths, before and after the margin ECO, in every mode |
| `make harness-check` | The boundary harness: the routed block and its Liberty models timed among port registers, compared register by register |
| `make harness-selftest` | The harness comparison on a model with one wrong arc, which it must fail |
| `make harness-route` | Routes every signal pin of the LEF abstract from the harness registers |
| `make signoff` | Everything from a clean checkout: the base database, the margin ECO and the hand-off views of the ECO's database, then `signoff run` on both configurations and the own checks on the ECO's build (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` judges the release bars) |

`build/` holds every result. It is not committed. The views in `views/`
are, and every sign-off run proves them equal to the ones just built.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench and the SRAM models |
| `model/` | Reference model and image builder |
| `tests/cases/` | Generated memory images and key vectors, and the boundary harness |
| `constraints/` | SDC of each mode |
| `flow/` | Flow settings and stage scripts |
| `eco/` | Margin ECO of release 1.1: plan, edit and report sessions |
| `signoff/` | Sign-off configurations of the base database and of the margin ECO, and the locked limits; a `pending` list stands here while a miss is open |
| `doc/` | Specification, interface datasheet, review table, integration notes |
| `views/` | LEF abstract and Liberty timing models of the ECO's routed block, generated by `make handoff` |
| `runs/` | Runs table and run records |
