# Kwango-MoE

Kwango-MoE is the mixture-of-experts dispatch and combine engine of one accelerator port of a scale-up switch. It
takes tokens from the port's link layer, sends each token's chunk to up to four of eight experts through the crossbar,
multiplies the experts' outputs by their gating weights, sums them in FP32 and returns the rounded BF16 chunk to the
source. The combine side sits on its own switched supply, VDD_CMB. The block is one flat level, `kwango_moe`, in ASAP7
at 850 MHz, 150 x 240 um (release 1.1: 150 x 250 um), with 10 SRAMs, 4 combine lanes, 148 inferred clock gates and 51,330 cells at synthesis.

<img src="doc/layout.png" alt="routed layout" width="180">

The picture shows the routed block of release 1.1 from its GDS, signal layers M2 to M7 only: the combine region
with its four accumulator SRAMs along the north edge, the always-on band with the dispatch SRAMs in the south, and
the columns. The SRAMs are the empty rectangles, crossed by the grid's M5 and M7 straps.

## Release 1.1

Release 1.1 is run `full-12`: one `make signoff NUM_CORES=8` from a fresh clone of commit `2ea43f8`, which runs the
flow to GDS, sign-off's extraction, the ECO stage that repairs hold on that extraction in every timing mode, the whole
sign-off run of the ECO's database and the project's own checks (records `runs/2026-12-24-eco-hold.rst` and
`runs/2026-12-24-release-1.1.rst`). The sign-off command gives **SIGNOFF PASS** on that database, 29 checks with
`--release` from the project's tree. Its hand-off views read back 320 of 320 items, and the integration notes give its
figures. No flow file changed between `2ea43f8` and the tag `v1.1`, which adds the records and documents.
**The block is not signed off against its specification**, because two of its targets that the project's own checks
measure are missed:

* core-clock skew, 116.5 ps at the slow corner and 96.2 ps at the fast one against 80 ps, taken late against early
  with the 5% derate. The specification does not say whether its skew counts on-chip variation; without the derate
  the spread of the clock arrivals is 78.5 ps and 71.9 ps. The latest leaves, about 150 um of trunk above the region
  gate, set both the insertion delay and the skew. Six attempts are recorded (`runs/2026-12-23-clock-skew.rst`,
  `runs/2026-12-24-clock-tree-depth.rst`, `runs/2026-12-24-clock-pin-west.rst`, `runs/2026-12-25-clock-buffers.rst`).
  The sixth found H-tree buffers that the tree builder had pushed off the accumulator SRAMs to the far side from
  their leaves. Placing them between driver and loads, then balancing the leaves, gave 94.0 ps of skew at global
  route (about 78.5 ps once extracted, an estimate). It has not been routed, so it stays off.
* starting utilization, 50.4% against 54 +- 3%. No die of whole 50 um bump sites gives the gated netlist a core
  between 51% and 57% (150 x 250 um gives 50.4%, 150 x 200 um 62%), because the always-on band that the dispatch
  SRAMs need is mostly empty. The flow can now take an outline whose north or east edge stops short of a whole site
  while every pad stays on the die (`KW_OUTLINE_STEP`, one pitch by default; record `runs/2026-12-24-outline.rst`).
  A 150 x 240 um die starts at 52.5%, and the flow now takes it by default (see below).

The SRAM power stands open as a tool row (sign-off adds only a positive power to a macro). Clock skew and the SRAM
power are in `signoff/pending`; utilization left that list once main's flow met it (below). The RTL is frozen at `33b3421`, with one change since (the specification's RTL freeze section).

Release 1.0 (run `full-9`, tag `v1.0`, record `runs/2026-12-23-release.rst`) had the tree of run `full-7` and no ECO
stage. Its figures are in the first column below for comparison.

| target (specification) | limit | release 1.0, run `full-9` | release 1.1, run `full-12` (`make signoff`, `2ea43f8`) | measured by |
|---|---|---|---|---|
| dispatch cut-through | at most 5 cycles | 3 cycles | 3 cycles | bench `+test=workload` (sign-off) |
| dispatch rate, top-4 burst | at most 1.05 cycles a flit | 1.031 | 1.031 | bench `+test=workload` (sign-off) |
| combine rate, returning flit (the target applies to the 4-lane product) | ratio at most 1.05 | 4.137 cycles (ratio 1.034) | ratio 1.034 | bench `+test=workload` (sign-off) |
| setup slack, every mode and corner | not negative | +32.2 ps (func, slow) | +23.0 ps (func, slow) | sign-off |
| hold slack, every mode and corner | not negative | +0.4 ps (func and scan_shift, fast) | +7.9 ps (every mode, fast) | sign-off |
| slew, capacitance, fanout | within the limits | met | met | sign-off |
| core-clock insertion delay | at most 350 ps | 345.2 ps slow, 247.8 ps fast | 341.4 ps slow, 249.2 ps fast | `scripts/clock_tree_check.py`, extracted parasitics |
| core-clock skew | within 80 ps | **125.6 ps slow, 99.3 ps fast**; open (sign-off's own clock skew 79.9 ps, port-register skew 27.6 ps) | **116.5 ps slow, 96.2 ps fast** late against early with the 5% derate; open (without the derate 78.5 ps and 71.9 ps; port-register skew 27.8 ps) | as above |
| clock gating | throughout | 148 gates over 65.7% of the flops, 1,073 leaf copies | 148 gates; tree with one clustering level | synthesis and tree stage |
| SLVT share of instances | at most 28% | 4.71% | 4.73% | `scripts/vt_share.py` |
| static IR drop, worst rail | 2.4% at peak load | 1.995% (VDD, 13.97 mV), an estimate (typical-only SRAM views) | 1.984% (VDD), an estimate | sign-off |
| power on the workload's peak window | no limit | 74.22 mW, 13.17 mW of it in the clock network and 46.68 mW in the SRAMs, an estimate | 74.37 mW, an estimate | sign-off |
| unclamped nets leaving the region | none | none of 278; 5 of 5 mutants caught | none; 5 of 5 mutants caught | `scripts/check_clamps.py` |
| starting utilization | about 54% | **50.4%** at the floorplan (region 58.2%), 55.3% final; open | **50.4%** (same floorplan); open | `scripts/utilization.py` |
| scan chains | 16, each flushed | 16 chains, 11,637 of 11,637 flops | 16 chains, 11,637 of 11,637 flops | `scripts/scan_shift_sim.sh` |
| four-state simulation of the netlist | region unknown while off and at power-up, no unknown output | 9,528 of 9,528 flops and 832 of 832 SRAM output bits unknown at power-up; no unknown output; both results match the model across two power-ups; all three self-tests fail as they must (script of this revision on run full-10, whose sign-off figures equal full-9's) | pass | `scripts/fourstate_sim.sh` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--release` | SIGNOFF PASS, 29 checks with `--release` (28 in its clone, where the lock is out of reach) | `signoff run` |
| line and branch coverage | at least 90% | 99.8% and 99.4% | pass (sign-off) | sign-off |
| hand-off views read back | every view, worst slack equal to sign-off's | 320 of 320 items; worst slack within 0.01 ps of sign-off's in all six mode and corner pairs | 320 of 320 items; worst slack within 0.01 ps of sign-off's in all six mode and corner pairs | `make handoff` |

## Since release 1.1

Main's flow now tries outlines on a 10 um step (`KW_OUTLINE_STEP=10`, commit `3942ccc`) and takes a die of
150 x 240 um: the same 3 x 5 bump sites, the north edge 10 um short of a fifth whole row, and the top row's pads 7 um
inside it. The core starts at **52.5%** utilization, within 54 +- 3% (`scripts/utilization.py` on the floorplan of
run `full-13`, a `make signoff` from a clean clone, whose floorplan and placement have the same checksums as run
`util240`'s). The ECO stage on `util240`'s route (run `eco240`, from the project tree at `1f8b502`) and the whole sign-off of its database passed 28
checks and failed only `record`, whose die and core areas were those recorded for 150 x 250 um; they were renewed with
`--record` and `runs/signoff.csv` committed. That run read setup +33.6 ps, hold +5.7 ps, DRC and LVS clean, IR drop
1.912% and 74.74 mW (both estimates). The whole sign-off of `util240`'s routed database itself, without the ECO stage
(`signoff run -D variant=util240 -j 4`, from the project tree at `1f8b502`), ended after the renewal: **SIGNOFF PASS**,
29 checks (setup +33.4 ps, hold +2.0 ps, DRC 0, IR drop 1.912%, 74.75 mW). A second whole run of `eco240` with the
renewed figures had not finished when this page was written. The project's own checks on `util240`'s database pass except the clock tree (341.4 ps and 117.6 ps at the slow corner, 249.3 ps and 95.4 ps at the fast one): clock
supply, clamps, scan shift through all 16 chains, four-state simulation, SLVT share and utilization. Record
`runs/2026-12-24-outline.rst`.

Not yet done on this outline: one `make signoff` from a clean checkout to the end (run `full-13` lost its detailed
route to the out-of-memory handler, beside two probes of the clock tree), `make handoff`, and a release. Until those,
release 1.1 is the block to integrate.

Clock skew stays open (`signoff/pending`). The sixth attempt is in the flow, off by default
(`KW_CLOCK_BUFFER_PLACE=1 KW_CLOCK_BALANCE=1`, record `runs/2026-12-25-clock-buffers.rst`).

## Using it

You need the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python
module (`$PYTHON_EXE`) for the layout picture, rumur for the model checks, and Python 3 with pytest.

| command | what it does |
|---|---|
| `make test` | the CI run: model tests, the flow through a legalized global placement with its checks, sign-off of the sources and that placement (lock, design, bench, coverage, mutants, placement, goals), `signoff run --early` on that database and the floorplan check |
| `make bench` | the top-level testbench, eleven runs |
| `make model` | the Murphi model checks (outside CI, about 4 minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow, stage by stage, in `build/flow`, through the GDS |
| `make signoff NUM_CORES=8` | the flow to GDS (variant `base`), sign-off's extraction of it (`--only parasitics`), the ECO stage (variant `eco`), then the whole `signoff run` of the ECO's database in `build/signoff/kwango_moe` and the project's own checks on it (`make signoff-final` repeats these two, `make own-checks` the last); the figures repeat exactly at 8 threads |
| `make place KW_OUTLINE_STEP=50` | the flow with dies of whole bump sites only (150 x 250 um for this netlist, as in release 1.1); the default step of 10 um lets the north or east edge stop short of a whole site (150 x 240 um) |
| `make cts KW_CLOCK_BALANCE=1` | the tree stage with the leaf balance of the clock tree, which the release leaves off |
| `make cts KW_CLOCK_BUFFER_PLACE=1 KW_CLOCK_BALANCE=1` | the tree stage with the H-tree buffers placed between their driver and their loads, then the leaf balance; both off by default until a routed run has them |
| `make eco FLOW_VARIANT=eco ECO_FROM=base ECO_SIGNOFF=DIR` | repairs the routed database of `ECO_FROM` against sign-off's parasitics in `DIR`, one pass a timing mode (the flow's constraints, then hold in `func_cmb_off`, `scan_shift` and `func`), reroutes only the changed nets and those whose guides they cross, then writes the variant's final report and GDS (`ECO_STEP=passes` runs the repair alone, `ECO_STEP=route` the route alone); the route takes about 26 GB |
| `make handoff FLOW_VARIANT=eco SIGNOFF_OUT=build/signoff/kwango_moe` | the hand-off views (GDS, LEF, Liberty, netlist with supplies, SPEF, SDC, UPF, bump map, IR maps) in `build/handoff`, each read back and compared with sign-off (integration notes) |
| `make layout-picture` | draws the routed block from its GDS for this page |
| `make ir-estimate` | the static IR estimate of each rail on the floorplan |

The documents are in `doc/`: the specification, the interface (ports and registers), the design review, the model
checks, the verification plan, the floorplan, the power plan and the integration notes. `runs/` keeps the runs table
and a record of each run that decided something. Items not met yet stand in `signoff/pending`.
