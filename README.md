# uyuni-rfa

Release 3.0 (commit 54fe239, run 027) is signed off. It gates every SRAM
clock to its accesses and holds pu_req_ready and pu_row_valid low from the
start of a core reset. Its release run gave SIGNOFF PASS at the slice and
the top, with `--release` on both, every project check passed, and both
power goals were met (27.5 mW a slice, 136.4 mW for the block). Release 2.2
(commit 3c1d4d4, run 023) is the release before it.

uyuni-rfa is the reference-fetch subsystem of one core of an 8K video
decoder (HEVC, VP9, AV1) in ASAP7 at 1.06 GHz. It splits block requests into
16-byte rows served by four cache slices (`rfa_slice`) in the top
`uyuni_rfa`, and reads misses on a 128-bit AXI4 port. See the
[specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst) and
[integration notes](doc/integration.rst).

<img src="runs/uyuni_rfa_routed.png" width="320" alt="routed top with the four slices">

Routed top of release 3.0 from run 027 (commit 54fe239), on the pins of 2.2.

## Targets and measured results

Figures are those of release 3.0 from run 027 at commit 54fe239, with
release 2.2 (run 023) in brackets. Figures on the typical-only SRAM views
or the slice abstract are estimates. The [run table](runs/runs.rst) lists
the runs.

| Target | Limit | Measured |
|---|---|---|
| Power at the workload | slice 32 mW, block 150 mW (goals of 3.0) | slice 27.54 mW (47.29), block 136.36 mW (221.90) (sign-off power) |
| Core clock at SS | 0.943 ns | setup slack: slice +24.0 ps (+45.5), top +37.2 ps (+20.2) (sign-off); flat +24.0 ps (`make check-flat`) |
| Fabric clock at SS | 1.25 ns | top setup slack +145.5 ps (flat) |
| Hold at SS and FF | met | slice +34.2 ps SS, +9.7 ps FF; top +14.9 ps SS, +9.2 ps FF (sign-off); flat +2.2 ps SS, +3.1 ps FF |
| Skew in a slice | 40 ps | 33.0 ps SS, 25.2 ps FF, SRAM clock pins included (`make check-skew`) |
| Skew at the top | 60 ps | 42.4 ps SS, 30.8 ps FF, SRAM clock pins included |
| Skew across both levels | 100 ps | 55.1 ps SS, 35.4 ps FF |
| Clock slew at TT | 60 ps | register and SRAM clock pins 57.6 ps, buffer and gate pins 45.0 ps (`make check-clock-slew`) |
| Gating checks | met at SS and FF | worst setup +274.8 ps SS, worst hold +110.3 ps FF (flat) |
| SRAM paths | 80 ps at SS beyond sign-off | slice +200.3 ps out, +336.0 ps in; top register files +232.7 ps |
| Data slew at SS | 320 ps | slice 249.0 ps, top 292.9 ps (sign-off) |
| Slice port budgets | SDC budgets, all four positions | all within, least margin 20.3 ps (fill_data of u_slice_nw, `make check-budgets`) |
| Hit latency | at most 14 cycles | 13 cycles (sign-off bench) |
| Hit throughput | 1000 rows per kcycle | 1000 (sign-off bench) |
| Slice outline | 4:3 at 53 % | 141.264 x 105.84 um, 53.4 % placed |
| Top die | follows the slice | 304.528 x 276.68 um (84,257 um2) |
| SLVT share | at most 25 % | slice 0.1 %, top 19.3 % |
| Static IR drop | 3 % per rail (slice 1 %, top 2 %) | slice 0.60 % VDD, 0.60 % VSS; top 1.04 % VDD, 0.91 % VSS; sum 1.64 % VDD, 1.51 % VSS |
| Top and slice LEF | pin for pin those of 2.2 | both equal (985 and 351 pins, `make check-lef`) |
| Scan | every flop on a chain or listed | slice 1743 on chains and the 4 spare flops listed; top 3046 of 3061, six reset synchronizer stages and nine spare flops listed |
| Spare cells | the slice as the top | slice 88 in four clusters, top 198 in nine (`make spares`) |
| Plain channels | at most 12 um | 12.000 um north and south (`make check-channels`) |

## Release state

<!-- release state -->
Release 2.2 (commit 3c1d4d4) is signed off. In run 023, `make signoff` at
that commit, from a clean checkout with an empty build folder, built and
signed off the slice, release 1.2, the ECO of 2.1 on the 1.2 top and the
metal-only ECO of 2.2 on the 2.1 top, every project check passed, and
`signoff run --release` passed on all four configurations.

Release 3.0 is signed off at commit 54fe239 (run 027). The run started in
a fresh clone with an empty build folder at commit 91800bd, where the
second bus-input round of the top's ECO stage stopped. 54fe239 mends that
round, and `make signoff` at 54fe239 redid the stage on the same earlier
stages and ran to the end: SIGNOFF PASS for rfa_slice (27 checks) and
uyuni_rfa (28), and all 28 of its steps passed. `signoff run --release`
passed on both (28 checks for the slice, run at 91800bd on the same slice,
and 29 for the top). The commits after 54fe239 change no RTL and no flow
script. They add documents, run records and the victim choice bench, which
`make test` and `make signoff` run and which no release run has run yet.

A fresh clone holds no git tags, so each release is named by the commit of
its release run.

| Release | Commit | Signed off in | Rebuild in a fresh clone |
|---|---|---|---|
| 3.0 | 54fe239 | run 027 | `git checkout 54fe239 && make signoff NUM_CORES=8` |
| 2.2 | 3c1d4d4 | run 023 | `git checkout 3c1d4d4 && make signoff NUM_CORES=8` |
| 2.1 | 8956398 | run 021 | `git checkout 8956398 && make signoff NUM_CORES=8` |
| 2.0 | 882ba0f | run 020 | `git checkout 882ba0f && make signoff NUM_CORES=8` |
| 1.2 | b698331 | run 018 | `git checkout b698331 && make signoff NUM_CORES=8` |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD and its flow
scripts with ASAP7, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Debian's rumur.

- The test command is `make test`, which CI runs in `.ci/run` as `make test NUM_CORES=8`.
- `make signoff` builds the slice and the top from rtl/ to GDS, signs both off (signoff/rfa_slice.toml, signoff/uyuni_rfa.toml), lists the spare cells of both levels, writes the hand-off views of the top in build/handoff and runs every project check on the final databases with its self-test. It does not rebuild an earlier release; the table above gives their commits.
- `make spares` lists the spare cells of the final top and slice with their place and whether they are used, and `make check-masks MASKS_BASE=... MASKS_NEW=...` lists the GDS layers in which a new top GDS differs from a released one, for the next metal-only ECO.
- `make check-gate-edges` counts the edges at every gated SRAM clock pin against the SRAM's own enables, `make check-reset-ports` runs the bench that asserts a core reset between two edges with a packet offered and a row held, and `make check-victim` runs the bench that predicts every victim way and checks each line read at the AXI port (all three run by `make test`).
- eco/, flow/eco/ and flow/eco_2_2/, with the sign-off configurations and designs of releases 2.1 and 2.2, hold the ECO stages of releases 2.0 to 2.2. The layout of 3.0 does not use them, and neither the build nor CI of main runs them. They run at commit 3c1d4d4.

See the [command reference](doc/commands.rst), [flow notes](doc/flow.rst)
and [verification notes](doc/verification.rst).

## Open

Nothing is on the sign-off's pending list. These weaknesses remain:

- Thin margins: flat hold +2.2 ps at SS and +3.1 ps at FF in functional mode and +3.4 ps at FF in shift, top hold +9.2 ps at FF, slice hold +9.7 ps at FF (run 027).
- The top ECO's rounds on the coefficient-bus inputs judge them with 20 ps of extra hold uncertainty, and flat timing read them about 13 ps better in run 027. The second round left them worse in the top's reading (-11.0 against -0.9 ps), and nothing keeps the better of two rounds.
- The data gates keep idle edges while a ready head waits for row-out space (`make check-gate-edges`). A registered term for the space would remove them.
- The change of scan_en between shift and capture is not timed, and no simulation takes an SRAM through a capture cycle (design review DR-3.0-10).
- The register banks that load under an enable (request queue, order FIFO, reorder bookkeeping) are not gated; the clock group is 1.4 mW a slice and 3.0 mW at the top (run 024), against 22.8 mW of macro power a slice.
- Four mutant survivors and two bench misses were judged to change no output; the mutant draw holds no mutant in the new enables.
- The victim choice bench makes one access at a time, so it never checks a victim chosen while ways of the set are pending or referenced.
- The SRAM views are typical only, so power and drop are estimates.
- CI routes neither level, and the Murphi models run outside it.
