# Kwango-MoE

Kwango-MoE is the mixture-of-experts dispatch and combine engine of one accelerator port of a scale-up switch. It
takes tokens from the port's link layer, sends each token's chunk to up to four of eight experts through the crossbar,
multiplies the experts' outputs by their gating weights, sums them in FP32 and returns the rounded BF16 chunk to the
source. The combine side sits on its own switched supply, VDD_CMB. The block is one flat level, `kwango_moe`, in ASAP7
at 850 MHz, 150 x 250 um, with 10 SRAMs, 4 combine lanes, 148 inferred clock gates and 51,330 cells at synthesis.

<img src="doc/layout.png" alt="routed layout" width="180">

The picture shows the routed block of the release run from its GDS, signal layers M2 to M7 only: the combine region
with its four accumulator SRAMs along the north edge, the always-on band with the dispatch SRAMs in the south, and
the columns. The SRAMs are the empty rectangles, crossed by the grid's M5 and M7 straps.

## Release 1.0

Release 1.0 is run `full-9`: one `make signoff NUM_CORES=8` from a fresh clone of commit `0c079d6`, 111 minutes
(record `runs/2026-12-23-release.rst`). The sign-off command gives SIGNOFF PASS on it, 29 checks with `--release`.
**The block is not signed off against its specification**, because two of its targets that the project's own checks
measure are missed:

* core-clock skew, 125.6 ps at the slow corner and 99.3 ps at the fast one against 80 ps. The latest leaves, about
  160 um of trunk above the region gate, set both the insertion delay and the skew. Three attempts are recorded
  (`runs/2026-12-23-clock-skew.rst`); the best spread came with the leaf balance, which the flow keeps switched off
  because it takes the insertion delay past 350 ps.
* starting utilization, 50.4% against 54 +- 3%. The gated netlist is 8% smaller than the one the 150 x 250 um outline
  was sized for, and the next outline on the 50 um bump grid (150 x 200 um) would put the region near 79%.

The SRAM power stands open as a tool row (sign-off adds only a positive power to a macro). All three rows are in
`signoff/pending`. The tag `v1.0` adds the run records, the documents and the leaf balance (off) to `0c079d6`; its
tree stage writes the same database as the release run's. The RTL is frozen at `33b3421`, with one change since (the
specification's RTL freeze section). Since `v1.0`, synthesis refuses a clock gate over flops whose reset has priority over their
enable (design review R4-6); the netlist is unchanged by it. Run `full-10`, a clean rebuild of `1bb989b`, gave every
figure of `full-9` again. The four-state run now powers the combine side up twice and has a third self-test. A fourth
clock tree attempt, one level of sink clustering and an `ICGx8DC` region gate (run `full-11`, record
`runs/2026-12-24-clock-tree-depth.rst`), gave on extracted parasitics 341.5 ps of insertion delay and 116.4 ps of skew
at the slow corner, 249.4 ps and 96.1 ps at the fast one, and 43% fewer hold buffers from the tree stage; its routed
clock leaves left four input ports up to 7.8 ps short of hold. A fifth attempt, the clock pin on the west edge, made
the tree worse (record `runs/2026-12-24-clock-pin-west.rst`) and was not kept.

**Since commit `2ea43f8`, `make signoff` ends in the ECO stage**, and the fourth attempt's tree is the default. The
stage repairs the routed database on sign-off's own extraction, one pass a timing mode, and routes only the nets it
changed or crossed, with the tree's non-default rules off for the route (record `runs/2026-12-24-eco-hold.rst`). Run
`full-12`, one `make signoff NUM_CORES=8` from a fresh clone of `2ea43f8`, gives **SIGNOFF PASS** (28 checks; hold
+7.9 ps in every mode, setup +23.0 ps, no routing marker). Its own checks pass but the clock tree and utilization, the
two pending rows, so the make ends with an error after the sign-off. It repeated `full-11` and that run's ECO
`eco-11c` to the last figure; the hand-off views of `eco-11c` read back 320 of 320. The column below is `full-12`.

| target (specification) | limit | release run `full-9` | run `full-12` (`make signoff`, `2ea43f8`) | measured by |
|---|---|---|---|---|
| dispatch cut-through | at most 5 cycles | 3 cycles | 3 cycles | bench `+test=workload` (sign-off) |
| dispatch rate, top-4 burst | at most 1.05 cycles a flit | 1.031 | 1.031 | bench `+test=workload` (sign-off) |
| combine rate, returning flit at 4 lanes | ratio at most 1.05 | 4.137 cycles (ratio 1.034) | ratio 1.034 | bench `+test=workload` (sign-off) |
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
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--release` | SIGNOFF PASS, 28 checks (lock not applicable in its clone; not run with `--release`) | `signoff run` |
| line and branch coverage | at least 90% | 99.8% and 99.4% | pass (sign-off) | sign-off |
| hand-off views read back | every view, worst slack equal to sign-off's | 320 of 320 items; worst slack within 0.01 ps of sign-off's in all six mode and corner pairs | 320 of 320 items (run on `eco-11c`, whose figures `full-12` repeats) | `make handoff` |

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
| `make cts KW_CLOCK_BALANCE=1` | the tree stage with the leaf balance of the clock tree, which the release leaves off |
| `make eco FLOW_VARIANT=eco ECO_FROM=base ECO_SIGNOFF=DIR` | repairs the routed database of `ECO_FROM` against sign-off's parasitics in `DIR`, one pass a timing mode (the flow's constraints, then hold in `func_cmb_off`, `scan_shift` and `func`), reroutes only the changed nets and those whose guides they cross, then writes the variant's final report and GDS (`ECO_STEP=passes` runs the repair alone, `ECO_STEP=route` the route alone); the route takes about 26 GB |
| `make handoff FLOW_VARIANT=eco SIGNOFF_OUT=build/signoff/kwango_moe` | the hand-off views (GDS, LEF, Liberty, netlist with supplies, SPEF, SDC, UPF, bump map, IR maps) in `build/handoff`, each read back and compared with sign-off (integration notes) |
| `make layout-picture` | draws the routed block from its GDS for this page |
| `make ir-estimate` | the static IR estimate of each rail on the floorplan |

The documents are in `doc/`: the specification, the interface (ports and registers), the design review, the model
checks, the verification plan, the floorplan, the power plan and the integration notes. `runs/` keeps the runs table
and a record of each run that decided something. Items not met yet stand in `signoff/pending`.
