# uyuni-rfa

Release 2.2 (commit 3c1d4d4) is the signed-off release: run 023 gave SIGNOFF
PASS at the slice, at the release 1.2 top, at release 2.1 and at release
2.2, and every project check passed on the tops of 1.2 and 2.2. Release 3.0
is in progress on main and not yet signed off.

uyuni-rfa is the reference-fetch subsystem of one core of an 8K video
decoder (HEVC, VP9, AV1) in ASAP7 at 1.06 GHz. It splits block requests into
16-byte rows served by four cache slices (`rfa_slice`) in the top
`uyuni_rfa`, and reads misses on a 128-bit AXI4 port. See the
[specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst) and
[integration notes](doc/integration.rst).

<img src="runs/uyuni_rfa_routed.png" width="320" alt="routed top with the four slices">

Routed top of release 1.2 (run 018, rebuilt unchanged in runs 020, 021 and 023).

## Targets and measured results

Figures are those of release 2.2 from run 023 at commit 3c1d4d4, unless
the row says otherwise, with release 2.1 (run 021) in brackets where it
differs. They were measured with the ECO stages and targets of that commit,
which are retired from main, so a make target named in the table is one of
commit 3c1d4d4. Figures on the typical-only SRAM views or the slice abstract
are estimates. The [run table](runs/runs.rst) lists the runs.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS | 0.943 ns | setup slack: slice +45.5 ps, top +20.2 ps (sign-off); flat +20.5 ps (`make eco22-check-flat` at 3c1d4d4) |
| Fabric clock at SS | 1.25 ns | top setup slack +142.7 ps (flat) |
| Hold at SS and FF | met | slice +34.6 ps SS, +15.5 ps FF; top +11.5 ps SS, +2.0 ps FF (sign-off); flat +11.0 ps SS, +2.0 ps FF |
| Skew in a slice | 40 ps | 28.4 ps SS, 26.0 ps FF (`make eco22-check-skew` at 3c1d4d4) |
| Skew at the top | 60 ps | 43.8 ps (sign-off; 2.1: 43.7); top registers 43.8 ps SS, 33.7 ps FF |
| Skew across both levels | 100 ps | 44.5 ps SS, 38.3 ps FF (2.1: 38.2) |
| Clock slew at TT | 60 ps | slice 40.5 ps, top 41.1 ps (sign-off) |
| Data slew at SS | 320 ps | slice 272.6 ps, top 318.0 ps (sign-off) |
| Port slew | 320 ps on every port (SDC) | no port over at either level (sign-off) |
| Slice port budgets | SDC budgets, all four positions | all within, least margin 15.0 ps (row_valid of u_slice_ne, `make eco22-check-budgets` at 3c1d4d4) |
| Hit latency | at most 14 cycles | 13 cycles (sign-off bench) |
| Hit throughput | 1000 rows per kcycle | 1000 (sign-off bench) |
| Slice outline | 4:3 at 53 % | 141.264 x 105.84 um, 53.2 % placed |
| Top die | follows the slice | 304.528 x 276.68 um (84,257 um2) |
| Channels between slices | 12 um | 12.000 um, spine 45.000 um |
| SLVT share | at most 25 % | slice 0.0 %, top 19.8 % |
| Static IR drop | 3 % per rail (slice 1 %, top 2 %) | slice 0.65 % VDD, 0.67 % VSS; top 1.87 % VDD, 1.49 % VSS (sign-off); sum 2.52 % VDD, 2.17 % VSS (`make eco22-check-ir-sum` at 3c1d4d4) |
| Power at the workload | - | 221.9 mW for the block (estimate) |
| Cells | about 22,000 slice, 16,000 top planned | 11,353 slice and 15,040 top synthesized (15,705 in the spliced netlist of 2.2, 15,701 of 2.1) |
| Scan | every flop on a chain or listed | slice 1743 of 1743 on chains; top 3046 of 3061, the 15 listed are six reset synchronizer stages and nine spare flops (`make eco22-check-scan` at 3c1d4d4) |
| ECO 2.2: cells | none added, moved, removed or resized, fill included | none (sign-off frozen check and goals, and the stage's own comparison) |
| ECO 2.2: layers | metal and via only | 7 of 50 layers differ: M1, V1, M2, V2, M3, V3, M4 (`make eco22-check-masks` at 3c1d4d4) |
| ECO 2.2: spare cells | spares of the top only | 6 of the 198 used, all in cluster axi_rob; 14 left there and 20 in each other cluster (`make eco22-spares` at 3c1d4d4) |
| ECO 2.2: top LEF | pin for pin that of 1.2 | equal (`make eco22-check-lef` at 3c1d4d4) |
| ECO 2.1: own cells | at most 2 % of the top's cells, spares aside | 377 cells: the 575 in the 2.1 stage's reports/eco_cells_added.txt less the 198 spares, 1.86 % of 20,249 placed (the sign-off counts 566 added, without the nine TIEHI spares, which have no pin connected) |

## Release state

<!-- release state -->
Release 2.2 (commit 3c1d4d4) is signed off. In run 023, `make signoff` at
that commit, from a clean checkout with an empty build folder, built and
signed off the slice, release 1.2, the ECO of 2.1 on the 1.2 top and the
metal-only ECO of 2.2 on the 2.1 top. Every project check passed on the
tops of 1.2 and 2.2, and `signoff run --release` then passed on all four
sign-off configurations of that commit with the record check (checks, run
023: slice 27, tops of 1.2 28, 2.1 29, 2.2 29; with `--release` 28, 29, 30
and 30). Its open-items list was empty; on main that list is
[tb/pending](tb/pending).

A fresh clone holds no git tags, so each release is named by the commit of
its release run.

| Release | Commit | Signed off in | Rebuild in a fresh clone |
|---|---|---|---|
| 2.2 | 3c1d4d4 | run 023 | `git checkout 3c1d4d4 && make signoff NUM_CORES=8` |
| 2.1 | 8956398 | run 021 | `git checkout 8956398 && make signoff NUM_CORES=8` |
| 2.0 | 882ba0f | run 020 | `git checkout 882ba0f && make signoff NUM_CORES=8` |
| 1.2 | b698331 | run 018 | `git checkout b698331 && make signoff NUM_CORES=8` |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD and its flow
scripts with ASAP7, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Debian's rumur.

- The test command is `make test`, which CI runs in `.ci/run` as `make test NUM_CORES=8`.
- `make signoff` builds the slice and the top from rtl/ (at present the RTL of release 2.2) to GDS, signs both off (signoff/rfa_slice.toml, signoff/uyuni_rfa.toml), lists the spare cells, runs the self-test of the mask list, writes the hand-off views of the top in build/uyuni_rfa (`HANDOFF_TOP`) and runs the project checks on the final databases of both levels. It does not rebuild an earlier release; the table above gives their commits.
- `make spares` lists the spare cells of the final top and slice with their place and whether they are used, and `make check-masks MASKS_BASE=... MASKS_NEW=...` lists the GDS layers in which a new top GDS differs from a released one.

See the [command reference](doc/commands.rst), [flow notes](doc/flow.rst)
and [verification notes](doc/verification.rst).

## Open

The items below are those of release 2.2.

- Thin top margins, as in 2.1: hold +2.0 ps at FF on a scan link, data slew 2.0 ps under its limit, and 15.0 ps of the row_valid output budget of u_slice_ne.
- Release 2.2 reroutes two nets beside the 13 whose pins change: a pin access of the clock root clknet_0_fabric_clk by the spare cluster, and u_miss_arb/net2972, which the detailed router reroutes on the unchanged 2.1 database too.
- The cluster axi_rob has no INVx1 and no NOR2 left after release 2.2.
- The slices have no spare cells, because their master stays that of release 1.2.
- The DR-14 register file paths are measured on release 1.2 only.
- Four mutant survivors and two bench misses were judged to change no output.
- The SRAM views are typical only, so power and drop are estimates.
- CI routes neither level, and the Murphi models run outside it.
