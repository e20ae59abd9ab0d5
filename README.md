# Kwango-MoE

Kwango-MoE is the mixture-of-experts dispatch and combine engine of one accelerator port of a scale-up switch. It
takes tokens from the port's link layer, sends each token's chunk to up to four of eight experts through the crossbar,
multiplies the experts' outputs by their gating weights, sums them in FP32 and returns the rounded BF16 chunk to the
source. The combine side sits on its own switched supply, VDD_CMB. The block is one flat level, `kwango_moe`, in ASAP7
at 850 MHz, 150 x 250 um, with 10 SRAMs, 4 combine lanes, 148 inferred clock gates and 51,501 cells at synthesis (run `full-15`).

<img src="doc/layout.png" alt="routed layout" width="180">

The picture shows the routed block of run `full-15` (the ECO's database) from its GDS, signal layers M2 to M7 only: the combine region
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
* starting utilization, 50.4% against 54 +- 3%. The die is a whole number of 50 um bump sites, because each copy
  takes whole sites of the switch's bump grid, and no such die gives the gated netlist a core between 51% and 57%
  (150 x 250 um gives 50.4%, 150 x 200 um 62%), because the always-on band that the dispatch SRAMs need is mostly
  empty. A die stopping 10 um short of a fifth row of sites (150 x 240 um, 52.5%, record
  `runs/2026-12-24-outline.rst`) was tried and dropped: a copy still takes 150 x 250 um of the switch, so only the
  denominator changed.

The SRAM power stands open as a tool row (sign-off adds only a positive power to a macro). Clock skew, utilization and the SRAM
power are in `signoff/pending`. The RTL is frozen at `33b3421`, with the changes since listed in the specification's
RTL freeze section.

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

Main mends five faults of the RTL of release 1.1 (commits `9ddbe41` and `19a3955`, records
`runs/2026-12-25-mends.rst` and `runs/2026-12-25-credits.rst`, the specification's RTL freeze section):

* a pause of dispatch (`DISPATCH_EN` cleared and set) with flits at the crossbar reloaded the credit count, so
  dispatch could overfill the crossbar. The block now counts the flits outstanding whatever `DISPATCH_EN` is.
* `XBAR_CREDITS` lowered below the flits outstanding did not hold dispatch, and 0 did not stop it, because a returned
  credit was spent at once whatever the value allowed. A returned credit is now spent at once only while the flits
  outstanding were not above `XBAR_CREDITS`.
* a request left high by a scan shift survived `rst_n`, and the APB port then never answered. `rst_n` alone now clears
  the handshake.
* `scan_mode` opened the clamps, released the region reset and ungated the region clock before VDD_CMB was up. They
  now open in scan mode only while `pmu_cmb_ack` is high.
* the RTL's assertions fired on legal scan sequences. They are disabled while `scan_mode` is high.

Each has a test that fails on the earlier RTL and passes now: testbench runs `dispatch` and `scan`, and
`make scan-entry` (four-state RTL simulation). The flow takes only dies of whole bump sites (150 x 250 um), so
starting utilization is open at 50.4%.

Main's figures come from run `full-15`: `make signoff NUM_CORES=8` from a clean clone of `19a3955` (record
`runs/2026-12-25-credits.rst`). The flow routed with 0 violations. Sign-off's extraction of that route showed no hold
miss (+1.7 ps); the ECO stage added 71 cells in its pass on the flow's constraints and 45 in `func_cmb_off`, and its
route finished 1,062 nets with 0 violations on the first try (the repeat after `DRT-1231` in the ECO rule did not
run). The whole sign-off of the ECO's database, `signoff run -D variant=eco -j 8` from main's tree at `a8548aa`,
gives **SIGNOFF PASS**, 29 checks: setup +30.6 ps (func, slow), hold +1.8 ps (func and scan_shift, fast, into the
result queue SRAM), DRC and LVS clean, IR drop 1.982% (VDD, 13.87 mV) and 74.32 mW on the workload's peak window
(both estimates, since the SRAM views are typical only). The same run from the clone, where the lock is out of reach,
passed its 28 checks, `record` among them. The hand-off views have not been made of it.

The project's own checks on that database (`scripts/own_checks.sh` in the clone, with the parasitics of its whole
sign-off run): clock supply, clamps (5 of 5 mutants caught), scan shift through all 16 chains (11,644 of 11,644
flops), the four-state simulation (9,528 of 9,528 region flops and 832 of 832 SRAM output bits unknown at power-up, 278 clamp outputs at 0 while the rail is off, all three self-tests caught) and SLVT share (4.82%) pass. The clock tree reads 339.6 ps of
insertion delay and 116.8 ps of skew at the slow corner and 245.8 ps and 93.1 ps at the fast one (spread of late
arrivals 80.0 ps and 69.3 ps), so clock skew stays open. Starting utilization is 50.4% (region 58.3%).

No release has been made of main. Release 1.1 still carries the five RTL faults above, so a copy integrated from it
must change `XBAR_CREDITS` and pause dispatch only with no flits at the crossbar, must be reset with `prst_n` as well
as `rst_n` after scan, and must power the combine side up through `CMB_ON_REQ` before it raises `scan_mode`.

## Using it

You need the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python
module (`$PYTHON_EXE`) for the layout picture, rumur for the model checks, and Python 3 with pytest.

| command | what it does |
|---|---|
| `make test` | the CI run: model tests, the four-state scan entry simulations, the flow through a legalized global placement with its checks, sign-off of the sources and that placement (lock, design, bench, coverage, mutants, placement, goals), `signoff run --early` on that database and the floorplan check |
| `make bench` | the top-level testbench, eleven runs |
| `make scan-entry` | the four-state RTL simulations of scan entry with the rail off and of the APB slave after `rst_n` alone from an unknown state (Icarus, part of `make test`) |
| `make model` | the Murphi model checks (outside CI, about 4 minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow, stage by stage, in `build/flow`, through the GDS |
| `make signoff NUM_CORES=8` | the flow to GDS (variant `base`), sign-off's extraction of it (`--only parasitics`), the ECO stage (variant `eco`), then the whole `signoff run` of the ECO's database in `build/signoff/kwango_moe` and the project's own checks on it (`make signoff-final` repeats these two, `make own-checks` the last); the figures repeat exactly at 8 threads |
| `make cts KW_CLOCK_BALANCE=1` | the tree stage with the leaf balance of the clock tree, which the release leaves off |
| `make cts KW_CLOCK_BUFFER_PLACE=1 KW_CLOCK_BALANCE=1` | the tree stage with the H-tree buffers placed between their driver and their loads, then the leaf balance; both off by default until a routed run has them |
| `make eco FLOW_VARIANT=eco ECO_FROM=base ECO_SIGNOFF=DIR` | repairs the routed database of `ECO_FROM` against sign-off's parasitics in `DIR`, one pass a timing mode (the flow's constraints, then hold in `func_cmb_off`, `scan_shift` and `func`), reroutes only the changed nets and those whose guides they cross, then writes the variant's final report and GDS (`ECO_STEP=passes` runs the repair alone, `ECO_STEP=route` the route alone); the route takes about 26 GB |
| `make handoff FLOW_VARIANT=eco SIGNOFF_OUT=build/signoff/kwango_moe` | the hand-off views (GDS, LEF, Liberty, netlist with supplies, SPEF, SDC, UPF, bump map, IR maps) in `build/handoff`, each read back and compared with sign-off (integration notes) |
| `make layout-picture` | draws the routed block from its GDS for this page |
| `make ir-estimate` | the static IR estimate of each rail on the floorplan |

The documents are in `doc/`: the specification, the interface (ports and registers), the design review, the model
checks, the verification plan, the floorplan, the power plan and the integration notes. `runs/` keeps the runs table
and a record of each run that decided something. Items not met yet stand in `signoff/pending`.
