# uyuni-rfa

uyuni-rfa is the reference-fetch subsystem of one core of an 8K video
decoder (HEVC, VP9, AV1) in ASAP7 at 1.06 GHz. It splits block requests into
16-byte rows served by four cache slices (`rfa_slice`) in the top
`uyuni_rfa`, and reads misses on a 128-bit AXI4 port. See the
[specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst) and
[integration notes](doc/integration.rst).

<img src="runs/uyuni_rfa_routed.png" width="320" alt="routed top with the four slices">

Routed top of release 1.2 (run 018, unchanged in run 020).

## Targets and measured results

Figures are from run 020 at commit 882ba0f, of release 2.0 unless the row
says otherwise, with release 1.2 in brackets (its top is that of run 018).
Figures on the typical-only SRAM views or the slice abstract are estimates.
The [run table](runs/runs.rst) lists the runs.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS | 0.943 ns | setup slack: slice +45.5 ps, top +16.2 ps (1.2: +21.7) (sign-off); flat +16.2 ps (`make eco-check-flat`) |
| Fabric clock at SS | 1.25 ns | top setup slack +153.3 ps (flat) |
| Hold at SS and FF | met | slice +34.6 ps SS, +15.5 ps FF; top +11.4 ps SS, +6.3 ps FF (1.2: +10.6, +2.9) (sign-off); flat +11.2 ps SS, +6.3 ps FF |
| Skew in a slice | 40 ps | 28.4 ps SS, 26.0 ps FF (`make eco-check-skew`) |
| Skew at the top | 60 ps | 43.9 ps (sign-off); top registers 43.9 ps SS, 33.8 ps FF |
| Skew across both levels | 100 ps | 44.6 ps SS, 38.4 ps FF |
| Clock slew at TT | 60 ps | slice 40.5 ps, top 53.7 ps (sign-off) |
| Data slew at SS | 320 ps | slice 272.6 ps, top 317.3 ps (sign-off) |
| Port slew | 320 ps on every port (SDC) | no port over at either level (sign-off) |
| Slice port budgets | SDC budgets, all four positions | all within, least margin 25.3 ps (row_valid of u_slice_ne, `make eco-check-budgets`; 1.2: 42.4 ps, fill_data[36] of u_slice_nw) |
| Hit latency | at most 14 cycles | 13 cycles (sign-off bench of 2.0) |
| Hit throughput | 1000 rows per kcycle | 1000 (sign-off bench of 2.0) |
| Slice outline | 4:3 at 53 % | 141.264 x 105.84 um, 53.2 % placed |
| Top die | follows the slice | 304.528 x 276.68 um (84,257 um2) |
| Channels between slices | 12 um | 12.000 um, spine 45.000 um |
| SLVT share | at most 25 % | slice 0.0 %, top 20.0 % (1.2: 19.7 %) |
| Static IR drop | 3 % per rail (slice 1 %, top 2 %) | slice 0.65 % VDD, 0.67 % VSS; top 1.87 % VDD, 1.49 % VSS (sign-off); sum 2.52 % VDD, 2.17 % VSS (`make eco-check-ir-sum`) |
| Power at the workload | - | 221.9 mW for the block (estimate) |
| Register file paths (DR-14) | 80 ps of setup beyond sign-off | least 197.5 ps at SS (u_ref_table output) in release 1.2; not measured on 2.0 |
| Cells | about 22,000 slice, 16,000 top planned | 11,353 slice and 15,040 top synthesized (2.0: 15,701 in the spliced netlist) |
| ECO: cells added | at most 2 % of the top's cells | 364 cells, 1.82 % of the 20,038 placed (sign-off goal) |
| ECO: cells of 1.2 moved | none | none moved, removed or resized (sign-off frozen check, whose only listed exceptions are the 68 new registers on the clock tree) |
| ECO: top LEF | pin for pin that of 1.2 | 985 pins and the size equal (`make eco-check-lef`); the file is byte-identical |

## Release state

<!-- release state -->
Release 2.0 (commit 882ba0f, tag v2.0) is signed off. In run 020,
`make signoff` from a clean checkout with an empty build folder signed off
release 1.2 and then the ECO of 2.0 on its top. Every project check passed
on both tops, `signoff run --release` then passed on all three with the
record check, and [signoff/pending](signoff/pending) is empty. Release 1.2
(commit b698331, tag v1.2) came from run 018.

| Configuration | Release | Checks, run 020 | `--release` |
|---|---|---|---|
| `rfa_slice` | 1.2 and 2.0 | 27 | 28 |
| `uyuni_rfa` | 1.2 | 28 | 29 |
| `uyuni_rfa_eco` | 2.0 | 29 | 30 |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD and its flow
scripts with ASAP7, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Debian's rumur.

- The test command is `make test`, which CI runs in `.ci/run` as `make test NUM_CORES=8`.
- `make signoff` builds, signs off and hands off both releases.
- `git checkout v2.0 && make signoff NUM_CORES=8` in a fresh clone rebuilds release 2.0.
- `git checkout v1.2 && make signoff NUM_CORES=8` in a fresh clone rebuilds release 1.2.

See the [command reference](doc/commands.rst), [flow notes](doc/flow.rst)
and [verification notes](doc/verification.rst).

## Open

- Thin top margins in 2.0: hold +6.3 ps at FF, data and clock slew 2.7 and 6.3 ps under their limits.
- The DR-14 register file paths are not measured on 2.0.
- The 68 ECO registers are on no scan chain.
- Four mutant survivors and two bench misses were judged to change no output.
- The SRAM views are typical only, so power and drop are estimates.
- CI routes neither level, and the Murphi models run outside it.
